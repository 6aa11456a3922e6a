# -----------------------------------------------------------------------------
# metal_4_finish.tcl  Database, netlist and timing of the metal ECO
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(METAL_BASE_FLOW)/outline.tcl

read_corner_libraries
read_def $build_dir/metal_3_final.def
set block [ord::get_db_block]

check_placement -verbose
global_connect
check_supply
check_macros [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]

# The database is written before extraction, which drops the router's patches
write_db $build_dir/metal_4_finish.odb
write_verilog -remove_cells $fill_cells $build_dir/bude_chn.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/bude_chn_pg.v

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
file mkdir $build_dir/reports
extract_corners $build_dir/metal_4_finish
report_corner_slack $build_dir/reports/metal_slack.rpt

# Paths through the new registers and the changed response register
set report $build_dir/reports/metal_timing.rpt
set new_registers [get_cells -of_objects [get_nets {u_regs.hold_armed u_regs.hold_seen u_regs.hold_flag}]]
report_checks -path_delay max -corner slow -through [get_nets {u_regs.hold_*}] -group_path_count 5 -format end > $report
report_checks -path_delay max -corner slow -to [get_pins -of_objects $new_registers -filter "direction == input"] \
  -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -to {u_regs.rsp_rdata\[1\]$_DFF_P_/D} -digits 3 >> $report
report_checks -path_delay max -corner slow -through [get_nets {u_regs.hold_seen}] -digits 3 >> $report
report_checks -path_delay min -corner fast -to [get_pins -of_objects $new_registers -filter "direction == input"] \
  -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $build_dir/reports/metal_slack.rpt]

# Clock paths of the new registers, whose skew the clock tree check judges
report_checks -path_delay max -corner slow -to [get_pins -of_objects $new_registers -filter "direction == input"] \
  -path_group clk -format full_clock_expanded -digits 3 >> $report
