# -----------------------------------------------------------------------------
# config.tcl  Layout settings by stage, and design loading
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(FLOW_BUILD)
set netlist   $::env(FLOW_NETLIST)
set sdc_file  $::env(FLOW_SDC)

# Views as sign-off reads them: the platform's technology LEF (its TopMetal1
# pitch and via rules differ from the kit's), the kit's 256x32 bank
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]

# Slow corner only: placement is judged where setup binds
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# Both corners from the clock tree on: setup binds at slow, hold at fast.
# The SRAMs' fast view is the kit's -55 C one, next to the cells' -40 C.
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]

# Typical corner, for the hand-off timing view alone
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

set thread_count 8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# An L with its north-east quarter notched out for the switch (L), or a
# rectangle with the switch against its east edge (rect)
set outline_shape    L

set site_name        CoreSite
set utilization      0.54
set utilization_tol  0.01
set aspect_ratio     1.5
set margin_x         10.08
set margin_y         7.56

# Outline frozen with the RTL (die width and height in um). The floorplan
# still derives it from the netlist and fails if they differ.
set frozen_die_size  {2072.64 1383.48}
set derive_outline   1

# Scan twins counted in the outline, and swapped in before the grid
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Tracks on the cells' grid, not the platform's
set track_pitch_x 0.48
set track_pitch_y 0.42

set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
# The notch is closed on each of the block's layers from that layer's
# minimum spacing past its edge. Pins end at the edge, and no shape of the
# block can reach past it. TopMetal2 is the chip's and carries no obstruction,
# so the abstract leaves it free.
set obstruct_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set state_master   RM_IHPSG13_1P_256x64_c2_bm_bist
set level_master   RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_halo     10.0
set state_channel  60.0
set level_channel  120.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_h   Metal3
set pin_layer_v   Metal2
set pin_length    1.0
set pin_width     0.3
set notch_pin_gap 10.0

# DEF of an earlier release whose pins a derivative keeps, else none
set pin_source_def ""

# Global routing cells of 15 Metal2 pitches, counted from the die origin
set gcell_size    7.2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.44
set strap_m4_width    1.6
set strap_m5_width    2.0
set strap_m5_pitch    30.24
set strap_m5_offset   7.56
set strap_tm1_width   5.0
set strap_tm1_pitch   75.0
set macro_m5_width    2.0
set macro_m5_pitch    20.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains     4
set scan_stripe     60.0
set lockup_master   sg13g2_dllrq_1
set scan_buffer     sg13g2_buf_2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density   0.62

# Unit regions hold a unit's registers at this density; no other cell enters
set region_density  0.5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Cells that repair and the tree leave alone: tri-states, the hold latch,
# a gate without test enable, and the kit's fill and diode cells
set dont_use_cells       {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Liberty's fanout limit of 8 binds the clock pins too. No buffer distance
# is given: 160 um made a tree of 27 levels and 5,700 buffers, against 13
# levels and 1,900 buffers when the tree builder spaces its own buffers.
set cts_cluster_size     8

# Buffers of size 4 and up, and a root of size 16 at the pin. With sizes 1
# and 2 as well, the tree had 11 levels and 1,892 buffers, and the weak
# stages in long branches added about 0.25 ns of latency at the slow corner.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16

# Clock schedule of the SRAMs: the number of tree levels by which each
# SRAM's clock pin is moved up towards the root once the tree is built, so
# that its read starts before the edge of the registers that capture it.
# None in releases 1.0 to 1.2.
set macro_clock_advance  0

# Tree options that only the layout tool knows, from the tool layer
set cts_tool_options     [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]

set port_buffer          sg13g2_buf_4
set clock_ports          {clk}

# Hold into the SRAMs needs this margin at the fast corner. Setup repair
# aims past zero because global routes read worse than the placement.
set hold_margin          0.1
set setup_margin         0.3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals route from Metal2 up, since Metal1 holds the rails and cell pins
set route_layers         {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Global routing capacity taken off by layer. Cuts of 0.1 and more overflowed
# east of the leaf router's region and between the upper level banks. With
# none, a quarter of the tracks is used.
array set route_adjustment {
  Metal2    0.0
  Metal3    0.0
  Metal4    0.0
  Metal5    0.0
  TopMetal1 0.0
}

set route_setup_margin   0.1

set antenna_diode        sg13g2_antennanp
set antenna_margin       30

# -----------------------------------------------------------------------------
# Extraction and ECO
# -----------------------------------------------------------------------------

# The kit's extraction rules and cut resistances, as sign-off reads them. The
# rules hold one nominal corner; wire capacitance is taken 12% higher at the
# slow corner and 12% lower at the fast one.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit_tech_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
array set corner_capacitance {slow 1.12 fast 0.88}

# Extraction options of the tool layer, for a layout whose spare tie nets
# stay unrouted until its last stage
set extraction_options [expr {[info exists ::env(FLOW_EXTRACT_OPTIONS)] ? $::env(FLOW_EXTRACT_OPTIONS) : ""}]

# The ECO repairs up to these slacks on the extracted layout, which leave
# room for the difference from sign-off's own extraction
set eco_setup_margin 0.1
set eco_hold_margin  0.05

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing (M1.b)
set fill_cells           {sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Derivative
# -----------------------------------------------------------------------------

# A derivative layout of the block sets its own values of the settings above
# in a file of its own, which every stage of its build reads here
if {[info exists ::env(FLOW_DERIVATIVE)]} {
  source $::env(FLOW_DERIVATIVE)
}

# -----------------------------------------------------------------------------
# Loading
# -----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
}

proc read_corner_libraries {} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] { read_lef $lef }
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
}

proc load_corner_stage {name} {
  read_corner_libraries
  read_db $::build_dir/$name.odb
}

# Worst and total slack of setup and hold at each corner, printed and kept
proc report_corner_slack {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set figures [list $corner]
    foreach path {max min} {
      lappend figures [sta::worst_slack -$path -corner $corner] [sta::total_negative_slack -$path -corner $corner]
    }
    puts $handle [format "%-6s %10.3f %10.3f %10.3f %10.3f" {*}$figures]
  }
  close $handle
  puts [exec cat $file]
}

# Extraction with the kit's rules, written as a nominal SPEF and a SPEF for
# each corner, which the timer then reads. The database must be saved first,
# since extraction drops the router's patches.
proc extract_corners {base} {
  set handle [open $::kit_tech_lef]
  set layer ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} { $tech_layer setResistance $ohms }
    }
  }
  close $handle
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::extraction_rules {*}$::extraction_options
  write_spef $base.spef
  foreach corner {slow fast} {
    set source [open $base.spef]
    set target [open ${base}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([\d.]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $::corner_capacitance($corner)}] $unit"
      }
      puts $target $line
    }
    close $source
    close $target
    read_spef -corner $corner ${base}_$corner.spef
  }
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $thread_count}]
