# avellino_rfa repair after the clock tree

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 4_1_cts
set_flow_dont_use
estimate_parasitics -placement

set reports $flow_build/reports
file mkdir $reports
report_corner_summary "before repair" $reports/4_2_before_repair.txt

# Repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $utilization_ceiling_percent

# Repair hold at both corners
# The margin covers the gap between placement estimates and extracted wires, and the few ps by
# which hold inside a block reads worse in flat timing at the top.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $utilization_ceiling_percent

# Legalize and join the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
report_corner_summary "clock tree repaired" $reports/4_cts_summary.txt
report_clock_figures "clock tree repaired" $reports/4_cts_summary.txt
report_cell_usage "clock tree repaired"
save_stage 4_cts
