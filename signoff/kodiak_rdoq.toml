include = "signoff/kodiak_rdoq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kodiak_rdoq.v"
def = "build/flow/final.def"
gds = "build/flow/kodiak_rdoq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's SRAM views, with simulation models of our own that have the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the 16 chains stitched by location after global placement"
