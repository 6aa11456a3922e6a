# -----------------------------------------------------------------------------
# bist_floorplan.tcl  Outline of release 2.0, rows and tracks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

if {$outline_shape ne "rect"} { flow_fail "outline_shape is $outline_shape, this stage draws a rectangle" }

read_libraries
read_verilog $netlist
link_design bude_chn
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Area with scan flops
# -----------------------------------------------------------------------------

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set site ""
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set row_height [dbu [$site getHeight]]
set site_width [dbu [$site getWidth]]

# The outline of release 2.0, kept so that the chip takes the block in its
# place; the test logic raises the starting utilization instead
lassign $fixed_die_size die_width die_height
set core_rows   [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
if {abs($core_rows * $row_height + 2 * $margin_y - $die_height) > 0.005} {
  flow_fail "die height $die_height is no whole number of rows"
}
set die_area    [expr {$die_width * $die_height}]
set start_utilization [expr {($cell_area + $macro_area) / $die_area}]
if {$start_utilization > $utilization_max} {
  flow_fail [format "starting utilization %.3f above %.2f" $start_utilization $utilization_max]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $site_name

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

# The shared stages read a notch corner; the rectangle's lies on the die's
# north-east corner, so the notch is empty
set figures [open $build_dir/outline.tcl w]
puts $figures [format "set cell_area  %.1f" $cell_area]
puts $figures [format "set macro_area %.1f" $macro_area]
puts $figures [format "set die_area   %.1f" $die_area]
puts $figures [format "set die_width  %.2f" $die_width]
puts $figures [format "set die_height %.2f" $die_height]
puts $figures [format "set notch_x    %.2f" $die_width]
puts $figures [format "set notch_y    %.2f" $die_height]
close $figures

puts [format "Outline %.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
puts [format "Cells %.0f um2 with scan flops, macros %.0f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $start_utilization}]]

save_stage 1_floorplan
