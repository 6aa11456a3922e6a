# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of the placed block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc load_def {file} {
  if {![file exists $file]} { puts "FAIL input: $file is missing"; exit 1 }
  if {[[ord::get_db] getChip] eq "NULL"} {
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] { read_lef $lef }
  } else {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $file
  return [ord::get_db_block]
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The rectangle's one placement blockage: a hard one over the channel between
# the state banks, from bank 1 up to the open rows below bank 0
proc channel_blockage_only {block} {
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} { return 0 }
  set blockage [lindex $blockages 0]
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { return 0 }
  set box [$blockage getBBox]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::state_master} { lappend banks [$inst getBBox] }
  }
  if {[llength $banks] != 2} { return 0 }
  lassign $banks a b
  set x0 [expr {max([$a xMin], [$b xMin])}]
  set x1 [expr {min([$a xMax], [$b xMax])}]
  set y0 [expr {min([$a yMax], [$b yMax])}]
  set y1 [expr {max([$a yMin], [$b yMin])}]
  set open [expr {$y1 - [$box yMax]}]
  set row  [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {$::state_channel_rows * $row}]
  expr {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] == $y0 && $open >= $rows && $open < $rows + [um $::macro_halo] + $row}
}

# Notch: the placement blockage that holds the die's north-east corner
proc find_notch {block} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { return [box_of $box] }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

if {$outline_shape ni {L rect}} { puts "FAIL settings/shape: outline_shape $outline_shape is neither L nor rect"; exit 1 }

set target_utilization [dict get {L 0.54 rect 0.70} $outline_shape]
verdict settings/utilization [expr {$utilization == $target_utilization}] "target $utilization"
verdict settings/aspect      [expr {$aspect_ratio == 1.5}] "bounding box $aspect_ratio : 1"
verdict settings/layers      [expr {[lindex $signal_layers end] eq "TopMetal1" && "TopMetal2" ni $signal_layers}] \
  "signal layers $signal_layers"
verdict settings/chains      [expr {$scan_chains == 4}] "$scan_chains chains"

# -----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# -----------------------------------------------------------------------------

set block [load_def $::env(CHECK_FLOORPLAN_DEF)]

if {$outline_shape eq "L"} {
  set die   [$block getDieArea]
  set notch [find_notch $block]
  if {![llength $notch]} { puts "FAIL notch: no placement blockage at the north-east corner"; exit 1 }
  lassign $notch notch_x0 notch_y0
  set width  [dbu [$die dx]]
  set height [dbu [$die dy]]
  set l_area [expr {$width * $height - [dbu [expr {[$die xMax] - $notch_x0}]] * [dbu [expr {[$die yMax] - $notch_y0}]]}]

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  set used [expr {$area / $l_area}]
  verdict outline/utilization [expr {abs($used - $utilization) <= $utilization_tol}] \
    [format "%.2f%% of the L (%.0f um2 of %.0f um2)" [expr {100 * $used}] $area $l_area]
  verdict outline/aspect [expr {abs($width / $height - $aspect_ratio) < 0.01}] [format "%.2f x %.2f um" $width $height]
  verdict outline/notch [expr {abs([dbu $notch_x0] - $width / 2) < 0.5 && abs([dbu $notch_y0] - $height / 2) < 3.78}] \
    [format "notch from (%.2f, %.2f)" [dbu $notch_x0] [dbu $notch_y0]]
}

if {$outline_shape eq "rect"} {
  set die    [$block getDieArea]
  set width  [dbu [$die dx]]
  set height [dbu [$die dy]]
  set site   [[lindex [$block getRows] 0] getSite]

  # Cells with their scan twins, as the floorplan stage counts them from the
  # netlist. Spares come after the outline and are left out.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} { set master [[ord::get_db] findMaster $scan_twin([$master getName])] }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set used [expr {($cell_area + $macro_area) / ($width * $height)}]
  set figures [format "%.2f%% of the rectangle (cells %.0f um2 and macros %.0f um2 of %.0f um2)" \
    [expr {100 * $used}] $cell_area $macro_area [expr {$width * $height}]]

  # A release that keeps an earlier outline holds the die to it, and its
  # utilization to a ceiling
  if {[info exists fixed_die_size]} {
    lassign $fixed_die_size fixed_width fixed_height
    verdict outline/fixed [expr {abs($width - $fixed_width) < 0.005 && abs($height - $fixed_height) < 0.005}] \
      [format "%.2f x %.2f um, kept %.2f x %.2f um" $width $height $fixed_width $fixed_height]
    verdict outline/utilization [expr {$used <= $utilization_max}] "$figures, at most [expr {100 * $utilization_max}]%"
  } else {
    verdict outline/utilization [expr {abs($used - $utilization) <= $utilization_tol}] $figures
  }

  # The width is rounded down to whole sites and the height to whole rows
  set rounding [expr {$aspect_ratio * [dbu [$site getHeight]] + [dbu [$site getWidth]]}]
  verdict outline/aspect [expr {abs($width - $aspect_ratio * $height) <= $rounding}] \
    [format "%.2f x %.2f um, %.4f : 1" $width $height [expr {$width / $height}]]

  set rectangle [[$block getDieAreaPolygon] isRect]
  verdict outline/rectangle $rectangle "die area [expr {$rectangle ? {is a rectangle} : {is a polygon}}]"
  verdict outline/blockages [expr {[channel_blockage_only $block] && ![llength [$block getObstructions]]}] \
    "[llength [$block getBlockages]] placement blockages (the state bank channel's alone allowed), [llength [$block getObstructions]] routing obstructions"
}

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

