# -----------------------------------------------------------------------------
# metal_1_patch.tcl  Maps a gate-level change onto spare cells
# -----------------------------------------------------------------------------

foreach name {FLOW_NETLIST FLOW_SDC} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach name {METAL_START METAL_CHANGE METAL_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flow_fail "$name is not set" }
}

read_libraries
read_def $::env(METAL_START)

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Spare inventory
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tie_net {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Kind, group and place of every spare, and whether it is still unused: its
# inputs on tie nets or on its group's own clock gate and enable
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  if {[string match tie* $kind]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} { set unused 0; continue }
    if {[is_tie_net $net]} continue
    if {[$net getName] eq "spare_g${group}_clock" || [$net getName] eq "spare_g${group}_enable"} continue
    if {$kind eq "icg" && $pin eq "CLK"} continue
    set unused 0
  }
  lassign [$inst getLocation] x y
  dict set spares [$inst getName] [dict create group $group kind $kind index $index x [dbu $x] y [dbu $y] unused $unused]
}
puts "Spares: [dict size $spares], unused [llength [lsearch -all [lmap {name spare} $spares { dict get $spare unused }] 1]]"

# -----------------------------------------------------------------------------
# Wiring of the start
# -----------------------------------------------------------------------------

# Highest routing layer of each net's wires, and the other nets whose Metal1
# or Metal2 wires lie over a spare's pin: a used spare's pin is reached only
# once those nets are routed again
proc shape_layers {shape} {
  if {![$shape isVia]} { return [list [$shape getTechLayer]] }
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
  }
  return $layers
}

# A wire within a spacing of a pin shuts a via out of it
set grid_size  20000
set pin_margin 200
set pin_grid [dict create]
dict for {name spare} $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set entry [list $name [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
      [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    for {set gx [expr {[$box xMin] / $grid_size}]} {$gx <= [$box xMax] / $grid_size} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid_size}]} {$gy <= [$box yMax] / $grid_size} {incr gy} {
        dict lappend pin_grid "$gx $gy" $entry
      }
    }
  }
}

set net_level   [dict create]
set pin_covers  [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set level 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set low 0
    foreach layer [shape_layers $shape] {
      set level [expr {max($level, [$layer getRoutingLevel])}]
      if {[$layer getRoutingLevel] <= 2} { set low 1 }
    }
    if {!$low} continue
    set box [$shape getBox]
    set entries {}
    for {set gx [expr {[$box xMin] / $grid_size}]} {$gx <= [$box xMax] / $grid_size} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid_size}]} {$gy <= [$box yMax] / $grid_size} {incr gy} {
        if {[dict exists $pin_grid "$gx $gy"]} { lappend entries {*}[dict get $pin_grid "$gx $gy"] }
      }
    }
    foreach entry $entries {
      lassign $entry spare_name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {$spare_name ni [lmap iterm [$net getITerms] { [$iterm getInst] getName }]} {
          dict set pin_covers $spare_name [$net getName] $net
        }
      }
    }
  }
  dict set net_level [$net getName] $level
}

proc net_level {net} {
  expr {[dict exists $::net_level [$net getName]] ? [dict get $::net_level [$net getName]] : 0}
}

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

# Liberty's fanout limit
set max_fanout 8

set anchors   [dict create]
set aliases   [dict create]
set new_nets  [dict create]
set changed   [dict create]
set gates     [dict create]
set mapping   {}
set registers [dict create]

# Pins of each kind in the change, as a stand-in kind takes them
array set stand_in {
  nor2  {aoi21 {A {A1 A2} B B1 Y Y}}
  nand2 {oai21 {A A1 B B1 Y Y}}
}
set stand_in_penalty 60.0

# Each net over a gate's pins, which would be routed again, counts as this
# much distance. Flops and clock gates stay beside each other.
set cover_penalty 15.0

# Taking the last gate of a class from a group counts as this much distance
set last_penalty 150.0

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed [$net getName] $net }
}

proc net_named {name} {
  if {[dict exists $::aliases $name]} { return [dict get $::aliases $name] }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {[$::block findInst $name] ne "NULL" && ![string match u_regs.hold_* $name]} { flow_fail "$name names a cell" }
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
  } elseif {![dict exists $::new_nets $name]} {
    flow_fail "$name is an existing net; name it through 'existing'"
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc anchor {name x y} {
  dict set ::anchors $name [list $x $y]
}

# A net by a pin on it, the cell's master checked against a pattern
proc existing {name inst_name pin {master_pattern *}} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no cell $inst_name" }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    flow_fail "$inst_name is a [[$inst getMaster] getName], not $master_pattern"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "no net on $inst_name $pin" }
  dict set ::aliases $name [$iterm getNet]
}

