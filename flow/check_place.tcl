# avellino_rfa placement checks

source flow/settings.tcl
source flow/load.tcl
set ::env(SIGNOFF_MODE) func
open_stage 3_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    puts "check-place: FAIL $message"
    incr failures
}

# Check for unconstrained endpoints, unclocked registers and loops
set report $flow_build/reports/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set lines [lsearch -all -inline -not -regexp [split [read [open $report]] "\n"] {^\s*$}]
if {[llength $lines] > 0} {
    fail "check_setup reports [llength $lines] lines, see $report"
    foreach line [lrange $lines 0 9] { puts "check-place:   $line" }
} else {
    puts "check-place: check_setup is clean"
}

# Check that every macro is placed inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { fail "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} { fail "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check-place: checked [expr {[llength $boxes] / 2}] macros"
if {[llength $boxes] != 38} { fail "found [expr {[llength $boxes] / 2}] macros, not 19" }

# Check that every supply pin is on its supply net
# The grid itself is checked by the detailed placement stage, on legal rows.
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$open_pins < 10} { puts "check-place:   [$inst getName]/[[$term getMTerm] getName] is not on $wanted" }
            incr open_pins
        }
    }
}
if {$open_pins > 0} { fail "$open_pins supply pins are not on their supply net" } else { puts "check-place: every supply pin is on its net" }

if {$failures > 0} {
    puts "check-place: $failures checks failed"
    exit 1
}
puts "check-place: PASS"
