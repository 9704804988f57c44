# avellino_rfa detailed routing repair

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corner_stage 5_2_route

# Passes of the repair route
# Run route-2 left 29 violations after eight passes (about three hours at eleven threads), 6 after the
# ninth, the first on stubborn tiles (78 minutes), and 4 after 64; the later passes took seconds each.
# This stage then reroutes only the nets that the remaining violations name. The setting is kept here,
# not in flow/backend_settings.tcl, which every back-end stage hashes.
set repair_iterations 20

set reports $flow_build/reports
set block [ord::get_db_block]

# Read the nets that the router's last report names
source flow/violations.tcl
set nets [read_violation_nets $block $reports/5_2_route_drc.rpt]

if {[dict size $nets]} {
    # Drop their wires and route them again inside their global-route guides
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_thread_count $route_threads
    detailed_route -output_drc $reports/5_2_repair_drc.rpt \
        -droute_end_iter $repair_iterations \
        -verbose 1
}

check_antennas -report_file $reports/5_2_repair_antennas.rpt
if {![design_is_routed]} {
    error "repair: some nets are not routed"
}
save_stage 5_2_repair
