# -----------------------------------------------------------------------------
# f160.tcl  Settings of release 1.3, the 160 MHz grade of release 1.2
# -----------------------------------------------------------------------------

# The settings of release 1.2 stand, and those below are the grade's own
source [file join [file dirname [info script]] lp.tcl]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The outline and every signal pin are release 1.2's
set pin_source_def build/lp/flow/11_finish.def

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SRAMs' reads bind at 6.25 ns: their access takes 5.44 to 5.52 ns at the
# slow corner with the 5% derate, and the capturing scan flop's setup and the
# uncertainty another 0.62 to 0.68 ns, which left 0.11 to 0.16 ns on the
# balanced tree (run f160-0). Each SRAM takes its clock one level nearer
# the root, about 0.15 ns before the registers; its write paths had 0.5 ns
# and more to give.
set macro_clock_advance 1
