# -----------------------------------------------------------------------------
# rect.tcl  Settings of release 2.0, the rectangular derivative
# -----------------------------------------------------------------------------

# The settings of release 1.4 stand, and those below are the rectangle's own
source [file join [file dirname [info script]] spare.tcl]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# A rectangle with no notch: the subband switch abuts the east edge
set outline_shape   rect
set utilization     0.70
set aspect_ratio    1.5
set derive_outline  1
set pin_source_def  ""

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set state_channel   60.0
set level_channel   120.0

# The state banks stand this far in from the west core edge, so that the
# channel between them opens at both ends. Flush with the edge (runs rect-0
# to rect-2), the channel opened only to the east, and nets from the window
# into it went round the banks' east end: 0.32 pF on a buffer's net over
# 370 um, and 332 ps of slew on a clock leaf net.
set state_west_gap  100.0

# Rows of the channel between the state banks that stay open below bank 0.
# Its capture registers and tie cells need about 4.5k um2, a third of four
# rows. In runs rect-2 and rect-3 the channel's ten rows held 1,256 cells,
# 272 of them bank 0's, and the nets of the rest ran out of its mouths: a
# clock leaf net and two signal nets broke the slew and capacitance limits.
# A partial blockage (rect-4) kept the global placer out, but legalization
# after repair filled the rows again (1,092 cells).
set state_channel_rows 4

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Share of each edge that its stream pins may spread over, centred on the
# unit behind them
set stream_pin_span 0.3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The netlist fills 67% of the rows beside the halos, and repair, the tree
# and the spares bring them near 77%
set place_density   0.80

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Extra groups by query, at the middle of a unit's registers or of a port
# pattern's pins
set spare_extra {
  register_file  {cells u_regs.*}
  apb_pins       {pins apb_*}
  input_stream   {pins s_axis_*}
  output_stream  {pins m_axis_*}
}

# A change at a stream's handshake or a register write is built of NOR terms
set spare_extra_content {
  apb_pins       {{nor2 sg13g2_nor2_1 2}}
  input_stream   {{nor2 sg13g2_nor2_1 2}}
}

# Unused spare pins are kept clear of other nets on Metal1 and Metal2, one
# track wide around each pin, until the tie nets are routed last. A pin on the
# group's clock or enable net keeps a pocket this wide for its via, which
# holds the via's pads and their spacing to the obstruction around.
set spare_pin_keepout 1
set spare_pocket      0.36
