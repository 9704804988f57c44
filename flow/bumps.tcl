# avellino_rfa bump sources

source flow/settings.tcl
source flow/load.tcl
set stage [expr {[info exists ::env(BUMP_STAGE)] ? $::env(BUMP_STAGE) : "2_5_pdn"}]
read_layouts
read_db $flow_build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the bump sites on the die
# VDD sites sit half a pitch off the die centre in x and y, and VSS sites on the centre, so the two
# lattices interleave. A site whose centre falls off the die is dropped.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set sites {}
foreach {net shift} [list VDD [expr {$bump_pitch / 2}] VSS 0.0] {
    set reach [expr {int(ceil(($die_x1 - $die_x0) / $bump_pitch)) + 1}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set x [expr {$centre_x + $shift + $i * $bump_pitch}]
            set y [expr {$centre_y + $shift + $j * $bump_pitch}]
            if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1} continue
            lappend sites [list $net $x $y]
        }
    }
}

# Collect the M9 straps of each net
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Put source points on every strap under each pad
# Points at the pad centre and 6 um above and below it spread the feed over the pad, since a single
# point on the thin M9 overstates the drop.
set half_pad [expr {$bump_pad / 2}]
foreach net {VDD VSS} { set points($net) {} }
set site_file [open $flow_build/bump_sites.txt w]
foreach site $sites {
    lassign $site net x y
    puts $site_file "$net [format %.3f $x] [format %.3f $y] $bump_pad"
    foreach strap $straps($net) {
        lassign $strap x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {abs($strap_x - $x) > $half_pad} continue
        foreach dy {-6.0 0.0 6.0} {
            set point_y [expr {$y + $dy}]
            if {$point_y * $dbu < $y0 || $point_y * $dbu > $y1} continue
            lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
    }
}
close $site_file

# Print the sources for the sign-off configuration
puts "bumps: [llength $sites] sites on a $bump_pitch um pitch, pads $bump_pad um, die [format %.2f $die_x1] x [format %.2f $die_y1] um"
foreach net {VDD VSS} {
    set count [llength [lsearch -all -index 0 $sites $net]]
    puts "bumps: $net has $count sites and [llength $points($net)] points"
}
puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \["
    puts "    [join $points($net) ",\n    "],"
    puts "\]"
}
