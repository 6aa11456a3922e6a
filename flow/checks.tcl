# -----------------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# -----------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Object queries in the SDC become errors when they match nothing, because
# the timer only warns and then drops the constraint.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  namespace eval ::strict {}
  foreach query $queries {
    rename ::$query ::strict::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict::QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict::$query ::$query
  }
  if {$failed} { flow_fail "$file: $message" }
}

proc check_constrained {} {
  if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    flow_fail "check_setup found unclocked registers, loops or unconnected generated clocks"
  }

  # Once the tree is built the timer lists the input ports that the block
  # never reads (apb_paddr[1:0] and apb_pwdata[31]) as unconstrained
  # endpoints. Only an input port whose net has no load is passed over.
  set listing [file join $::build_dir check_setup.txt]
  check_setup -verbose -unconstrained_endpoints > $listing
  set handle [open $listing]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set open {}
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { flow_fail "check_setup wrote a line not understood: $line" }
    set bterm [$block findBTerm $name]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
      puts "Unread input port $name passed over"
      continue
    }
    lappend open $name
  }
  if {[llength $open]} { flow_fail "[llength $open] unconstrained endpoints: [lrange $open 0 9]" }
}

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# Any overflow stops the flow before detailed routing. The router writes its
# report file only where it overflows, so its printed summary is read.
proc check_congestion {route_log report} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> horizontal vertical total]} {
    flow_fail "global route printed no congestion summary"
  }
  puts "Global route overflow: $total"
  if {$total} {
    set first unknown
    if {[file exists $report]} {
      set handle [open $report]
      regexp -line {bbox = (.*)$} [read $handle] -> first
      close $handle
    }
    flow_fail "global route overflows by $total tracks, the first gcell at $first"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc check_macros {notch} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { flow_fail "macro $name has orientation [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[boxes_overlap $bounds $notch]} { flow_fail "macro $name lies in the notch" }
    foreach {other other_bounds} $boxes {
      if {[boxes_overlap $bounds $other_bounds]} { flow_fail "macros $name and $other overlap" }
    }
    lappend boxes $name $bounds
  }
  if {[llength $boxes] != 12} { flow_fail "expected 6 macros, found [expr {[llength $boxes] / 2}]" }
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

proc check_supply {{floorplanning 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are not on a supply net" }
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "supply net $net is not one connected grid: $message"
    }
  }
}