# An input port's net after its port buffer
proc existing_port {name port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { flow_fail "no port $port" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  dict set ::aliases $name $net
}

# A net that carries a pin's signal, or its inverse for parity 1, through the
# buffers and inverters that repair put after it, the nearest to the anchor.
# Repair inserts inverter pairs, so a net's name does not tell its polarity.
proc existing_from {name anchor inst_name pin parity} {
  lassign [dict get $::anchors $anchor] x y
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no cell $inst_name" }
  set queue [list [list [[$inst findITerm $pin] getNet] 0]]
  set best ""
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$inversions % 2 == $parity} {
      set driver [[driver_of $net] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs([dbu $dx] - $x) + abs([dbu $dy] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [list [[$load findITerm X] getNet] $inversions]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[$load findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {$best eq ""} { flow_fail "no net carries $inst_name $pin with parity $parity" }
  dict set ::aliases $name [lindex $best 1]
  puts [format "%s: %s, %.1f um from %s" $name [[lindex $best 1] getName] [lindex $best 0] $anchor]
}

# Source of a net through buffers and inverters, with the inversions counted
proc net_root {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inversions] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "" $inversions] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
      incr inversions
    } else {
      return [list [$cell getName] $inversions]
    }
  }
}

# The net on the given pin of registers nearest the anchor that comes from
# the root, a port or the source of a given cell's pin, with the same
# polarity and room for the extra loads, other than the nets already named
proc existing_near {name anchor pin root extra} {
  lassign [dict get $::anchors $anchor] x y
  # A root given as a cell and pin is the source of that pin's net
  set parity 0
  if {[llength $root] == 2} {
    set inst [$::block findInst [lindex $root 0]]
    if {$inst eq "NULL"} { flow_fail "no cell [lindex $root 0]" }
    lassign [net_root [[$inst findITerm [lindex $root 1]] getNet]] root parity
  }
  set best ""
  set seen [dict create]
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net in [dict values $::aliases]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([dbu $ix] - $x) + abs([dbu $iy] - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    if {![dict exists $seen [$net getName]]} {
      set loads 0
      foreach load [$net getITerms] { if {![$load isOutputSignal]} { incr loads } }
      lassign [net_root $net] source inversions
      dict set seen [$net getName] [expr {$source eq $root && ($inversions - $parity) % 2 == 0 && $loads + $extra <= $::max_fanout}]
    }
    if {[dict get $seen [$net getName]]} { set best [list $distance $net] }
  }
  if {$best eq ""} { flow_fail "no net from $root on a $pin pin has room for $extra loads" }
  dict set ::aliases $name [lindex $best 1]
  puts [format "%s: %s, %.1f um from %s" $name [[lindex $best 1] getName] [lindex $best 0] $anchor]
}

# Layers above this one keep their wires: no net routed on them may change
set hold_level 99

proc hold_above {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { flow_fail "no layer $layer_name" }
  set ::hold_level [$layer getRoutingLevel]
}

# A spare whose pins lie under wires of a net that reaches a held layer
proc spare_held {name} {
  if {![dict exists $::pin_covers $name]} { return 0 }
  dict for {net_name net} [dict get $::pin_covers $name] {
    if {[net_level $net] > $::hold_level} { return 1 }
  }
  return 0
}

# Gate kinds that stand for each other in a complete group
array set gate_class {
  nand2 nand2  nor2 nor2  and2 and_or  or2 and_or  aoi21 ao  oai21 ao
  xor2 xor2  mux2 mux2  inv inv  buf buf  flop flop  icg icg
}

# True if the spare is the last unused one of its class in its group, which
# would leave the group without a complete set for the next change
proc last_of_class {name} {
  set spare [dict get $::spares $name]
  set class $::gate_class([dict get $spare kind])
  if {$class in {flop icg buf}} { return 0 }
  dict for {other entry} $::spares {
    if {$other eq $name || ![dict get $entry unused]} continue
    if {[dict get $entry group] ne [dict get $spare group]} continue
    if {$::gate_class([dict get $entry kind]) eq $class} { return 0 }
  }
  return 1
}

