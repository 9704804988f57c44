# avellino_rfa placement repair

source flow/settings.tcl
source flow/load.tcl
open_stage 3_3_place_gp
set_flow_dont_use

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

# Repair slew again, since removing buffers can merge the scan enable tree into wide nets
estimate_parasitics -placement
repair_design

report_cell_usage "placement repair"
save_stage 3_4_place_resized
