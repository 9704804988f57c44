# Floorplan and scan target check

source flow/settings.tcl
set flow_build $::env(FLOW_BUILD)
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_build/3_place.odb"}]
set outline [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "$flow_build/2_4_tapcells.odb"}]
set failures 0

# Read the open items of this check from the pending list
set open_items {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+(.*)$} $line -> item reason]} {
        dict set open_items $item $reason
    }
}
close $pending

proc verdict {ok item detail} {
    global failures open_items
    if {[dict exists $open_items $item]} {
        if {$ok} {
            puts "check: FAIL $item: $detail, but the pending list still holds it"
            incr failures
        } else {
            puts "check: OPEN $item: $detail \[open: [dict get $open_items $item]\]"
        }
        dict unset open_items $item
    } elseif {$ok} {
        puts "check: pass $item: $detail"
    } else {
        puts "check: FAIL $item: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$used / (double([$core dx]) * [$core dy])}]
}

foreach file [list $outline $placed] {
    if {![file exists $file]} {
        puts "check: FAIL missing database $file"
        exit 1
    }
}

# Check the outline's utilization with taps, before repair
puts "check: reading $outline"
set outline_db [odb::dbDatabase_create]
odb::read_db $outline_db $outline
set value [utilization [[$outline_db getChip] getBlock]]
verdict [expr {abs($value - $core_utilization) <= 0.01}] utilization_outline \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $value}] [expr {100 * $core_utilization}]]
odb::dbDatabase_destroy $outline_db

puts "check: reading $placed"
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline shape and the placed utilization
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {$aspect >= $aspect_minimum - 1e-3 && $aspect <= $aspect_maximum + 1e-3}] aspect_ratio \
    [format "%.3f, allowed %.2f to %.2f" $aspect $aspect_minimum $aspect_maximum]
set value [utilization $block]
verdict [expr {$value >= $core_utilization - 0.005 && $value <= $utilization_ceiling}] utilization_placed \
    [format "%.1f%%, allowed %.0f%% to %.0f%%" [expr {100 * $value}] [expr {100 * $core_utilization}] [expr {100 * $utilization_ceiling}]]

# Count the SLVT share of the standard cells
set slvt_ceiling 28.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$share <= $slvt_ceiling}] slvt_share [format "%.1f%% of %d cells, allowed %.0f%%" $share $cells $slvt_ceiling]

# Collect the macros and their pin edges
set macros {}
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict incr counts [$master getName]
    lappend macros $inst
}
verdict [expr {[dict get $counts fakeram_256x64] == 16 && [dict get $counts fakeregfile_64x64] == 2 && [dict get $counts fakeregfile_32x46] == 1}] macro_count $counts

# Check orientation, core containment and the edge the pins face
set pin_side {R0 west MX west MY east R180 east}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    verdict [expr {$orientation in $macro_orientations}] orientation/$name $orientation
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict $inside inside_core/$name [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        verdict 0 fixed/$name [$inst getPlacementStatus]
    }
}

# Check the space that each macro's pins face
# Every macro's pin edge must look into at least a minimum channel, and any side-by-side gap
# between macros, or between a macro and the core edge, is either closed or a full channel.
proc facing_gap {inst side} {
    global macros core
    set box [$inst getBBox]
    if {$side eq "east"} {
        set gap [expr {[$core xMax] - [$box xMax]}]
    } else {
        set gap [expr {[$box xMin] - [$core xMin]}]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
        }
    }
    return [microns $gap]
}
set tolerance 0.05
foreach inst $macros {
    set name [$inst getName]
    set facing [dict get $pin_side [$inst getOrient]]
    set back [expr {$facing eq "east" ? "west" : "east"}]
    set gap [facing_gap $inst $facing]
    verdict [expr {$gap >= $channel_minimum - $tolerance}] pin_channel/$name [format "%.2f um on the %s side" $gap $facing]
    set gap [facing_gap $inst $back]
    verdict [expr {$gap <= $tolerance || $gap >= $channel_minimum - $tolerance}] back_gap/$name [format "%.2f um on the %s side" $gap $back]
}

