# -----------------------------------------------------------------------------
# power_ratios.tcl  Idle and partial-load power against full load
# -----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set power_dir  $::env(POWER_DIR)
set netlist    $::env(POWER_NETLIST)
set spef       $::env(POWER_SPEF)
set sdc        $::env(POWER_SDC)

# Limits, in percent of full-load power of the standard cells
set idle_limit_pct       18.0
set partial_limit_pct    70.0

# Window and clock checks on the activity files. The clock must match the
# constraint closely: a 10 ps simulation precision gives 7.28 ns.
set window_tolerance_pct 0.1
set clock_tolerance_pct  0.1

# Report name and testbench run of each load
set loads {
  idle     idle
  partial  partial
  full     workload
}

# Typical first: its figures are the headline ones. Cells and SRAMs have
# their own fast temperatures.
set corners {
  typ   typ_1p20V_25C   typ_1p20V_25C
  slow  slow_1p08V_125C slow_1p08V_125C
  fast  fast_1p32V_m40C fast_1p32V_m55C
}

set failures {}

proc fail {message} {
  lappend ::failures $message
}

# -----------------------------------------------------------------------------
# Design, libraries and parasitics
# -----------------------------------------------------------------------------

define_corners typ slow fast
foreach {corner cells sram} $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib
  }
}
read_verilog $netlist
link_design bude_chn

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set clock_period_ns [get_property [get_clocks clk] period]
set macros          [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]

