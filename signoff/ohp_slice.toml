# ----------------------------------------------------------------------------
# ohp_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------------

include = "signoff/ohp_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ohp_slice.v"
odb   = "build/flow/final/ohp_slice.odb"
gds   = "build/flow/final/ohp_slice.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
