# avellino_rfa pin placement

source flow/settings.tcl
source flow/load.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Order the L2 lanes from west to east
set north {}
for {set lane 0} {$lane < 4} {incr lane} {
    set low [expr {40 * $lane}]
    lappend north l2_lookup_valid\[$lane\] l2_lookup_ready\[$lane\] {*}[bus l2_lookup_addr [expr {$low + 39}] $low]
    lappend north l2_inval_valid\[$lane\] l2_inval_ready\[$lane\] {*}[bus l2_inval_addr [expr {$low + 39}] $low]
}

# Order the acknowledgments and notice lanes from west to east
set south [list ln_ack_valid {*}[bus ln_ack_ctx 5] {*}[bus ln_ack_scope 1] {*}[bus ln_ack_count 3]]
for {set lane 0} {$lane < 2} {incr lane} {
    set low [expr {40 * $lane}]
    lappend south ln_notice_valid\[$lane\] ln_notice_ready\[$lane\] {*}[bus ln_notice_addr [expr {$low + 39}] $low]
}

# Order the fence pins from north to south, with the core clock and reset in the middle
set west [list fn_cmd_valid fn_cmd_ready {*}[bus fn_cmd_op 1] {*}[bus fn_cmd_tag 7] {*}[bus fn_cmd_ctx 5] {*}[bus fn_cmd_scope 1]]
lappend west fn_cpl_valid fn_cpl_ready {*}[bus fn_cpl_op 1] {*}[bus fn_cpl_tag 7] fn_cpl_err
lappend west clk rst_n fn_online
lappend west fn_wtap_valid {*}[bus fn_wtap_ctx 5] {*}[bus fn_wtap_scope 1]

# Order the APB and scan pins from north to south
set east [list apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 11] {*}[bus apb_pwdata 31]]
lappend east {*}[bus apb_prdata 31] apb_pready apb_pslverr pclk presetn scan_en
for {set chain 0} {$chain < 9} {incr chain} {
    lappend east scan_in\[$chain\] scan_out\[$chain\]
}

# Check that every port has exactly one place
set listed [concat $north $south $west $east]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[lsearch -exact $listed $name] < 0} { error "pins: port $name has no edge" }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} { error "pins: a port is listed twice" }

# Spread each edge's pins evenly over the core span, on the layer's tracks
proc place_edge {pins edge layer_name} {
    global block tech dbu die core pin_depth
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$edge in {north south}}]
    if {$vertical} {
        set origins [$grid getGridX]
        set start [$core xMin]
        set span [$core dx]
    } else {
        set origins [$grid getGridY]
        set start [$core yMin]
        set span [$core dy]
    }
    set count [llength $pins]
    set pitch [expr {double($span) / $count}]
    set index 0
    foreach pin $pins {
        # Go from the west or north end, so the order reads along the edge
        if {$vertical} {
            set target [expr {$start + ($index + 0.5) * $pitch}]
        } else {
            set target [expr {$start + $span - ($index + 0.5) * $pitch}]
        }
        set track [lindex $origins [lsearch -bisect -integer $origins [expr {round($target)}]]]
        set along [expr {double($track) / $dbu}]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width $pin_depth] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]]; set size [list $width $pin_depth] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge on %s, %.3f um apart" $count $edge $layer_name [expr {$pitch / $dbu}]]
}

place_edge $north north $pin_layer_north_south
place_edge $south south $pin_layer_north_south
place_edge $west west $pin_layer_east_west
place_edge $east east $pin_layer_east_west

save_stage 2_3_pins
