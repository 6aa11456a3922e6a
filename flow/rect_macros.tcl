# -----------------------------------------------------------------------------
# rect_macros.tcl  State and level banks in the rectangle
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [dbu [$core xMin]]
set core_bottom [dbu [$core yMin]]
set core_right  [dbu [$core xMax]]
set core_top    [dbu [$core yMax]]

# Banks by master, in the order of the bank number in their hierarchy name
proc find_banks {master_name} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set number [llength $banks]
    regexp {bank_?(\d+)} [$inst getName] -> number
    lappend banks [list $number [$inst getName] $inst]
  }
  lmap bank [lsort -integer -index 0 [lsort -index 1 $banks]] { lindex $bank 2 }
}

proc place_bank {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {[um $x] / $grid * $grid}] [expr {[um $y] / $grid * $grid}]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# -----------------------------------------------------------------------------
# State banks, north-west
# -----------------------------------------------------------------------------

# Stacked against the north edge, pins south towards the window, with the
# read data registers of bank 0 in the channel between them, which opens at
# both ends. The west edge below them is left to the input unit.
set state_banks [find_banks $state_master]
if {[llength $state_banks] != 2} { flow_fail "expected 2 state banks, found [llength $state_banks]" }
set state_height [dbu [[[lindex $state_banks 0] getMaster] getHeight]]
set state_x [expr {0.48 * ceil(($core_left + $state_west_gap) / 0.48)}]
set bank0_y [expr {$core_top - $state_height}]
set bank1_y [expr {$bank0_y - $state_channel - $state_height}]
place_bank [lindex $state_banks 0] $state_x $bank0_y R0
place_bank [lindex $state_banks 1] $state_x $bank1_y R0

# The channel is 784 um long, so a cell in its middle lies 400 um from either
# mouth. Only the rows next to bank 0's pins stay open, for its capture
# registers and tie cells; the rest of the channel is blocked, so that the
# legalizer cannot fill it with other logic.
set state_width [dbu [[[lindex $state_banks 0] getMaster] getWidth]]
set row_height  [dbu [[[lindex [$block getRows] 0] getSite] getHeight]]
set open_bottom [expr {$core_bottom + $row_height * floor(($bank0_y - $macro_halo - $core_bottom) / $row_height) - $state_channel_rows * $row_height}]
odb::dbBlockage_create $block [um $state_x] [um [expr {$bank1_y + $state_height}]] \
  [um [expr {$state_x + $state_width}]] [um $open_bottom]
puts [format "Channel blocked from %.2f to %.2f um, %d rows open below bank 0" \
  [expr {$bank1_y + $state_height}] $open_bottom $state_channel_rows]

# -----------------------------------------------------------------------------
# Level banks, south-east corner
# -----------------------------------------------------------------------------

# A 2 x 2 group with the lower row mirrored, so all four pin edges face the
# channel of the bank registers. The east edge above it is left to the leaf
# router and the output stream.
set level_banks [find_banks $level_master]
if {[llength $level_banks] != 4} { flow_fail "expected 4 level banks, found [llength $level_banks]" }
set level_width  [dbu [[[lindex $level_banks 0] getMaster] getWidth]]
set level_height [dbu [[[lindex $level_banks 0] getMaster] getHeight]]
set right_x [expr {0.48 * floor(($core_right - $level_width) / 0.48)}]
set left_x  [expr {0.48 * floor(($right_x - 2 * $macro_halo - $level_width) / 0.48)}]
set lower_y $core_bottom
set upper_y [expr {$lower_y + $level_height + $level_channel}]
place_bank [lindex $level_banks 0] $left_x  $upper_y R0
place_bank [lindex $level_banks 1] $right_x $upper_y R0
place_bank [lindex $level_banks 2] $left_x  $lower_y MX
place_bank [lindex $level_banks 3] $right_x $lower_y MX

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage 2_macros
