# avellino_rfa macro placement

source flow/settings.tcl
source flow/load.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Find the filter banks, counting tables and hold queue
set banks {}
set tables {}
set queues {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -- $master {
        fakeram_256x64 {
            if {![string match u_filter.* $name]} { error "macros: bank $name is outside u_filter" }
            if {![regexp {\[(\d+)\]} $name -> index] && ![regexp {(\d+)[^0-9]*$} $name -> index]} {
                error "macros: no bank number in $name"
            }
            lappend banks [list $index $inst]
        }
        fakeregfile_64x64 {
            if {![string match u_fence.* $name]} { error "macros: counting table $name is outside u_fence" }
            lappend tables $inst
        }
        fakeregfile_32x46 {
            if {![string match u_fence.* $name]} { error "macros: hold queue $name is outside u_fence" }
            lappend queues $inst
        }
    }
}
if {[llength $banks] != 16 || [llength $tables] != 2 || [llength $queues] != 1} {
    error "macros: found [llength $banks] banks, [llength $tables] counting tables and [llength $queues] hold queues"
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
    global core_x core_y macro_orientations
    if {$orientation ni $macro_orientations} { error "macros: orientation $orientation is not allowed" }
    set location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation

    # Step back onto the core when snapping the pins to their tracks pushed the macro over its edge
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])}]
    set dy [expr {min(0, [$core yMax] - [$box yMax]) + max(0, [$core yMin] - [$box yMin])}]
    if {$dx != 0 || $dy != 0} {
        set pitch 0.048
        set step_x [expr {$dx == 0 ? 0 : ($dx < 0 ? -1 : 1) * $pitch * ceil(abs($dx) / double($dbu) / $pitch)}]
        set step_y [expr {$dy == 0 ? 0 : ($dy < 0 ? -1 : 1) * $pitch * ceil(abs($dy) / double($dbu) / $pitch)}]
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$origin_x + round($step_x * $dbu)}] [expr {$origin_y + round($step_y * $dbu)}]
    }
    puts [format "macros: %-45s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set row_height 0.27

# Place the west and east columns
# Each column has four banks on the core edge with their pins toward the centre. The upper two keep
# their read and write data at the bottom and the lower two are flipped, so data faces the middle.
# The first read-data pin lies at the bank's corner, so where one bank's data edge meets the top of
# the next, the outer bank stands off by a gap that leaves that pin's wire clear of the obstruction.
set column_height [expr {4 * $bank_height + 2 * $column_gap}]
set column_y [expr {round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set column_offsets [list [expr {3 * $bank_height + 2 * $column_gap}] [expr {2 * $bank_height + $column_gap}] \
    [expr {$bank_height + $column_gap}] 0.0]
for {set k 0} {$k < 4} {incr k} {
    set y [expr {$column_y + [lindex $column_offsets $k]}]
    set upper [expr {$k < 2}]
    put_macro [lindex $banks $k] 0 $y [expr {$upper ? "MY" : "R180"}]
    put_macro [lindex $banks [expr {8 + $k}]] [expr {$core_width - $bank_width}] $y [expr {$upper ? "R0" : "MX"}]
}

# Place the north and south pairs
# The banks of a pair face each other across a channel that opens toward the centre, with data at
# the mouth of the channel.
set pair_x [list \
    [expr {$bank_width + $bank_channel}] \
    [expr {2 * $bank_width + 2 * $bank_channel}] \
    [expr {$core_width - 3 * $bank_width - 2 * $bank_channel}] \
    [expr {$core_width - 2 * $bank_width - $bank_channel}]]
set centre_gap [expr {[lindex $pair_x 2] - [lindex $pair_x 1] - $bank_width}]
if {$centre_gap < $channel_minimum} {
    error "macros: the gap between the pairs is [format %.2f $centre_gap] um"
}
for {set k 0} {$k < 4} {incr k} {
    set x [lindex $pair_x $k]
    set faces_east [expr {$k % 2 == 0}]
    put_macro [lindex $banks [expr {4 + $k}]] $x [expr {$core_height - $bank_height}] [expr {$faces_east ? "MY" : "R0"}]
    put_macro [lindex $banks [expr {12 + $k}]] $x 0 [expr {$faces_east ? "R180" : "MX"}]
}

# Place the counting tables and hold queue
# They stack at the west side of the centre with their pins toward the release control. The issue
# table goes on top and the acknowledgment table below it, nearer the link pins.
set tables [lsort -command {apply {{a b} {
    expr {[string match *ack* [$a getName]] - [string match *ack* [$b getName]]}
}}} $tables]
set queue [lindex $queues 0]
lassign [macro_size [lindex $tables 0]] table_width table_height
lassign [macro_size $queue] queue_width queue_height
set stack_gap 5.4
set stack_height [expr {2 * $table_height + $queue_height + 2 * $stack_gap}]
set stack_y [expr {round(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set fence_x [expr {$bank_width + $bank_channel}]
put_macro [lindex $tables 1] $fence_x $stack_y R180
put_macro $queue $fence_x [expr {$stack_y + $table_height + $stack_gap}] MY
put_macro [lindex $tables 0] $fence_x [expr {$stack_y + $table_height + $queue_height + 2 * $stack_gap}] MY

# Fix the macros and cut the rows around them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 2_2_macros
