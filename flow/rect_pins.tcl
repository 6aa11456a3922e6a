# -----------------------------------------------------------------------------
# rect_pins.tcl  Port placement on the rectangle's edges
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 2_macros

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Extent of the banks of one master with their halo, in um
proc bank_extent {master_name} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [dbu [$box xMin]] - $::macro_halo)}]
    set y0 [expr {min($y0, [dbu [$box yMin]] - $::macro_halo)}]
    set x1 [expr {max($x1, [dbu [$box xMax]] + $::macro_halo)}]
    set y1 [expr {max($y1, [dbu [$box yMax]] + $::macro_halo)}]
  }
  list $x0 $y0 $x1 $y1
}

# Span of an edge centred between two heights or widths, in um
proc edge_span {from to} {
  set centre [expr {($from + $to) / 2.0}]
  set half   [expr {$::stream_pin_span * $::die_height / 2.0}]
  format "%.2f-%.2f" [expr {max($from, $centre - $half)}] [expr {min($to, $centre + $half)}]
}

lassign [bank_extent $state_master] state_x0 state_y0 state_x1 state_y1
lassign [bank_extent $level_master] level_x0 level_y0 level_x1 level_y1

# -----------------------------------------------------------------------------
# Output stream, east edge
# -----------------------------------------------------------------------------

# Between the level banks and the north edge, where the leaf router sits
set_io_pin_constraint -region right:[edge_span $level_y1 [expr {$die_height - $margin_y}]] -pin_names [port_names m_axis_*]
set_io_pin_constraint -group -order -pin_names [port_names m_axis_tdata*]
set_io_pin_constraint -group -order -pin_names [port_names m_axis_tuser*]

# -----------------------------------------------------------------------------
# Input stream, west edge
# -----------------------------------------------------------------------------

# Below the state banks, beside the input unit
set_io_pin_constraint -region left:[edge_span $margin_y $state_y0] -pin_names [port_names s_axis_*]
set_io_pin_constraint -group -order -pin_names [port_names s_axis_tdata*]

# -----------------------------------------------------------------------------
# Register interface, clocks, resets and test, south edge
# -----------------------------------------------------------------------------

# West of the level banks, which sit on the rest of the edge
set south [port_names {apb_* clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:$margin_x-[format %.2f $level_x0] -pin_names $south
foreach bus {apb_paddr* apb_pwdata* apb_prdata* scan_in* scan_out*} {
  set_io_pin_constraint -group -order -pin_names [port_names $bus]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
