# -----------------------------------------------------------------------------
# test_power.tcl  Power of one run's window, SRAMs apart
# -----------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist   $::env(TEST_POWER_NETLIST)
set spef      $::env(TEST_POWER_SPEF)
set sdc       $::env(TEST_POWER_SDC)
set log       $::env(TEST_POWER_LOG)
set saif      $::env(TEST_POWER_SAIF)
set layout    $::env(TEST_POWER_LAYOUT)
set result    $::env(TEST_POWER_RESULT)
set instances $::env(TEST_POWER_INSTANCES)

# Window and clock checks, as for the stream's loads
set window_tolerance_pct 0.1
set clock_tolerance_pct  0.1

set failures {}

proc fail {message} {
  lappend ::failures $message
}

# -----------------------------------------------------------------------------
# Design at the typical corner
# -----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design bude_chn

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set clock_period_ns [get_property [get_clocks clk] period]
set macros          [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 6} {
  puts "FAIL test power: [llength $macros] SRAM macros in $netlist, expected 6"
  exit 1
}

# -----------------------------------------------------------------------------
# Window and activity
# -----------------------------------------------------------------------------

foreach file [list $log $saif] {
  if {![file readable $file]} {
    puts "FAIL test power: missing $file"
    exit 1
  }
}

set text [exec cat $log]
if {![regexp -line {^FIGURE window_start_ns ([0-9.]+)$} $text -> start_ns] ||
    ![regexp -line {^FIGURE window_end_ns ([0-9.]+)$} $text -> end_ns] ||
    ![regexp -line {^BENCH NOTE at [0-9.]+ ns: test (\S+)} $text -> test]} {
  puts "FAIL test power: no test name or window in $log"
  exit 1
}
set window_ns [expr {$end_ns - $start_ns}]

set text [exec cat $saif]
if {![regexp {\(DURATION (\d+)\)} $text -> duration] ||
    ![regexp {\(TIMESCALE (\d+) (ps|ns)\)} $text -> tick_count tick_unit]} {
  puts "FAIL test power: no duration or timescale in $saif"
  exit 1
}
set duration_ns [expr {$duration * $tick_count * ($tick_unit eq "ns" ? 1.0 : 0.001)}]
if {$duration == 0 || abs($duration_ns - $window_ns) > 0.01 * $window_tolerance_pct * $window_ns} {
  puts [format "FAIL test power: activity covers %.1f ns, window %.1f ns" $duration_ns $window_ns]
  exit 1
}

# The simulator escapes the dots and brackets of flattened names, which
# read_saif cannot match, so each net is read here and set on its pins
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
unset text

if {[dict size $activity] == 0} {
  puts "FAIL test power: no net activity read from $saif"
  exit 1
}
if {$x_partly > 0} {
  fail "$x_partly nets are unknown for part of the window"
}

set missing 0
set pins    0
set nets    0
foreach net [get_nets *] {
  set name [get_full_name $net]
  incr nets
  if {![dict exists $activity $name]} {
    incr missing
    continue
  }
  lassign [dict get $activity $name] high count
  set density [expr {$count / $duration_ns}]
  set duty    [expr {double($high) / $duration}]
  set net_pins [get_pins -quiet -of_objects $net]
  if {[llength $net_pins]} {
    set_power_activity -pins $net_pins -density $density -duty $duty
    incr pins [llength $net_pins]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input" && $name ni {clk pclk}} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}
if {$missing > 0} {
  fail "$missing nets of the netlist have no activity in $saif"
}

set clock_toggles [expr {[dict exists $activity clk] ? [lindex [dict get $activity clk] 1] : 0}]
set run_period_ns [expr {$clock_toggles > 0 ? 2.0 * $duration_ns / $clock_toggles : 0.0}]
if {abs($run_period_ns - $clock_period_ns) > 0.01 * $clock_tolerance_pct * $clock_period_ns} {
  fail [format "clk ran at %.3f ns, constraint %.3f ns" $run_period_ns $clock_period_ns]
}
set port_toggles $clock_toggles
if {[dict exists $activity pclk]} {
  incr port_toggles [lindex [dict get $activity pclk] 1]
}
if {$toggles <= $port_toggles} {
  fail "no net but the clock ports toggles in the window"
}

# -----------------------------------------------------------------------------
# Power by group and by macro
# -----------------------------------------------------------------------------

set table [file rootname $result].groups
report_power -digits 4 > $table
set groups_text [exec cat $table]
file delete $table

array set group_mw {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups_text -> internal switching leakage total] ||
      ![string is double -strict $total]} {
    puts "FAIL test power: no $group line in the power report"
    exit 1
  }
  set group_mw($group) [expr {1000.0 * $total}]
}
set cells_mw [expr {$group_mw(Total) - $group_mw(Macro) - $group_mw(Pad)}]

set macro_mw {}
foreach macro $macros {
  lassign [sta::instance_power $macro [sta::cmd_scene]] internal switching leakage total
  lappend macro_mw [get_full_name $macro] [expr {1000.0 * $total}]
}

report_power -digits 6 -instances [get_cells *] > $instances

# -----------------------------------------------------------------------------
# SRAM access with read and write apart
# -----------------------------------------------------------------------------

