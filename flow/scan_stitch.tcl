# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock source of a register: the port, or the test clock mux of the APB tree
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "undriven" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set net [[$inst findITerm A] getNet] }
      sg13g2_mux2_*  { return "mux [$inst getName]" }
      default        { return "cell [$inst getName]" }
    }
  }
  return "undriven"
}

# A register whose output feeds just one data pin, as a synchronizer's first
# stage does. A chain must not end on one, or its stage would drive a port.
proc feeds_one_register {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
    lappend loads $iterm
  }
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

# A register whose reset pin is tied off. A chain must not end on one either,
# or scan_out would show an unreset value after a functional reset.
proc lacks_reset {inst} {
  set driver [net_driver [[$inst findITerm RESET_B] getNet]]
  expr {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc unfit_to_end {inst} {
  expr {[feeds_one_register $inst] || [lacks_reset $inst]}
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

set scan_masters [lsort -unique [lmap {plain twin} [array get scan_twin] { set twin }]]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set source [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set stripe [expr {int([dbu $y] / $scan_stripe)}]
  set along  [expr {$stripe % 2 ? -$x : $x}]
  dict lappend groups $source [list $stripe $along [$inst getName] $inst]
}

# Registers on the APB tree come first, so a chain passes between the two
# trees once and needs one lockup latch there
set sources [lsort [dict keys $groups]]
set ordered {}
foreach source [concat [lsearch -all -inline $sources "mux *"] [lsearch -all -inline -not $sources "mux *"]] {
  puts "Scan registers on $source: [llength [dict get $groups $source]]"
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $groups $source]]]] {
    lappend ordered [lindex $entry 3]
  }
}
if {[llength [lsearch -all -not -inline $sources "clk"]] > 1} {
  flow_fail "scan registers on unexpected clocks: $sources"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set tie_high ""
proc tie_high_net {} {
  global tie_high block db
  if {$tie_high eq ""} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set tie_high [odb::dbNet_create $block scan_lockup_high]
    [$cell findITerm L_HI] connect $tie_high
  }
  return $tie_high
}

set total  [llength $ordered]
set start  0
set record [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # End the chain on a reset register that is no synchronizer stage
  set tail [expr {$length - 1}]
  while {$tail > 0 && [unfit_to_end [lindex $members $tail]]} { incr tail -1 }
  if {[unfit_to_end [lindex $members $tail]]} { flow_fail "chain $chain has no register fit to end it" }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

  set previous_net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_source ""
  set latches 0
  foreach inst $members {
    set source [clock_source [$inst findITerm CLK]]
    if {$previous_source ne "" && $source ne $previous_source} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$latches"]
      set held  [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D]       connect $previous_net
      [$latch findITerm GATE_N]  connect $previous_clock
      [$latch findITerm RESET_B] connect [tie_high_net]
      [$latch findITerm Q]       connect $held
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $held
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net    [[$inst findITerm Q] getNet]
    set previous_clock  [[$inst findITerm CLK] getNet]
    set previous_source $source
    set previous_inst   $inst
  }

  # The scan output was tied low in the netlist: a buffer drives it instead
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts "Scan chain $chain: $length registers, $latches lockup latches"
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [lmap inst $members { $inst getName }]"
}
close $record
