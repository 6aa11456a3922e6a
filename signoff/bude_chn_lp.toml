# -----------------------------------------------------------------------------
# bude_chn_lp.toml  Sign-off of release 1.2, the low-power layout
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml", "signoff/bude_chn.modes.toml"]
design  = "lp/design.json"

[files]
synth = "build/lp/synth/bude_chn.v"
def   = "build/lp/flow/11_finish.def"
gds   = "build/lp/flow/bude_chn.gds"

[decks]
extra_rules = false

# Release 1.1 as the chip sees it. Placement and clock tree are laid out
# anew, so only the outline and the pins are kept.
[frozen]
start  = "build/eco/flow/eco_3_finish.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 takes power out of the layout behind the abstract of release 1.1"

# At least 10% below the 59.10 mW of release 1.1 (run eco-1)
[[goal]]
figure = "power_mw"
max    = 53.19

# Recorded without a bound
[[goal]]
figure = "clock_power_mw"
