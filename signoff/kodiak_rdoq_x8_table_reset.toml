# the eight-lane derivative, table-reset ECO: the copy of the sources with eco/errctl.patch and
# eco/table_reset.patch applied (make eco-copy), LANES set to 8 by its own top file, and release 1.8's layout with
# eco/table_reset_x8.tsv wired into two spare cells
include = ["signoff/kodiak_rdoq_x8.limits.toml", "signoff/kodiak_rdoq_shared.toml"]
design = "build/eco/table_reset/design_x8.json"

[files]
synth = "build/eco/table_reset/flow_x8/synth/kodiak_rdoq.v"
def = "build/eco/table_reset/flow_x8/final.def"
gds = "build/eco/table_reset/flow_x8/kodiak_rdoq.gds"

[frozen]
start = "build/flow_x8/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only functional ECO on the derivative's spare cells; the power grid's top layers stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/clocks_850.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power budget (specification, section "Eight-lane derivative"): the 850 MHz grade's energy per 32x32 block,
# 57.205 mW x 256 x 1.176 ns = 17.222 nJ, spread over the 128 cycles of the eight-lane block, 150.528 ns
[[goal]]
figure = "power_mw"
max = 114.4

# the ECO's own targets: no cell added, removed, moved or resized, and the hold target of the grades (+12.4 ps at FF)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.0124

# the hand-off views committed in handoff/x8/ are those of the ECO layout just built (make VARIANT=x8 ECO=table_reset handoff-views)
[[rebuilt]]
committed = "handoff/x8/kodiak_rdoq.lef"
built = "build/eco/table_reset/flow_x8/views/kodiak_rdoq.lef"

[[rebuilt]]
committed = "handoff/x8/kodiak_rdoq_ss.lib"
built = "build/eco/table_reset/flow_x8/views/kodiak_rdoq_ss.lib"

[[rebuilt]]
committed = "handoff/x8/kodiak_rdoq_ff.lib"
built = "build/eco/table_reset/flow_x8/views/kodiak_rdoq_ff.lib"

# the ERRCTL bench, on the copy; here ERRCTL is synthesized logic
[[extra_bench]]
top = "kodiak_rdoq_errctl_tb"
files = ["build/eco/table_reset/tb/kodiak_rdoq_errctl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=timing", "+test=resets", "+test=random +seed=1"]

# the saturation cases, whose residuals take lane 5's upper-against-lower cost difference after a level-0 choice to
# its positive saturation; the testbench above plays only its own list of cases
[[extra_bench]]
top = "kodiak_rdoq_case_tb"
files = ["tb/kodiak_rdoq_case_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=saturation_a", "+case=saturation_b +seed=2 +gap=30 +ready=60"]
