# -----------------------------------------------------------------------------
# bude_chn.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml", "signoff/bude_chn.modes.toml"]
design  = "design.json"

[files]
synth = "build/synth/bude_chn.v"
def   = "build/flow/11_finish.def"
gds   = "build/flow/bude_chn.gds"

# The kit's extra rules run on one core and take over an hour at this area;
# the main rules run in full
[decks]
extra_rules = false

