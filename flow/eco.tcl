# avellino_rfa timing ECO on the routed database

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
set_flow_dont_use

set reports $flow_build/reports
file mkdir $reports
file delete $reports/5_3_eco_summary.txt
report_corner_summary "before ECO" $reports/5_3_eco_summary.txt

set block [ord::get_db_block]

# Take the fillers out first: remove_fillers leaves locked ones in place, and they would then fill the
# rows that the new cells need (DPL-0036 on every new cell).
remove_fillers

# Record every instance and hold it in place
# Only new and resized cells may move in the legalization below.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the changed cells and free the rest again
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: [dict size $touched] nets touched, $rewired wires dropped"

# Route the changed nets
# The detailed router sweeps the whole die in its first passes even for a few changed nets, so it
# runs only when the repair changed something.
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
if {[dict size $touched] > 0} {
    set_thread_count $route_threads
    detailed_route -output_drc $reports/5_3_eco_drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
}
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

# Fill again and join the new cells
filler_placement $filler_masters
check_placement -verbose
global_connect

report_cell_usage ECO
save_stage 5_3_fill
