# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups placed on a staggered grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Site grid and footprint
set site_width   [dbu [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height   [dbu [[[lindex [$block getRows] 0] getSite] getHeight]]
set origin_x     [dbu [lindex [[lindex [$block getRows] 0] getOrigin] 0]]

proc master_width {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { flow_fail "no master $name for the spare cells" }
  dbu [$master getWidth]
}

# Each group holds two rows of cells: the registers and the clock gate, then
# the gates with their tie cells
proc row_cells {content} {
  set rows [list {} {}]
  foreach entry $content {
    lassign $entry kind master count
    set row [expr {$kind in {flop icg} ? 0 : 1}]
    for {set index 0} {$index < $count} {incr index} {
      lset rows $row [concat [lindex $rows $row] [list [list ${kind}_$index $master]]]
    }
  }
  return $rows
}

# Clock pins and the clock gate's enable are left to the clock, every other
# input is tied low, the flops' resets too. A tie cell drives at most the Liberty fanout limit of
# pins.
proc tied_inputs {master_name} {
  set inputs {}
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    lappend inputs [$mterm getName]
  }
  return $inputs
}

proc low_tie_count {content} {
  set low_pins 0
  foreach entry $content {
    lassign $entry kind master count
    set low [lsearch -all -inline -not -regexp [tied_inputs $master] {^(CLK|GATE)$}]
    incr low_pins [expr {[llength $low] * $count}]
  }
  expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}
}

proc group_cells {content} {
  set rows [row_cells $content]
  for {set index 0} {$index < [low_tie_count $content]} {incr index} {
    lset rows 1 [concat [lindex $rows 1] [list [list tielo_$index sg13g2_tielo]]]
  }
  return $rows
}
set low_ties  [low_tie_count $spare_content]
set group_rows [group_cells $spare_content]

proc rows_width {rows} {
  set widest 0.0
  foreach row $rows {
    set width 0.0
    foreach cell $row { set width [expr {$width + [master_width [lindex $cell 1]]}] }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}
set group_width [rows_width $group_rows]
set group_height [expr {2 * $row_height}]
puts [format "Spare group: %.2f x %.2f um, %d low ties" $group_width $group_height $low_ties]

# Groups that hold more cells of some kinds than the rest
if {![info exists spare_extra_content]} { set spare_extra_content {} }
proc merged_content {extra} {
  set content {}
  foreach entry $::spare_content {
    lassign $entry kind master count
    foreach more $extra {
      if {[lindex $more 0] eq $kind} { incr count [lindex $more 2] }
    }
    lappend content [list $kind $master $count]
  }
  return $content
}

# -----------------------------------------------------------------------------
# Free room
# -----------------------------------------------------------------------------

# Row extents by height, in um
set row_extent [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [format %.3f [dbu [$box yMin]]]
  dict lappend row_extent $key [list [dbu [$box xMin]] [dbu [$box xMax]] [$row getOrient]]
}
set row_heights [lsort -real [dict keys $row_extent]]

# Macros with their halo, hard placement blockages, and the groups placed so
# far, as boxes in um
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[dbu [$box xMin]] - $macro_halo}] [expr {[dbu [$box yMin]] - $macro_halo}] \
    [expr {[dbu [$box xMax]] + $macro_halo}] [expr {[dbu [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# Free x intervals of a row pair starting at height y
proc free_intervals {y} {
  set upper [format %.3f [expr {$y + $::row_height}]]
  set lower [format %.3f $y]
  if {![dict exists $::row_extent $lower] || ![dict exists $::row_extent $upper]} { return {} }
  set free {}
  foreach a [dict get $::row_extent $lower] {
    foreach b [dict get $::row_extent $upper] {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} { lappend free [list $x0 $x1] }
    }
  }
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $y + $::group_height || $by1 <= $y} continue
    set cut {}
    foreach interval $free {
      lassign $interval x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} { lappend cut $interval; continue }
      if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
      if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
    }
    set free $cut
  }
  return $free
}

