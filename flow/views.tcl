# -----------------------------------------------------------------------------
# views.tcl  Hand-off LEF, timing view and constraints
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner a session: with several loaded, a fast view would get the slow
# clock-to-output and hide hold misses at the chip level
set corner   $::env(FLOW_VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
# The final stage of 1.0 unless an ECO names its own
set final_stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "11_finish"}]
set spef_base   [expr {[info exists ::env(FLOW_VIEW_SPEF)] ? $::env(FLOW_VIEW_SPEF) : "10_eco"}]
read_db $build_dir/$final_stage.odb
array set corner_spef [list slow ${spef_base}_slow.spef typ $spef_base.spef fast ${spef_base}_fast.spef]
read_spef $build_dir/$corner_spef($corner)

# The chip drives the ports itself, so the view is timed from a copy of the
# constraints without the driving cells, which would count into every arc
set sdc_copy $view_dir/sdc_$corner
file mkdir $sdc_copy
foreach source [glob [file dirname $sdc_file]/*.sdc] {
  set handle [open $source]
  set text   [read $handle]
  close $handle
  set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
  set copy [open $sdc_copy/[file tail $source] w]
  puts $copy [join $kept "\n"]
  close $copy
}

set ::clock_tree_built 1
read_constraints $sdc_copy/[file tail $sdc_file]

write_timing_model -library_name bude_chn_$corner $view_dir/bude_chn_$corner.lib

# -----------------------------------------------------------------------------
# Abstract and constraints, once
# -----------------------------------------------------------------------------

# A rectangle's abstract is the tool's own, obstructed over the whole die
if {$corner eq "slow" && $outline_shape eq "rect"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bude_chn.lef
  write_sdc $view_dir/bude_chn.sdc
} elseif {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bude_chn.lef.box
  write_sdc $view_dir/bude_chn.sdc

  # The L from the database, as the die less the notch blockage
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set corner_boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend corner_boxes $box }
  }
  if {[llength $corner_boxes] != 1} { flow_fail "[llength $corner_boxes] blockages at the north-east corner of the die, one notch expected" }
  set notch      [lindex $corner_boxes 0]
  set die_width  [dbu [$die dx]]
  set die_height [dbu [$die dy]]
  set notch_x    [dbu [expr {[$notch xMin] - [$die xMin]}]]
  set notch_y    [dbu [expr {[$notch yMin] - [$die yMin]}]]

  # The abstract obstructs the bounding box; each obstruction is cut to the
  # two rectangles of the L, so the switch can use the notch
  set handle [open $view_dir/bude_chn.lef.box]
  set lines [split [read $handle] "\n"]
  close $handle
  set south [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $notch_y]
  set west  [format "%.3f %.3f %.3f %.3f" 0 $notch_y $notch_x $die_height]

  # Placers take a rectilinear block's outline from the OVERLAP layer, and
  # see the bounding box of SIZE without it
  set outline [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
    0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set cut 0
  set in_obstruction 0
  set lef {}
  foreach line $lines {
    if {[regexp {^(\s*)OBS\s*$} $line -> indent]} {
      lappend lef $line "$indent  LAYER OVERLAP ;" "$indent   POLYGON $outline ;"
      set in_obstruction 1
      continue
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x0 == 0 && $y0 == 0 && abs($x1 - $die_width) < 0.001 && abs($y1 - $die_height) < 0.001} {
      lappend lef "${indent}RECT $south ;" "${indent}RECT $west ;"
      incr cut
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    lappend lef $line
  }
  if {!$cut} { flow_fail "the abstract has no obstruction over the bounding box to cut" }
  set handle [open $view_dir/bude_chn.lef w]
  puts -nonewline $handle [join $lef "\n"]
  close $handle
  puts "Obstructions cut to the L: $cut"
  puts "Outline on OVERLAP: $outline"
}
