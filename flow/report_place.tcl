# avellino_rfa placed timing report

source flow/settings.tcl
source flow/load.tcl

# Read the SDC as sign-off reads it in functional mode, with scan_en held low
set ::env(SIGNOFF_MODE) func
open_stage 3_place
estimate_parasitics -placement

set reports $flow_build/reports
set summary [open $reports/3_place_summary.txt w]
proc note {line} {
    global summary
    puts $line
    puts $summary $line
}

# Report the slow corner with the SDC's derates
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

note [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
note [format "hold WNS %.1f ps (ideal clocks, single slow corner)" [sta::worst_slack -min]]
note "slew, capacitance and fanout violations: [llength [regexp -all -inline VIOLATED [exec cat $reports/3_place_drv.rpt]]]"

# Count cells, area and Vt share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts {cells 0 slvt 0 taps 0 flops 0}
set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
        dict set area taps [expr {[dict get $area taps] + $size}]
    } else {
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match *_SL [$master getName]]} { dict incr counts slvt }
        if {[string match SDFH* [$master getName]]} { dict incr counts flops }
    }
}
note [format "standard cells %d (scan flops %d, taps %d), cell area %.1f um2, macros %.1f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts taps] [dict get $area cells] [dict get $area macros]]
note [format "core %.1f x %.1f um, utilization %.1f%%" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
note [format "SLVT %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Summarize the worst paths by unit and logic depth
proc path_row {path} {
    set outputs 0
    set points [get_property $path points]
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr outputs }
    }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set levels [expr {[string first / $start] >= 0 ? $outputs - 1 : $outputs}]
    return [format "  %8.1f %3d  %s -> %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] $path]
}
note "worst paths (slack ps, logic levels, start, end):"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    note [path_row [lindex $row 1]]
}

# Report the critical paths
set banks [get_cells -hier -filter "ref_name == fakeram_256x64" *]
set tables [get_cells -hier -filter "ref_name == fakeregfile_64x64" *]
set queues [get_cells -hier -filter "ref_name == fakeregfile_32x46" *]
foreach {label from to} [list \
        "register to register" [all_registers -clock_pins] [all_registers -data_pins] \
        "filter bank read" $banks [all_registers -data_pins] \
        "into a filter bank" [all_registers -clock_pins] $banks \
        "counting table read" $tables [all_registers -data_pins] \
        "into a counting table" [all_registers -clock_pins] $tables \
        "hold queue read" $queues [all_registers -data_pins]] {
    note "$label:"
    foreach path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        note [path_row $path]
    }
}
close $summary
