# -----------------------------------------------------------------------------
# eco_2_repair.tcl  Timing and limit repair of the patched cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_keepouts.tcl]
source $::env(FLOW_ECO_START)/outline.tcl
set eco_prefix [expr {[info exists ::env(FLOW_ECO_PREFIX)] ? $::env(FLOW_ECO_PREFIX) : "eco_sat"}]

load_corner_stage eco_1_patch
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]

set block [ord::get_db_block]
set db    [ord::get_db]
extract_corners $build_dir/eco_1_patch

# -----------------------------------------------------------------------------
# Misses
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

# Cells that the patch stage added
set new_names [dict create]
set handle [open $build_dir/reports/eco_1_changes.txt]
while {[gets $handle line] >= 0} {
  lassign $line kind name
  if {$kind eq "added"} { dict set new_names $name 1 }
}
close $handle

# -----------------------------------------------------------------------------
# Clock balance of the new gates
# -----------------------------------------------------------------------------

# The registers under a new gate are brought to the mean clock arrival of the
# other registers at the slow corner: an early group gets delay stages ahead
# of its buffers, a late one moves its gate to an earlier clock net.
set clock_step   sg13g2_buf_2
set balance_band 0.06

proc clock_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [sink_iterms [[$inst findITerm X] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# True if the net is reached from the clk port through buffers alone, with no
# clock gate or mux on the way
proc on_free_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc earlier_net {gate offset} {
  global block balance_band
  # Earlier net of the free clock tree with room, leaf nets first, and
  # the nearest of each kind. A leaf net drives registers and gates only,
  # so the added load slows no branch.
  set clock [$gate findITerm CLK]
  set wanted [expr {[clock_arrival $clock] - $offset}]
  set best ""
  set best_cost 1e30
  lassign [$gate getLocation] gate_x gate_y
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$clock getNet]} continue
    set driver ""
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
      }
    }
    if {$driver eq "" || $loads >= 8 || ![on_free_clock $net]} continue
    set net_arrival [clock_arrival $driver]
    if {![string is double -strict $net_arrival] || abs($net_arrival - $wanted) > $balance_band} continue
    lassign [[$driver getInst] getLocation] x y
    set cost [expr {abs($x - $gate_x) + abs($y - $gate_y) + ($leaf ? 0 : 1e9)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Instances placed and nets routed again for a change in the patch
proc place_and_route {cells nets tag} {
  global block build_dir route_layers antenna_diode antenna_margin
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/eco_2_${tag}_drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] \
    -top_routing_layer    [lindex $route_layers end] \
    -verbose 0
  set violations [regexp -all -line {^violation type} [exec cat $build_dir/reports/eco_2_${tag}_drc.rpt]]
  if {$violations} { flow_fail "routing after $tag left $violations violations" }
}

# Clock gates that the patch added, whose groups are balanced against the
# rest of the tree (none in a patch without gates)
set gate_pattern [expr {[info exists ::env(FLOW_ECO_CLOCK_GATES)] ? $::env(FLOW_ECO_CLOCK_GATES) : {u_*.u_sat_gate.u_cell}}]
set gates {}
foreach inst [$block getInsts] {
  if {$gate_pattern ne "" && [string match $gate_pattern [$inst getName]]} { lappend gates $inst }
}
set group_sinks [dict create]
foreach gate $gates {
  dict set group_sinks [$gate getName] [sink_iterms [[$gate findITerm GCLK] getNet]]
}

set other {}
set new_sinks [concat {*}[dict values $group_sinks]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || $clock in $new_sinks} continue
  set arrival [clock_arrival $clock]
  if {[string is double -strict $arrival]} { lappend other $arrival }
}
set target [mean $other]
puts [format "Clock target: mean arrival %.3f ns over %d registers" $target [llength $other]]

