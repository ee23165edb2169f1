# the compact derivative at 850 MHz: the ERRCTL copy's sources (register map revision 2, make eco-copy) synthesized
# afresh and laid out in its own outline of at most 80% of the grades' area
include = ["signoff/kodiak_rdoq_compact.limits.toml", "signoff/kodiak_rdoq_shared.toml",
    "signoff/kodiak_rdoq_power.toml"]
design = "build/eco/errctl/design_compact.json"

[files]
synth = "build/flow_compact/synth/kodiak_rdoq.v"
def = "build/flow_compact/final.def"
gds = "build/flow_compact/kodiak_rdoq.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_850.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the hold target of the grades (+12.4 ps at FF), which a denser layout's hold repair must still reach
[[goal]]
figure = "hold_slack_ns"
min = 0.0124

# the ERRCTL bench of the ECO, on the copy; here ERRCTL is synthesized logic
[[extra_bench]]
top = "kodiak_rdoq_errctl_tb"
files = ["build/eco/errctl/tb/kodiak_rdoq_errctl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=timing", "+test=resets", "+test=random +seed=1"]
