# -----------------------------------------------------------------------------
# 8_cts.tcl  Clock trees and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_corner_stage 7_detail_place
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port that switches meets a buffer first. buffer_ports leaves out the
# clock inputs and the inputs held by case analysis, so those that still
# reach logic are buffered one by one. The core clock is left to the tree,
# whose root buffer stands at the port.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in $clock_ports} continue
  set loads [[$bterm getNet] getITerms]
  if {![llength $loads]} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
  regsub -all {\W} [$bterm getName] _ name
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$name -net_name port_net_$name
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The unit regions kept other cells out of the router's and the input unit's
# register boxes, so their clock buffers stood outside and drove long wires:
# those branches came 0.4 ns late. The registers are placed by now, and the
# regions are removed before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_tool_options

# -----------------------------------------------------------------------------
# Clock schedule of the SRAMs
# -----------------------------------------------------------------------------

# Each SRAM's clock pin moves up the tree by the given number of buffer
# levels, from the net of its leaf buffer to that buffer's input net. A
# buffer that is left without a load goes with its net.
proc advance_macro_clocks {levels} {
  set block [ord::get_db_block]
  set moves 0
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    for {set level 0} {$level < $levels} {incr level} {
      set net [$pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} { flow_fail "no driver on the clock net of [$inst getName]" }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        flow_fail "the clock of [$inst getName] comes from [$buffer getName], not from a tree buffer"
      }
      set input [[$buffer findITerm A] getNet]
      if {[llength [$input getBTerms]]} {
        flow_fail "the clock of [$inst getName] reaches the clock port after $level levels"
      }
      set from [$net getName]
      $pin disconnect
      $pin connect $input
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      incr moves
      puts [format "macro clock schedule: %s from %s to %s" [$inst getName] $from [$input getName]]
    }
  }
  puts "macro clock schedule: $moves moves of $levels levels"
}

if {$macro_clock_advance > 0} {
  advance_macro_clocks $macro_clock_advance
}

# Port delays count from the mean clock arrival, which the tree now sets
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

file mkdir $build_dir/reports
report_clock_skew -setup -digits 3 > $build_dir/reports/cts_tree.rpt
report_clock_latency -digits 3 >> $build_dir/reports/cts_tree.rpt
puts [exec cat $build_dir/reports/cts_tree.rpt]
report_corner_slack $build_dir/reports/cts_before_repair.rpt

# The tree before timing repair, for studies of what the repair has to mend
write_db $build_dir/8_1_tree.odb

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

global_connect
check_supply
check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage 8_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack $build_dir/reports/cts_slack.rpt
set report $build_dir/reports/cts_timing.rpt
report_clock_skew -setup -digits 3 > $report
report_clock_skew -hold -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_design_area
