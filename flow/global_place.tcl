# avellino_rfa global placement

source flow/settings.tcl
source flow/load.tcl
open_stage 2_5_pdn
set_flow_dont_use

# Place the standard cells
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -skip_io

# Stitch the scan chains along the placement
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_cell_usage "global placement"
save_stage 3_3_place_gp
