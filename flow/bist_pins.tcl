# -----------------------------------------------------------------------------
# bist_pins.tcl  Pins of release 2.0, copied from its final DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 2_macros

# The place_pins run gives every port a pin first, so that a port that the
# source DEF misses is caught by the count below
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# A derivative keeps the abstract of the release that it follows, so every
# signal pin takes its shape and status from that release's DEF
if {$pin_source_def eq ""} { flow_fail "pin_source_def is not set" }
if {$pin_source_def ne ""} {
  set text [exec cat $pin_source_def]
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    flow_fail "no PINS section in $pin_source_def"
  }
  set block  [ord::get_db_block]
  set copied 0
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} $pins_text] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s+- (\S+) } $entry -> name] ||
        ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x0 y0 x1 y1] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
      flow_fail "unread pin in $pin_source_def: [string trim $entry]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "pin $name of $pin_source_def is no port" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
  }
  if {$copied != [llength [get_ports *]]} {
    flow_fail "$copied pins copied from $pin_source_def for [llength [get_ports *]] ports"
  }
  puts "Pins copied from $pin_source_def: $copied"
}

save_stage 3_pins
