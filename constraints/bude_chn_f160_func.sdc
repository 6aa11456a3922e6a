# -----------------------------------------------------------------------------
# bude_chn_f160_func.sdc  Functional mode constraints of the 160 MHz grade
# -----------------------------------------------------------------------------

# Release 1.3 runs the core clock at 160 MHz. Everything else is the
# functional mode of release 1.2: pclk, the port budgets in ns, the scan
# ports, the resets and the crossings.
set core_period 6.25

source [file join [file dirname [info script]] bude_chn_func.sdc]
