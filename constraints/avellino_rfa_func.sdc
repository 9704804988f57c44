# avellino_rfa functional mode

source /opt/signoff/sdc.tcl

set clk_period 1111
set apb_period 10000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# The flow leaves scan_en free so that the shift paths get hold repair at the core period.
# Sign-off holds it low, which leaves only the functional inputs of the scan flops.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The fakeram and fakeregfile views are typical only, so their arcs and their setup and hold
# checks take twice the cell derate. OpenSTA scales the checks only by -cell_check, and it reads a
# hold check from the early derate, so the early check derate is 1.10 as well.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

proc port_direction {pattern direction} {
    return [get_ports -quiet -filter "direction == $direction" $pattern]
}

proc set_port_budget {pattern clock delay} {
    set outside [at_mean_arrival $clock]
    set inputs [port_direction $pattern input]
    set outputs [port_direction $pattern output]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Interface budgets
set budgets {
    l2_*  clk  445
    fn_*  clk  500
    ln_*  clk  610
    apb_* pclk 5000
}

# Scan port budgets
# scan_out carries the last flop of its chain in this mode too, so the scan ports get 40% of their
# clock period, the share that they have in shift mode.
lappend budgets {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} clk 444
lappend budgets {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} clk 444
lappend budgets {scan_in[8] scan_out[8]} pclk 4000


# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays
foreach {pattern clock delay} $budgets {
    set_port_budget $pattern $clock $delay
}

# Flow scan enable
# In the flow, scan_en arrives 4.889 ns before the core edge, which leaves it the 6 ns that shift mode
# gives it at 10 ns, so repair does not size its tree for one core period. Both delays count from the
# mean clock arrival, as every other port's do, so that hold repair sees the real margin.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set scan_enable_reference [at_mean_arrival clk]
    set_input_delay {*}$scan_enable_reference -max -4889 [get_ports scan_en]
    set_input_delay {*}$scan_enable_reference -min 0 [get_ports scan_en]
}

# Resets
# rst_n and presetn are asynchronous and reach only their own two-flop synchronizers. Each gets an
# input delay on its own clock so that it is timed at all, and is then bounded to one core period
# without a hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Core and APB crossings
# clk and pclk are asynchronous. Every path between them ends on a synchronizer or on data that a
# synchronized handshake holds stable, so it is bounded to one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
