# Back-end settings by stage

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_upsizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Slew target at clock pins, slow corner
# Sign-off allows 60 ps at the typical corner, and the slow corner reads about a quarter higher.
set clock_slew_target 50
set leaf_buffer_reach 15

# Timing repair
set setup_margin 10
set hold_margin 10
set utilization_ceiling_percent [expr {round(100 * $utilization_ceiling)}]

# Global routing
# M2 and M3 keep more of their tracks for pin access, where route-2's first detailed pass left
# three quarters of its violations (end-of-line keep-outs and shorts).
set layer_adjustments {M2 0.55 M3 0.45 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100

# Detailed routing
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set route_iterations 64

# Fill
# Only the plain fillers go in after routing, because the decap cells carry M1 shapes that can
# break spacing to routed wires.
set filler_masters {}
foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# ECO
set eco_setup_margin 0
set eco_hold_margin 5