# The timer weighs each state of the macros' access pins by the product of
# their duties, as if read and write were independent. The test reads or
# writes in every cycle, never both, so the macros are also costed here with
# each state at its own share of the cycles.
proc macro_state_mw {macro write read} {
  foreach {pin duty} [list A_BIST_WEN $write A_BIST_REN $read] {
    set_power_activity -pins [get_pins [get_full_name $macro]/$pin] -duty $duty -density $::pin_density($pin)
  }
  return [expr {1000.0 * [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}

set exclusive_mw {}
foreach macro $macros {
  set name [get_full_name $macro]
  set duties {}
  foreach pin {A_BIST_WEN A_BIST_REN A_BIST_MEN} {
    set net [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
    if {![dict exists $activity $net]} {
      puts "FAIL test power: no activity of $name/$pin"
      exit 1
    }
    lassign [dict get $activity $net] high count
    lappend duties [expr {double($high) / $duration}]
    set pin_density($pin) [expr {$count / $duration_ns}]
  }
  lassign $duties write_duty read_duty enable_duty
  if {$write_duty + $read_duty > 1.001 || $enable_duty < 0.99} {
    fail [format "%s: write %.3f and read %.3f of the cycles, enable %.3f" $name $write_duty $read_duty $enable_duty]
  }
  set idle_duty [expr {max(0.0, 1.0 - $write_duty - $read_duty)}]
  set figure [expr {$write_duty * [macro_state_mw $macro 1.0 0.0] + $read_duty * [macro_state_mw $macro 0.0 1.0] \
                    + $idle_duty * [macro_state_mw $macro 0.0 0.0]}]
  macro_state_mw $macro $write_duty $read_duty
  lappend exclusive_mw $name [list $figure $write_duty $read_duty]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc share {part whole} {
  return [format "%5.1f%%" [expr {$whole > 0.0 ? 100.0 * $part / $whole : 0.0}]]
}

set macros_exclusive_mw 0.0
dict for {name entry} $exclusive_mw {
  set macros_exclusive_mw [expr {$macros_exclusive_mw + [lindex $entry 0]}]
}
set total_exclusive_mw [expr {$cells_mw + $group_mw(Pad) + $macros_exclusive_mw}]

set handle [open $result w]
puts $handle "Power during the memory self-test at the typical corner (1.20 V, 25 C)"
puts $handle ""
puts $handle [format "%-18s %s" testbench_run "+test=$test"]
puts $handle [format "%-18s %s" netlist $netlist]
puts $handle [format "%-18s %s" parasitics $spef]
puts $handle [format "%-18s %s" layout $layout]
puts $handle [format "%-18s %.3f to %.3f ns" window $start_ns $end_ns]
puts $handle [format "%-18s %.1f ns, %.0f clk cycles" activity_span $duration_ns [expr {$duration_ns / $run_period_ns}]]
puts $handle [format "%-18s %.3f ns" clk_period $run_period_ns]
puts $handle [format "%-18s %d" nets $nets]
puts $handle [format "%-18s %d" pins_annotated $pins]
puts $handle [format "%-18s %d" nets_never_known $x_nets]
puts $handle [format "%-18s %d" toggles $toggles]
puts $handle ""

puts $handle "Power by part, in mW, as the timer weighs the SRAM access states"
puts $handle ""
puts $handle [format "%-24s %10s %7s" part power share]
puts $handle [format "%-24s %10.3f %7s" "SRAM macros" $group_mw(Macro) [share $group_mw(Macro) $group_mw(Total)]]
puts $handle [format "%-24s %10.3f %7s" "standard cells" $cells_mw [share $cells_mw $group_mw(Total)]]
puts $handle [format "%-24s %10.3f %7s" "  clock network" $group_mw(Clock) [share $group_mw(Clock) $group_mw(Total)]]
puts $handle [format "%-24s %10.3f %7s" "  sequential" $group_mw(Sequential) [share $group_mw(Sequential) $group_mw(Total)]]
puts $handle [format "%-24s %10.3f %7s" "  combinational" $group_mw(Combinational) [share $group_mw(Combinational) $group_mw(Total)]]
puts $handle [format "%-24s %10.3f %7s" "total" $group_mw(Total) [share $group_mw(Total) $group_mw(Total)]]
puts $handle ""

puts $handle "SRAM macros in mW, as weighed by the timer and with read and write apart"
puts $handle ""
puts $handle [format "%-24s %10s %10s %8s %8s" macro timer apart write read]
foreach {name figure} $macro_mw {
  lassign [dict get $exclusive_mw $name] apart write_duty read_duty
  puts $handle [format "%-24s %10.3f %10.3f %8.3f %8.3f" $name $figure $apart $write_duty $read_duty]
}
puts $handle [format "%-24s %10.3f %10.3f" "all macros" $group_mw(Macro) $macros_exclusive_mw]
puts $handle [format "%-24s %10.3f %10.3f" "total" $group_mw(Total) $total_exclusive_mw]
puts $handle [format "%-24s %10s %9.1f%%" "macros' share" "" [expr {100.0 * $macros_exclusive_mw / $total_exclusive_mw}]]
puts $handle ""
puts $handle "Timer's report"
puts $handle $groups_text
if {[llength $failures]} {
  foreach message $failures {
    puts $handle "FAIL test power: $message"
  }
} else {
  puts $handle "PASS test power"
}
close $handle
puts [exec cat $result]

if {[llength $failures]} {
  exit 1
}
