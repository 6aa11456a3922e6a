# -----------------------------------------------------------------------------
# metal_route.tcl  Routes listed nets around held wiring, metal only
# -----------------------------------------------------------------------------

# config.tcl wants the flow's inputs, which routing reads none of
foreach name {FLOW_BUILD FLOW_NETLIST FLOW_SDC} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach name {METAL_ROUTE_DEF METAL_ROUTE_NETS METAL_ROUTE_LAYERS METAL_ROUTE_OUT METAL_ROUTE_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flow_fail "$name is not set" }
}
set def_file    $::env(METAL_ROUTE_DEF)
set nets_file   $::env(METAL_ROUTE_NETS)
set out_file    $::env(METAL_ROUTE_OUT)
set drc_report  [file rootname $out_file]_drc.rpt
if {[llength $::env(METAL_ROUTE_LAYERS)] != 2} { flow_fail "METAL_ROUTE_LAYERS needs a bottom and a top layer" }
lassign $::env(METAL_ROUTE_LAYERS) bottom_layer top_layer
set_thread_count $::env(METAL_ROUTE_THREADS)

read_libraries
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Layer range
# -----------------------------------------------------------------------------

foreach name [list $bottom_layer $top_layer] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { flow_fail "$name is no routing layer" }
}
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
if {$bottom_level > $top_level} { flow_fail "$bottom_layer lies above $top_layer" }

# Metal of a wire as {layer x1 y1 x2 y2 via}, vias split into their metal
proc metal_boxes {wire} {
  set boxes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$via getName]]
      }
    } else {
      set box [$shape getBox]
      lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  return $boxes
}

# Parts of box {x1 y1 x2 y2} that no rectangle of the list covers
proc uncovered {box rects} {
  set left [list $box]
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    set next {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$x1 < $a1} { lappend next [list $x1 $y1 $a1 $y2] }
      if {$a2 < $x2} { lappend next [list $a2 $y1 $x2 $y2] }
      set u1 [expr {max($x1, $a1)}]
      set u2 [expr {min($x2, $a2)}]
      if {$y1 < $b1} { lappend next [list $u1 $y1 $u2 $b1] }
      if {$b2 < $y2} { lappend next [list $u1 $b2 $u2 $y2] }
    }
    set left $next
  }
  return $left
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

set changed [dict create]
set handle [open $nets_file]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_fail "net $name of $nets_file is not in $def_file" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { flow_fail "net $name is a supply or special net" }
  if {[dict exists $changed $name]} { flow_fail "net $name is listed twice" }
  dict set changed $name $net
}
close $handle
if {![dict size $changed]} { flow_fail "$nets_file lists no net" }

# Leftover wiring of a changed net is routed anew
set cleared 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "Changed nets: [dict size $changed], old wiring cleared on $cleared"

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

# Cell, place and orientation of every instance, to prove that none changed
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Every other net becomes special, its wire shapes special wiring on the same
# layers and vias, so that the router takes them as fixed and routes only the
# changed nets. Shapes keep the wire's extensions and patches exactly.
set held_shapes [dict create]
set shape_count 0
set unrouted {}
set spacing_wires {}
set spacing_nets [dict create]
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set decoder  [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
  if {$wire ne "NULL"} {

    # Special wiring loses a non-default spacing. The shapes that keep one
    # (not the tapers at pins) are widened by what the rule adds to the
    # layer's spacing, in a wire of their own that goes after routing.
    # Obstructions there instead count as shorts with the held wiring.
    set rule_shapes [dict create]
    set widened {}
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      array unset rule_spacing
      foreach layer_rule [$rule getLayerRules] {
        set rule_spacing([[$layer_rule getLayer] getName]) [$layer_rule getSpacing]
      }
      $decoder begin $wire
      while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getRule] ne "NULL"} { dict set rule_shapes [$decoder getJunctionId] 1 }
      }
    }

    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
        lappend shapes [list [$via getName] $x $y]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set box   [$shape getBox]
        set layer [$shape getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_HORIZONTAL [expr {$y2 - $y1}]
        } else {
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_VERTICAL [expr {$x2 - $x1}]
        }
        lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2]
        lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
      }
      if {![dict exists $rule_shapes [$iterator getShapeId]]} continue
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {![info exists rule_spacing($layer)]} continue
        set space $rule_spacing($layer)
        lappend keep_out($layer) [list [expr {$x1 - $space}] [expr {$y1 - $space}] \
          [expr {$x2 + $space}] [expr {$y2 + $space}] [$net getName]]
        set tech_layer [$tech findLayer $layer]
        set margin [expr {$space - [$tech_layer getSpacing]}]
        if {$margin > 0} {
          lappend widened [list $tech_layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        }
      }
    }
    odb::dbWire_destroy $wire
    if {[llength $widened]} {
      set spacing_wire [odb::dbSWire_create $net ROUTED]
      foreach box $widened {
        lassign $box tech_layer x1 y1 x2 y2
        odb::dbSBox_create $spacing_wire $tech_layer $x1 $y1 $x2 $y2 NONE
      }
      lappend spacing_wires $spacing_wire
      dict set spacing_nets [$net getName] 1
    }
  }
  $net setSpecial
  dict set held_shapes [$net getName] [lsort $shapes]
  incr shape_count [llength $shapes]
}
puts "Held nets: [dict size $held_shapes], shapes: $shape_count"
puts "Held nets widened to their non-default spacing: [llength $spacing_wires]"
if {[llength $unrouted]} {
  flow_fail "[llength $unrouted] connected nets are neither routed nor listed, first [lindex $unrouted 0]"
}

