# -----------------------------------------------------------------------------
# bude_chn.modes.toml  Timing modes of releases 1.0 to 1.2, at 137.5 MHz
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bude_chn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bude_chn_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bude_chn_capture.sdc"]
