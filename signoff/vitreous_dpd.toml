# Vitreous-DPD sign-off configuration
include = "signoff/vitreous_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/vitreous_dpd.v"
odb = "build/final/vitreous_dpd.odb"
gds = "build/final/vitreous_dpd.gds"

# Modes, main mode first
[[mode]]
name = "f1"
sdc = ["constraints/vitreous_dpd_f1.sdc", "constraints/vitreous_dpd_scan_hops.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/vitreous_dpd_f2.sdc", "constraints/vitreous_dpd_scan_hops.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitreous_dpd_shift.sdc"]

# Two-port factor macro, whose shipped model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the RTL ties scan_out low"
