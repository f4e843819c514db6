# ==============================================================
# saltarello_dnr.toml
# Sign-off configuration of the saltarello_dnr block
# ==============================================================

include = ["signoff/saltarello_dnr.limits.toml", "signoff/saltarello_dnr.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
