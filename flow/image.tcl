# avellino_rfa placed layout picture

source flow/settings.tcl
source flow/load.tcl
read_db $flow_build/3_place.odb

# Show cells, macros and pins without the supply straps
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1600 [file normalize $flow_build/avellino_rfa_placed.png]
puts "flow: wrote $flow_build/avellino_rfa_placed.png"
