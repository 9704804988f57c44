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
# Split cuts give each cut of an array a small pad of its own on M5 to M7. A bank draws a fifth of a
# register file's current per pin, so its crossings get half the stacks, which leaves the
# router fewer obstacles over the banks.
foreach {grid pattern cut_pitch} [list bank_grid fakeram_* $bank_cut_pitch table_grid fakeregfile_* $table_cut_pitch] {
    set split [list M5 $cut_pitch M6 $cut_pitch M7 $cut_pitch]
    define_pdn_grid -name $grid -macro -cells [lsearch -all -inline -glob $macro_masters $pattern] \
        -voltage_domains CORE -orient $macro_orientations -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch $cut_pitch -split_cuts $split
}

pdngen

# Fill in the V5 cuts of the split arrays
# pdngen splits V4, V6 and V7 into single cuts but keeps one V5 per array, at the array's centre, so
# the columns would end at M5. Each column gets a V5 whose pads are no larger than the column's own
# M5 and M6 pads, because a wider pad crossing them makes a bend. A centre V5 that falls between two
# columns joins nothing, so it is removed with the pad pieces that pdngen drew for it.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set column_via [odb::dbVia_create $block rfa_split_v5]
set params [odb::dbViaParams]
$params setBottomLayer $m5
$params setCutLayer [$tech findLayer V5]
$params setTopLayer $m6
$params setXCutSize [expr {round(0.024 * $dbu)}]
$params setYCutSize [expr {round(0.032 * $dbu)}]
$params setXCutSpacing [expr {round(0.033 * $dbu)}]
$params setYCutSpacing [expr {round(0.033 * $dbu)}]
$params setXBottomEnclosure 0
$params setYBottomEnclosure [expr {round(0.026 * $dbu)}]
$params setXTopEnclosure [expr {round(0.023 * $dbu)}]
$params setYTopEnclosure 0
$params setNumCutRows 1
$params setNumCutCols 1
$column_via setViaParams $params
set added 0
set removed 0
foreach net {VDD VSS} {
    set v5_boxes {}
    set v6_sites {}
    set pad_pieces {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] in [list $m5 $m6]} { lappend pad_pieces [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                continue
            }
            if {[set via [$box getBlockVia]] eq "NULL"} continue
            set bottom [$via getBottomLayer]
            if {$bottom eq $m5} {
                lappend v5_boxes [list $swire $box [$box getViaXY]]
            } elseif {$bottom eq $m6} {
                dict set v6_sites [$box getViaXY] $swire
            }
        }
    }
    set v5_sites {}
    set orphans {}
    foreach item $v5_boxes {
        lassign $item swire box xy
        if {[dict exists $v6_sites $xy]} {
            dict set v5_sites $xy 1
        } else {
            dict lappend orphans [lindex $xy 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    foreach piece $pad_pieces {
        lassign $piece box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {![dict exists $orphans $centre]} continue
        foreach orphan [dict get $orphans $centre] {
            lassign $orphan ox0 oy0 ox1 oy1
            if {$x0 >= $ox0 && $x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1} {
                odb::dbSBox_destroy $box
                break
            }
        }
    }
    dict for {xy swire} $v6_sites {
        if {[dict exists $v5_sites $xy]} continue
        lassign $xy x y
        odb::dbSBox_create $swire $column_via $x $y STRIPE
        incr added
    }
}
puts "pdn: added $added V5 cuts to split arrays and removed $removed"

# Lay an M8 strap over every rail position across the whole core
# pdngen stacks parallel shapes only where they have one width, and an M8 strap in its grid stops the
# rails' stacks to M9 (PDN-0179), so the straps are laid here. They run on over the macros, so that
# the mesh is as dense there as over the rows. A strap stops short of a macro's stack of the other
# net, and the straps beside one carry its current on.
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
            } elseif {[$box getTechLayer] eq $m8} {
                lappend pads($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict set rail_y($net) [expr {([$box yMin] + [$box yMax]) / 2}] 1
            } elseif {[$box getTechLayer] eq $m9} {
                lappend m9_x($net) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Keep each strap clear of the pads that it does not cover
# A pad of the other net, or one of the same net that the strap covers only in part, would stand too
# close or leave a step. A piece that spans no whole M9 strap of its net would join nothing, so it
# is left out.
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
    foreach pad [concat $pads($other) $pads($net)] owner [concat [lrepeat [llength $pads($other)] $other] [lrepeat [llength $pads($net)] $net]] {
        lassign $pad x0 y0 x1 y1
        set low [expr {int(ceil(double($y0 - $half_strap - $clearance - $first_y) / $pitch))}]
        set high [expr {int(floor(double($y1 + $half_strap + $clearance - $first_y) / $pitch))}]
        for {set k [expr {max($low, 0)}]} {$k <= min($high, [llength $ys] - 1)} {incr k} {
            set y [expr {$first_y + $k * $pitch}]
            if {$y + $half_strap + $clearance <= $y0 || $y - $half_strap - $clearance >= $y1} continue
            if {$owner eq $net && $y0 >= $y - $half_strap && $y1 <= $y + $half_strap} continue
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
    puts "pdn: laid [llength $pieces($net)] M8 strap pieces on $net"
}

# Join the straps to every M9 strap of their net with a full V8 array
# A rail stack ends in one V8 cut under the M9 strap, which is replaced by the array that pdngen
# built for the macros. A strap over a macro gets its own array. Either is left out where its cuts
# would stand closer than the cut spacing to cuts that are already there.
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
set v8 [$tech findLayer V8]
proc cut_extent {via layer} {
    set extent {}
    foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $layer} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$extent eq ""} { set extent $box; continue }
        lassign $extent x0 y0 x1 y1
        set extent [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
            [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
    }
    return $extent
}
proc cuts_clear {cuts x y extent space bucket skip} {
    lassign $extent ex0 ey0 ex1 ey1
    set x0 [expr {$x + $ex0 - $space}]
    set y0 [expr {$y + $ey0 - $space}]
    set x1 [expr {$x + $ex1 + $space}]
    set y1 [expr {$y + $ey1 + $space}]
    set row [expr {$y / $bucket}]
    foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $cuts $key]} continue
        foreach other [dict get $cuts $key] {
            lassign $other ox0 oy0 ox1 oy1 id
            if {$id eq $skip} continue
            if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 && $oy0 < $y1} { return 0 }
        }
    }
    return 1
}
set array_extent [cut_extent $array_via $v8]
set cut_space [expr {round(0.06 * $dbu)}]
set bucket [expr {round(0.27 * $dbu)}]
foreach net {VDD VSS} {
    set widened 0
    set joined 0
    set cuts {}
    set singles {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [$via getBottomLayer] ne $m8} continue
            lassign [$box getViaXY] x y
            lassign [cut_extent $via $v8] ex0 ey0 ex1 ey1
            dict lappend cuts [expr {$y / $bucket}] [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}] $box]
            if {[[$via getViaParams] getNumCutCols] == 1 && [$box getDX] == $m9_dbu} { lappend singles [list $swire $box] }
        }
    }
    foreach item $singles {
        lassign $item swire box
        lassign [$box getViaXY] x y
        if {![cuts_clear $cuts $x $y $array_extent $cut_space $bucket $box]} continue
        odb::dbSBox_destroy $box
        set new [odb::dbSBox_create $swire $array_via $x $y STRIPE]
        lassign $array_extent ex0 ey0 ex1 ey1
        dict lappend cuts [expr {$y / $bucket}] [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}] $new]
        incr widened
    }
    foreach piece $pieces($net) {
        lassign $piece x0 y x1
        foreach strap $m9_x($net) {
            lassign $strap s0 s1
            if {$s1 - $s0 != $m9_dbu || $s0 < $x0 || $s1 > $x1} continue
            set x [expr {($s0 + $s1) / 2}]
            if {![cuts_clear $cuts $x $y $array_extent $cut_space $bucket ""]} continue
            set new [odb::dbSBox_create $swire_of($net) $array_via $x $y STRIPE]
            lassign $array_extent ex0 ey0 ex1 ey1
            dict lappend cuts [expr {$y / $bucket}] [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}] $new]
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
