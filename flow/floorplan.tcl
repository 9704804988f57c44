# avellino_rfa floorplan

source flow/settings.tcl
source flow/load.tcl

# Read the synthesized netlist
read_layouts
read_libraries
read_verilog $::env(NETLIST)
link_design avellino_rfa
read_sdc $sdc_file

# Replace every flop by its scan twin
source flow/scan_replace.tcl

# Add up the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the ring's own size limits from the bank masters
set db [ord::get_db]
set bank [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set table [$db findMaster fakeregfile_64x64]
set queue [$db findMaster fakeregfile_32x46]
set fence_stack [expr {(2.0 * [$table getHeight] + [$queue getHeight]) / $dbu}]

# The north and south edges hold a column width and channel at each end, two bank pairs with
# their channels, and a gap of at least one channel between the pairs.
set width_minimum [expr {2 * ($bank_width + $bank_channel) + 2 * (2 * $bank_width + $bank_channel) + $channel_minimum}]
set height_minimum [expr {max(4 * $bank_height, 2 * $bank_height + $fence_stack + 2 * $channel_minimum)}]

# Size the core for the target utilization, with taps estimated from the outline
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set site [$tap_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set side [expr {sqrt($core_area)}]
    set rows [expr {$side / $row_height}]
    set tap_estimate [expr {$rows * ($side / $tap_distance + 6) * $tap_area}]
    set core_area [expr {($cell_area + $tap_estimate + $macro_area) / $core_utilization}]
}
set core_width [expr {max(sqrt($core_area / $aspect_minimum), $width_minimum)}]
set core_height [expr {max($core_area / $core_width, $height_minimum, $core_width * $aspect_minimum)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
puts [format "floorplan: the synthesized area asks for a core of %.3f x %.3f um" $core_width $core_height]

# Keep the outline fixed at RTL freeze
# The first full synthesis asked for 185.490 x 185.760 um at 56%, and the block keeps that outline,
# so a later netlist changes the utilization rather than the die.
set core_width 185.490
set core_height 185.760
set aspect [expr {$core_height / $core_width}]
if {$aspect > $aspect_maximum} {
    error "floorplan: aspect ratio [format %.3f $aspect] is above $aspect_maximum"
}
set utilization [expr {($cell_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, taps about %.1f um2, macros %.1f um2" $cell_area $tap_estimate $macro_area]
puts [format "floorplan: core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $utilization}]]
if {$utilization < $core_utilization - 0.005} {
    puts "floorplan: the macro ring sets the outline, so utilization is below its target"
}

# Lay out the die, core and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Give every constant input its own tie cell
set tie_low [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout [lindex $tie_low 0]
repair_tie_fanout [lindex $tie_high 0]

report_cell_usage floorplan
save_stage 2_1_floorplan
