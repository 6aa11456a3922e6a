# -----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# Cells by name pattern, and nets listed in a file, are marked
if {[info exists ::env(FLOW_PICTURE_CELLS)]} {
  select -type Inst -name $::env(FLOW_PICTURE_CELLS) -highlight 0
}
if {[info exists ::env(FLOW_PICTURE_NETS)]} {
  set handle [open $::env(FLOW_PICTURE_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    select -type Net -name $name -highlight 1
  }
  close $handle
}

# The offscreen window has no size, so the area is given
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} { set width $::env(FLOW_PICTURE_WIDTH) }
save_image -area [list 0 0 [dbu [$die xMax]] [dbu [$die yMax]]] -width $width $::env(FLOW_PICTURE)
