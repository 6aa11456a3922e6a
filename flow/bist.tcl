# -----------------------------------------------------------------------------
# bist.tcl  Settings of release 2.2, memory self-test
# -----------------------------------------------------------------------------

# The settings of release 2.0 stand, and those below are 2.2's own
source [file join [file dirname [info script]] rect.tcl]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline and pins of release 2.0
set fixed_die_size  {1572.00 1047.06}
set utilization_max 0.75
set pin_source_def  bist/pins_2.0.def

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Six open rows below state bank 0, against four in 2.0: its test registers,
# data decoder and compare stand there beside its read data registers
set state_channel_rows 6

# The level channel takes the four level banks' test logic and read data
# registers beside the window's logic: 120 um overflowed global routing at
# its east end with the logic held at the pins (run bist-3)
set level_channel 140.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Depth of the band in front of each macro's pins that holds its read data
# registers, um: 1.5's registers stood 49.8 um from their pins on average
set pin_band_depth 30.0

# Wrappers whose test logic joins that band: the state banks, whose channel
# is blocked but for the rows below bank 0. The level banks' channel is
# open, and holding their logic there as well overflowed global routing at
# their pin edges (runs bist-3 and bist-4).
set test_logic_at_pins u_state_bank*

# APB clock mux at twice the drive, taken after the trees are built: at the
# tree's skew aim of 0.10 ns the single-drive mux left the APB clock's
# insertion at 1.13 ns, over the 1.10 ns of plan section 7.5 (run bist-8)
set pclk_mux_cell sg13g2_mux2_2
