# avellino_rfa layout picture

source flow/settings.tcl
source flow/load.tcl

# Picture the placed database unless IMAGE_DB, IMAGE_PNG or IMAGE_WIDTH say otherwise
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$flow_build/3_place.odb"}]
set image_png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$flow_build/avellino_rfa_placed.png"}]
read_db $image_db

# Show cells, macros and pins without the supply straps
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/*" visible false

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $image_width [file normalize $image_png]
puts "flow: wrote $image_png"
