# -----------------------------------------------------------------------------
# 9_route.tcl  Global route, antenna repair and detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_corner_stage 8_cts
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

file delete $build_dir/reports/congestion.rpt $build_dir/reports/congestion_repair.rpt
tee -variable route_log {global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose}
check_congestion $route_log $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/global_route_slack.rpt

# Repair on the routed estimate, the routes updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $route_setup_margin
detailed_placement
check_placement -verbose
tee -variable route_log {global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt -verbose}
check_congestion $route_log $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/global_route_repair_slack.rpt
write_db $build_dir/9_1_global_route.odb

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect
write_db $build_dir/9_2_antenna.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer    [lindex $route_layers end] \
  -verbose 1

check_antennas -report_file $build_dir/reports/antenna.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

global_connect
check_supply
check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

# The database is written before extraction, which drops the router's patches
save_stage 9_route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
}
puts [format "Signal wire length %.0f um" [dbu $length]]

set violations [regexp -all -line {^violation type} [exec cat $build_dir/reports/route_drc.rpt]]
puts "Router violations: $violations"

extract_corners $build_dir/9_route
report_corner_slack $build_dir/reports/route_slack.rpt
report_clock_skew -setup -digits 3 > $build_dir/reports/route_timing.rpt
report_clock_skew -hold -digits 3 >> $build_dir/reports/route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build_dir/reports/route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/reports/route_timing.rpt
