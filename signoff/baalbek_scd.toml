# BAALBEK-SCD sign-off configuration

include = "signoff/baalbek_scd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/baalbek_scd.v"
def = "build/layout/baalbek_scd.def"
gds = "build/layout/baalbek_scd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
