# the 1 GHz grade, base design (register map revision 1): its limits, design description, core clock SDC and build
include = ["signoff/kodiak_rdoq_1000.limits.toml", "signoff/kodiak_rdoq_shared.toml",
    "signoff/kodiak_rdoq_power.toml"]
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

# the views committed in handoff/1000/ are those of the ERRCTL ECO's layout, so signoff/kodiak_rdoq_1000_errctl.toml
# compares them with its build
