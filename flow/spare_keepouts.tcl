# -----------------------------------------------------------------------------
# spare_keepouts.tcl  Keep-outs over spare pins while an ECO routes
# -----------------------------------------------------------------------------

# The keep-outs that the spare groups' stage recorded, but those beside the
# tie routes (spare_keepout_filter.py), are put back while an ECO routes on a
# layout whose finish took them off, so that no rerouted net crosses an
# unused spare pin. They come off again before the stage is saved.
set spare_keepouts {}

proc spare_keepouts_on {record} {
  if {![info exists ::spare_pin_keepout] || !$::spare_pin_keepout} return
  if {![file exists $record]} { flow_fail "no spare keep-out record $record" }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set handle [open $record]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line layer x0 y0 x1 y1
    lappend ::spare_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $handle
  puts "Spare pin keep-outs: [llength $::spare_keepouts]"
}

proc spare_keepouts_off {} {
  foreach obstruction $::spare_keepouts { odb::dbObstruction_destroy $obstruction }
  set ::spare_keepouts {}
}