# Special wiring of a net as the same shape list as above
proc special_shapes {net} {
  set shapes {}
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer

set start [clock milliseconds]
global_route -verbose
puts [format "Global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# No cell may be added, so antennas are mended with metal alone, through
# the router options of the tool layer
set route_options [expr {[info exists ::env(FLOW_ECO_ROUTE_OPTIONS)] ? $::env(FLOW_ECO_ROUTE_OPTIONS) : ""}]
set start [clock milliseconds]
detailed_route \
  -output_drc           $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  {*}$route_options \
  -verbose 1
puts [format "Detailed route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

foreach spacing_wire $spacing_wires { odb::dbSWire_destroy $spacing_wire }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The widened shapes break rules against held neighbours and supplies, which
# the router reports and cannot mend. A violation among held nets alone, one
# of them widened, is left to the rule check below on the true shapes.
if {![file exists $drc_report]} { flow_fail "the router wrote no violation report $drc_report" }
set violations 0
set held_only 0
foreach line [split [exec cat $drc_report] "\n"] {
  if {[regexp {^violation type} $line]} { incr violations }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  set held 1
  set widened_net 0
  foreach source [split [string trim $sources] " "] {
    set name [string range $source 4 end]
    if {![string match net:* $source] || [dict exists $changed $name]} { set held 0 }
    if {[dict exists $spacing_nets $name]} { set widened_net 1 }
  }
  if {$held && $widened_net} { incr held_only }
}
set counted [detailed_route_num_drvs]
if {$violations != $counted} { flow_fail "$drc_report lists $violations of $counted violations" }
puts "Router violations: $violations, of them between held nets only: $held_only"
if {$violations > $held_only} {
  flow_fail "routing left [expr {$violations - $held_only}] violations, listed in $drc_report"
}

# The rule checker once more over the whole die, held wiring included
set check_report [file rootname $out_file]_check.rpt
drt::check_drc -output_file $check_report
set violations [regexp -all -line {^violation type} [exec cat $check_report]]
puts "Rule check violations: $violations"
if {$violations} { flow_fail "the rule check found $violations violations, listed in $check_report" }

# Only the changed nets are regular nets now, so this checks just them
set faults [check_wiring]
if {$faults} { flow_fail "the changed nets have $faults opens or dead ends" }

if {[cell_snapshot] ne $cells_before} { flow_fail "the router added, moved or changed cells" }

set moved 0
dict for {name shapes} $held_shapes {
  if {[special_shapes [$block findNet $name]] ne $shapes} {
    if {$moved < 10} { puts "Held net $name changed" }
    incr moved
  }
}
if {$moved} { flow_fail "the router changed the wiring of $moved held nets" }
puts "Held nets unchanged: [dict size $held_shapes]"

# Wires stay in the layer range, and a via may step down from the bottom
# layer onto a pin. Where its lower metal reaches past the pin, the layer
# below changes too: such vias are listed, and the layer is no longer held.
set outside 0
set landings 0
set past_pin 0
set near_rule 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$wire eq "NULL"} { flow_fail "net $name was left unrouted" }
  array unset pins
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins([$layer getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [metal_boxes $wire] {
    lassign $box layer x1 y1 x2 y2 via
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level || ($level < $bottom_level && $via eq "")} {
      puts "Net $name: $layer at $x1 $y1 $x2 $y2 lies outside $bottom_layer-$top_layer"
      incr outside
    } elseif {$level < $bottom_level} {
      if {![info exists pins($layer)] || [llength [uncovered [lrange $box 1 4] $pins($layer)]]} {
        puts "Net $name: $via at $x1 $y1 $x2 $y2 reaches past its pin on $layer"
        incr past_pin
      }
      incr landings
    }
    if {[info exists keep_out($layer)]} {
      foreach area $keep_out($layer) {
        lassign $area a1 b1 a2 b2 rule_net
        if {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
          puts "Net $name: $layer at $x1 $y1 $x2 $y2 lies within the rule spacing of $rule_net"
          incr near_rule
        }
      }
    }
  }
}
puts "Vias onto pins below $bottom_layer: $landings, of them reaching past the pin: $past_pin"
if {$outside} { flow_fail "$outside shapes of changed nets lie outside $bottom_layer-$top_layer" }
if {$near_rule} { flow_fail "$near_rule shapes of changed nets break a held net's non-default spacing" }

set antenna_nets 0
dict for {name net} $changed {
  if {[check_antennas -net $name]} { incr antenna_nets }
}
if {$antenna_nets} { flow_fail "$antenna_nets changed nets break the antenna rules" }

write_def $out_file
