# -----------------------------------------------------------------------------
# fill_timing.tcl  Slack of one mode on a given extraction
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_corner_libraries
read_def $::env(FILL_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FILL_SPEF_BASE)_$corner.spef
}

set ::clock_tree_built 1
read_constraints $sdc_file

# Worst setup and hold slack at each corner
set mode $::env(FILL_MODE)
set handle [open $::env(FILL_RESULT) w]
foreach corner {slow fast} {
  foreach path {max min} {
    set slack [sta::worst_slack -$path -corner $corner]
    puts $handle [format "%s %s %s %.4f" $mode $corner $path $slack]
  }
}
close $handle
puts [exec cat $::env(FILL_RESULT)]

# Slack of every endpoint near failing, in ns
set handle [open $::env(FILL_ENDPOINTS) w]
foreach {path corner} {max slow max fast min slow min fast} {
  set limit [expr {[sta::worst_slack -$path -corner $corner] + $::env(FILL_ENDPOINT_NS)}]
  foreach path_end [find_timing_paths -path_delay $path -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    puts $handle [format "%s %s %.4f %s" $path $corner [expr {[$path_end slack] * 1e9}] \
      [get_full_name [[$path_end vertex] pin]]]
  }
}
close $handle

# Nets of the setup paths within the margin of failing. Fill only adds
# capacitance, which slows a data path, so a hold path can lose only through
# its clock, and every clock net is guarded anyway.
set nets [dict create]
foreach corner {slow fast} {
  foreach timing_path [find_timing_paths -path_delay max -corner $corner \
      -group_path_count 100000 -endpoint_path_count 5 -slack_max $::env(FILL_MARGIN_NS)] {
    foreach pin [[$timing_path path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] max }
    }
  }
}
set handle [open $::env(FILL_NETS) w]
dict for {name path} $nets { puts $handle "$path $name" }
close $handle
puts "nets within $::env(FILL_MARGIN_NS) ns: [dict size $nets]"
