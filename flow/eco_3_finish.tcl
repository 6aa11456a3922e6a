# -----------------------------------------------------------------------------
# eco_3_finish.tcl  Fill of the patched layout, final database and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(FLOW_ECO_START)/outline.tcl

load_corner_stage eco_2_repair

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# New fill takes its own prefix, so that it is told from the fill of 1.0
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage eco_3_finish

# Netlist without fill, with supplies for the hand-off
write_verilog -remove_cells $fill_cells $build_dir/bude_chn.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/bude_chn_pg.v

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set fill  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill
    continue
  }
  incr cells
  set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set core [$block getCoreArea]
puts [format "Cells %d (macros included), fill %d, cell and macro area %.0f um2" $cells $fill $area]
report_design_area
