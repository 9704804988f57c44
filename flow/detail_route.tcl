# avellino_rfa detailed routing

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 5_1_grt

if {![grt::have_routes]} {
    error "route: 5_1_grt.odb holds no global routes"
}

set reports $flow_build/reports
file mkdir $reports

# Route with a fixed thread count
# The router's result depends on how its work is split, so the count is pinned for every run.
set_thread_count $route_threads
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -drc_report_iter_step 1 \
    -verbose 1

# Check antennas and opens
check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "route: some nets are not routed"
}

save_stage 5_2_route
