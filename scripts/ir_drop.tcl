# -----------------------------------------------------------------------------
# ir_drop.tcl  Static IR drop of both rails at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

set corner  $::env(FIGURE_CORNER)
set def     $::env(FIGURE_DEF)
set spef    $::env(FIGURE_SPEF)
set saif    $::env(FIGURE_SAIF)
set result  $::env(FIGURE_RESULT)
set work    [file dirname $result]

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# Supply of the corner, from the cell library's name
if {![regexp {_(\d+)p(\d+)V_} [file tail [lindex [set ${corner}_libs] 0]] -> whole fraction]} {
  puts "FAIL ir_drop: no voltage in the name of [lindex [set ${corner}_libs] 0]"
  exit 1
}
set supply_v "$whole.$fraction"

# -----------------------------------------------------------------------------
# Activity of the full-load run
# -----------------------------------------------------------------------------

# The simulator escapes the dots and brackets of flattened names, which
# read_saif then cannot match, so the nets are read here and set pin by pin
set handle [open $saif]
set text [read $handle]
close $handle
if {![regexp {\(DURATION (\d+)\)} $text -> duration] ||
    ![regexp {\(TIMESCALE (\d+) (ps|ns)\)} $text -> tick unit]} {
  puts "FAIL ir_drop: no duration or timescale in $saif"
  exit 1
}
set duration_ns [expr {$duration * $tick * ($unit eq "ns" ? 1.0 : 0.001)}]
set activity [dict create]
foreach {line name high count} [regexp -all -inline -line \
    {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
  dict set activity [string map {\\ {}} $name] [list $high $count]
}
unset text

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

set supply_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}

set missing {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {$name in $supply_nets} {
    continue
  }
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] high count
  set density [expr {$count / $duration_ns}]
  set duty    [expr {double($high) / $duration}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}
if {[llength $missing]} {
  puts "FAIL ir_drop: [llength $missing] nets have no activity in $saif: [lrange $missing 0 9]"
  exit 1
}

set power_w [lindex [sta::design_power [sta::cmd_scene]] 3]

# -----------------------------------------------------------------------------
# Drop of each rail
# -----------------------------------------------------------------------------

# Every TopMetal1 strap is a source, standing for the chip's TopMetal2 grid
set handle [open $result w]
puts $handle [format "%-6s %-4s %8s %9s %9s %8s  %s" corner net supply power_mw drop_mv drop_pct "worst at"]
foreach {net volts} [list VDD $supply_v VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $work/ir_${corner}_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

  set worst_drop -1.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv row] >= 0} {
    lassign [split $row ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [format "%s (%.1f, %.1f)" $instance $x $y]
    }
  }
  close $csv
  if {$worst_drop < 0} {
    puts "FAIL ir_drop: no node voltage of $net in $voltages"
    exit 1
  }
  puts $handle [format "%-6s %-4s %8.2f %9.2f %9.3f %8.3f  %s" $corner $net $supply_v [expr {$power_w * 1000}] \
    [expr {$worst_drop * 1000}] [expr {100.0 * $worst_drop / $supply_v}] $worst]
}
close $handle
puts [exec cat $result]
