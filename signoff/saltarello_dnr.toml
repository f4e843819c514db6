# ==============================================================
# saltarello_dnr.toml
# Sign-off configuration of the saltarello_dnr block
# ==============================================================

include = "signoff/saltarello_dnr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
mode = "func"
