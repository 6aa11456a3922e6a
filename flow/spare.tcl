# -----------------------------------------------------------------------------
# spare.tcl  Settings of release 1.4, the 160 MHz grade with spare cells
# -----------------------------------------------------------------------------

# The settings of release 1.3 stand, and those below are the spares' own
source [file join [file dirname [info script]] f160.tcl]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_source_def build/f160/flow/11_finish.def

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Content of a group: kind, master and count
set spare_content {
  {flop  sg13g2_sdfrbpq_1 2}
  {icg   sg13g2_slgcp_1   1}
  {nand2 sg13g2_nand2_1   2}
  {nor2  sg13g2_nor2_1    2}
  {and2  sg13g2_and2_1    1}
  {or2   sg13g2_or2_1     1}
  {aoi21 sg13g2_a21oi_1   1}
  {oai21 sg13g2_o21ai_1   1}
  {xor2  sg13g2_xor2_1    1}
  {mux2  sg13g2_mux2_1    1}
  {inv   sg13g2_inv_1     2}
  {buf   sg13g2_buf_8     1}
}

# Grid of groups: rows of centres 155 um apart, alternate rows shifted by
# 155 um, so that any point lies within 155 um of a centre, and within 181 um
# of the far corner of a group, before the groups move out of the macros' way
set spare_radius     155.0
set spare_search     150.0
set spare_gap        2.0
set spare_tie_fanout 8

# Fill-in groups go where the macros pushed the grid's groups aside, that is
# where a cell of the first placement lies farther than the grid's 181 um
# from the far corner of every group. The 17 um left to 200 um are for the
# cells' later moves.
set spare_fill_distance 183.0

# Extra groups where changes are most likely: label and centre in um
set spare_extra {
  register_file  {408 121}
  apb_pins       {555 30}
  input_stream   {40 161}
  output_stream  {1064 660}
}
