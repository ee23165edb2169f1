# the compact derivative, table-reset ECO: the copy of the sources with eco/errctl.patch and eco/table_reset.patch
# applied (make eco-copy), and the derivative's layout with eco/table_reset_compact.tsv wired into two spare cells
include = ["signoff/kodiak_rdoq_compact.limits.toml", "signoff/kodiak_rdoq_shared.toml",
    "signoff/kodiak_rdoq_power.toml"]
design = "build/eco/table_reset/design_compact.json"

[files]
synth = "build/eco/table_reset/flow_compact/synth/kodiak_rdoq.v"
def = "build/eco/table_reset/flow_compact/final.def"
gds = "build/eco/table_reset/flow_compact/kodiak_rdoq.gds"

[frozen]
start = "build/flow_compact/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only functional ECO on the derivative's spare cells; the power grid's top layers stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/clocks_850.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# the hand-off views committed in handoff/compact/ are those of the ECO layout just built (make VARIANT=compact ECO=table_reset handoff-views)
[[rebuilt]]
committed = "handoff/compact/kodiak_rdoq.lef"
built = "build/eco/table_reset/flow_compact/views/kodiak_rdoq.lef"

[[rebuilt]]
committed = "handoff/compact/kodiak_rdoq_ss.lib"
built = "build/eco/table_reset/flow_compact/views/kodiak_rdoq_ss.lib"

[[rebuilt]]
committed = "handoff/compact/kodiak_rdoq_ff.lib"
built = "build/eco/table_reset/flow_compact/views/kodiak_rdoq_ff.lib"

# the ERRCTL bench, on the copy; here ERRCTL is synthesized logic
[[extra_bench]]
top = "kodiak_rdoq_errctl_tb"
files = ["build/eco/table_reset/tb/kodiak_rdoq_errctl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stop", "+test=timing", "+test=resets", "+test=random +seed=1"]
