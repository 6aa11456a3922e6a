# -----------------------------------------------------------------------------
# 6_global_place.tcl  Global placement with scan stitching
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 5_grid
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

# Registers of a unit are held in a box sized for them; the placer keeps every
# other cell out. Only registers keep the unit's name after synthesis.
proc unit_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend members $inst }
  }
  if {![llength $members]} { flow_fail "no instance matches $pattern" }
  return $members
}

proc members_area {members} {
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [dbu [[$inst getMaster] getWidth]] * [dbu [[$inst getMaster] getHeight]]}]
  }
  return $area
}

proc unit_region {name members box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { um $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "Region %s: %d registers in %.0f x %.0f um" $name [llength $members] \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

if {$outline_shape eq "rect"} {

  # Centre height of the pins of a port pattern, in um
  proc pin_centre_y {pattern} {
    set low 1e9
    set high -1e9
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set low  [expr {min($low, [dbu [$box yMin]])}]
        set high [expr {max($high, [dbu [$box yMax]])}]
      }
    }
    if {$low > $high} { flow_fail "no pin matches $pattern" }
    expr {($low + $high) / 2.0}
  }

  # Leaf router against the east edge, twice as high as deep, centred on the
  # output pins
  set members [unit_members u_router.*]
  set depth  [expr {sqrt([members_area $members] / $region_density / 2.0)}]
  set centre [pin_centre_y m_axis_*]
  unit_region router $members [list [expr {$die_width - $margin_x - $depth}] [expr {$centre - $depth}] \
    [expr {$die_width - $margin_x}] [expr {$centre + $depth}]]

  # Input unit in a strip along the west edge, half the core high, centred on
  # the input pins as far as the core allows
  set members [unit_members u_axis_in.*]
  set height [expr {($die_height - 2 * $margin_y) / 2.0}]
  set bottom [expr {min(max($margin_y, [pin_centre_y s_axis_*] - $height / 2.0), $die_height - $margin_y - $height)}]
  set width  [expr {$margin_x + [members_area $members] / $region_density / $height}]
  unit_region input $members [list 0 $bottom $width [expr {$bottom + $height}]]

} else {

  # Leaf router and its buffer under the corner of the notch, twice as wide as
  # deep, so that both rows of output pins are near
  set members [unit_members u_router.*]
  set depth [expr {sqrt([members_area $members] / $region_density / 2.0)}]
  unit_region router $members [list [expr {$notch_x - $depth}] [expr {$notch_y - $depth}] [expr {$notch_x + $depth}] $notch_y]

  # Input unit in a strip along the west edge, beside the input stream pins
  set members [unit_members u_axis_in.*]
  set height [expr {$notch_y - 2 * $margin_y}]
  set width  [expr {$margin_x + [members_area $members] / $region_density / $height}]
  unit_region input $members [list 0 $margin_y $width [expr {$notch_y - $margin_y}]]

}

# -----------------------------------------------------------------------------
# First placement for the chains
# -----------------------------------------------------------------------------

global_placement -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare groups of a release that has them, fixed after the chains are made so
# that no spare joins a chain
if {[info exists spare_content]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_constrained
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
global_connect
check_supply 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
