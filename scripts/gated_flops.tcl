# -----------------------------------------------------------------------------
# gated_flops.tcl  Share of flops clocked through a clock gate
# -----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist    $::env(GATED_NETLIST)
set result     $::env(GATED_RESULT)
set limit_pct  90.0

set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Clock cells the walk passes through, with the inputs that carry the clock.
# Both data inputs of the test clock mux are followed, so a flop counts as
# gated only when its clock is gated in either mode.
array set clock_inputs {
  sg13g2_buf_1   A
  sg13g2_buf_2   A
  sg13g2_buf_4   A
  sg13g2_buf_8   A
  sg13g2_buf_16  A
  sg13g2_inv_1   A
  sg13g2_inv_2   A
  sg13g2_inv_4   A
  sg13g2_inv_8   A
  sg13g2_inv_16  A
  sg13g2_mux2_1  {A0 A1}
  sg13g2_mux2_2  {A0 A1}
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $netlist
link_design bude_chn

# -----------------------------------------------------------------------------
# Clock source of a net
# -----------------------------------------------------------------------------

# Returns "gate" when every path back from the net meets a clock gate, else
# the first port or cell that ends a path without one. Results are kept by
# net, since the tree's leaf nets are shared by many flops.
proc clock_source {net} {
  set name [get_full_name $net]
  if {[info exists ::source_of($name)]} {
    return $::source_of($name)
  }
  set source "undriven $name"
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set source "port [get_full_name $port]"
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $::gate_cells} {
      set source gate
    } elseif {[info exists ::clock_inputs($master)]} {
      set source gate
      foreach input $::clock_inputs($master) {
        set upstream [clock_source [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == $input"]]]
        if {$upstream ne "gate"} {
          set source $upstream
          break
        }
      }
    } else {
      set source "cell $master [get_full_name $cell]"
    }
  }
  set ::source_of($name) $source
  return $source
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Unused spare flops, whose data input is tied, are counted apart
proc unused_spare {cell} {
  if {![string match spare_* [get_full_name $cell]]} { return 0 }
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  foreach driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"] {
    if {[string match sg13g2_tielo [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}

set flops  0
set gated  0
set spares 0
array set ungated_by {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  if {[unused_spare $cell]} {
    incr spares
    continue
  }
  incr flops
  set source [clock_source [get_nets -of_objects $clock_pin]]
  if {$source eq "gate"} {
    incr gated
  } else {
    incr ungated_by($source)
  }
}

if {$flops == 0} {
  puts "FAIL gated flops: no flops found in $netlist"
  exit 1
}

set gated_pct [expr {100.0 * $gated / $flops}]
set verdict   [expr {$gated_pct >= $limit_pct ? "PASS" : "FAIL"}]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set handle [open $result w]
puts $handle [format "%-16s %s" netlist $netlist]
puts $handle [format "%-16s %d" flops $flops]
puts $handle [format "%-16s %d" gated $gated]
puts $handle [format "%-16s %d" unused_spares $spares]
puts $handle [format "%-16s %.2f" gated_pct $gated_pct]
puts $handle [format "%-16s %.1f" limit_pct $limit_pct]
puts $handle [format "%-16s %s" verdict $verdict]
foreach source [lsort [array names ungated_by]] {
  puts $handle [format "%-16s %6d  %s" ungated $ungated_by($source) $source]
}
close $handle
puts [exec cat $result]

if {$verdict ne "PASS"} {
  puts [format "FAIL gated flops: %.2f%% of %d flops behind clock gates, limit %.1f%%" $gated_pct $flops $limit_pct]
  exit 1
}
puts [format "PASS gated flops: %.2f%% of %d flops behind clock gates, %d unused spare flops apart" $gated_pct $flops $spares]
