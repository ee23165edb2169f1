# the eight-lane derivative at 850 MHz: the ERRCTL copy's sources (register map revision 2, make eco-copy) with
# LANES set to 8 by its own top file, synthesized afresh and laid out in its own outline at 52%
include = ["signoff/kodiak_rdoq_x8.limits.toml", "signoff/kodiak_rdoq_shared.toml"]
design = "build/eco/errctl/design_x8.json"

[files]
synth = "build/flow_x8/synth/kodiak_rdoq.v"
def = "build/flow_x8/final.def"
gds = "build/flow_x8/kodiak_rdoq.gds"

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

# the hold target of the grades (+12.4 ps at FF)
[[goal]]
figure = "hold_slack_ns"
min = 0.0124

# the ERRCTL bench of the ECO, on the copy; here ERRCTL is synthesized logic
[[extra_bench]]
top = "kodiak_rdoq_errctl_tb"
files = ["build/eco/errctl/tb/kodiak_rdoq_errctl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=timing", "+test=resets", "+test=random +seed=1"]

# the saturation cases, whose residuals take lane 5's upper-against-lower cost difference after a level-0 choice to
# its positive saturation; the testbench above plays only its own list of cases
[[extra_bench]]
top = "kodiak_rdoq_case_tb"
files = ["tb/kodiak_rdoq_case_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=saturation_a", "+case=saturation_b +seed=2 +gap=30 +ready=60"]
