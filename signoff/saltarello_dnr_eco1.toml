# ==============================================================
# saltarello_dnr_eco1.toml
# Sign-off of the release 1.2 metal-only change
# ==============================================================

include = ["signoff/saltarello_dnr.limits.toml", "signoff/saltarello_dnr.common.toml"]
design  = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/synth/synth.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

# --------------------------------------------------------------
# Base layers of release 1.1
# --------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a change in metal only: the cells, fill, pins and outline of release 1.1 stay as they are"

# --------------------------------------------------------------
# Change targets
# --------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the change script lists in nets_touched.txt, and no other
[[goal]]
figure = "nets_rerouted"
min    = 7
max    = 7
