# -----------------------------------------------------------------------------
# bude_chn_f160.toml  Sign-off of release 1.3, the 160 MHz grade of release 1.2
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "f160/design.json"

[files]
synth = "build/f160/synth/bude_chn.v"
def   = "build/f160/flow/11_finish.def"
gds   = "build/f160/flow/bude_chn.gds"

[decks]
extra_rules = false

# Timing modes: the functional SDC of the grade sets the 6.25 ns core period
# and sources the functional SDC of release 1.2; the test modes are unchanged
[[mode]]
name = "func"
sdc  = ["constraints/bude_chn_f160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bude_chn_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bude_chn_capture.sdc"]

# Release 1.2 as the chip sees it. Placement and clock tree are laid out
# anew, so only the outline and the pins are kept.
[frozen]
start  = "build/lp/flow/11_finish.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a faster grade of release 1.2 behind the same abstract"

# The core clock of the grade: 160 MHz
[[goal]]
figure = "period_ns"
max    = 6.25

# Energy per sample at most 5% over release 1.2: 46.11 mW (run release-4)
# x 160 / 137.5 x 1.05
[[goal]]
figure = "power_mw"
max    = 56.34

# At most 1% over the 3.941 cycles a sample of release 1.2
[[goal]]
figure = "bench_cycles_per_sample"
max    = 3.98

# Recorded without a bound
[[goal]]
figure = "clock_power_mw"