set block [load_def $::env(CHECK_PLACED_DEF)]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# The rectangle's notch corner is the die's own, as its floorplan records it
if {$outline_shape eq "L"} {
  set notch [find_notch $block]
  if {![llength $notch]} { puts "FAIL notch: no placement blockage at the north-east corner"; exit 1 }
  lassign $notch notch_x0 notch_y0
} else {
  set notch_x0 $die_x1
  set notch_y0 $die_y1
}

# -----------------------------------------------------------------------------
# Keep-outs in the notch
# -----------------------------------------------------------------------------

if {$outline_shape eq "L"} {
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $notch]} { lappend inside [$inst getName] }
  }
  verdict notch/cells [expr {![llength $inside]}] "[llength $inside] cells in the notch [lrange $inside 0 4]"

  set rows 0
  foreach row [$block getRows] {
    if {[overlap [box_of [$row getBBox]] $notch]} { incr rows }
  }
  verdict notch/rows [expr {!$rows}] "$rows rows in the notch"

  set notch_wires [list $notch_x0 $notch_y0 $die_x1 $die_y1]
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlap [box_of $sbox] $notch_wires]} { incr wires }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [odb::getWireShapes $wire] {
        if {[overlap [box_of [$shape getBox]] $notch_wires]} { incr wires }
      }
    }
  }
  verdict notch/wires [expr {!$wires}] "$wires wire shapes in the notch"

  # Each layer is closed from its minimum spacing past the notch edge
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set clear [$layer getSpacing]
    if {[box_of $box] eq [list [expr {$notch_x0 + $clear}] [expr {$notch_y0 + $clear}] $die_x1 $die_y1]} { lappend blocked [$layer getName] }
  }
  set open_layers [lmap layer $obstruct_layers { if {$layer in $blocked} continue; set layer }]
  verdict notch/obstructions [expr {![llength $open_layers]}] "layers without obstruction: $open_layers"
}

# -----------------------------------------------------------------------------
# Keep-outs around the macros
# -----------------------------------------------------------------------------

if {$outline_shape eq "rect"} {
  set halo [um $macro_halo]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }

  set rows 0
  set row_x [dict create]
  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    dict lappend row_x [lindex $box 1] [lindex $box 0]
    foreach keepout $keepouts {
      if {[overlap $box $keepout]} { incr rows }
    }
  }
  verdict keepouts/rows [expr {!$rows && [llength $keepouts]}] "$rows rows in the halos of [llength $keepouts] macros"

  # A global placement is not yet on the rows, and its cells straddle the
  # macro edges until legalization. Its fixed cells are held to the halos,
  # and the rows above keep the legalizer out of them. Once most cells are on
  # the rows, a cell off them fails as well, so that it hides no breach.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells 0
  set off_rows {}
  set inside {}
  set fixed_inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    lassign [$inst getLocation] x y
    if {![dict exists $row_x $y] || ![llength [lmap origin [dict get $row_x $y] { if {($x - $origin) % $site_width} continue; set origin }]]} {
      lappend off_rows [$inst getName]
    }
    set box [box_of [$inst getBBox]]
    foreach keepout $keepouts {
      if {![overlap $box $keepout]} continue
      lappend inside [$inst getName]
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend fixed_inside [$inst getName] }
      break
    }
  }
  if {2 * [llength $off_rows] < $cells} {
    verdict keepouts/cells [expr {![llength $inside] && ![llength $off_rows]}] \
      "legal placement, [llength $inside] cells over a macro or its halo and [llength $off_rows] off the rows [lrange [concat $inside $off_rows] 0 4]"
  } else {
    verdict keepouts/cells [expr {![llength $fixed_inside]}] \
      "global placement with [llength $off_rows] cells off the rows, [llength $inside] cells over a macro or its halo before legalization, [llength $fixed_inside] of them fixed [lrange $fixed_inside 0 4]"
  }

  # Routing obstructions are allowed only as the spares' pin keep-outs on
  # Metal1 and Metal2, each within a track of a spare cell. Spares are
  # binned by 20 um.
  set bin [um 20]
  set spares [dict create]
  set grow_x [um $track_pitch_x]
  set grow_y [um $track_pitch_y]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $grow_x}]
    set y0 [expr {$y0 - $grow_y}]
    set x1 [expr {$x1 + $grow_x}]
    set y1 [expr {$y1 + $grow_y}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} { dict lappend spares "$i $j" [list $x0 $y0 $x1 $y1] }
    }
  }
  set pin_keepouts 0
  set stray {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set area [box_of $box]
    set on_spare 0
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$on_spare} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$on_spare} {incr j} {
        if {![dict exists $spares "$i $j"]} continue
        foreach spare [dict get $spares "$i $j"] { if {[overlap $area $spare]} { set on_spare 1; break } }
      }
    }
    if {$on_spare && $layer in {Metal1 Metal2}} {
      incr pin_keepouts
    } else {
      lappend stray "$layer ([format %.2f [dbu $x0]], [format %.2f [dbu $y0]])"
    }
  }
  set blockages [llength [$block getBlockages]]
  verdict keepouts/obstructions [expr {[channel_blockage_only $block] && ![llength $stray]}] \
    "$blockages placement blockages, [llength $stray] routing obstructions besides $pin_keepouts spare pin keep-outs [lrange $stray 0 4]"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set corner_reach [um 150]
