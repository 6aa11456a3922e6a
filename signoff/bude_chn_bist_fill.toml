# -----------------------------------------------------------------------------
# bude_chn_bist_fill.toml  Sign-off of release 2.2 with fill
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "bist/design.json"

[files]
synth = "build/bist/synth/bude_chn.v"
def   = "build/bist/fill/bude_chn.def"
gds   = "build/bist/fill/bude_chn.gds"

# The density rules, and the kit's extra rules, which hold the filler widths
# and spaces
[decks]
density = true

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
