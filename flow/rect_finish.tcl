# -----------------------------------------------------------------------------
# rect_finish.tcl  Database, netlist and timing after the tie route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

read_corner_libraries
read_def $build_dir/12_ties.def

check_placement -verbose
global_connect
check_supply
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

# Every signal net with two or more pins is routed
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { flow_fail "[llength $unrouted] nets are unrouted, first [lindex $unrouted 0]" }

# The database is written before extraction, which drops the router's patches
write_db $build_dir/12_finish.odb
write_verilog -remove_cells $fill_cells $build_dir/bude_chn.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/bude_chn_pg.v

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
file mkdir $build_dir/reports
extract_corners $build_dir/12_finish
report_corner_slack $build_dir/reports/finish_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build_dir/reports/finish_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/reports/finish_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/finish_timing.rpt
