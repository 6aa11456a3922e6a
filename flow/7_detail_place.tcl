# -----------------------------------------------------------------------------
# 7_detail_place.tcl  Design repair, legal placement and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 6_global_place
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------

# Buffers the scan enable, resets and other wide nets too
estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply
check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage 7_detail_place

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

file mkdir $build_dir/reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -max > $build_dir/reports/place_timing.rpt
report_tns >> $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build_dir/reports/place_timing.rpt

# -----------------------------------------------------------------------------
# Density by quarter
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set quarters [dict create \
  south-west [list 0 0 $notch_x $notch_y] \
  north-west [list 0 $notch_y $notch_x $die_height] \
  south-east [list $notch_x 0 $die_width $notch_y]]
if {$outline_shape eq "rect"} {
  set half_x [expr {$die_width / 2.0}]
  set half_y [expr {$die_height / 2.0}]
  set quarters [dict create \
    south-west [list 0 0 $half_x $half_y] \
    north-west [list 0 $half_y $half_x $die_height] \
    south-east [list $half_x 0 $die_width $half_y] \
    north-east [list $half_x $half_y $die_width $die_height]]
}

set density [open $build_dir/reports/place_density.rpt w]
puts $density [format "%-12s %14s %14s %8s" quarter "cells um2" "rows um2" density]
dict for {quarter box} $quarters {
  lassign [lmap value $box { um $value }] x0 y0 x1 y1
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set cells [expr {$cells + [dbu [[$inst getMaster] getWidth]] * [dbu [[$inst getMaster] getHeight]]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width  [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} { set rows [expr {$rows + [dbu $width] * [dbu $height]}] }
  }
  puts $density [format "%-12s %14.0f %14.0f %7.1f%%" $quarter $cells $rows [expr {100.0 * $cells / $rows}]]
}
close $density
puts [exec cat $build_dir/reports/place_density.rpt]
