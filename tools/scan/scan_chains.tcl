# -----------------------------------------------------------------------------
# scan_chains.tcl  Chain record checks, lengths and faulty netlist copies
# -----------------------------------------------------------------------------

# Arguments: check CHAINS NETLIST LENGTHS, or
# fault CHAINS NETLIST COPY (tie|skip|shut CHAIN POSITION)..
lassign $argv action chains_file netlist_file target_file
set faults [lrange $argv 4 end]

proc fail {message} {
  puts stderr "scan_chains: $message"
  exit 1
}

proc plain {name} {
  string trim [string map {"\\\[" "\[" "\\\]" "\]"} [string trimleft [string trim $name] "\\"]]
}

# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------

set handle [open $chains_file]
set members [dict create]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line}] || ![regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) } $line -> chain in out length]} {
    fail "line $line_number of $chains_file is not a chain"
  }
  if {$in != $chain || $out != $chain} { fail "chain $chain joins scan_in\[$in\] to scan_out\[$out\]" }
  set names [lmap name [lrange $line 5 end] { plain $name }]
  if {[llength $names] != $length} { fail "chain $chain gives length $length but names [llength $names] registers" }
  dict set members $chain $names
}
close $handle

set chain_count [dict size $members]
if {$chain_count != 4} { fail "$chains_file has $chain_count chains, not 4" }
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $members $chain]} { fail "chain $chain missing from $chains_file" }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Cells by name, with their pins, and the driver of every net
set cells [dict create]
set driver [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name pin_text]} continue
  set name [plain $name]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pin_text] {
    dict set pins $pin [plain $net]
  }
  dict set cells $name [list $master $pins]
  foreach output {Q X L_HI L_LO GCLK Y} {
    if {[dict exists $pins $output]} { dict set driver [dict get $pins $output] $name }
  }
}
puts "scan_chains: [dict size $cells] cells in $netlist_file"

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Walk back from a net through buffers, inverters, delay cells and lockup
# latches to the scan register or port that feeds it. Timing repair puts
# inverter pairs on some scan paths, so only an odd count is a fault.
proc source_of {net latches_name} {
  global driver cells
  upvar $latches_name latches
  set inversions 0
  while {[dict exists $driver $net]} {
    set name [dict get $driver $net]
    lassign [dict get $cells $name] master pins
    switch -glob $master {
      sg13g2_inv_*      { incr inversions; set net [dict get $pins A] }
      sg13g2_buf_*      -
      sg13g2_dlygate*   { set net [dict get $pins A] }
      sg13g2_dllrq_*    { lappend latches $name; set net [dict get $pins D] }
      sg13g2_sdf*       { break }
      default           { return "$master $name" }
    }
  }
  if {$inversions % 2} { return "$name through $inversions inverters" }
  if {[dict exists $driver $net]} { return $name }
  return $net
}

# A synchronizer's first stage is named stage1 in both synchronizer modules
set first_stages [lsearch -all -inline -glob [dict keys $cells] {*.stage1$*}]
if {![llength $first_stages]} { fail "no synchronizer first stage found in $netlist_file" }

proc check_chains {target_file} {
  global members cells first_stages
  set lengths {}
  dict for {chain names} $members {
    set last [lindex $names end]
    if {$last in $first_stages} { fail "chain $chain ends on the synchronizer stage $last" }
    set latches {}
    set out_source [source_of "scan_out\[$chain\]" latches]
    if {$out_source ne $last} { fail "scan_out\[$chain\] is driven by $out_source, not by $last" }

    set previous "scan_in\[$chain\]"
    foreach name $names {
      if {![dict exists $cells $name]} { fail "chain $chain register $name is not in the netlist" }
      lassign [dict get $cells $name] master pins
      if {![string match sg13g2_sdf* $master]} { fail "chain $chain register $name is a $master" }
      set feed [source_of [dict get $pins SCD] latches]
      if {$feed ne $previous} { fail "chain $chain register $name is fed by $feed, not by $previous" }
      set previous $name
    }
    puts "scan_chains: chain $chain has [llength $names] registers, ends on $last, lockup latches: [expr {[llength $latches] ? $latches : "none"}]"
    lappend lengths "$chain [llength $names]"
  }
  puts "scan_chains: no chain ends on one of [llength $first_stages] synchronizer first stages"
  set handle [open $target_file w]
  puts $handle [join $lengths "\n"]
  close $handle
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The scan data pin of a chain's register is tied low (tie), or given the
# scan data net of the register before it, so the chain is one short (skip).
# A lockup latch, counted along its chain, is held closed (shut).
proc pin_range {name pin} {
  global text
  set start [string first "\\$name " $text]
  if {$start < 0} { set start [string first " $name " $text] }
  if {$start < 0} { fail "no instance $name" }
  set end [string first ";" $text $start]
  set cell_text [string range $text $start $end]
  if {![regexp -indices "\\.$pin\\s*\\((\[^()\]*)\\)" $cell_text -> net_range]} { fail "no $pin pin on $name" }
  lassign $net_range first last
  list [expr {$start + $first}] [expr {$start + $last}]
}

proc apply_fault {kind chain position} {
  global members text cells
  if {![dict exists $members $chain]} { fail "no chain $chain" }
  set names [dict get $members $chain]
  switch -- $kind {
    shut {
      set latches {}
      foreach name $names {
        lassign [dict get $cells $name] master pins
        source_of [dict get $pins SCD] latches
      }
      if {$position < 0 || $position >= [llength $latches]} { fail "chain $chain has no lockup latch $position" }
      set name [lindex $latches $position]
      set pin  GATE_N
      set net  "1'b1"
    }
    tie -
    skip {
      if {$position < 1 || $position >= [llength $names]} { fail "chain $chain has no register $position" }
      set name [lindex $names $position]
      set pin  SCD
      set net  "1'b0"
      if {$kind eq "skip"} {
        lassign [pin_range [lindex $names [expr {$position - 1}]] SCD] first last
        set net [string range $text $first $last]
      }
    }
    default { fail "unknown fault $kind" }
  }
  lassign [pin_range $name $pin] first last
  set text [string replace $text $first $last $net]
  puts "scan_chains: chain $chain, $name has $pin on [string trim $net] ($kind)"
}

switch -- $action {
  check {
    check_chains $target_file
  }
  fault {
    if {![llength $faults] || [llength $faults] % 3} { fail "faults come as kind chain position" }
    foreach {kind chain position} $faults { apply_fault $kind $chain $position }
    set handle [open $target_file w]
    puts -nonewline $handle $text
    close $handle
  }
  default { fail "unknown action $action" }
}