# One step for each group out of the band, then place, route and extract
array set stages {}
for {set round 0} {$round < 6} {incr round} {
  set changed_cells {}
  set changed_nets {}
  global_route -start_incremental
  foreach gate $gates {
    set name [$gate getName]
    if {![info exists stages($name)]} { set stages($name) {} }
    set arrival [mean [lmap iterm [dict get $group_sinks $name] { clock_arrival $iterm }]]
    set offset [expr {$arrival - $target}]
    puts [format "Clock group %s: mean arrival %.3f ns, %+.3f ns from the target" $name $arrival $offset]
    if {abs($offset) <= $balance_band} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$offset < 0} {
      # Delay stage between the gate and its buffers
      set stage_name "${name}_delay_[llength $stages($name)]"
      set stage [odb::dbInst_create $block [$db findMaster $clock_step] $stage_name]
      set net [odb::dbNet_create $block "${stage_name}_net"]
      $net setSigType CLOCK
      foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
      [$stage findITerm A] connect $gated
      [$stage findITerm X] connect $net
      $stage setLocation {*}[$gate getLocation]
      $stage setPlacementStatus PLACED
      lappend stages($name) $stage
      lappend changed_cells $stage
      lappend changed_nets $gated $net
      puts "Clock group $name: delay stage $stage_name added"
    } elseif {[llength $stages($name)]} {
      # The last delay stage comes out again
      set stage [lindex $stages($name) end]
      set stages($name) [lrange $stages($name) 0 end-1]
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
        lappend changed_cells [$iterm getInst]
      }
      puts "Clock group $name: delay stage [$stage getName] taken out"
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      lappend changed_nets $input
    } elseif {[set best [earlier_net $gate $offset]] ne ""} {
      set clock [$gate findITerm CLK]
      lappend changed_nets [$clock getNet] $best
      $clock disconnect
      $clock connect $best
      puts "Clock group $name: gate moved to [$best getName]"
    } elseif {[llength [set roots [lsearch -all -inline -glob [lmap iterm [$gated getITerms] { [$iterm getInst] getName }] ${::eco_prefix}_clock_*_root]]]} {
      # The gate drives its leaf buffers itself, without the root buffer
      set root [$block findInst [lindex $roots 0]]
      set output [[$root findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $gated
        lappend changed_cells [$iterm getInst]
      }
      puts "Clock group $name: root buffer [$root getName] taken out"
      odb::dbInst_destroy $root
      odb::dbNet_destroy $output
      lappend changed_nets $gated
    } else {
      flow_fail "no earlier clock net for $name"
    }
  }
  if {![llength $changed_cells] && ![llength $changed_nets]} {
    global_route -end_incremental
    break
  }
  place_and_route $changed_cells $changed_nets balance_$round
  extract_corners $build_dir/eco_2_balance
}
foreach name [array names stages] {
  foreach stage $stages($name) { dict set new_names [$stage getName] 1 }
}

report_corner_slack $build_dir/reports/eco_2_before.rpt
set report $build_dir/reports/eco_2_before_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
lassign [timing_misses] setup_miss hold_miss limits
puts "Patched layout: setup miss $setup_miss, hold miss $hold_miss, limit violations $limits"

# -----------------------------------------------------------------------------
# Repair of new cells
# -----------------------------------------------------------------------------

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set before [cell_snapshot]

if {$setup_miss || $hold_miss || $limits} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  if {$limits} { repair_design }
  if {$setup_miss} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold_miss} { repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin }

  # A dense layout has no room for the repair cells but the fill's, and the
  # finish stage fills again
  if {[catch detailed_placement message]} {
    puts "Repair cells not placed ($message): fill taken out"
    set fillers [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $fill_cells} { dict set fillers [$inst getName] $inst }
    }
    set held [lmap entry $held { expr {[dict exists $fillers [[lindex $entry 0] getName]] ? [continue] : $entry} }]
    dict for {name inst} $fillers {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    puts "Fillers taken out: [dict size $fillers]"
    detailed_placement
  }
  foreach entry $held { [lindex $entry 0] setDoNotTouch 0 }

  # Repair cells take the patch's prefix, so one pattern names every added cell
  set repair_count 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename "${::eco_prefix}_repair_[incr repair_count]"
  }
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set after [cell_snapshot]
  set touched [dict create]
  foreach inst [$block getInsts] {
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

  spare_keepouts_on $build_dir/spare_keepouts.txt
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route \
    -output_drc           $build_dir/reports/eco_2_drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] \
    -top_routing_layer    [lindex $route_layers end] \
    -verbose 1
  set violations [regexp -all -line {^violation type} [exec cat $build_dir/reports/eco_2_drc.rpt]]
  if {$violations} { flow_fail "ECO repair routing left $violations violations" }
  spare_keepouts_off
}
check_antennas -report_file $build_dir/reports/eco_2_antenna.rpt

global_connect
check_supply
check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage eco_2_repair

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_corners $build_dir/eco_2_repair
report_corner_slack $build_dir/reports/eco_2_after.rpt
lassign [timing_misses] setup_miss hold_miss limits
puts "ECO end: setup miss $setup_miss, hold miss $hold_miss, limit violations $limits"
set report $build_dir/reports/eco_2_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
