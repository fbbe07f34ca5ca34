kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 cells as placed

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeregfile_32x46 = 0.8, fakeregfile_64x64 = 0.8, fakeregfile_128x64 = 0.8 }

[timing]
max_delay_ns = 1.25                # crossings between ring_clk and core_clk, and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NORTH EDGE: CXL.MEM TRANSACTION LAYER
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["rdr_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# SOUTH EDGE: DDR5 CONTROLLER FRONT END
[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# WEST EDGE: REGISTER RING
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# EVERY OTHER PORT, AND DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_cycle"             # FIGURE lookups_per_cycle, from the workload run
min = 0.9

[[goal]]
figure = "bench_max_redirect_latency_cycles"   # FIGURE redirect_latency_cycles, acceptance to redirect
max = 4

# OUTLINE, FIXED AT RTL FREEZE
# Die 421.20 x 96.93 um (core 416.88 x 92.61 um, 4.5:1), from the frozen scan netlist at 51% utilization.
[[goal]]
figure = "die_area_um2"
min = 40826
max = 40827
