# -----------------------------------------------------------------------------
# power_estimate.tcl  Power of a layout stage from a released activity
# -----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(ESTIMATE_DEF)
set sdc_file $::env(ESTIMATE_SDC)
set saif_dir $::env(ESTIMATE_SAIF_DIR)
set result   $::env(ESTIMATE_RESULT)
set spef     [expr {[info exists ::env(ESTIMATE_SPEF)] ? $::env(ESTIMATE_SPEF) : ""}]

# Loads and the runs whose activity they take
set loads {
  idle     idle
  partial  partial
  full     workload
}

# -----------------------------------------------------------------------------
# Design at the typical corner
# -----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

# Clocks propagate once a tree stands; wires are the extracted ones if given
set tree_built [llength [get_cells -quiet clkbuf_*]]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clock-pin slew of the registers and SRAMs at this corner
set clock_pin_slew 0.0
foreach pin [get_pins -quiet -hierarchical */CLK] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $clock_pin_slew} { set clock_pin_slew $slew }
  }
}

# -----------------------------------------------------------------------------
# Activity by net name
# -----------------------------------------------------------------------------

# Nets that keep their names take the run's toggles; the nets of buffers
# that this layout added take the activity that propagates to them.
proc apply_activity {test} {
  set text [exec cat $::saif_dir/$test.saif]
  if {![regexp {\(DURATION (\d+)\)} $text -> duration] ||
      ![regexp {\(TIMESCALE (\d+) (ps|ns)\)} $text -> tick_count tick_unit]} {
    error "no duration or timescale in $test.saif"
  }
  set duration_ns [expr {$duration * $tick_count * ($tick_unit eq "ns" ? 1.0 : 0.001)}]

  unset -nocomplain ::activity
  foreach {line name high count} [regexp -all -inline -line \
      {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
    set ::activity([string map {\\ {}} $name]) [list $high $count]
  }

  set matched 0
  set unmatched 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![info exists ::activity($name)]} {
      incr unmatched
      continue
    }
    lassign $::activity($name) high count
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density [expr {$count / $duration_ns}] -duty [expr {double($high) / $duration}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density [expr {$count / $duration_ns}] -duty [expr {double($high) / $duration}]
      }
    }
    incr matched
  }
  return [list $matched $unmatched]
}

# -----------------------------------------------------------------------------
# Power by group
# -----------------------------------------------------------------------------

set handle [open $result w]
puts $handle [format "%-10s %s" layout $def_file]
puts $handle [format "%-10s %s" wires [expr {$spef ne "" ? $spef : "placement estimate"}]]
puts $handle [format "%-10s %s" tree [expr {$tree_built ? "built" : "ideal clocks"}]]
puts $handle [format "%-10s %.3f ns at the clock pins, typical corner" slew $clock_pin_slew]
puts $handle ""
puts $handle [format "%-8s %8s %8s %10s %10s %10s %10s %10s" load matched unmatched sequential combin clock macro cells]
foreach {load test} $loads {
  lassign [apply_activity $test] matched unmatched
  report_power -digits 6 > $result.$load
  set text [exec cat $result.$load]
  file delete $result.$load
  set row [list $load $matched $unmatched]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
      error "no $group line in the power report of $load"
    }
    set mw($group) [expr {1000.0 * $watts}]
  }
  lappend row $mw(Sequential) $mw(Combinational) $mw(Clock) $mw(Macro) [expr {$mw(Total) - $mw(Macro)}]
  puts $handle [format "%-8s %8d %8d %10.3f %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
close $handle
puts [exec cat $result]
