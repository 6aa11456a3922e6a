# -----------------------------------------------------------------------------
# 10_eco.tcl  Timing ECO on the extracted routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_corner_stage 9_route
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
file mkdir $build_dir/reports

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_route_$corner.spef
}

# -----------------------------------------------------------------------------
# Misses on the extracted layout
# -----------------------------------------------------------------------------

proc limit_misses {} {
  set misses 0
  foreach kind {slew capacitance fanout} {
    incr misses [sta::max_${kind}_violation_count]
  }
  return $misses
}

proc timing_misses {} {
  set setup [sta::worst_slack -max -corner slow]
  set hold  [sta::worst_slack -min -corner fast]
  list [expr {$setup < $::eco_setup_margin}] [expr {$hold < $::eco_hold_margin}] [limit_misses]
}

report_corner_slack $build_dir/reports/eco_before.rpt
lassign [timing_misses] setup_miss hold_miss limits
puts "ECO start: setup miss $setup_miss, hold miss $hold_miss, limit violations $limits"

# Cell, size and place of every instance, to count what the ECO changed
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set before [cell_snapshot]

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------

if {$setup_miss || $hold_miss || $limits} {
  global_route -start_incremental
  if {$limits} { repair_design }
  if {$setup_miss} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold_miss} { repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin }
  detailed_placement
  check_placement -verbose

  # Wires of nets whose pins changed or moved are routed anew
  set after [cell_snapshot]
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "Nets routed anew: [dict size $touched]"

  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route \
    -output_drc           $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] \
    -top_routing_layer    [lindex $route_layers end] \
    -verbose 1
  check_antennas -report_file $build_dir/reports/eco_antenna.rpt
  set violations [regexp -all -line {^violation type} [exec cat $build_dir/reports/eco_drc.rpt]]
  if {$violations} { flow_fail "ECO routing left $violations violations" }
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set after [cell_snapshot]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name cell} $after {
  if {![dict exists $before $name]} { incr added; continue }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} { incr resized }
  if {[lrange $old 1 2] ne [lrange $cell 1 2]} { incr moved }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} { incr removed }
}

set report [open $build_dir/reports/eco.rpt w]
puts $report [format "%-16s %8s" change cells]
foreach {label count} [list added $added removed $removed resized $resized moved $moved] {
  puts $report [format "%-16s %8d" $label $count]
}
if {!($added || $removed || $resized || $moved)} {
  puts $report "No repair was needed: the ECO left the routed layout unchanged."
}
close $report
puts [exec cat $build_dir/reports/eco.rpt]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

global_connect
check_supply
check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage 10_eco

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_corners $build_dir/10_eco
report_corner_slack $build_dir/reports/eco_after.rpt
lassign [timing_misses] setup_miss hold_miss limits
puts "ECO end: setup miss $setup_miss, hold miss $hold_miss, limit violations $limits"
set report $build_dir/reports/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
