# bicm sign-off, both revisions
include = "signoff/bicm.limits.toml"
name = "bicm-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/bicm/synth/bicm.v"
def = "build/bicm/layout/results/asap7/bicm/$rev/6_final.def"
gds = "build/bicm/layout/results/asap7/bicm/$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bicm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bicm_shift.sdc"]

# memories with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
