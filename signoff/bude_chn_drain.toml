# -----------------------------------------------------------------------------
# bude_chn_drain.toml  Sign-off of release 2.3, block finish after a disable
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "drain/design.json"

[files]
synth = "build/drain/synth/bude_chn.v"
def   = "build/drain/eco/eco_3_finish.def"
gds   = "build/drain/eco/bude_chn.gds"

[decks]
extra_rules = false

# The chip takes 2.3's abstract in the place of 2.2's
[frozen]
start  = "build/bist/flow/12_ties.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is release 2.2 with a scheduler correction, laid out again in 2.2's outline with its ports and pins, so that the chip takes it in 2.2's place"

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

# Targets of release 2.2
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

[[goal]]
figure = "die_area_um2"
max    = 1645979
