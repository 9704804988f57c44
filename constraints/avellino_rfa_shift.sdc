# avellino_rfa scan shift mode

source /opt/signoff/sdc.tcl

set clk_period 10000
set apb_period 10000
set crossing_bound 1111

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

# Scan chain budgets
# scan_en is timed like the chains rather than held by case analysis, so that its rise and fall at
# the ends of a shift are checked at every flop and clock gate.
set budgets {
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} clk 4000
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} clk 4000
    {scan_in[8] scan_out[8]} pclk 4000
    scan_en clk 4000
}

# Interface budgets
# The functional outputs still toggle while the chains shift, so every interface keeps its budget.
lappend budgets l2_* clk 445 fn_* clk 500 ln_* clk 610 apb_* pclk 5000

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays
foreach {pattern clock delay} $budgets {
    set_port_budget $pattern $clock $delay
}

# Resets
# rst_n and presetn are asynchronous and reach only their own two-flop synchronizers. Each gets an
# input delay on its own clock so that it is timed at all, and is then bounded to one core period
# without a hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Core and APB crossings
# clk and pclk stay asynchronous while the chains shift. No chain crosses between them, so the
# functional crossings between registers keep their bound of one core period and have no hold check.
# The bounds start at the registers' clock pins, not at the clocks: scan_en is timed on clk like the
# chains and also reaches the pclk chain, where it keeps its shift budget and its hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
