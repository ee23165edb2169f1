# the 1 GHz grade: its limits, design description, core clock SDC, build and committed views
include = ["signoff/kodiak_rdoq_1000.limits.toml", "signoff/kodiak_rdoq_shared.toml"]
design = "design_1000.json"

[files]
synth = "build/flow_1000/synth/kodiak_rdoq.v"
def = "build/flow_1000/final.def"
gds = "build/flow_1000/kodiak_rdoq.gds"

# release 1.4: ERRCTL added on release 1.3's layout, rebuilt from its commit (make eco-start), with spare cells and
# metal alone
[frozen]
start = "build/release/a8b9313/1000/build/flow_1000/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only functional ECO on the spare cells of release 1.3; the power grid's top layers stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/clocks_1000.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the hand-off views committed in handoff/1000/ are those of the layout just built (make handoff-views)
[[rebuilt]]
committed = "handoff/1000/kodiak_rdoq.lef"
built = "build/flow_1000/views/kodiak_rdoq.lef"

[[rebuilt]]
committed = "handoff/1000/kodiak_rdoq_ss.lib"
built = "build/flow_1000/views/kodiak_rdoq_ss.lib"

[[rebuilt]]
committed = "handoff/1000/kodiak_rdoq_ff.lib"
built = "build/flow_1000/views/kodiak_rdoq_ff.lib"

