# avellino_rfa clock tree

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 3_place 0
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Record the register clock pins of each clock net
set register_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    dict lappend register_pins [[$iterm getNet] getName] $iterm
}

# Take the SRAM clock pins off the tree
# The tree builder would put the 22 macro clock pins on a macro tree of their own, balanced apart
# from the registers, so each pin is disconnected here and later joined to a register leaf.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![dict exists $register_pins [$net getName]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which clocks no register"
        }
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: took [llength $macro_pins] SRAM clock pins off the tree"

# Build the trees
# clk enters at the west edge and pclk at the east, so each tree grows from its own edge.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Hang each SRAM on the tree beside its nearest register
# A macro clock pin loads 25 fF, as much as a whole leaf cluster, so each macro gets a buffer of the
# leaf's own type, fed from the net above that register's leaf and placed at the macro's pins. Only
# registers that were on the same clock net qualify, so a macro never lands behind a clock gate.
set macro_groups {}
foreach entry $macro_pins {
    lassign $entry iterm net_name
    dict lappend macro_groups [[$iterm getInst] getName] $entry
}
set macro_index 0
dict for {inst_name entries} $macro_groups {
    lassign [lindex $entries 0] first_pin net_name
    lassign [iterm_location $first_pin] x y
    set best ""
    set best_distance 0
    foreach register [dict get $register_pins $net_name] {
        lassign [iterm_location $register] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    set leaf_driver ""
    foreach iterm [[$best getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        error "cts: the leaf of [[$best getInst] getName] has no buffer"
    }
    set feed [[$leaf_driver findITerm A] getNet]

    set loads {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $feed
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -net [get_nets [$feed getName]] \
        -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
    puts [format "cts: %s on %s beside %s, %.1f um away" $inst_name clkbuf_macro_$macro_index \
        [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
    incr macro_index
}

# Move stray leaf buffers to their sinks
# The tree builder leaves some leaves of the gated bank clocks up to 60 um from their registers,
# whose slew then misses the target however large the buffer is.
set moved 0
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] $net
}
dict for {name net} $leaves {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $leaf_buffer_reach * $dbu} continue
    $driver setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    incr moved
}
puts "cts: moved $moved leaf buffers to their sinks"

# Upsize clock drivers whose sinks miss the slew target
# A few gated leaves span a whole bank, and the fakeregfiles put two macro pins on one buffer.
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_slew_target} continue
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[llength $driver] == 1} { dict set drivers [get_full_name $driver] $driver }
    }
    set resized 0
    dict for {name driver} $drivers {
        set position [lsearch -exact $clock_upsizes [get_property $driver ref_name]]
        if {$position < 0 || $position == [llength $clock_upsizes] - 1} continue
        replace_cell $driver [lindex [get_lib_cells */[lindex $clock_upsizes [expr {$position + 1}]]] 0]
        incr resized
    }
    puts "cts: pass $pass upsized $resized clock drivers"
    if {!$resized} break
    estimate_parasitics -placement
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
set reports $flow_build/reports
file mkdir $reports
report_clock_skew -setup -digits 1 > $reports/4_1_cts_skew.rpt
report_clock_skew -setup -digits 1
file delete $reports/4_1_cts_summary.txt
report_clock_figures "clock tree" $reports/4_1_cts_summary.txt
report_cell_usage "clock tree"
save_stage 4_1_cts
