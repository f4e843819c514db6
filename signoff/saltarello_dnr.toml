# ==============================================================
# saltarello_dnr.toml
# Sign-off of the L at the 1.125 GHz speed grade
# ==============================================================

include = ["signoff/saltarello_dnr.limits.toml", "signoff/saltarello_dnr.common.toml",
           "signoff/saltarello_dnr.outline_l.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# Period and port budgets in ps, read by the SDC of each mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PERIOD_PS = "889", INPUT_DELAY_PS = "445", OUTPUT_DELAY_PS = "356" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { PERIOD_PS = "4000", INPUT_DELAY_PS = "2000", OUTPUT_DELAY_PS = "1600" }

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

# The bench runs at the 800 ps of design.json unless told otherwise, so the workload of this grade is run at 889 ps.
[power]
workload = "test=workload +period_ns=0.889"

# --------------------------------------------------------------
# Goals of release 3.1
# --------------------------------------------------------------

# Workload power at 889 ps, TT, at most that of release 3.0 (specification, section 15.3)
[[goal]]
figure = "power_mw"
max    = 79.992
