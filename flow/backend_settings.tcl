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

# Hold margin of the repair on the global route
# Short paths read faster on the extracted wires than on the global-route estimate: the hold check at
# u_filter.u_banks.gen_bank[4].u_ctrl.u_sram.u_ram/we_in had +11.9 ps at FF on route-3's global route
# and +0.7 ps on the extracted layout of run final-2. A 15 ps margin keeps a few ps after extraction.
# In run repair-1, on the global route of run cells-1, it added 1,493 hold buffers (2.3% of the
# cells) and cost no setup.
set route_hold_margin 15

# Electrical repair
# The extracted layout of run final-2 had 37 pins over the 320 ps slew limit at SS (worst 357 ps),
# where route-3's global-route estimate had two, so repair aims 20% below the slew limit and 10%
# below the capacitance limit. In run repair-1 that took 117 buffers in 58 nets.
set slew_margin 20
set cap_margin 10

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