# Check that the ring banks are flush with the core edge
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set edges {}
    foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {[microns $distance] <= $tolerance} { lappend edges $edge }
    }
    verdict [expr {[llength $edges] > 0}] flush/[$inst getName] [expr {[llength $edges] ? $edges : "no core edge"}]
}

# Check the macro keep-out
set halo [expr {round(($macro_row_halo - $tolerance) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] macro_keepout "$intruders cells within $macro_row_halo um of a macro"

# Check the pin sides and the lane order
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc expected_edge {name} {
    switch -glob -- $name {
        l2_* { return north }
        ln_* { return south }
        fn_* - clk - rst_n { return west }
        apb_* - pclk - presetn - scan_* { return east }
    }
    return unknown
}
set misplaced {}
set signal_layer_limit [[$tech findLayer $signal_layer_maximum] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[pin_edge $bterm] ne [expected_edge $name]} { lappend misplaced $name }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_layer_limit} { lappend high_pins $name }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] ports off their edge [lrange $misplaced 0 9]"
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] ports above $signal_layer_maximum"

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc lane_span {names} {
    set xs [lmap name $names { pin_x $name }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc lane_pins {prefixes lane width} {
    set names {}
    foreach prefix $prefixes {
        lappend names "${prefix}_valid\[$lane\]"
        for {set bit 0} {$bit < $width} {incr bit} { lappend names "${prefix}_addr\[[expr {$width * $lane + $bit}]\]" }
    }
    return $names
}
set ordered 1
for {set lane 0} {$lane < 3} {incr lane} {
    set this [lane_span [lane_pins {l2_lookup l2_inval} $lane 40]]
    set next [lane_span [lane_pins {l2_lookup l2_inval} [expr {$lane + 1}] 40]]
    if {[lindex $this 1] >= [lindex $next 0]} { set ordered 0 }
}
set this [lane_span [lane_pins ln_notice 0 40]]
set next [lane_span [lane_pins ln_notice 1 40]]
if {[lindex $this 1] >= [lindex $next 0]} { set ordered 0 }
verdict $ordered lane_order "L2 lanes 0 to 3 and notice lanes 0 to 1 run from west to east"

# Check the routing and supply layers in the settings and in the grid
verdict [expr {$signal_layer_maximum eq "M7"}] signal_layers "signals on M1 to $signal_layer_maximum"
verdict [expr {$power_layers eq {M8 M9}}] power_layer_setting "mesh on $power_layers"
set strap_layers {}
set stray {}
set pad_limit [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set rail_dbu [expr {round($rail_width * [$block getDbUnitsPerMicron])}]
proc supply_shape {layer x0 y0 x1 y1 rail} {
    upvar strap_layers strap_layers stray stray pad_limit pad_limit
    set level [$layer getRoutingLevel]
    if {$level == 0} return
    set name [$layer getName]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[microns $length] >= 5.0} { dict incr strap_layers $name }
    # Only rails, via landing pads and the M8 and M9 mesh may carry supply current
    if {$level >= 8 || $rail || $length <= $pad_limit} return
    if {[llength $stray] < 5} { lappend stray "$name [microns $x0],[microns $y0] [microns $length] um" } else { lappend stray ... }
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                # The M1 to M2 arrays along the rails have the rails' own shape
                foreach shape [$via getBoxes] {
                    set along_rail [expr {[$shape getDY] == $rail_dbu && [[$shape getTechLayer] getRoutingLevel] <= 2}]
                    supply_shape [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] $along_rail
                }
                continue
            }
            set rail [expr {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getRoutingLevel] <= 2}]
            supply_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rail
        }
    }
}
set stray_count [expr {[llength $stray] > 5 ? "over 5" : [llength $stray]}]
verdict [expr {[llength $stray] == 0}] supply_layers "$stray_count supply shapes on M1 to M7 beyond the rails and via pads [lrange $stray 0 4]"
foreach layer $power_layers {
    verdict [dict exists $strap_layers $layer] mesh/$layer [expr {[dict exists $strap_layers $layer] ? "[dict get $strap_layers $layer] straps" : "no straps"}]
}

