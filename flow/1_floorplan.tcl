# -----------------------------------------------------------------------------
# 1_floorplan.tcl  L-shaped outline, rows, tracks and notch keep-out
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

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

# The L is three quarters of a 3:2 box, so the box holds 4/3 of its area
set l_area   [expr {($cell_area + $macro_area) / $utilization}]
set box_area [expr {$l_area * 4.0 / 3.0}]
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set row_height [dbu [$site getHeight]]
set site_width [dbu [$site getWidth]]

# Width on an even number of sites, so the notch starts on a site
set die_width  [expr {2 * $site_width * round(sqrt($box_area * $aspect_ratio) / (2 * $site_width))}]
set core_rows  [expr {int(round(($die_width / $aspect_ratio - 2 * $margin_y) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]

# The frozen outline holds only while the netlist still gives it. A
# derivative keeps the outline of the release that it follows.
lassign $frozen_die_size frozen_width frozen_height
if {!$derive_outline} {
  set die_width  $frozen_width
  set die_height $frozen_height
  set core_rows  [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
}
if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
  flow_fail "derived outline $die_width x $die_height differs from the frozen $frozen_width x $frozen_height"
}

# Notch corner on a site and on a row boundary
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$margin_y + round($core_rows / 2.0) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $site_name

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Rows beside the notch stop one margin short of it, as at the die edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um [expr {$notch_y - $margin_y}]]} continue
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([um [expr {$notch_x - $margin_x}]] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# The notch belongs to the subband switch: no cells, no wires of this block
set notch [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer_name $obstruct_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clear [$layer getSpacing]
  odb::dbObstruction_create $block $layer [expr {[um $notch_x] + $clear}] [expr {[um $notch_y] + $clear}] [um $die_width] [um $die_height]
}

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

set figures [open $build_dir/outline.tcl w]
puts $figures [format "set cell_area  %.1f" $cell_area]
puts $figures [format "set macro_area %.1f" $macro_area]
puts $figures [format "set l_area     %.1f" $l_area]
puts $figures [format "set die_width  %.2f" $die_width]
puts $figures [format "set die_height %.2f" $die_height]
puts $figures [format "set notch_x    %.2f" $notch_x]
puts $figures [format "set notch_y    %.2f" $notch_y]
close $figures

set real_l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "Outline %.2f x %.2f um, notch from (%.2f, %.2f), L %.0f um2" $die_width $die_height $notch_x $notch_y $real_l_area]
puts [format "Cells %.0f um2 with scan flops, macros %.0f um2, utilization of the L %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $real_l_area}]]

save_stage 1_floorplan
