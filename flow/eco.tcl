# avellino_rfa slew ECO on the routed database

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl

# Read the routed design with its extracted wires
set source_build $::env(ECO_SOURCE)
read_corner_libraries
read_db $source_build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_exceptions
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $source_build/final/avellino_rfa_$corner.spef
}

set reports $flow_build/reports
file mkdir $reports
report_corner_summary "before ECO" $reports/5_3_eco_before.txt
report_check_types -max_slew -violators > $reports/5_3_eco_drv_before.rpt

# Find the drivers of pins over their slew limit
# Buffering them would need the detailed router, which sweeps the whole die for any change and
# stopped with DRT-1231 on untouched nets in run eco-3, so only the driver's threshold voltage changes.
set drivers {}
set channel [open $reports/5_3_eco_drv_before.rpt]
while {[gets $channel line] >= 0} {
    if {![string match "*(VIOLATED)*" $line] || [string match "*max cap*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "eco: unparsed slew report line: $line" }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
    }
}
close $channel
puts "eco: [dict size $drivers] drivers of pins over the slew limit"

# Swap each driver to its SLVT twin
# The twins share the cell outline and every pin shape, so the wiring stays as it is.
set swapped 0
dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        puts "eco: $name is [$master getName] already, left as it is"
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        puts "eco: $name has no SLVT twin of [$master getName], left as it is"
        continue
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco: $twin_name differs in size from [$master getName]"
    }
    foreach term [$master getMTerms] {
        set twin_term [$twin findMTerm [$term getName]]
        if {$twin_term eq "NULL" || [[$twin_term getBBox] xMin] != [[$term getBBox] xMin]
            || [[$twin_term getBBox] yMin] != [[$term getBBox] yMin]
            || [[$twin_term getBBox] xMax] != [[$term getBBox] xMax]
            || [[$twin_term getBBox] yMax] != [[$term getBBox] yMax]} {
            error "eco: pin [$term getName] of $twin_name differs from [$master getName]"
        }
    }
    puts "eco: $name [$master getName] to $twin_name"
    replace_cell $cell [lindex [get_lib_cells */$twin_name] 0]
    incr swapped
}
puts "eco: $swapped drivers swapped"

# Report what is left
report_corner_summary "after ECO" $reports/5_3_eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_drv_after.rpt
set channel [open $reports/5_3_eco_drv_after.rpt]
set left [regexp -all {\(VIOLATED\)} [read $channel]]
close $channel
puts "eco: $left pins over a limit after the swaps"
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}
check_placement -verbose
global_connect

report_cell_usage ECO
save_stage 5_3_fill
