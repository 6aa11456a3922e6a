# -----------------------------------------------------------------------------
# clock_tree.tcl  Clock skew and insertion delay on the final layout
# -----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(CLOCK_CORNER)
set result   $::env(CLOCK_RESULT)

# Limits of the tree in doc/plan.rst section 7.5, by clock: skew between
# register clock pins and mean insertion delay (ns)
array set skew_limit {
  clk,slow  0.25
  clk,fast  0.12
  pclk,slow 0.15
  pclk,fast 0.08
}
array set latency_limit {
  clk,slow  2.00
  clk,fast  0.85
  pclk,slow 1.10
  pclk,fast 0.50
}

# A release whose SRAMs take their clock ahead of the registers (plan
# section 7.5, release 1.3) gives the window of that advance at this corner
# in CLOCK_SRAM_ADVANCE, as "least most" in ns: the SRAMs then leave the
# skew figure, and each SRAM's arrival must lie that far before the mean
# arrival at the registers. Without it the SRAMs count as registers.
set sram_advance [expr {[info exists ::env(CLOCK_SRAM_ADVANCE)] ? $::env(CLOCK_SRAM_ADVANCE) : ""}]
if {$sram_advance ne "" && [llength $sram_advance] != 2} {
  puts "FAIL clock tree: CLOCK_SRAM_ADVANCE is \"$sram_advance\", not two figures"
  exit 1
}

array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# -----------------------------------------------------------------------------
# Layout and timing at one corner
# -----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner($corner).lib
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# -----------------------------------------------------------------------------
# Arrivals at the register clock pins
# -----------------------------------------------------------------------------

# Every register clock pin must be reached by a clock
set failed 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  puts "FAIL clock tree: [llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
  exit 1
}

set output [open $result w]
puts $output [format "%-5s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns skew_ns status]

foreach clock {clk pclk} {
  set pins {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    if {$clock ni [lmap arriving [get_property $pin clocks] { get_full_name $arriving }]} continue
    if {$sram_advance ne "" && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $pin
    } else {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "FAIL clock $clock reaches no register"
    exit 1
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL clock $clock has no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_pin
  lassign [lindex $arrivals end] latest last_pin
  set sum 0.0
  foreach item $arrivals { set sum [expr {$sum + [lindex $item 0]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  set status pass
  if {$skew > $skew_limit($clock,$corner) || $mean > $latency_limit($clock,$corner)} {
    set status fail
    incr failed
  }
  puts $output [format "%-5s %-6s %6d %9.3f %9.3f %9.3f %9.3f %9s" $clock $corner [llength $arrivals] $earliest $mean $latest $skew $status]
  puts [format "%s %s: %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns (limit %.2f), latest %s, earliest %s" \
    $clock $corner [llength $arrivals] $earliest $latest $mean $skew $skew_limit($clock,$corner) $last_pin $first_pin]

  # The SRAMs' scheduled advance on the registers' mean arrival
  foreach pin $srams {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL clock $clock has no arrival at [get_full_name $pin]"
      exit 1
    }
    set advance [expr {$mean - $arrival}]
    lassign $sram_advance least most
    set status pass
    if {$advance < $least || $advance > $most} {
      set status fail
      incr failed
    }
    puts $output [format "%-5s %-6s %6s %9.3f %9s %9s %9.3f %9s  %s" sram $corner 1 $arrival - - $advance $status [get_full_name $pin]]
    puts [format "%s %s: SRAM %s at %.3f ns, %.3f ns before the registers' mean (window %.2f to %.2f)" \
      $clock $corner [get_full_name $pin] $arrival $advance $least $most]
  }
}

# Test clock pins of the SRAMs, where the block clocks them: each must see its
# macro's A_CLK arrival, since the Liberty times A_DOUT from A_CLK alone. The
# release gives in CLOCK_TEST_PINS how many the block clocks (none where the
# wrappers tie them low), so a pin that has lost its clock is counted too.
set test_expected [expr {[info exists ::env(CLOCK_TEST_PINS)] && $::env(CLOCK_TEST_PINS) ne "" ? $::env(CLOCK_TEST_PINS) : 0}]
if {![string is integer -strict $test_expected] || $test_expected < 0} {
  puts "FAIL clock tree: CLOCK_TEST_PINS is \"$test_expected\", not a count"
  exit 1
}
set test_clocked 0
foreach test_pin [get_pins -quiet */A_BIST_CLK] {
  if {![llength [get_property $test_pin clocks]]} continue
  incr test_clocked
  set macro [get_full_name [get_cells -of_objects $test_pin]]
  set test_arrival  [get_property $test_pin arrival_max_rise]
  set clock_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  if {![string is double -strict $test_arrival] || ![string is double -strict $clock_arrival]} {
    puts "FAIL clock tree: no arrival at the clock pins of $macro"
    exit 1
  }
  set difference [expr {$test_arrival - $clock_arrival}]
  set status pass
  if {abs($difference) > 0.005} {
    set status fail
    incr failed
  }
  puts $output [format "%-5s %-6s %6s %9.3f %9s %9s %9.3f %9s  %s" test $corner 1 $test_arrival - - $difference $status $macro/A_BIST_CLK]
  puts [format "clk %s: test clock %s/A_BIST_CLK at %.3f ns, %.3f ns from A_CLK" $corner $macro $test_arrival $difference]
}
puts "clk $corner: $test_clocked SRAM test clock pins clocked, $test_expected expected"
if {$test_clocked != $test_expected} {
  puts "FAIL clock tree: $test_clocked SRAM test clock pins clocked at $corner, $test_expected expected"
  incr failed
}
close $output

if {$failed} {
  puts "FAIL clock tree: $failed clocks or SRAMs over their skew, insertion or advance limits at $corner"
  exit 1
}
puts "PASS clock tree at $corner"
