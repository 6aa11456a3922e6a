# -----------------------------------------------------------------------------
# bude_chn_shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------

set shift_period 40.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Shift clock on the core clock pin. The clock mux hands it to the APB
# registers too, so pclk gets no clock in this mode.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold  0.050                         [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: the clock mux selects clk, the reset synchronizers are bypassed
# and every clock gate is opened by scan_en
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The resets are held released while shifting, so the bypassed reset pins
# carry no recovery or removal paths from the ports
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] bude_chn_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports on clk
# -----------------------------------------------------------------------------

set shift_edge [at_mean_arrival clk]

set_input_delay  {*}$shift_edge -max [expr {0.25 * $shift_period}] [get_ports scan_in[*]]
set_input_delay  {*}$shift_edge -min 0.0                           [get_ports scan_in[*]]
set_output_delay {*}$shift_edge -max [expr {0.25 * $shift_period}] [get_ports scan_out[*]]
set_output_delay {*}$shift_edge -min 0.0                           [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Functional ports on clk
# -----------------------------------------------------------------------------

# The functional ports keep their budgets against the shift clock, so that no
# endpoint is left untimed while the chains shift
set_input_delay  {*}$shift_edge -max 3.6 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay  {*}$shift_edge -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_output_delay {*}$shift_edge -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$shift_edge -min 0.0 [get_ports s_axis_tready]

set_input_delay  {*}$shift_edge -max 2.9 [get_ports m_axis_tready]
set_input_delay  {*}$shift_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$shift_edge -max 2.9 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$shift_edge -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

set_input_delay  {*}$shift_edge -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$shift_edge -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$shift_edge -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$shift_edge -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
