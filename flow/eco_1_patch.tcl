# -----------------------------------------------------------------------------
# eco_1_patch.tcl  SAT logic patched into the routed 1.0 database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_keepouts.tcl]

set start_dir   $::env(FLOW_ECO_START)
set start_stage [expr {[info exists ::env(FLOW_ECO_START_STAGE)] ? $::env(FLOW_ECO_START_STAGE) : "11_finish"}]
set eco_prefix  [expr {[info exists ::env(FLOW_ECO_PREFIX)] ? $::env(FLOW_ECO_PREFIX) : "eco_sat"}]
source $start_dir/outline.tcl
source $build_dir/eco_patch.tcl

read_corner_libraries
read_db $start_dir/$start_stage.odb

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# A database read back from DEF has lost the supply connections of the grid
# stage
if {![llength [$block getGlobalConnects]]} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Cell, size and place of every instance, to count what the ECO changes
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set before [cell_snapshot]

# Fill comes out now and goes back where no new cell needs the space
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_cells} continue
  lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "Fillers taken out: [llength $fillers]"

set set_rc_script $platform/setRC.tcl
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
source $set_rc_script
global_route -start_incremental

# -----------------------------------------------------------------------------
# Old cones
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Loads other than antenna diodes
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} continue
    lappend loads $iterm
  }
  return [concat $loads [$net getBTerms]]
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  if {[string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_dll* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [real_loads $net]]} { return 0 }
  }
  return 1
}

# Each changed register's data pin lets go of its old cone, and every gate
# left without a load is swept, back to the registers and ports
set removed_cells {}
set sweep {}
foreach entry $eco_reconnect {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "changed register $name is not in the database" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  set driver [net_driver $net]
  if {$driver ne ""} { lappend sweep [[$driver getInst] getName] }
}
while {[llength $sweep]} {
  set inst [$block findInst [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$inst eq "NULL" || ![removable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach diode [$net getITerms] {
        if {$diode ne $iterm} {
          lappend removed_cells [[$diode getInst] getName]
          odb::dbInst_destroy [$diode getInst]
        }
      }
    } else {
      lappend inputs $net
    }
  }
  lappend removed_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne ""} { lappend sweep [[$driver getInst] getName] }
  }
}
puts "Cells of the old cones removed: [llength $removed_cells]"

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  if {[info exists scan_twin($master_name)]} { set master_name $scan_twin($master_name) }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { flow_fail "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { flow_fail "instance $name already exists" }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_open_[incr ::open_nets]"]
    $iterm connect $net
  }
  return $net
}
set open_nets 0

proc resolve {key} {
  switch [lindex $key 0] {
    new {
      set net [$::block findNet [lindex $key 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block [lindex $key 1]] }
      return $net
    }
    pin  { return [pin_net [lindex $key 1] [lindex $key 2]] }
    port {
      # Behind the port's input buffer, where the port has one
      set bterm [$::block findBTerm [lindex $key 1]]
      if {$bterm eq "NULL"} { flow_fail "no port [lindex $key 1]" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
  }
  flow_fail "key not understood: $key"
}

set anchored {}
foreach entry $eco_connections {
  lassign $entry name pin key
  if {[lindex $key 0] eq "anchor"} {
    lappend anchored $entry
    continue
  }
  [[$block findInst $name] findITerm $pin] connect [resolve $key]
}
foreach entry $eco_reconnect {
  lassign $entry name pin key
  [[$block findInst $name] findITerm $pin] connect [resolve $key]
}

# -----------------------------------------------------------------------------
# Start places
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, repeated
# until the cones settle between their fixed ends. Nets of more than 24
# pins (clock, reset, scan enable) do not pull.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names [lmap inst $new_cells { $inst getName }]
array set position {}
array set fixed {}
array set is_new {}
foreach name $new_names { set is_new($name) 1 }
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} { set fixed([$inst getName]) [center $inst] }
}
set neighbours [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name ne $name} { lappend list $other_name }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set fixed(port:[$bterm getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend list port:[$bterm getName]
    }
  }
  dict set neighbours $name $list
}

