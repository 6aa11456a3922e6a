# -----------------------------------------------------------------------------
# bude_chn_common.sdc  Derates, drivers and loads of every mode
# -----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers, clock pins included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads in pF
set_load 0.020 [get_ports s_axis_tready]
set_load 0.010 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 0.010 [get_ports scan_out[*]]

source /opt/signoff/sdc.tcl
