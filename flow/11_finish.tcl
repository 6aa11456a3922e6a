# -----------------------------------------------------------------------------
# 11_finish.tcl  Filler cells, final database and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_corner_stage 10_eco

# -----------------------------------------------------------------------------
# Spare pins
# -----------------------------------------------------------------------------

# The keep-outs over the spares' pins come off, and the tie nets return to
# routing, which a later stage does with every other net held
if {[info exists spare_pin_keepout] && $spare_pin_keepout} {
  set block [ord::get_db_block]
  set handle [open $build_dir/spare_keepouts.txt]
  set listed [dict create]
  foreach line [split [string trim [read $handle]] "\n"] { dict incr listed $line }
  close $handle
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {![dict exists $listed $key]} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  set expected 0
  dict for {key count} $listed { incr expected $count }
  if {$removed != $expected} { flow_fail "$removed of $expected spare pin keep-outs found" }

  set handle [open $build_dir/spare_tie_nets.txt]
  set ties [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $ties {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] ne "NULL"} { flow_fail "tie net $name is not held unrouted" }
    $net clearSpecial
  }
  puts "Spare pin keep-outs removed: $removed, tie nets to route: [llength $ties]"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage 11_finish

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