# Trace each chain from scan_in through the SI and QN pins to scan_out
proc through_repeaters {net} {
    # Follow a net forward through buffers and inverter pairs to the pins it finally reaches
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            } else {
                lappend reached $iterm
            }
        }
        foreach bterm [$current getBTerms] { lappend reached $bterm }
    }
    return $reached
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            return ""
        }
    }
    return ""
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
verdict [expr {$plain == 0}] scan_flops "[dict size $flops] scan flops, $plain flops without scan"

dict for {root chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set clocks {}
        set ended 0
        for {set step 0} {$step <= [dict size $flops]} {incr step} {
            set scan_pins {}
            foreach pin [through_repeaters $net] {
                if {[string match *dbBTerm* $pin]} {
                    if {[$pin getName] eq "scan_out\[$chain\]"} { set ended 1 }
                } elseif {[[$pin getMTerm] getName] eq "SI"} {
                    lappend scan_pins $pin
                }
            }
            if {$ended || [llength $scan_pins] != 1} break
            set inst [[lindex $scan_pins 0] getInst]
            set name [$inst getName]
            if {[dict get $flops $name]} { break }
            dict set flops $name 1
            dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
            set net [[$inst findITerm QN] getNet]
            incr length
        }
        set one_clock [expr {[dict keys $clocks] eq [list $root]}]
        verdict [expr {$ended && $one_clock && $length > 0}] chain/$chain "$length flops on [dict keys $clocks], [expr {$ended ? "ends on scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}]"
    }
}
set missing [llength [lsearch -all [dict values $flops] 0]]
verdict [expr {$missing == 0}] chain_coverage "$missing scan flops on no chain"

# Check that every scan enable pin comes from scan_en
set scan_enable_pins 0
foreach pin [through_repeaters [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbBTerm* $pin]} continue
    if {[[$pin getMTerm] getName] eq "SE" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} { incr scan_enable_pins }
}
verdict [expr {$scan_enable_pins == [dict size $flops]}] scan_enable "$scan_enable_pins of [dict size $flops] SE pins on scan_en"

# Check that each synchronizer first stage feeds its second stage alone
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
    return {}
}
proc functional_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            } elseif {$pin ne "SI"} {
                lappend loads "[$inst getName]/$pin"
            }
        }
        if {[llength [$current getBTerms]]} { lappend loads port }
    }
    return $loads
}
set stages 0
set broken {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [data_source [[$inst findITerm D] getNet]]
    if {![llength $source]} continue
    lassign $source kind object
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set foreign [expr {($kind eq "port" && $object in {rst_n presetn}) || ($kind eq "flop" && [clock_root [[$object findITerm CLK] getNet]] ne $root)}]
    set loads [functional_loads [[$inst findITerm QN] getNet]]
    if {!$foreign || [llength $loads] != 1 || ![string match */D [lindex $loads 0]]} continue
    incr stages
    set second [string range [lindex $loads 0] 0 end-2]
    set shifted {}
    foreach pin [through_repeaters [[$inst findITerm QN] getNet]] {
        if {![string match *dbBTerm* $pin] && [[$pin getMTerm] getName] eq "SI"} { lappend shifted [[$pin getInst] getName] }
        if {[string match *dbBTerm* $pin]} { lappend shifted [$pin getName] }
    }
    if {$shifted ne [list $second]} { lappend broken [$inst getName] }
}
verdict [expr {[llength $broken] == 0}] synchronizer_chains "$stages first stages, [llength $broken] shift into another flop or a port [lrange $broken 0 4]"

# Fail on pending rows that name no item of this check
dict for {item reason} $open_items {
    puts "check: FAIL the pending list names floorplan/$item, which this check does not have"
    incr failures
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
