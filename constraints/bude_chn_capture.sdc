# -----------------------------------------------------------------------------
# bude_chn_capture.sdc  Scan capture mode constraints
# -----------------------------------------------------------------------------

set capture_period 40.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Capture pulses come on the core clock pin at the tester's rate. The clock
# mux hands them to the APB registers too, so paths between the two trees
# are timed here as paths within one clock.
create_clock -name clk -period $capture_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $capture_period}] [get_clocks clk]
set_clock_uncertainty -hold  0.050                         [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture mode: the clock mux selects clk and the reset synchronizers are
# bypassed, but scan_en is low, so the functional D inputs capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets released during capture
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] bude_chn_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports on clk
# -----------------------------------------------------------------------------

set capture_edge [at_mean_arrival clk]

set_input_delay  {*}$capture_edge -max [expr {0.25 * $capture_period}] [get_ports scan_in[*]]
set_input_delay  {*}$capture_edge -min 0.0                           [get_ports scan_in[*]]
set_output_delay {*}$capture_edge -max [expr {0.25 * $capture_period}] [get_ports scan_out[*]]
set_output_delay {*}$capture_edge -min 0.0                           [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Functional ports on clk
# -----------------------------------------------------------------------------

# The functional ports keep their budgets against the capture clock, so that
# no endpoint is left untimed
set_input_delay  {*}$capture_edge -max 3.6 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay  {*}$capture_edge -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_output_delay {*}$capture_edge -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$capture_edge -min 0.0 [get_ports s_axis_tready]

set_input_delay  {*}$capture_edge -max 2.9 [get_ports m_axis_tready]
set_input_delay  {*}$capture_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$capture_edge -max 2.9 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$capture_edge -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

set_input_delay  {*}$capture_edge -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$capture_edge -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$capture_edge -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$capture_edge -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