# Nearest unused spare of the kinds, a stand-in kind, the nets over its pins
# and the last of a class in a group counting their penalties
proc nearest_spare {kinds x y {group ""}} {
  set best ""
  dict for {name spare} $::spares {
    if {![dict get $spare unused] || [spare_held $name]} continue
    set rank [lsearch $kinds [dict get $spare kind]]
    if {$rank < 0} continue
    set distance [expr {abs([dict get $spare x] - $x) + abs([dict get $spare y] - $y)}]
    set covers [expr {[dict exists $::pin_covers $name] && [dict get $spare kind] ni {flop icg} ? [dict size [dict get $::pin_covers $name]] : 0}]
    set last [expr {[last_of_class $name] ? $::last_penalty : 0.0}]
    set cost [expr {$distance + ($rank > 0 ? $::stand_in_penalty : 0.0) + $covers * $::cover_penalty + $last}]
    if {$group ne "" && [dict get $spare group] ne $group} { set cost [expr {$cost + $::stand_in_penalty}] }
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $name $distance] }
  }
  if {$best eq ""} { flow_fail "no unused spare of kind $kinds" }
  return [lrange $best 1 2]
}

# Inputs of a used spare leave their ties
proc take_spare {name} {
  dict set ::spares $name unused 0
  set inst [$::block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_tie_net $net]} {
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  return $inst
}

proc record {function kind name distance} {
  set spare [dict get $::spares $name]
  lappend ::mapping [list $function $kind $name [dict get $spare x] [dict get $spare y] $distance]
}

proc function {name kind anchor pins} {
  lassign [dict get $::anchors $anchor] x y
  set kinds [list $kind]
  if {[info exists ::stand_in($kind)]} { lappend kinds [lindex $::stand_in($kind) 0] }
  lassign [nearest_spare $kinds $x $y] spare distance
  set used_kind [dict get $::spares $spare kind]
  set inst [take_spare $spare]
  set pin_map {}
  if {$used_kind ne $kind} { set pin_map [lindex $::stand_in($kind) 1] }
  foreach {pin net_name} $pins {
    set targets [expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : [list $pin]}]
    foreach target $targets { connect_pin $inst $target [net_named $net_name] }
  }
  record $name $used_kind $spare $distance
}

proc clock_gate {name anchor pins} {
  lassign [dict get $::anchors $anchor] x y
  lassign [nearest_spare icg $x $y] spare distance
  set inst [take_spare $spare]
  set enable [[$inst findITerm GATE] getNet]
  foreach {pin net_name} $pins { connect_pin $inst $pin [net_named $net_name] }
  dict set ::gates $name [list $inst [dict get $::spares $spare group]]
  record $name icg $spare $distance
}

# A flop of the gate's own group first. The last flop of a group whose gate
# stays unused keeps that gate closed, so it is not taken.
proc register {name gate pins} {
  lassign [dict get $::gates $gate] gate_inst group
  lassign [$gate_inst getLocation] gx gy
  set held {}
  dict for {spare_name spare} $::spares {
    if {[dict get $spare kind] ne "icg" || ![dict get $spare unused]} continue
    set last [format "spare_g%s_flop_1" [dict get $spare group]]
    if {[dict exists $::spares $last] && [dict get $::spares $last unused]} {
      dict set ::spares $last unused 0
      lappend held $last
    }
  }
  lassign [nearest_spare flop [dbu $gx] [dbu $gy] $group] spare distance
  foreach last $held { dict set ::spares $last unused 1 }
  set inst [take_spare $spare]
  connect_pin $inst CLK [[$gate_inst findITerm GCLK] getNet]
  connect_pin $inst Q [net_named $name]
  foreach {pin net_name} $pins { connect_pin $inst $pin [net_named $net_name] }
  dict set ::registers $name $inst
  record $name flop $spare $distance
}

# A gate whose function a spare took over: its inputs leave their nets for
# the nearest tie net with room, and its output keeps its net with no load
proc retire {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no cell $inst_name" }
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    lappend inputs [[$iterm getMTerm] getName]
  }
  set best ""
  foreach net [$::block getNets] {
    if {![string match spare_g*_low_* [$net getName]] || ![is_tie_net $net]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads + [llength $inputs] > $::max_fanout} continue
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { flow_fail "no tie net has room for the inputs of $inst_name" }
  foreach pin $inputs { connect_pin $inst $pin [lindex $best 1] }
  puts [format "Retired %s: inputs on %s, %.1f um away" $inst_name [[lindex $best 1] getName] [dbu [lindex $best 0]]]
}

