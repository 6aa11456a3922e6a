# -----------------------------------------------------------------------------
# netlist_copy.tcl  Netlist copy with ports dropped, pins swapped or tied
# -----------------------------------------------------------------------------

# Arguments: input, output, then drop PORT.., swap CELL PIN PIN or
# tie INSTANCE PIN VALUE
lassign $argv source_file target_file action
set words [lrange $argv 3 end]

set handle [open $source_file]
set text [read $handle]
close $handle

proc fail {message} {
  puts stderr "netlist_copy: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Ports dropped
# -----------------------------------------------------------------------------

# The port leaves the module header and its declaration becomes a wire, so
# the cells that drove it stay and drive nothing.
proc drop_port {text port} {
  set header_end [string first ");" $text]
  set header [string range $text 0 $header_end]
  set body   [string range $text [expr {$header_end + 1}] end]
  set count [regsub -- "\\s*,\\s*$port\\M" $header "" header]
  if {!$count} { set count [regsub -- "\\m$port\\s*,\\s*" $header "" header] }
  if {!$count} { fail "port $port not in the module header" }
  set pattern "(?n)^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+$port\\s*;)"
  if {![regsub -- $pattern $body {\1wire\2\3} body]} { fail "no output declaration of $port" }
  return "$header$body"
}

# -----------------------------------------------------------------------------
# Pins swapped
# -----------------------------------------------------------------------------

# The first instance of the cell, in file order, gets the nets of its two
# pins exchanged.
proc swap_pins {text cell first second} {
  if {![regexp -indices -- "\\m$cell\\s+(\\S+)\\s*\\((\[^;\]*)\\);" $text match name pins]} {
    fail "no instance of $cell"
  }
  set instance [string range $text {*}$name]
  set pin_text [string range $text {*}$pins]
  foreach pin [list $first $second] {
    if {![regexp -- "\\.$pin\\s*\\((\[^()\]*)\\)" $pin_text -> net($pin)]} { fail "no pin $pin on $instance" }
  }
  regsub -- "\\.$first\\s*\\(\[^()\]*\\)" $pin_text ".$first\x01" pin_text
  regsub -- "\\.$second\\s*\\(\[^()\]*\\)" $pin_text ".$second\($net($first))" pin_text
  set pin_text [string map [list "\x01" "($net($second))"] $pin_text]
  puts "netlist_copy: $instance ($cell) has $first on $net($second) and $second on $net($first)"
  return [string replace $text {*}$pins $pin_text]
}

# -----------------------------------------------------------------------------
# Pin tied
# -----------------------------------------------------------------------------

proc tie_pin {text instance pin value} {
  set start -1
  foreach spelling [list "\\$instance " " $instance "] {
    if {$start < 0} { set start [string first $spelling $text] }
  }
  if {$start < 0} { fail "no instance $instance" }
  set end [string first ");" $text $start]
  set cell_text [string range $text $start $end]
  if {![regsub -- "\\.$pin\\s*\\(\[^()\]*\\)" $cell_text ".$pin\($value)" cell_text]} {
    fail "no pin $pin on $instance"
  }
  puts "netlist_copy: $instance has $pin tied to $value"
  return [string replace $text $start $end $cell_text]
}

# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------

switch -- $action {
  drop    { foreach port $words { set text [drop_port $text $port] } }
  swap    { set text [swap_pins $text {*}$words] }
  tie     { set text [tie_pin $text {*}$words] }
  default { fail "unknown action $action" }
}

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
