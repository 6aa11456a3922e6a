# -----------------------------------------------------------------------------
# lp.tcl  Settings of release 1.2, the low-power layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is release 1.1's, frozen by its abstract; the patched netlist
# no longer derives it
set derive_outline 0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins are release 1.1's as well. The pin placer spreads the south edge's
# pins by the netlist, and placed the patched one's up to 240 um away.
set pin_source_def build/eco/flow/eco_3_finish.def

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree aims at a slower edge at the registers (0.18 ns at the slow
# corner) and at 0.15 ns of skew, through the tool options of the tool layer
# that cts_tool_options reads
