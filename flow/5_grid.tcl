# -----------------------------------------------------------------------------
# 5_grid.tcl  Power grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $build_dir/outline.tcl

load_stage 4_scan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Metal1 and Metal5 both run east-west, so no via joins them. Metal4 straps
# under the TopMetal1 straps pick up the rails, Metal5 straps cross both, and
# the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer Metal4    -width $strap_m4_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 2.0 + ($strap_tm1_width - $strap_m4_width) / 2.0}]
add_pdn_stripe  -grid core -layer Metal5    -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Bank grid
# -----------------------------------------------------------------------------

# The banks bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps cross them close enough that every stripe is met at least twice,
# and join the core's TopMetal1 straps, which run on over the banks.
define_pdn_grid -name banks -macro -cells [list $state_master $level_master] -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe  -grid banks -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

check_supply 1

save_stage 5_grid
