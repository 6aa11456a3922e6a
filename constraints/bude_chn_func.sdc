# -----------------------------------------------------------------------------
# bude_chn_func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------

# The core period of releases 1.0 to 1.2, 7.27 ns (137.5 MHz). A speed
# grade's own SDC sets core_period first and then sources this file.
if {![info exists core_period]} { set core_period 7.27 }
set apb_period  20.0

# The scan ports keep a quarter of the 137.5 MHz period in every grade, as
# their budgets in the specification stand in ns
set scan_port_delay [expr {0.25 * 7.27}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
# Setup uncertainty is 3% of the period, and never less than the 0.218 ns
# that the specification sets for the core clock
set_clock_uncertainty -setup [expr {max(0.218, 0.03 * $core_period)}] [get_clocks clk]
set_clock_uncertainty -hold  0.050                        [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]
set_clock_uncertainty -hold  0.050                       [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the test clock mux passes pclk, scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bude_chn_common.sdc]

# -----------------------------------------------------------------------------
# Input stream on clk
# -----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 3.6 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_output_delay {*}$core_edge -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# -----------------------------------------------------------------------------
# Output stream on clk
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 2.9 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 2.9 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

# -----------------------------------------------------------------------------
# Register interface on pclk
# -----------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]

set_input_delay  {*}$apb_edge -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_edge -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_edge -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# -----------------------------------------------------------------------------
# Scan ports on clk
# -----------------------------------------------------------------------------

# The chains are idle in this mode but stay timed, so no endpoint is left open
set_input_delay  {*}$core_edge -max $scan_port_delay [get_ports scan_in[*]]
set_input_delay  {*}$core_edge -min 0.0                          [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max $scan_port_delay [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0.0                          [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and presetn are asynchronous pins released through synchronizers.
# Their assertion is bounded to one core period, so every register of a
# domain is cleared within the same cycle; removal is not timed at the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB reset, bounded like the core reset for the same reason
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# The APB request and acknowledge levels pass two-flop synchronizers, and the
# held address, data and read data are qualified by them. One core period bounds
# the skew between a level and its held data; hold is meaningless between
# unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge and read data back to the APB slave, bounded the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
