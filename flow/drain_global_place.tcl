# -----------------------------------------------------------------------------
# drain_global_place.tcl  Global placement around release 2.2's registers
# -----------------------------------------------------------------------------

# Release 2.3 changes 36 cells of 2.2's netlist. Placed afresh, the whole
# block moved, and the tree builder drove many register clusters with
# buf_8 in place of buf_4 (+0.63 mW of clock power, full load over its
# limit). Every register and clock gate that 2.2 has therefore keeps its
# place from 2.2's global placement, held while the global placer runs, and
# the other cells are placed around them. The stage script of 2.2 runs as it
# stands: a trace puts the registers back before each global placement.
# Members of the unit regions are placed inside their regions as in 2.2,
# since a region left without a movable cell stops the global placer.

if {![info exists ::env(PLACE_SOURCE)] || $::env(PLACE_SOURCE) eq ""} {
  puts "drain_global_place: PLACE_SOURCE names no DEF"
  exit 1
}

# Register places of the source DEF, with DEF's orients in the database's
# names
set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set place_source [dict create]
set handle [open $::env(PLACE_SOURCE)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$in_components} continue
  if {[regexp {^\s*-\s+(\S+)\s+(sg13g2_\S*(?:df|lgcp)\S*)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $line -> name master x y orient]} {
    dict set place_source $name [list $master $x $y [dict get $def_orient $orient]]
  }
}
close $handle
puts [format "Place source: %d registers and clock gates in %s" [dict size $place_source] $::env(PLACE_SOURCE)]

# Registers of the same name and cell go back to their places and are held.
# The incremental run after the read data bands moves them as in 2.2, since
# with them held the bands left the rest of the core short of rows.
proc hold_source_places {command args} {
  if {"-incremental" in $command} return
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::place_source $name]} continue
    lassign [dict get $::place_source $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getGroup] ne "NULL"} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr count
  }
  puts [format "Held at their 2.2 places: %d registers and clock gates" $count]
  set ::held $count
}

# Held only while the global placer runs, since the supply check and the
# detailed placer take a locked cell for a fixed one
proc release_source_places {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

set held 0

trace add execution global_placement enter hold_source_places
trace add execution global_placement leave release_source_places

source [file join [file dirname [info script]] bist_global_place.tcl]

if {$held < [dict size $place_source] / 2} {
  flow_fail "only $held of [dict size $place_source] registers of the place source were held"
}