set sum_x 0
set sum_y 0
set count 0
dict for {name list} $neighbours {
  foreach other $list {
    if {[info exists fixed($other)]} {
      lassign $fixed($other) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
if {!$count} { flow_fail "the new cells touch no existing cell" }
set seed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach name $new_names { set position($name) $seed }

for {set round 0} {$round < 30} {incr round} {
  foreach name $new_names {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours $name] {
      if {[info exists fixed($other)]} {
        lassign $fixed($other) x y
      } else {
        lassign $position($other) x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { set position($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  lassign $position([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Anchored pins
# -----------------------------------------------------------------------------

# Reset, clock and test-enable pins join the nearest net of the same signal
# in the database that has room under the fanout limit of 8
set fanout_limit 8

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# A register's clock joins a leaf net, which drives registers and gates
# alone: the nets above the leaves that also carry SRAM clocks run earlier
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} { return 0 }
  }
  return 1
}

proc nearest_net {nets inst {leaf_only 0}} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} continue
    if {$leaf_only && ![leaf_net $net]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no net with room near [$inst getName]" }
  return $best
}

set anchor_nets {}
foreach entry $anchored {
  lassign $entry name pin key
  set nets {}
  foreach member [lindex $key 2] {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} { flow_fail "anchor register $member is not in the database" }
    set net [[$inst findITerm [lindex $key 1]] getNet]
    if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
  }
  set inst [$block findInst $name]
  set net [nearest_net $nets $inst [expr {$pin eq "CLK" && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]}]]
  [$inst findITerm $pin] connect $net
  lappend anchor_nets $net
  puts "Anchored $name/$pin to [$net getName] ([load_count $net] loads)"
}

# Test enables of the new scan flops, from the nets that feed the old ones
set scan_masters [lsort -unique [lmap {plain twin} [array get scan_twin] { set twin }]]
array set enable_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [info exists is_new([$inst getName])]} continue
  set enable_net([[$inst findITerm SCE] getNet]) 1
}
set enable_nets [array names enable_net]
foreach name $eco_registers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set net [nearest_net $enable_nets $inst]
  [$inst findITerm SCE] connect $net
  lappend anchor_nets $net
}

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------

# Old cells are locked, so only new cells move. On a dense layout the free
# sites lie in gaps of one or two sites, too narrow for a register, so the
# logic cells within FLOW_ECO_MOVE_RADIUS um of a new cell may give way too,
# and their nets are routed again with the new ones.
set move_radius [expr {[info exists ::env(FLOW_ECO_MOVE_RADIUS)] ? $::env(FLOW_ECO_MOVE_RADIUS) : 0}]

proc place_new {cells} {
  array set moving {}
  foreach inst $cells { set moving($inst) 1 }
  set radius [um $::move_radius]
  set centers [lmap inst $cells { center $inst }]
  set held {}
  foreach inst [$::block getInsts] {
    if {[info exists moving($inst)]} continue
    if {$radius > 0 && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isSequential]
        && ![regexp {^(clkbuf|clkload|spare_)} [$inst getName]]} {
      lassign [center $inst] x y
      set near 0
      foreach point $centers {
        if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} { set near 1; break }
      }
      if {$near} continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
place_new $new_cells

# Old cells that gave way
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} { lappend moved_cells $inst }
}
puts "Old cells moved for the new ones: [llength $moved_cells]"

# -----------------------------------------------------------------------------
# Clock buffers below the new gates
# -----------------------------------------------------------------------------

# Each gate drives its registers as the tree builder left the gates of the
# same units: one buffer of size 16, then leaf buffers of size 8 that drive
# at most 8 registers each, split by halves across the wider side
set root_buffer sg13g2_buf_16
set leaf_buffer sg13g2_buf_8

proc split_sinks {sinks} {
  if {[llength $sinks] <= $::fanout_limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $sinks]
  set half [expr {([llength $sorted] + 1) / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}

proc clock_buffer {master name input sinks} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $output
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  lappend ::buffers $buffer
  return $buffer
}

set buffers {}
foreach name $eco_registers {
  set gate [$block findInst $name]
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [list {*}[center [$iterm getInst]] $iterm] }
  }
  set groups [split_sinks $sinks]
  set prefix "${::eco_prefix}_clock_[llength $buffers]"
  set leaves {}
  foreach group $groups {
    set leaf [clock_buffer $leaf_buffer "${prefix}_leaf_[llength $leaves]" $gated $group]
    lappend leaves [list {*}[center $leaf] [$leaf findITerm A]]
  }
  clock_buffer $root_buffer "${prefix}_root" $gated $leaves
  puts "Clock gate $name: [llength $sinks] registers on [llength $groups] leaf buffers"
}
place_new $buffers
set new_cells [concat $new_cells $buffers]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains of the start database, as recorded when they were stitched
set chains {}
set handle [open $start_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} continue
  lappend chains [lrange $line 5 end]
}
close $handle
if {[llength $chains] != $scan_chains} { flow_fail "start database records [llength $chains] chains" }

# True if the register is clocked from clk, not from the APB tree's mux
proc on_core_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_*lgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set net [[$cell findITerm A] getNet] }
      default        { return 0 }
    }
  }
  return 0
}

# Chain lengths end within one register of each other
set new_scan {}
foreach name $eco_registers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] in $scan_masters} { lappend new_scan $inst }
}
set total [expr {[llength $new_scan] + [tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]]}]
set order {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend order [list $index [llength [lindex $chains $index]]]
}
array set room {}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]] {
  lassign $entry index length
  set target [expr {$total / $scan_chains + ($rank < $total % $scan_chains)}]
  set room($index) [expr {$target - $length}]
  if {$room($index) < 0} { flow_fail "chain $index is already longer than $target" }
  incr rank
}

