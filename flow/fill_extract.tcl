# -----------------------------------------------------------------------------
# fill_extract.tcl  Extraction of the routed block beside its fill
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_corner_libraries
read_def $::env(FILL_DEF)

# The fill tiles go in as one grounded special net. The extractor takes it as
# a neighbour of every wire beside, above or below a tile, which bounds the
# floating tiles' coupling from above.
if {$::env(FILL_BOXES) ne ""} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set net   [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]

  set handle [open $::env(FILL_BOXES)]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} { flow_fail "unparsed fill tile: $line" }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { flow_fail "unknown layer of a fill tile: $name" }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $handle
  if {$count == 0} { flow_fail "no fill tiles in $::env(FILL_BOXES)" }
  puts "fill tiles: $count"
}

extract_corners $::env(FILL_SPEF_BASE)