proc move {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "no cell $inst_name" }
  connect_pin $inst $pin [net_named $net_name]
}

# -----------------------------------------------------------------------------
# Scan chain
# -----------------------------------------------------------------------------

# Clock source of a register: the port, through buffers and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_*lgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set net [[$cell findITerm A] getNet] }
      default        { return "" }
    }
  }
  return ""
}

# The new flops go between two registers of the core clock that follow each
# other in a chain, the nearest to the anchor whose link is a plain wire
proc scan_insert {anchor names} {
  lassign [dict get $::anchors $anchor] x y
  set handle [open $::env(METAL_CHAINS)]
  set ::chain_lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set best ""
  foreach line $::chain_lines {
    set members [lrange $line 5 end]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set before [$::block findInst [lindex $members $index]]
      set after  [$::block findInst [lindex $members [expr {$index + 1}]]]
      if {$before eq "NULL" || $after eq "NULL"} { flow_fail "chain record names a missing register" }
      set link [[$after findITerm SCD] getNet]
      if {$link ne [[$before findITerm Q] getNet] || [net_level $link] > $::hold_level} continue
      lassign [$after getLocation] ax ay
      set distance [expr {abs([dbu $ax] - $x) + abs([dbu $ay] - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      if {[clock_root $before] ne "clk" || [clock_root $after] ne "clk"} continue
      set best [list $distance [lindex $line 1] $index $before $after]
    }
  }
  if {$best eq ""} { flow_fail "no chain link near $anchor" }
  lassign $best distance chain index before after
  set link [[$after findITerm SCD] getNet]
  foreach name $names {
    set inst [dict get $::registers $name]
    connect_pin $inst SCD $link
    set link [[$inst findITerm Q] getNet]
  }
  connect_pin $after SCD $link

  # Chain record with the new flops after the register before them
  set lines {}
  foreach line $::chain_lines {
    if {[lindex $line 1] == $chain} {
      set members [lrange $line 5 end]
      set members [linsert $members [expr {$index + 1}] {*}[lmap name $names { [dict get $::registers $name] getName }]]
      set line "chain $chain [lindex $line 2] [lindex $line 3] [llength $members] [list {*}$members]"
    }
    lappend lines $line
  }
  set handle [open $::build_dir/scan_chains.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [format "Scan: chain %s gains %d flops after %s, before %s (%.1f um from %s)" $chain [llength $names] \
    [$before getName] [$after getName] $distance $anchor]
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

source $::env(METAL_CHANGE)

# Nets left without a pin go. A net left with its driver alone stays, with no
# wire, so that the driver keeps its connection. Every new net needs a driver
# and a load.
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset changed $name
    odb::dbNet_destroy $net
  }
}
dict for {name net} $new_nets {
  if {[driver_of $net] eq ""} { flow_fail "new net $name has no driver" }
  if {[llength [$net getITerms]] < 2} { flow_fail "new net $name has no load" }
}

# Liberty's fanout limit on the changed nets
dict for {name net} $changed {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads > $max_fanout} { flow_fail "$name would drive $loads pins" }
}

# Held wires on Metal1 and Metal2 over a pin of a used spare leave the
# router no access to it: their nets are routed again too
set blockers 0
foreach entry $mapping {
  set name [lindex $entry 2]
  if {![dict exists $pin_covers $name]} continue
  dict for {net_name net} [dict get $pin_covers $name] {
    if {[dict exists $changed $net_name]} continue
    dict set changed $net_name $net
    incr blockers
  }
}
puts "Nets over the used spares' pins, routed again: $blockers"

# Every net routed again keeps off the held layers
dict for {name net} $changed {
  if {[net_level $net] > $hold_level} { flow_fail "$name has wires above the held layer" }
}

# Changed nets lose their wires, for the router
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

set report [open $build_dir/reports/metal_mapping.txt w]
puts $report [format "%-16s %-6s %-20s %9s %9s %9s" function kind spare x_um y_um distance]
foreach entry $mapping {
  puts $report [format "%-16s %-6s %-20s %9.2f %9.2f %9.1f" {*}$entry]
}
close $report
puts [exec cat $build_dir/reports/metal_mapping.txt]

set handle [open $build_dir/metal_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $handle $name }
close $handle
puts "Changed nets: [dict size $changed], of which new: [dict size $new_nets]"

write_def $build_dir/metal_1_patch.def
