# avellino_rfa global routing

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 4_cts
set_flow_dont_use

set reports $flow_build/reports
file mkdir $reports

# Derate the routing layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair slew and capacitance on the routed wires
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $utilization_ceiling_percent
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $utilization_ceiling_percent

# Repair slew again, since route-3's global route had two pins over the limit after the hold buffers
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# Check antennas
# The kit's technology LEF has no antenna rules and its libraries no diode, so this only confirms
# that nothing is reported.
check_antennas -report_file $reports/5_1_antennas.rpt

# Report the routed estimate
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_drv.rpt
file delete $reports/5_1_summary.txt
report_corner_summary "global route" $reports/5_1_summary.txt
report_clock_figures "global route" $reports/5_1_summary.txt
report_cell_usage "global route"
save_stage 5_1_grt
