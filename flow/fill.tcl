# avellino_rfa filler cells

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 5_2_route

# Fill every row gap
filler_placement $filler_masters
check_placement -verbose
global_connect

save_stage 5_3_fill
