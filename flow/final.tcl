# avellino_rfa final database

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl

# Read the functional SDC as sign-off reads it, with scan_en held low
set ::env(SIGNOFF_MODE) func
open_corner_stage 5_3_fill

# Join every added cell to the supplies
global_connect

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patch wires from the session.
set final_dir $flow_build/final
file mkdir $final_dir
save_stage 6_final
write_db $final_dir/avellino_rfa.odb
write_def $final_dir/avellino_rfa.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/avellino_rfa.v
puts "final: netlist leaves out [llength $physical_only] physical-only masters"

# Extract and write one SPEF a corner
# The kit ships one extraction rule set, so both corners carry the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final_dir/avellino_rfa_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/avellino_rfa_$corner.spef
}

# Report the routed design
set reports $flow_build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
file delete $reports/6_final_summary.txt
report_corner_summary "final func" $reports/6_final_summary.txt
report_clock_figures "final func" $reports/6_final_summary.txt

# Add up the signal wire
# dbWire's length comes back as an unconverted uint64_t in Tcl, so the router's per-net lengths are
# written to a file and summed.
set signal_nets {}
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} { lappend signal_nets $net }
}
suppress_message GRT 240
report_wire_length -net $signal_nets -detailed_route -file $reports/6_final_wire_length.csv
set length 0.0
set channel [open $reports/6_final_wire_length.csv]
gets $channel
while {[gets $channel row] >= 0} {
    if {[llength $row] != 4} { error "final: unparsed wire length row: $row" }
    set length [expr {$length + [lindex $row 2]}]
}
close $channel
set line [format "final: signal wire %.0f um" $length]
puts $line
set channel [open $reports/6_final_summary.txt a]
puts $channel $line
close $channel
report_cell_usage final