# Lower-left corner on the site grid nearest to a centre, within the search
# height, or nothing
proc nearest_spot {cx cy} {
  set best {}
  foreach y $::row_heights {
    set dy [expr {abs($y + $::group_height / 2 - $cy)}]
    if {$dy > $::spare_search} continue
    foreach interval [free_intervals $y] {
      lassign $interval x0 x1
      set low  [expr {$::origin_x + ceil(($x0 - $::origin_x) / $::site_width - 1e-6) * $::site_width}]
      set high [expr {$::origin_x + floor(($x1 - $::group_width - $::origin_x) / $::site_width + 1e-6) * $::site_width}]
      if {$high < $low} continue
      set x [expr {$::origin_x + round(($cx - $::group_width / 2 - $::origin_x) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $::group_width / 2 - $cx) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0] - 1e-6} { set best [list $distance $x $y] }
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Centres
# -----------------------------------------------------------------------------

# Rows of centres one radius apart, every other row shifted by a radius, so
# that the Manhattan circles of the radius cover the plane. A centre past an
# edge or in the notch is taken back to the nearest point of the outline if it
# lies within half a radius of it, and dropped otherwise.
set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
set half_x [expr {$group_width / 2}]
set half_y [expr {$group_height / 2}]
set reach  [expr {$spare_radius / 2}]

set centres {}
set row_index 0
for {set y $core_y0} {$y < $core_y1 + $reach} {set y [expr {$y + $spare_radius}]} {
  set start [expr {$row_index % 2 ? 0.0 : $spare_radius}]
  for {set x $start} {$x < $core_x1 + $reach} {set x [expr {$x + 2 * $spare_radius}]} {
    set cx $x
    set cy $y
    if {$cx > $notch_x && $cy > $notch_y} {
      if {$cx - $notch_x > $reach && $cy - $notch_y > $reach} continue
      if {$cx - $notch_x < $cy - $notch_y} {
        set cx [expr {$notch_x - $half_x - 1.0}]
      } else {
        set cy [expr {$notch_y - $half_y - 1.0}]
      }
    }
    set cx [expr {min(max($cx, $core_x0 + $half_x), $core_x1 - $half_x)}]
    set cy [expr {min(max($cy, $core_y0 + $half_y), $core_y1 - $half_y)}]
    set centre [list [expr {round($cx)}] [expr {round($cy)}]]
    if {$centre ni $centres} { lappend centres $centre }
  }
  incr row_index
}
set grid_groups [llength $centres]

# An extra group's centre is given in um, or as the middle of the cells or
# pins that a name pattern matches
proc query_centre {query} {
  lassign $query kind pattern
  if {[string is double -strict $kind]} { return $query }
  set points {}
  if {$kind eq "cells"} {
    foreach inst [$::block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      lappend points [list [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2}] [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2}]]
    }
  } elseif {$kind eq "pins"} {
    foreach bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2}] [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2}]]
      }
    }
  } else {
    flow_fail "spare centre $query is neither um nor a cells or pins query"
  }
  if {![llength $points]} { flow_fail "spare centre $query matches nothing" }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}
foreach {label centre} $spare_extra { lappend centres [query_centre $centre] }

# -----------------------------------------------------------------------------
# Pin keep-outs
# -----------------------------------------------------------------------------

# Parts of box {x1 y1 x2 y2} that no box of the list covers
proc uncovered {box rects} {
  set left [list $box]
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    set next {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$x1 < $a1} { lappend next [list $x1 $y1 $a1 $y2] }
      if {$a2 < $x2} { lappend next [list $a2 $y1 $x2 $y2] }
      set u1 [expr {max($x1, $a1)}]
      set u2 [expr {min($x2, $a2)}]
      if {$y1 < $b1} { lappend next [list $u1 $y1 $u2 $b1] }
      if {$b2 < $y2} { lappend next [list $u1 $b2 $u2 $y2] }
    }
    set left $next
  }
  return $left
}

# Pin shapes of an instance terminal grown by the given margins in um, as
# boxes in dbu
proc pin_boxes {iterm grow_x grow_y} {
  set grow_x [um $grow_x]
  set grow_y [um $grow_y]
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [expr {[$rect xMin] - $grow_x}] [expr {[$rect yMin] - $grow_y}] \
      [expr {[$rect xMax] + $grow_x}] [expr {[$rect yMax] + $grow_y}]]
  }
  return $boxes
}

# Every pin of the group is kept clear on Metal1 and Metal2 to one track
# beyond its edges, so that no other net is routed there. Pins on a tie net
# or on no net are covered whole, and their tie nets are held out of routing
# until the obstructions go after the timing ECO. Pins on the group's clock
# and enable nets are routed with the rest, so each keeps a pocket of
# spare_pocket around it, closed by the obstruction around it: only a net
# with a pin inside reaches it. A covered pin's own shape stays covered even
# inside a pocket (the clock gate's SCE lies within a track of its GATE).
proc keep_pins_clear {cells tie_nets open_nets} {
  set margins {}
  set shapes {}
  set pockets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set margins [concat $margins [pin_boxes $iterm $::track_pitch_x $::track_pitch_y]]
      if {[$iterm getNet] in $open_nets} {
        set pockets [concat $pockets [pin_boxes $iterm $::spare_pocket $::spare_pocket]]
      } else {
        set shapes [concat $shapes [pin_boxes $iterm 0 0]]
      }
    }
  }
  foreach net $tie_nets { $net setSpecial }
  set pieces $shapes
  foreach box $margins { set pieces [concat $pieces [uncovered $box $pockets]] }
  foreach piece $pieces {
    foreach layer_name {Metal1 Metal2} {
      odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer_name] {*}$piece
      puts $::keepout_record "$layer_name $piece"
    }
  }
  expr {2 * [llength $pieces]}
}

