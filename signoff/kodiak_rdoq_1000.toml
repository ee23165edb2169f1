# the 1 GHz grade: its limits, design description, core clock SDC, build and committed views
include = ["signoff/kodiak_rdoq_1000.limits.toml", "signoff/kodiak_rdoq_shared.toml"]
design = "design_1000.json"

[files]
synth = "build/flow_1000/synth/kodiak_rdoq.v"
def = "build/flow_1000/final.def"
gds = "build/flow_1000/kodiak_rdoq.gds"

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

