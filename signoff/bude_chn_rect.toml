# -----------------------------------------------------------------------------
# bude_chn_rect.toml  Sign-off of release 2.0, the rectangular derivative
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "rect/design.json"

[files]
synth = "build/rect/synth/bude_chn.v"
def   = "build/rect/flow/12_ties.def"
gds   = "build/rect/flow/bude_chn.gds"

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

# Targets of release 1.5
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

# The rectangle at 70% starting utilization: 1572.00 x 1047.06 um from the
# synthesized 1.5 netlist (plan section 15.1), written before the first
# routed run
[[goal]]
figure = "die_area_um2"
max    = 1645979
