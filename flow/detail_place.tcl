# avellino_rfa detailed placement

source flow/settings.tcl
source flow/load.tcl
open_stage 3_4_place_resized

# Legalize and refine
detailed_placement
optimize_mirroring
check_placement -verbose

# Join new cells to the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_cell_usage "detailed placement"
save_stage 3_place
