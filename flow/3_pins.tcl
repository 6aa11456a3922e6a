# -----------------------------------------------------------------------------
# 3_pins.tcl  Port placement by interface
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 2_macros

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# -----------------------------------------------------------------------------
# Output stream, inner edges of the notch
# -----------------------------------------------------------------------------

# The subband switch sits in the notch, so the output stream leaves from both
# inner edges, starting next to their common corner.
set stream_out [port_names m_axis_*]
set half [expr {([llength $stream_out] + 1) / 2}]

set y [expr {$track_pitch_y * ceil(($notch_y + $notch_pin_gap) / $track_pitch_y)}]
foreach name [lrange $stream_out 0 $half-1] {
  place_pin -pin_name $name -layer $pin_layer_h \
    -location [list [expr {$notch_x - $pin_length / 2.0}] $y] -pin_size [list $pin_length $pin_width]
  set y [expr {$y + 2 * $track_pitch_y}]
}

# The notch's south edge lies 0.54 um above a gcell line, and the router
# counts a pin in the gcell of its middle. A 1 um pin then fell into the
# gcells that the notch closes, which overflowed. These pins reach down past
# the gcell line, so they are counted in the open gcells below.
set reach [expr {$notch_y - $gcell_size * floor($notch_y / $gcell_size) + $pin_length}]
set x [expr {$track_pitch_x * ceil(($notch_x + $notch_pin_gap) / $track_pitch_x)}]
foreach name [lrange $stream_out $half end] {
  place_pin -pin_name $name -layer $pin_layer_v \
    -location [list $x [expr {$notch_y - $reach / 2.0}]] -pin_size [list $pin_width $reach]
  set x [expr {$x + 2 * $track_pitch_x}]
}

# -----------------------------------------------------------------------------
# Input stream, west edge
# -----------------------------------------------------------------------------

# South-west half of the edge, beside the input unit
set_io_pin_constraint -region left:$margin_y-$notch_y -pin_names [port_names s_axis_*]
set_io_pin_constraint -group -order -pin_names [port_names s_axis_tdata*]

# -----------------------------------------------------------------------------
# Register interface, clocks, resets and test, south edge
# -----------------------------------------------------------------------------

# South edge of the south-west quarter: the level banks sit on the rest
set south [port_names {apb_* clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:$margin_x-$notch_x -pin_names $south
foreach bus {apb_paddr* apb_pwdata* apb_prdata* scan_in* scan_out*} {
  set_io_pin_constraint -group -order -pin_names [port_names $bus]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Pins of an earlier release
# -----------------------------------------------------------------------------

# A derivative keeps the abstract of the release that it follows, so every
# signal pin takes its shape and status from that release's DEF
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
