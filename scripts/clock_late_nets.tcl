# -----------------------------------------------------------------------------
# clock_late_nets.tcl  Clock nets on the way to the latest register clock pins
# -----------------------------------------------------------------------------
# For a fill trial: the nets from the clock port to every register clock pin
# of clk whose arrival lies within LATE_WINDOW ns of the latest, at one
# corner, one net a line in LATE_RESULT. SRAM clock pins are left out, as
# in the clock tree check with an SRAM advance window.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner $::env(LATE_CORNER)
set window $::env(LATE_WINDOW)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner($corner).lib
read_def $::env(LATE_DEF)
set ::clock_tree_built 1
read_sdc $::env(LATE_SDC)
read_spef $::env(LATE_SPEF)

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [lmap arriving [get_property $pin clocks] { get_full_name $arriving }]} continue
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
if {![llength $arrivals]} { puts "FAIL no register clock pin of clk"; exit 1 }
set latest [lindex [lsort -real -index 0 $arrivals] end 0]

# Walk from each late pin back to the port, through each driver's clock input
set nets [dict create]
set late 0
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$arrival < $latest - $window} continue
  incr late
  for {set steps 0} {$steps < 64} {incr steps} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set name [get_full_name $net]
    if {[dict exists $nets $name]} break
    dict set nets $name 1
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    # The input that the clock reaches: a buffer's A, a clock gate's CLK
    set next {}
    foreach input $inputs {
      if {"clk" in [lmap arriving [get_property $input clocks] { get_full_name $arriving }]} {
        set next $input
        break
      }
    }
    if {![llength $next]} break
    set pin $next
  }
}
set handle [open $::env(LATE_RESULT) w]
foreach name [lsort [dict keys $nets]] { puts $handle "late $name" }
close $handle
puts [format "late nets: %d register clock pins within %.3f ns of the latest (%.3f ns), %d nets" \
  $late $window $latest [dict size $nets]]
