# -----------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

set corner  $::env(FIGURE_CORNER)
set def     $::env(FIGURE_DEF)
set spef    $::env(FIGURE_SPEF)
set result  $::env(FIGURE_RESULT)
set work    [file dirname $result]/sdc_$corner

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $def
read_spef $spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The chip drives the clock pins, so the constraints are read without the
# driving cells, as for the timing views
file mkdir $work
foreach source [glob [file dirname $sdc_file]/*.sdc] {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set copy [open $work/[file tail $source] w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $copy
}
set ::clock_tree_built 1
read_sdc $work/[file tail $sdc_file]

# Nominal delays: the chip puts its own derates on the block
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# -----------------------------------------------------------------------------
# Arrival at every register and macro clock pin
# -----------------------------------------------------------------------------

set handle [open $result w]
puts $handle [format "%-6s %-5s %6s %9s %9s %9s %9s" corner clock sinks earliest mean latest spread]
foreach clock {clk pclk} {
  set late  {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
      continue
    }
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    puts "FAIL clock_insertion: no register clock pin of $clock"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$early]
  set latest   [tcl::mathfunc::max {*}$late]
  set mean     [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $handle [format "%-6s %-5s %6d %9.3f %9.3f %9.3f %9.3f" $corner $clock [llength $late] \
    $earliest $mean $latest [expr {$latest - $earliest}]]
}
close $handle
puts [exec cat $result]
