# -----------------------------------------------------------------------------
# check_floorplan_bad.tcl  Placed DEF with one input pin moved north
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_PLACED_DEF)

# s_axis_tvalid leaves the west edge for the north edge, an eighth of the
# die width from the west corner
set die [[ord::get_db_block] getDieArea]
set x [expr {0.48 * round([dbu [$die xMax]] / 8 / 0.48)}]
set y [expr {[dbu [$die yMax]] - 0.5}]
place_pin -pin_name s_axis_tvalid -layer Metal2 -location [list $x $y] -pin_size {0.3 1.0}

write_def $::env(CHECK_BAD_DEF)
