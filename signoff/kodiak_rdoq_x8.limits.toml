# Kodiak-RDOQ, eight-lane derivative: the specification's limits for the flat block kodiak_rdoq at 850 MHz
# (register map revision 2) with eight decision lanes, the lane count first planned: a 32x32 block every 128
# cycles, the full rate of the residual and level streams, with the clocks, budgets, pin edges, layers and power
# grid bounds of the 850 MHz grade

kind = "block"
kit = "asap7"

# about 125,000 cells at eight lanes (the first synthesis at eight lanes gave 125,750); this ceiling is twice that
cells = 250000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# analysis power of each SRAM macro
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_64x256 = 5.0

# clocks: core 850 MHz, AXI4-Lite clock divided by 2; scan shift 100 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets in func, by interface

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 1.290]
driver = "BUFx4_ASAP7_75t_L"

# rst_n, scan ports and clocks in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput and latency from the sustained workload run
[[goal]]
figure = "block_cycles_over_target"
value = "bench_block_cycles - 1024 / bench_lanes"
max = 0

[[goal]]
figure = "latency_cycles_over_target"
value = "bench_latency_cycles - (1024 / bench_lanes + 24)"
max = 0

# outline: a 3:2 die at 52% starting utilization; at most the 255.96 x 170.64 um that the first synthesis at
# eight lanes gave (the outline itself is set at 52% of this RTL's synthesis)
[[goal]]
figure = "die_area_um2"
max = 43677

# the derivative has eight lanes, so the throughput and latency goals above read 128 and 152 cycles
[[goal]]
figure = "bench_lanes"
min = 8
max = 8
