# -----------------------------------------------------------------------------
# bude_chn_spare.toml  Sign-off of release 1.4, the grade with spare cells
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "spare/design.json"

[files]
synth = "build/spare/synth/bude_chn.v"
def   = "build/spare/flow/11_finish.def"
gds   = "build/spare/flow/bude_chn.gds"

[decks]
extra_rules = false

# Timing modes of release 1.3
[[mode]]
name = "func"
sdc  = ["constraints/bude_chn_f160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bude_chn_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bude_chn_capture.sdc"]

# Release 1.3 as the chip sees it. The layout is made anew with the spare
# groups, so only the outline and the pins are kept.
[frozen]
start  = "build/f160/flow/11_finish.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is release 1.3 with spare cells, behind the same abstract"

# Targets of release 1.3
[[goal]]
figure = "period_ns"
max    = 6.25

[[goal]]
figure = "power_mw"
max    = 56.34

[[goal]]
figure = "bench_cycles_per_sample"
max    = 3.98

[[goal]]
figure = "clock_power_mw"
