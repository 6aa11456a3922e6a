# -----------------------------------------------------------------------------
# bude_chn_metal.toml  Sign-off of release 1.5, HOLD on the metal masks
# -----------------------------------------------------------------------------

include = ["signoff/bude_chn.limits.toml", "signoff/bude_chn.common.toml"]
design  = "metal/design.json"

[files]
synth = "build/metal/synth/bude_chn.v"
def   = "build/metal/flow/metal_3_final.def"
gds   = "build/metal/flow/bude_chn.gds"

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

# Release 1.4 as released: the change is made on spare cells with metal and
# vias alone, and the power grid's layers stay
[frozen]
start  = "build/spare/flow/11_finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "HOLD is a metal-only ECO on the spare cells of the released release 1.4"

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

# ECO size: no cell changes, and the nets routed again. The first estimate,
# 55 nets from the gate list with 20% margin (66), was written before the first
# ECO run. It left out the nets whose wires lie over a used spare's pins, which
# are routed again so that the router can reach the pins: 7 to 16 of them in
# attempts 1 to 4. The goal was raised by that count after attempt 4.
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

[[goal]]
figure = "nets_rerouted"
max    = 82
