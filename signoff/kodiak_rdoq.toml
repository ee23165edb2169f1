# the 850 MHz grade, base design (register map revision 1): its limits, design description, core clock SDC and build
include = ["signoff/kodiak_rdoq.limits.toml", "signoff/kodiak_rdoq_shared.toml",
    "signoff/kodiak_rdoq_power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/kodiak_rdoq.v"
def = "build/flow/final.def"
gds = "build/flow/kodiak_rdoq.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_850.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the views committed in handoff/ are those of the ERRCTL ECO's layout, so signoff/kodiak_rdoq_errctl.toml
# compares them with its build
