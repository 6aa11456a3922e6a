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
set macro_clock_copies 0

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The net of a buffer on the same driving net as this one's, with room for
# the given number of loads, fewest loads first, or else the net of a new
# copy of this net's buffer
proc sibling_net {net need} {
  set driver [[$net getFirstOutput] getInst]
  set best ""
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || $output eq $net} continue
    if {[net_loads $output] + $need > $::cts_cluster_size} continue
    if {$best eq "" || [net_loads $output] < [net_loads $best]} { set best $output }
  }
  if {$best ne ""} { return $best }

  # None has room: a copy of the net's buffer on the same driving net
  set input [[$driver findITerm A] getNet]
  if {[net_loads $input] + 1 > $::cts_cluster_size} {
    flow_fail "no net beside [$net getName] has room for $need more clock pins"
  }
  set block [ord::get_db_block]
  set name  macro_clock_[incr ::macro_clock_copies]
  set copy  [odb::dbInst_create $block [$driver getMaster] $name]
  if {$copy eq "NULL"} { flow_fail "cannot create $name" }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $output
  puts "macro clock schedule: $name copies [$driver getName] for [$net getName]"
  return $output
}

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

    # A test clock pin that the tree reached joins A_CLK's net, wherever the
    # tree builder put it, so both pins see the same clock. Where that net
    # would exceed the fanout limit, both pins go to the sibling net of the
    # same level with the fewest loads.
    set twin [$inst findITerm A_BIST_CLK]
    if {$twin eq "NULL" || [$twin getNet] eq "NULL"} continue
    set net [$twin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $net eq [$pin getNet]} continue
    set from [$net getName]
    $twin disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set target [$pin getNet]
    if {[net_loads $target] + 1 > $::cts_cluster_size} {
      set target [sibling_net $target 2]
      $pin disconnect
      $pin connect $target
    }
    $twin connect $target
    puts [format "macro clock schedule: %s test clock from %s to %s" [$inst getName] $from [$target getName]]
  }
  puts "macro clock schedule: $moves moves of $levels levels"
}

if {$macro_clock_advance > 0} {
  advance_macro_clocks $macro_clock_advance
}

# A release may take the APB clock mux, the root of the APB clock's tree, at
# a larger drive once both trees stand, so that the core clock's tree is
# built as without it
if {[info exists pclk_mux_cell]} {
  set mux [[ord::get_db_block] findInst u_pclk_mux.u_cell]
  if {$mux eq "NULL"} { flow_fail "no APB clock mux u_pclk_mux.u_cell" }
  $mux swapMaster [[ord::get_db] findMaster $pclk_mux_cell]
  puts "APB clock mux taken as $pclk_mux_cell"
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