proc pin_side {bterm} {
  global die notch_x0 notch_y0 corner_reach
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  set near_corner [expr {abs([$box xMax] - $notch_x0) + abs([$box yMax] - $notch_y0) <= $corner_reach + $corner_reach}]
  if {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0 && $near_corner} { return notch }
  if {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0 && $near_corner} { return notch }
  return inside
}

set sides {
  s_axis_*   west
  m_axis_*   {L notch rect east}
  apb_*      south
  clk        south
  pclk       south
  rst_n      south
  presetn    south
  test_mode  south
  scan_en    south
  scan_in*   south
  scan_out*  south
}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
foreach {pattern side} $sides {
  if {[llength $side] > 1} { set side [dict get $side $outline_shape] }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set layers [lsort -unique [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { [$box getTechLayer] getName } }]]
    if {![llength [$bterm getBPins]] || [pin_side $bterm] ne $side || [llength [lmap layer [join $layers] { if {$layer in $pin_layers} continue; set layer }]]} {
      lappend wrong [$bterm getName]
    }
  }
  verdict "pins $pattern" [expr {$count && ![llength $wrong]}] "$count on the $side edge expected, misplaced: $wrong"
}

if {$outline_shape eq "rect"} {
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pin_side $bterm] eq "north"} { lappend north [$bterm getName] }
  }
  verdict "pins north" [expr {![llength $north]}] "[llength $north] on the north edge, none expected: $north"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc banks {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {bank_?(\d+)} [$inst getName] -> number
    lappend found [list $number $inst]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set state [banks $state_master]
set level [banks $level_master]
verdict macros/count [expr {[llength $state] == 2 && [llength $level] == 4}] "[llength $state] state banks, [llength $level] level banks"

if {$outline_shape eq "L"} {
  set ok 1
  set detail {}
  foreach inst $state {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || $x1 > $notch_x0 || $y0 < $notch_y0} { set ok 0 }
    lappend detail "[$inst getName] [$inst getOrient]"
  }
  lassign [box_of [[lindex $state 0] getBBox]] - bank0_y0 - bank0_y1
  lassign [box_of [[lindex $state 1] getBBox]] - bank1_y0 - bank1_y1
  set channel [dbu [expr {$bank0_y0 - $bank1_y1}]]
  if {$bank0_y1 != [$core yMax] || abs($channel - $state_channel) > 0.01} { set ok 0 }
  verdict macros/state $ok "north-west quarter, pins south, against the north edge, channel [format %.2f $channel] um: $detail"

  set ok 1
  set detail {}
  foreach inst $level {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $notch_x0 || $y1 > $notch_y0} { set ok 0 }
    lappend detail "[$inst getName] [$inst getOrient]"
  }
  set upper [lrange $level 0 1]
  set lower [lrange $level 2 3]
  foreach inst $upper { if {[$inst getOrient] ne "R0"} { set ok 0 } }
  foreach inst $lower { if {[$inst getOrient] ne "MX"} { set ok 0 } }
  set channel [dbu [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
  if {abs($channel - $level_channel) > 0.01} { set ok 0 }
  verdict macros/level $ok "south-east quarter, pins into one channel of [format %.2f $channel] um: $detail"
}

# The state banks are flush with the north core edge and stand the set gap in
# from the west one, on whole sites; the level banks are flush with the south
# and east core edges, and the east column may stop short by less than a site.
if {$outline_shape eq "rect"} {
  set ok 1
  set detail {}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set west [expr {round(0.48 * ceil(([dbu [$core xMin]] + $state_west_gap) / 0.48) * $units)}]
  foreach inst $state {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || $x0 != $west} { set ok 0 }
    lappend detail "[$inst getName] [$inst getOrient] x [format %.2f [dbu $x0]]"
  }
  lassign [box_of [[lindex $state 0] getBBox]] - bank0_y0 - bank0_y1
  lassign [box_of [[lindex $state 1] getBBox]] - bank1_y0 - bank1_y1
  set channel [dbu [expr {$bank0_y0 - $bank1_y1}]]
  if {$bank0_y1 != [$core yMax] || abs($channel - $state_channel) > 0.01} { set ok 0 }
  verdict macros/state $ok "north-west, pins south, flush with the north core edge and $state_west_gap um in from the west one, channel [format %.2f $channel] um: $detail"

  set ok 1
  set detail {}
  foreach inst $level { lappend detail "[$inst getName] [$inst getOrient]" }
  lassign $level upper_west upper_east lower_west lower_east
  foreach inst [list $upper_west $upper_east] { if {[$inst getOrient] ne "R0"} { set ok 0 } }
  foreach inst [list $lower_west $lower_east] { if {[$inst getOrient] ne "MX"} { set ok 0 } }
  foreach {upper lower} [list $upper_west $lower_west $upper_east $lower_east] {
    if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} { set ok 0 }
  }
  foreach inst [list $lower_west $lower_east] { if {[[$inst getBBox] yMin] != [$core yMin]} { set ok 0 } }
  foreach inst [list $upper_east $lower_east] {
    set gap [expr {[$core xMax] - [[$inst getBBox] xMax]}]
    if {$gap < 0 || $gap >= $site_width} { set ok 0 }
  }
  if {[[$upper_west getBBox] xMax] >= [[$upper_east getBBox] xMin]} { set ok 0 }
  set channel [dbu [expr {[[$upper_west getBBox] yMin] - [[$lower_west getBBox] yMax]}]]
  if {abs($channel - $level_channel) > 0.01} { set ok 0 }
  verdict macros/level $ok "south-east corner, flush with the south and east core edges, pins into one channel of [format %.2f $channel] um: $detail"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set scan_masters [lsort -unique [lmap {plain twin} [array get scan_twin] { set twin }]]