# Each new register goes to the nearest chain with room, judged by the
# chain's core-clock registers
set core_members {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set members {}
  foreach name [lindex $chains $index] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "chain register $name is not in the database" }
    if {[on_core_clock $inst]} { lappend members [list $inst {*}[center $inst]] }
  }
  lappend core_members $members
}
set costs {}
foreach inst $new_scan {
  lassign [center $inst] x y
  for {set index 0} {$index < $scan_chains} {incr index} {
    set best 1e30
    foreach member [lindex $core_members $index] {
      lassign $member other member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best} { set best $distance }
    }
    lappend costs [list $best $index [$inst getName]]
  }
}
array set assigned {}
set placed_scan {}
foreach entry [lsort -real -index 0 $costs] {
  lassign $entry distance index name
  if {$name in $placed_scan || $room($index) <= 0} continue
  lappend assigned($index) [$block findInst $name]
  lappend placed_scan $name
  incr room($index) -1
}
if {[llength $placed_scan] != [llength $new_scan]} { flow_fail "new scan registers left without a chain" }

# The new registers go in as one run ahead of the chain register nearest to
# them whose scan input comes from a core-clock register
set touched_scan {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {![info exists assigned($index)]} continue
  set group $assigned($index)
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $group]}]
  set group_y [expr {$sum_y / [llength $group]}]
  set names [lindex $chains $index]
  set best ""
  set best_distance 1e30
  for {set slot 1} {$slot < [llength $names]} {incr slot} {
    set successor [$block findInst [lindex $names $slot]]
    set predecessor [$block findInst [lindex $names [expr {$slot - 1}]]]
    if {![on_core_clock $successor] || ![on_core_clock $predecessor]} continue
    set driver [net_driver [[$successor findITerm SCD] getNet]]
    if {$driver eq "" || [$driver getInst] ne $predecessor} continue
    lassign [center $successor] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best_distance} {
      set best $slot
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "chain $index has no place for new registers" }

  # Nearest-neighbour order from the predecessor
  set predecessor [$block findInst [lindex $names [expr {$best - 1}]]]
  set successor [$block findInst [lindex $names $best]]
  lassign [center $predecessor] x y
  set left $group
  set run {}
  while {[llength $left]} {
    set next ""
    set next_distance 1e30
    foreach inst $left {
      lassign [center $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $next_distance} {
        set next $inst
        set next_distance $distance
      }
    }
    lappend run $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [center $next] x y
  }

  set scan_in [[$successor findITerm SCD] getNet]
  foreach inst $run {
    [$inst findITerm SCD] connect $scan_in
    lappend touched_scan $scan_in
    set scan_in [pin_net [$inst getName] Q]
  }
  [$successor findITerm SCD] disconnect
  [$successor findITerm SCD] connect $scan_in
  lappend touched_scan $scan_in
  set names [linsert $names $best {*}[lmap inst $run { $inst getName }]]
  lset chains $index $names
  puts "Scan chain $index: [llength $run] new registers ahead of [$successor getName], [llength $names] registers"
}

set record [open $build_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set names [lindex $chains $index]
  puts $record "chain $index scan_in\[$index\] scan_out\[$index\] [llength $names] [lmap name $names { set name }]"
}
close $record

# -----------------------------------------------------------------------------
# Fill back
# -----------------------------------------------------------------------------

set new_boxes [lmap inst [concat $new_cells $moved_cells] { $inst getBBox }]
set restored 0
set dropped {}
foreach entry $fillers {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set clash 0
  foreach box $new_boxes {
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "Fillers put back: $restored, displaced by new cells: [llength $dropped]"
global_connect

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Wires of nets whose pins changed are destroyed and routed anew
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [concat $anchor_nets $touched_scan] { dict set touched [$net getName] $net }
foreach entry $eco_reconnect {
  set net [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets routed anew: [dict size $touched]"
set handle [open $build_dir/reports/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

save_stage eco_1_placed

spare_keepouts_on $build_dir/spare_keepouts.txt
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
detailed_route \
  -output_drc           $build_dir/reports/eco_1_drc.rpt \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer    [lindex $route_layers end] \
  -verbose 1
check_antennas -report_file $build_dir/reports/eco_1_antenna.rpt
set violations [regexp -all -line {^violation type} [exec cat $build_dir/reports/eco_1_drc.rpt]]
if {$violations} { flow_fail "ECO routing left $violations violations" }
spare_keepouts_off

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

proc write_changes {before file} {
  set after [cell_snapshot]
  set lists [dict create added {} removed {} resized {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} { dict lappend lists added $name; continue }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} { dict lappend lists resized $name }
    if {[lrange $old 1 2] ne [lrange $cell 1 2]} { dict lappend lists moved $name }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} { dict lappend lists removed $name }
  }
  set handle [open $file w]
  dict for {kind names} $lists {
    foreach name [lsort $names] { puts $handle "$kind $name" }
  }
  close $handle
  dict for {kind names} $lists { puts [format "Cells %-8s %6d" $kind [llength $names]] }
}
write_changes $before $build_dir/reports/eco_1_changes.txt

global_connect
check_supply
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

save_stage eco_1_patch