# Name and pins of every net, looked up once
set design_nets {}
foreach net [get_nets *] {
  set pins  [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  lappend design_nets [get_full_name $net] $pins $ports
}

# -----------------------------------------------------------------------------
# Activity of one run
# -----------------------------------------------------------------------------

# Reads the window from the run's log and the net activity from its SAIF, and
# sets each net's density and duty on all pins of the net. Returns 0 when the
# activity cannot be trusted.
proc apply_activity {load test} {
  set log  $::power_dir/$test.log
  set saif $::power_dir/$test.saif
  foreach file [list $log $saif] {
    if {![file readable $file]} {
      fail "$load: missing $file"
      return 0
    }
  }

  set text [exec cat $log]
  if {![regexp -line {^FIGURE window_start_ns ([0-9.]+)$} $text -> start_ns] ||
      ![regexp -line {^FIGURE window_end_ns ([0-9.]+)$} $text -> end_ns]} {
    fail "$load: no window in $log"
    return 0
  }
  set window_ns [expr {$end_ns - $start_ns}]

  set text [exec cat $saif]
  if {![regexp {\(DURATION (\d+)\)} $text -> duration] ||
      ![regexp {\(TIMESCALE (\d+) (ps|ns)\)} $text -> tick_count tick_unit]} {
    fail "$load: no duration or timescale in $saif"
    return 0
  }
  set tick_ns     [expr {$tick_count * ($tick_unit eq "ns" ? 1.0 : 0.001)}]
  set duration_ns [expr {$duration * $tick_ns}]
  if {$duration == 0 || abs($duration_ns - $window_ns) > 0.01 * $::window_tolerance_pct * $window_ns} {
    fail [format "%s: activity covers %.1f ns, window %.1f ns" $load $duration_ns $window_ns]
    return 0
  }

  set activity [dict create]
  set toggles  0
  set x_nets   0
  set x_partly 0
  foreach {line name high unknown count} [regexp -all -inline -line \
      {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $text] {
    dict set activity [string map {\\ {}} $name] [list $high $count]
    incr toggles $count
    if {$unknown == $duration} {
      incr x_nets
    } elseif {$unknown > 0} {
      incr x_partly
    }
  }
  if {[dict size $activity] == 0} {
    fail "$load: no net activity read from $saif"
    return 0
  }

  # A net unknown for part of the window loses toggles; one unknown for all
  # of it is a register never loaded, and holds still.
  if {$x_partly > 0} {
    fail "$load: $x_partly nets are unknown for part of the window"
    return 0
  }

  # Nets the file lacks would keep the previous run's activity
  set missing 0
  set pins    0
  foreach {name net_pins net_ports} $::design_nets {
    if {![dict exists $activity $name]} {
      incr missing
      continue
    }
    lassign [dict get $activity $name] high count
    set density [expr {$count / $duration_ns}]
    set duty    [expr {double($high) / $duration}]
    if {[llength $net_pins]} {
      set_power_activity -pins $net_pins -density $density -duty $duty
      incr pins [llength $net_pins]
    }
    foreach port $net_ports {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  }
  if {$missing > 0} {
    fail "$load: $missing nets of the netlist have no activity in $saif"
    return 0
  }

  if {![dict exists $activity clk]} {
    fail "$load: no activity of clk"
    return 0
  }
  set clock_toggles [lindex [dict get $activity clk] 1]
  set run_period_ns [expr {$clock_toggles > 0 ? 2.0 * $duration_ns / $clock_toggles : 0.0}]
  if {abs($run_period_ns - $::clock_period_ns) > 0.01 * $::clock_tolerance_pct * $::clock_period_ns} {
    fail [format "%s: clk ran at %.3f ns, constraint %.3f ns" $load $run_period_ns $::clock_period_ns]
    return 0
  }
  set port_toggles $clock_toggles
  if {[dict exists $activity pclk]} {
    incr port_toggles [lindex [dict get $activity pclk] 1]
  }
  if {$toggles <= $port_toggles} {
    fail "$load: no net but the clock ports toggles in the window"
    return 0
  }

  set ::window($load) [list $start_ns $end_ns $duration_ns $run_period_ns $toggles $x_nets $pins [dict size $activity]]
  return 1
}

# -----------------------------------------------------------------------------
# Power of one corner
# -----------------------------------------------------------------------------

# Writes the corner's group table into the report and returns the standard
# cells' power in mW: the total less macros and pads.
proc corner_power {load corner report} {
  set table $::power_dir/$load.$corner.groups
  report_power -corner $corner -digits 4 > $table
  set text [exec cat $table]
  file delete $table

  array set group_w {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total] ||
        ![string is double -strict $total]} {
      fail "$load: no $group line in the $corner power report"
      return ""
    }
    set group_w($group) $total
  }
  set cells_mw [expr {1000.0 * ($group_w(Total) - $group_w(Macro) - $group_w(Pad))}]

  set handle [open $report a]
  puts $handle "Corner $corner, all groups"
  puts $handle $text
  puts $handle [format "Standard cells, corner %s: %.3f mW (macros %.3f mW, excluded)" \
    $corner $cells_mw [expr {1000.0 * $group_w(Macro)}]]
  puts $handle ""
  close $handle

  if {[llength $::macros]} {
    set table $::power_dir/$load.$corner.macros
    report_power -corner $corner -digits 4 -instances $::macros > $table
    set handle [open $report a]
    puts $handle "Corner $corner, macros"
    puts $handle [exec cat $table]
    puts $handle ""
    close $handle
    file delete $table
  }
  return $cells_mw
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

array set cells_mw {}
foreach {load test} $loads {
  set report $power_dir/$load.rpt
  file delete $report
  if {![apply_activity $load $test]} {
    continue
  }
  lassign $window($load) start_ns end_ns duration_ns run_period_ns toggles x_nets pins nets

  set handle [open $report w]
  puts $handle [format "%-18s %s" load $load]
  puts $handle [format "%-18s %s" testbench_run "+test=$test"]
  puts $handle [format "%-18s %s" netlist $netlist]
  puts $handle [format "%-18s %s" parasitics $spef]
  puts $handle [format "%-18s %.1f to %.1f ns" window $start_ns $end_ns]
  puts $handle [format "%-18s %.1f ns" activity_span $duration_ns]
  puts $handle [format "%-18s %.3f ns" clk_period $run_period_ns]
  puts $handle [format "%-18s %d" nets $nets]
  puts $handle [format "%-18s %d" pins_annotated $pins]
  puts $handle [format "%-18s %d" nets_never_known $x_nets]
  puts $handle [format "%-18s %d" toggles $toggles]
  puts $handle ""
  close $handle

  foreach {corner cells sram} $corners {
    set figure [corner_power $load $corner $report]
    if {$figure eq ""} {
      continue
    }
    if {$figure <= 0.0} {
      fail "$load: no standard-cell power at $corner"
      continue
    }
    set cells_mw($load,$corner) $figure

    # Power of every instance at the typical corner, for the breakdown
    if {$corner eq "typ"} {
      report_power -corner typ -digits 6 -instances [get_cells *] > $power_dir/$load.instances
    }
  }
}

# -----------------------------------------------------------------------------
# Gated flops
# -----------------------------------------------------------------------------

set gated_file $power_dir/gated_flops.txt
set gated_pct  ""
if {![file readable $gated_file]} {
  fail "gated flops: missing $gated_file"
} else {
  set text [exec cat $gated_file]
  if {![regexp -line {^gated_pct\s+([0-9.]+)$} $text -> gated_pct] ||
      ![regexp -line {^limit_pct\s+([0-9.]+)$} $text -> gated_limit_pct] ||
      ![regexp -line {^flops\s+(\d+)$} $text -> flops]} {
    fail "gated flops: unparsed $gated_file"
    set gated_pct ""
  } elseif {$gated_pct < $gated_limit_pct} {
    fail [format "gated flops: %.2f%% of %d flops, limit %.1f%%" $gated_pct $flops $gated_limit_pct]
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary $power_dir/summary.txt
set handle  [open $summary w]
puts $handle "Standard-cell power in mW over each run's measurement window, clk at [format %.2f $clock_period_ns] ns"
puts $handle ""
puts $handle [format "%-6s %10s %10s %10s %10s %10s" corner idle partial full idle_pct partial_pct]
foreach {corner cells sram} $corners {
  set row [list $corner]
  foreach load {idle partial full} {
    if {[info exists cells_mw($load,$corner)]} {
      lappend row [format %.3f $cells_mw($load,$corner)]
    } else {
      lappend row -
    }
  }
  foreach load {idle partial} limit [list $idle_limit_pct $partial_limit_pct] {
    if {![info exists cells_mw($load,$corner)] || ![info exists cells_mw(full,$corner)]} {
      fail "$load ratio: no figures at $corner"
      lappend row -
      continue
    }
    set ratio_pct [expr {100.0 * $cells_mw($load,$corner) / $cells_mw(full,$corner)}]
    lappend row [format %.1f $ratio_pct]
    if {$ratio_pct > $limit} {
      fail [format "%s at %s: %.1f%% of full load, limit %.1f%%" $load $corner $ratio_pct $limit]
    }
  }
  puts $handle [format "%-6s %10s %10s %10s %10s %10s" {*}$row]
}
puts $handle [format "%-6s %10s %10s %10s %10.1f %10.1f" limit "" "" "" $idle_limit_pct $partial_limit_pct]
puts $handle ""

# A release with a power target holds its full load at the typical corner
if {[info exists ::env(POWER_FULL_LIMIT_MW)]} {
  set full_limit_mw $::env(POWER_FULL_LIMIT_MW)
  if {![info exists cells_mw(full,typ)]} {
    fail "full load: no figure at typ"
  } else {
    puts $handle [format "Full load at typ: %.3f mW, limit %.2f mW" $cells_mw(full,typ) $full_limit_mw]
    if {$cells_mw(full,typ) > $full_limit_mw} {
      fail [format "full load at typ: %.3f mW, limit %.2f mW" $cells_mw(full,typ) $full_limit_mw]
    }
  }
}
if {$gated_pct ne ""} {
  puts $handle [format "Flops behind clock gates: %.2f%% of %d, limit %.1f%%" $gated_pct $flops $gated_limit_pct]
}
puts $handle ""
if {[llength $failures]} {
  foreach message $failures {
    puts $handle "FAIL $message"
  }
} else {
  puts $handle "PASS power"
}
close $handle
puts [exec cat $summary]

if {[llength $failures]} {
  exit 1
}
