# avellino_rfa power grid

source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_tapcells
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M9 straps
# The M9 straps start with VDD at an offset that puts three straps of the right net under every bump pad.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -starts_with POWER

# Stack every rail up to the M9 straps of its net
# A stack one cut wide blocks the fewest M3 to M7 tracks.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 1

# Join the macros' M4 supply pins to the M9 straps that cross them
# Split cuts give each cut of an array a small pad of its own on M5 to M7.
set split_macro [list M5 $macro_cut_pitch M6 $macro_cut_pitch M7 $macro_cut_pitch]
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_grid -layers {M4 M9} -cut_pitch $macro_cut_pitch -split_cuts $split_macro

pdngen

# Fill in the V5 cuts of the split arrays
# pdngen splits V4, V6 and V7 into single cuts but keeps one V5 per array, at the array's centre, so
# the columns would end at M5. Each column gets a copy of that V5, and a centre V5 that falls between
# two columns joins nothing and is removed.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set added 0
set removed 0
foreach net {VDD VSS} {
    set v5_boxes {}
    set v5_via ""
    set v6_sites {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
            set bottom [$via getBottomLayer]
            if {$bottom eq $m5} {
                lappend v5_boxes [list $swire $box [$box getViaXY]]
                if {$v5_via eq "" && [[$via getViaParams] getNumCutCols] == 1} { set v5_via $via }
            } elseif {$bottom eq $m6} {
                dict set v6_sites [$box getViaXY] $swire
            }
        }
    }
    if {$v5_via eq ""} { error "pdn: no V5 of a split array found on $net" }
    set v5_sites {}
    foreach item $v5_boxes {
        lassign $item swire box xy
        if {[dict exists $v6_sites $xy]} {
            dict set v5_sites $xy 1
        } else {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    dict for {xy swire} $v6_sites {
        if {[dict exists $v5_sites $xy]} continue
        lassign $xy x y
        odb::dbSBox_create $swire $v5_via $x $y STRIPE
        incr added
    }
}
puts "pdn: added $added V5 cuts to split arrays and removed $removed"

# Lay an M8 strap over every rail position across the whole core
# The straps run on over the macros, so that the mesh is as dense there as over the rows. A strap
# stops short of a macro's stack of the other net, and the straps beside one carry its current on.
set dbu [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half_strap [expr {round($rail_strap_width * $dbu / 2)}]
set clearance [expr {round($mesh_clearance * $dbu)}]
set shortest [expr {round($mesh_piece_minimum * $dbu)}]
set m9_dbu [expr {round($m9_width * $dbu)}]
set core [$block getCoreArea]
foreach net {VDD VSS} {
    set rail_y($net) {}
    set m9_x($net) {}
    set pads($net) {}
    set swire_of($net) ""
    foreach swire [[$block findNet $net] getSWires] {
        if {$swire_of($net) eq ""} { set swire_of($net) $swire }
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $m8} continue
                    lappend pads($net) [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict set rail_y($net) [expr {([$box yMin] + [$box yMax]) / 2}] 1
            } elseif {[$box getTechLayer] eq $m9} {
                lappend m9_x($net) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Keep each strap clear of the other net's pads
# A piece that spans no whole M9 strap of its net would join nothing, so it is left out.
proc crosses_strap {x0 x1 straps width} {
    foreach strap $straps {
        lassign $strap s0 s1
        if {$s1 - $s0 == $width && $s0 >= $x0 && $s1 <= $x1} { return 1 }
    }
    return 0
}
foreach net {VDD VSS} other {VSS VDD} {
    set ys [lsort -integer [dict keys $rail_y($net)]]
    set first_y [lindex $ys 0]
    set pitch [expr {[lindex $ys 1] - $first_y}]
    if {[lindex $ys end] - $first_y != $pitch * ([llength $ys] - 1)} { error "pdn: the $net rails are not evenly spaced" }
    set gaps {}
    foreach pad $pads($other) {
        lassign $pad x0 y0 x1 y1
        set low [expr {int(ceil(double($y0 - $half_strap - $clearance - $first_y) / $pitch))}]
        set high [expr {int(floor(double($y1 + $half_strap + $clearance - $first_y) / $pitch))}]
        for {set k [expr {max($low, 0)}]} {$k <= min($high, [llength $ys] - 1)} {incr k} {
            set y [expr {$first_y + $k * $pitch}]
            if {$y + $half_strap + $clearance <= $y0 || $y - $half_strap - $clearance >= $y1} continue
            dict lappend gaps $y [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
        }
    }
    set pieces($net) {}
    dict for {y unused} $rail_y($net) {
        set start [$core xMin]
        set cuts [expr {[dict exists $gaps $y] ? [lsort -integer -index 0 [dict get $gaps $y]] : {}}]
        foreach cut [concat $cuts [list [list [$core xMax] [$core xMax]]]] {
            lassign $cut cut_start cut_end
            set end [expr {min($cut_start, [$core xMax])}]
            if {$end - $start >= $shortest && [crosses_strap $start $end $m9_x($net) $m9_dbu]} { lappend pieces($net) [list $start $y $end] }
            set start [expr {max($start, $cut_end)}]
        }
    }
    foreach piece $pieces($net) {
        lassign $piece x0 y x1
        odb::dbSBox_create $swire_of($net) $m8 $x0 [expr {$y - $half_strap}] $x1 [expr {$y + $half_strap}] STRIPE
    }
    puts "pdn: laid [llength $pieces($net)] M8 strap pieces on $net round [llength $pads($other)] pads of $other"
}

# Join the straps to every M9 strap of their net with a full V8 array
# A rail stack ends in one V8 cut under the M9 strap, which is replaced by the array that pdngen
# built for the macros. A strap over a macro gets its own array unless a macro stack's cuts stand
# within reach of it.
set array_via ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "M8" || ![$via hasParams]} continue
    set params [$via getViaParams]
    if {[$params getNumCutRows] == 1 && [$params getNumCutCols] > 1 && [string match "via8_9_${m9_dbu}_*" [$via getName]]} {
        set array_via $via
        break
    }
}
if {$array_via eq ""} { error "pdn: no V8 array under a full M9 strap found" }
set reach [expr {round(0.15 * $dbu)}]
foreach net {VDD VSS} {
    set widened 0
    set joined 0
    set v8_y {}
    set singles {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [$via getBottomLayer] ne $m8} continue
            lassign [$box getViaXY] x y
            dict lappend v8_y $x $y
            if {[[$via getViaParams] getNumCutCols] == 1 && [$box getDX] == $m9_dbu} { lappend singles [list $swire $box] }
        }
    }
    foreach item $singles {
        lassign $item swire box
        lassign [$box getViaXY] x y
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $array_via $x $y STRIPE
        incr widened
    }
    foreach piece $pieces($net) {
        lassign $piece x0 y x1
        foreach strap $m9_x($net) {
            lassign $strap s0 s1
            if {$s1 - $s0 != $m9_dbu || $s0 < $x0 || $s1 > $x1} continue
            set x [expr {($s0 + $s1) / 2}]
            set near 0
            if {[dict exists $v8_y $x]} {
                foreach other [dict get $v8_y $x] { if {abs($other - $y) < $reach} { set near 1; break } }
            }
            if {$near} continue
            odb::dbSBox_create $swire_of($net) $array_via $x $y STRIPE
            dict lappend v8_y $x $y
            incr joined
        }
    }
    puts "pdn: $net rail V8 cuts widened into arrays $widened, strap arrays added $joined"
}

# Check both supplies
# Tie cells stand PLACED at the core corner until global placement, so only the grid is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_5_pdn
