# -----------------------------------------------------------------------------
# bude_chn_synth.tcl  Synthesis of the flat block with gatesyn
# -----------------------------------------------------------------------------

# Arguments: output folder, SDC, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells first: the first Liberty sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Wire estimate from the layers, not the library's wire load model. The
# platform's technology LEF is the one that layout and sign-off read.
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Scan flops are swapped in after the floorplan, and lockup latches are added
# with the chains. Tri-state, delay and hold cells have no use in this block.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dlygate*
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# -----------------------------------------------------------------------------
# Design rules and registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred gates use the cell with a test enable. Its SCE pin comes out tied
# low and is joined to scan_en when the scan flops are swapped in.
set_clock_gating -cells sg13g2_slgcp_1

# Array bits are named as the RTL reader of sign-off names them, so every
# register pairs by name in the RTL check
read_rtl -arrays bits -top bude_chn {*}$rtl_files
link_design bude_chn

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

synthesize

write_netlist $out_dir/bude_chn.v

report_design_area     > $out_dir/bude_chn.area.rpt
report_cell_usage -flat >> $out_dir/bude_chn.area.rpt
report_checks -path_count 5 > $out_dir/bude_chn.timing.rpt
