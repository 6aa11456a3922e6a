# -----------------------------------------------------------------------------
# bude_chn_sat.toml  Sign-off of release 1.1, the SAT ECO on release 1.0
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml", "signoff/bude_chn.modes.toml", "signoff/bude_chn_sat.frozen.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco/synth/bude_chn.v"
def   = "build/eco/flow/eco_3_finish.def"
gds   = "build/eco/flow/bude_chn.gds"

[decks]
extra_rules = false

# Release 1.0 as routed. Its ports, pins, outline, placement and clock tree
# stay, except for the cells that the ECO adds, removes or displaces, which
# the generated file lists.
[frozen]
start  = "build/flow/11_finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "SAT is added as an ECO on the signed-off release 1.0 layout"

# ECO size, from the estimate made before the first sign-off run
[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2600
