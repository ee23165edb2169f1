# the 850 MHz grade, ERRCTL ECO (register map revision 2): the copy of the sources with eco/errctl.patch applied
# (make eco-copy), and the base layout with eco/errctl_850.tsv wired into its spare cells on metal alone
include = ["signoff/kodiak_rdoq.limits.toml", "signoff/kodiak_rdoq_shared.toml",
    "signoff/kodiak_rdoq_power.toml"]
design = "build/eco/errctl/design.json"

[files]
synth = "build/eco/errctl/flow/synth/kodiak_rdoq.v"
def = "build/eco/errctl/flow/final.def"
gds = "build/eco/errctl/flow/kodiak_rdoq.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only functional ECO on the base layout's spare cells; the power grid's top layers stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/clocks_850.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's own targets: no cell added, removed, moved or resized, and the hold target of the base (+12.4 ps at FF)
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

# a second bench for the stop at framing errors (ERRCTL), its register access and its gate timing against
# CTRL.enable, on small blocks of the framing case; its four runs take well under a second
[[extra_bench]]
top = "kodiak_rdoq_errctl_tb"
files = ["build/eco/errctl/tb/kodiak_rdoq_errctl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=timing", "+test=resets", "+test=random +seed=1"]