set pin_keepouts [expr {[info exists spare_pin_keepout] && $spare_pin_keepout}]
if {$pin_keepouts} {
  set keepout_record [open $build_dir/spare_keepouts.txt w]
  set tie_record     [open $build_dir/spare_tie_nets.txt w]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set core_clock [[$block findBTerm [lindex $clock_ports 0]] getNet]
foreach entry $spare_content {
  lassign $entry kind master count
  if {$kind eq "flop"} { set flop_master $master; set flop_count $count }
  if {$kind eq "icg"}  { set icg_master $master }
}

# Cells of the first placement, as centres in um, for the fill-in groups
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set px [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2}]
  set py [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2}]
  if {$px > $notch_x && $py > $notch_y} continue
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout bx0 by0 bx1 by1
    if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} { set inside 1; break }
  }
  if {!$inside} { lappend cell_points [list $px $py] }
}

set plan [open $build_dir/spare_groups.txt w]
puts $plan [format "%-6s %-16s %9s %9s %9s %9s" group kind centre_x centre_y left bottom]
set number 0
set area 0.0
set placed_boxes {}
set labels {}
for {set index 0} {$index < $grid_groups} {incr index} { lappend labels grid }
foreach {label centre} $spare_extra { lappend labels $label }
while {1} {
  if {$number < [llength $centres]} {
    lassign [lindex $centres $number] cx cy
    set kind [lindex $labels $number]
  } else {
    # Fill-in: a group at the cell farthest from every group's far corner,
    # while one lies beyond the fill-in distance
    set worst 0.0
    foreach point $cell_points {
      lassign $point px py
      set nearest 1e9
      foreach box $placed_boxes {
        lassign $box bx0 by0 bx1 by1
        set distance [expr {max(abs($px - $bx0), abs($px - $bx1)) + max(abs($py - $by0), abs($py - $by1))}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} { set worst $nearest; set cx $px; set cy $py }
    }
    if {$worst <= $spare_fill_distance} break
    set kind fill_in
  }
  set content $spare_content
  if {[dict exists $spare_extra_content $kind]} { set content [merged_content [dict get $spare_extra_content $kind]] }
  set low_ties     [low_tie_count $content]
  set group_rows   [group_cells $content]
  set group_width  [rows_width $group_rows]
  set spot [nearest_spot $cx $cy]
  if {$spot eq ""} { flow_fail "no room for a spare group near ($cx, $cy)" }
  lassign $spot distance x0 y0
  set group [format "spare_g%02d" $number]
  lappend placed_boxes [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
  puts $plan [format "%-6s %-16s %9.2f %9.2f %9.2f %9.2f" $number $kind $cx $cy $x0 $y0]

  # Cells, row by row
  set cells {}
  foreach row $group_rows row_y [list $y0 [expr {$y0 + $row_height}]] {
    set orient [lindex [lindex [dict get $row_extent [format %.3f $row_y]] 0] 2]
    set x $x0
    foreach cell $row {
      lassign $cell suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      $inst setOrient $orient
      $inst setLocation [um $x] [um $row_y]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set x [expr {$x + [dbu [$master getWidth]]}]
      set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }

  # Ties
  set low_nets {}
  for {set index 0} {$index < $low_ties} {incr index} {
    set net [odb::dbNet_create $block ${group}_low_$index]
    [[$block findInst ${group}_tielo_$index] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  # The group's clock gate takes the core clock, and its flops hang on its
  # output. A tied enable would stop the clock in timing and leave the flops
  # unclocked, so the gate is enabled by the last flop, which is held in
  # reset: the gate stays closed and the flops never toggle.
  set gate    [$block findInst ${group}_icg_0]
  set gated   [odb::dbNet_create $block ${group}_clock]
  set enable  [odb::dbNet_create $block ${group}_enable]
  set last    [$block findInst ${group}_flop_[expr {$flop_count - 1}]]
  [$gate findITerm CLK]  connect $core_clock
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm GATE] connect $enable
  [$last findITerm Q]    connect $enable

  set pin 0
  foreach inst $cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach name [tied_inputs [[$inst getMaster] getName]] {
      if {[[$inst findITerm $name] getNet] ne "NULL"} continue
      if {$name eq "CLK"} {
        [$inst findITerm $name] connect $gated
      } else {
        [$inst findITerm $name] connect [lindex $low_nets [expr {$pin / $spare_tie_fanout}]]
        incr pin
      }
    }
  }

  # Flops and the clock gate stay free of dont_touch, which stops the tree
  # builder
  foreach inst $cells {
    if {[[$inst getMaster] getName] ni [list $flop_master $icg_master]} { $inst setDoNotTouch 1 }
  }
  foreach net $low_nets { $net setDoNotTouch 1 }
  if {$pin_keepouts} {
    keep_pins_clear $cells $low_nets [list $gated $enable $core_clock]
    foreach net $low_nets { puts $tie_record [$net getName] }
  }
  lappend keepouts [list [expr {$x0 - $spare_gap}] $y0 [expr {$x0 + $group_width + $spare_gap}] [expr {$y0 + $group_height}]]
  incr number
}
close $plan
if {$pin_keepouts} {
  close $keepout_record
  close $tie_record
}
puts [format "Spare groups: %d (%d on the grid, %d fill-in), %.0f um2" $number $grid_groups [expr {$number - [llength $centres]}] $area]
