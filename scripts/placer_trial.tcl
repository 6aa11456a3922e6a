# -----------------------------------------------------------------------------
# placer_trial.tcl  Does OpenROAD's placer read the macro's L outline?
# -----------------------------------------------------------------------------
#
# A trial, not a check. A chip with the macro fixed near its south-west corner
# and a stand-in for the subband switch (a block of 1000.32 x 660.24 um, the
# notch less a margin) is floorplanned, and the global placer is asked to
# place the switch. The die leaves room for the switch only in the notch. The
# result file gives the macro's SIZE and the L of its OVERLAP shapes, and where
# the placer put the switch, or its refusal; the placer's own count of the
# fixed area is in its log, which make placer-trial quotes.
#
# Environment: TRIAL_LEF (the macro's abstract), TRIAL_DIR (work folder),
# TRIAL_RESULT (result file). Fails when the abstract has no OVERLAP shape.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set dir      $::env(TRIAL_DIR)
set result   $::env(TRIAL_RESULT)

# Stand-in for the switch, and a chip netlist of the two blocks
set switch_lef [file join $dir switch.lef]
set handle [open $switch_lef w]
puts $handle "VERSION 5.8 ;
MACRO sw_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000.32 BY 660.24 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0.000 0.000 0.200 0.200 ;
    END
  END a
  OBS
    LAYER Metal1 ;
      RECT 0 0 1000.32 660.24 ;
  END
END sw_standin
END LIBRARY"
close $handle

set chip_v [file join $dir chip.v]
set handle [open $chip_v w]
puts $handle "module chip (input a);
  bude_chn u_chn ();
  sw_standin u_sw (.a(a));
endmodule"
close $handle

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TRIAL_LEF)
read_lef $switch_lef
read_verilog $chip_v
link_design chip

# The macro's bounding box plus 100 um to the east and north: the switch fits
# nowhere but in the notch
initialize_floorplan -die_area {0 0 2200 1500} -core_area {20.16 22.68 2179.68 1477.98} -site CoreSite
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chn   [$block findInst u_chn]
set sw    [$block findInst u_sw]

# Area of the L from the OVERLAP shapes that OpenDB holds
set l_area 0.0
set shapes 0
foreach obs [[$chn getMaster] getObstructions] {
  if {[[$obs getTechLayer] getType] ne "OVERLAP"} continue
  incr shapes
  set l_area [expr {$l_area + double([$obs getDX]) * [$obs getDY] / $dbu / $dbu}]
}
if {!$shapes} {
  puts "placer_trial: $::env(TRIAL_LEF) has no OVERLAP shape"
  exit 1
}
set master [$chn getMaster]
set size_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

$chn setOrigin [expr {round(40.32 * $dbu)}] [expr {round(37.80 * $dbu)}]
$chn setPlacementStatus FIRM
place_pin -pin_name a -layer Metal3 -location {1700 1490}

set placed [expr {![catch {global_placement -density 0.95 -skip_io} message]}]
set box [$sw getBBox]

set handle [open $result w]
puts $handle [format "OVERLAP shapes of the macro      %d, %.0f um2 (the L)" $shapes $l_area]
puts $handle [format "SIZE of the macro                %.0f um2" $size_area]
if {$placed} {
  puts $handle [format "Switch placed at (%.2f, %.2f) to (%.2f, %.2f) um" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
} else {
  puts $handle "Switch not placed: $message"
}
close $handle
puts "placer_trial: wrote $result"
