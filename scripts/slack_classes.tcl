# -----------------------------------------------------------------------------
# slack_classes.tcl  Setup endpoints of a layout stage, for the study by class
# -----------------------------------------------------------------------------

# Writes one line for each setup endpoint of the functional mode below
# SLACK_LIMIT_NS at the slow corner: slack, endpoint, startpoint, the clock
# arrival at the launching and at the capturing pin, and the data arrival.
# Parasitics are the placement estimate, or the slow SPEF if one is given.

set stage  $::env(SLACK_STAGE)
set result $::env(SLACK_RESULT)
set limit  [expr {[info exists ::env(SLACK_LIMIT_NS)] ? $::env(SLACK_LIMIT_NS) : 0.0}]
set spef   [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
set count  [expr {[info exists ::env(SLACK_COUNT)] ? $::env(SLACK_COUNT) : 20000}]

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

read_corner_libraries
read_db $stage
set tree_built [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built $tree_built
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
if {$spef ne ""} {
  read_spef -corner slow $spef
} else {
  estimate_parasitics -placement
}

# Clock arrival at the clock pin of an instance, latest rising edge
proc clock_arrival {pin} {
  set inst [$pin instance]
  foreach name {CLK A_CLK GATE} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin]} {
      return [format %.4f [get_property $clock_pin arrival_max_rise]]
    }
  }
  return NA
}

set handle [open $result w]
puts $handle [join {slack endpoint startpoint launch_clock capture_clock data_arrival} "\t"]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
foreach end $ends {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set start_name [get_full_name $start]
  set launch [expr {[$start is_top_level_port] ? "port" : [clock_arrival $start]}]
  set capture [expr {[$endpoint is_top_level_port] ? "port" : [clock_arrival $endpoint]}]
  puts $handle [join [list [format %.4f [get_property $end slack]] [get_full_name $endpoint] $start_name \
    $launch $capture [format %.4f [get_property $endpoint arrival_max_rise]]] "\t"]
}
close $handle
puts "slack_classes: [llength $ends] endpoints below $limit ns written to $result"

# -----------------------------------------------------------------------------
# SRAM budgets
# -----------------------------------------------------------------------------

# For each SRAM, its worst read path (clock pin to the capturing register)
# and its worst write path (launching register to an SRAM input), split
# into the macro's clock arrival, the access or data arrival, the wire and
# cells after the macro, and what the capturing end takes: setup and
# uncertainty, less the pessimism removed
set period [get_property [get_clocks clk] period]
set budget [open [file rootname $result].sram.txt w]
puts $budget [format "%-16s %-5s %7s %7s %7s %7s %7s %7s %7s  %s" macro path launch access after capture end_cost required slack endpoint]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/A_CLK]
  set macro_clock [get_property $clock_pin arrival_max_rise]
  foreach kind {read write} {
    if {$kind eq "read"} {
      set ends [find_timing_paths -path_delay max -corner slow -from $macro -group_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay max -corner slow -to $macro -group_path_count 1]
    }
    if {![llength $ends]} { error "no $kind path at $name" }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set endpoint [get_property $end endpoint]
    set arrival [get_property $endpoint arrival_max_rise]
    set data_arrival [get_property [lindex $points end] arrival]
    set required [get_property $end required]
    set slack [get_property $end slack]
    if {$kind eq "read"} {
      set launch $macro_clock
      set access [expr {[get_property [lindex $points 1] arrival] - $launch}]
      set after [expr {$data_arrival - $launch - $access}]
      set capture [clock_arrival $endpoint]
    } else {
      set launch [clock_arrival [get_property $end startpoint]]
      set access [expr {$data_arrival - $launch}]
      set after 0.0
      set capture $macro_clock
    }
    set end_cost [expr {$capture + $period - $required}]
    puts $budget [format "%-16s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" \
      [lindex [split $name .] 0] $kind $launch $access $after $capture $end_cost $required $slack [get_full_name $endpoint]]
  }
}
close $budget
puts [exec cat [file rootname $result].sram.txt]
