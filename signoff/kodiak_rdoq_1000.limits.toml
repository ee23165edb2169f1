# Kodiak-RDOQ, 1 GHz speed grade: the specification's limits for the flat block kodiak_rdoq
# at a core clock of 1 GHz, in the same outline, pins and budgets as the 850 MHz grade

kind = "block"
kit = "asap7"

# planned about 50,000 placed cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# analysis power of each SRAM macro
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_64x256 = 5.0

# clocks: core 1 GHz, AXI4-Lite clock divided by 2 (500 MHz); scan shift 100 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets in func, by interface: the neighbours' budgets in ps do not scale with the grade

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

# the 850 MHz grade's outline, so that either grade drops into the same place: 203.31 x 135.54 um
[[goal]]
figure = "die_area_um2"
max = 27557
