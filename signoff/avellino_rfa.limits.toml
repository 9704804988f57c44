# avellino_rfa: the specification's limits (ASAP7, one flat level)
kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0                   # static drop on each supply net

[timing]
max_delay_ns = 1.111                # longest bound on a crossing or an asynchronous input: one core period

# Clocks: core 900 MHz and APB 100 MHz in func; both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface, in every mode: the functional outputs still toggle while the chains shift
[[timing.port]]
name = "l2_*"                       # L2 lookup and invalidation lanes, north
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fn_*"                       # fence commands, completions, write tap and status, west
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ln_*"                       # link notices and acknowledgments, south
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"                      # APB3 slave on pclk, east
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan enable and chains, east: 40% of the period of the clock that times them (4 ns in shift)
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and asynchronous resets: driver and load only; their delays are bounded by max_delay_ns
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power mesh on M8 and M9

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# Sustained lookups per cycle, uniform random addresses, no inserts (workload run)
[[goal]]
figure = "bench_lookup_rate"
min = 3.6

# Worst lookup latency over all 16 banks, handshake to handshake, without contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8

# Outline fixed at RTL freeze: die 187.650 x 187.920 um, core 185.490 x 185.760 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 35264