# Spare flops stay out of the chains and are counted apart
set plain_flops 0
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {$master_name in $scan_masters} { incr spare_flops }
    continue
  }
  if {[info exists scan_twin($master_name)]} { incr plain_flops }
  if {$master_name in $scan_masters} { incr scan_flops }
}
verdict scan/swap [expr {!$plain_flops && $scan_flops}] "$scan_flops scan flops, $plain_flops plain flops left"

# Follow each chain from its input port through SCD and Q, lockup latches
# included, to its output port. Buffers and inverter pairs that repair put
# on a net are passed; a chain that arrives inverted counts as broken.
proc sinks {net} {
  set pins {}
  set ports {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    foreach bterm [$net getBTerms] {
      if {!$inverted} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* { lappend todo [[$inst findITerm X] getNet] $inverted }
        sg13g2_inv_* { lappend todo [[$inst findITerm Y] getNet] [expr {!$inverted}] }
        default      { if {!$inverted} { lappend pins $iterm } }
      }
    }
  }
  list $pins $ports
}

set lengths {}
set chain_detail {}
set spares_in_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  set seen [dict create]
  while {$end eq ""} {
    lassign [sinks $net] pins ports
    if {"scan_out\[$chain\]" in $ports} { set end reached; break }
    set next ""
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_master)} { set next $inst }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} { set end broken; break }
    dict set seen [$next getName] 1
    if {[string match spare_* [$next getName]]} { incr spares_in_chains }
    if {[[$next getMaster] getName] in $scan_masters} { incr length }
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  if {$end eq "reached"} {
    lappend chain_detail "chain $chain $length"
  } else {
    lappend chain_detail "chain $chain broken after $length"
    set broken 1
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set total  [tcl::mathop::+ {*}$lengths]
set spare_detail [expr {$spare_flops ? "; $spare_flops spare flops, $spares_in_chains in a chain" : ""}]
verdict scan/chains [expr {![info exists broken] && $spread <= 1 && $total == $scan_flops && !$spares_in_chains}] \
  "[join $chain_detail {, }]; $total of $scan_flops scan flops$spare_detail"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { incr above }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
verdict layers/top [expr {!$above}] "$above shapes above [lindex $signal_layers end]"

set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { lappend supply_pins "$name missing"; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_pins "$name [[$box getTechLayer] getName]" }
  }
}
set supply_layers [lsort -unique $supply_pins]
verdict layers/supply [expr {$supply_layers eq [list "VDD TopMetal1" "VSS TopMetal1"]}] "supply pins $supply_layers"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
