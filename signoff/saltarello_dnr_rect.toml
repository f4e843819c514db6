# ==============================================================
# saltarello_dnr_rect.toml
# Sign-off of the rectangular derivative at 1.25 GHz
# ==============================================================

include = ["signoff/saltarello_dnr_rect.limits.toml", "signoff/saltarello_dnr.common.toml",
           "signoff/saltarello_dnr.outline_rect.toml"]
design  = "design.json"

[files]
synth = "build/flow_rect/synth/synth.v"
def   = "build/flow_rect/final.def"
gds   = "build/flow_rect/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

# Period and port budgets in ps, read by the SDC of each mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PERIOD_PS = "800", INPUT_DELAY_PS = "400", OUTPUT_DELAY_PS = "320" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { PERIOD_PS = "4000", INPUT_DELAY_PS = "2000", OUTPUT_DELAY_PS = "1600" }

# --------------------------------------------------------------
# Goals of release 3.1
# --------------------------------------------------------------

# Workload power at 800 ps, TT, at most that of release 3.0, and setup at 800 ps with 5 ps in hand
# (specification, section 15.3)
[[goal]]
figure = "power_mw"
max    = 88.755

[[goal]]
figure = "setup_slack_ns"
min    = 0.005
