# -----------------------------------------------------------------------------
# bist_global_place.tcl  Global placement with read registers at pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] 6_global_place.tcl]

# -----------------------------------------------------------------------------
# Read data registers
# -----------------------------------------------------------------------------

# The placer draws each read data register towards the lanes that it feeds,
# up to 300 um from its macro pin in release 2.0, and the repair then puts
# buffers or inverter pairs on the read net. The macro's read access leaves
# no room for that wire. Those cells go, and each register joins a band in
# front of its macro's pins (below).
set block      [ord::get_db_block]
set removed    0
array set band_members {}

set registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_(level|state)_bank\d\.rdata\\?\[\d+\\?\]} [$inst getName]] ? $inst : [continue]}
}]

foreach inst $registers {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { flow_fail "no D pin on [$inst getName]" }

  set pin   ""
  set chain {}
  set net   [$data getNet]
  for {set stage 0} {$stage < 6 && $pin eq ""} {incr stage} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match A_DOUT* [[$driver getMTerm] getName]]} {
      set pin $driver
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$pin eq ""} { flow_fail "[$inst getName] is not fed by a macro's A_DOUT" }
  if {[llength [lmap cell $chain { expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? 1 : [continue]} }]] % 2} {
    flow_fail "odd number of inverters from [[$pin getInst] getName] to [$inst getName]"
  }
  if {[llength $chain]} {
    $data disconnect
    $data connect [$pin getNet]
    foreach cell $chain {
      set output [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr removed
    }
  }
  lappend band_members([[$pin getInst] getName]) $inst
}
puts [format "Read data registers: %d, %d buffers and inverters removed from their read nets" [llength $registers] $removed]

# -----------------------------------------------------------------------------
# Test logic of the state banks
# -----------------------------------------------------------------------------

# A wrapper's test registers, data decoder and compare reach the rest of the
# block through a few signals only, but the placer spread state bank 0's
# towards the controller, on both sides of state bank 1, and their nets ran
# round it (run bist-1, -2.4 ns). The registers of the wrappers named in
# test_logic_at_pins, and the gates between them and the macro's test pins
# or the fail register, join their macro's band too.
proc is_register {inst} {
  expr {[string match sg13g2_*df* [[$inst getMaster] getName]] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]}
}

proc input_cone {seeds prefix} {
  set cone {}
  set queue $seeds
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      if {[string match $prefix* [$inst getName]]} { lappend cone $inst }
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend queue $input }
    }
  }
  return $cone
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {^(u_\w+)\.u_macro$} [$macro getName] -> wrapper
  if {![string match $test_logic_at_pins $wrapper]} continue
  set seeds [lmap iterm [$macro getITerms] {
    expr {[string match A_BIST_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal] ? $iterm : [continue]}
  }]
  foreach inst [$block getInsts] {
    if {[string match "$wrapper.bist_fail*" [$inst getName]]} { lappend seeds [$inst findITerm D] }
  }
  set cells [input_cone $seeds "$wrapper."]
  foreach inst [$block getInsts] {
    if {[string match "$wrapper.*" [$inst getName]] && [is_register $inst] && $inst ni $cells} { lappend cells $inst }
  }
  set cells [lmap inst $cells { expr {$inst in $band_members([$macro getName]) ? [continue] : $inst} }]
  lappend band_members([$macro getName]) {*}$cells
  puts [format "Test logic of %s: %d cells" [$macro getName] [llength $cells]]
}

# -----------------------------------------------------------------------------
# Bands in front of the pins
# -----------------------------------------------------------------------------

# Each macro's band spans its width and pin_band_depth um beyond its halo.
# The members start in the band's middle row, and the timing-driven placement
# runs again from the present places, so that the logic that the registers
# feed follows them (run bist-2: it stood 370 um east of level bank 0's pins,
# and those paths missed by 0.66 ns).
foreach name [lsort [array names band_members]] {
  set macro [$block findInst $name]
  set box   [$macro getBBox]
  set clock_box [[$macro findITerm A_CLK] getBBox]
  set left  [dbu [$box xMin]]
  set right [dbu [$box xMax]]
  if {[$clock_box yMin] - [$box yMin] < [$box yMax] - [$clock_box yMax]} {
    set top    [expr {[dbu [$box yMin]] - $macro_halo}]
    set bottom [expr {$top - $pin_band_depth}]
  } else {
    set bottom [expr {[dbu [$box yMax]] + $macro_halo}]
    set top    [expr {$bottom + $pin_band_depth}]
  }
  regsub -all {\W} $name _ region
  unit_region band_$region $band_members($name) [list $left $bottom $right $top]
  set middle [um [expr {($bottom + $top) / 2.0}]]
  foreach inst $band_members($name) {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}] $middle
  }
}

global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
