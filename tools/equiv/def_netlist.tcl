# -----------------------------------------------------------------------------
# def_netlist.tcl  Verilog netlist written from a placed DEF
# -----------------------------------------------------------------------------

# The flow's own LEF views are read. The kit's technology LEF lacks the via
# rules that the power grid in the DEF names, so the DEF fails to read with it.
source [file join [file dirname [info script]] .. .. flow config.tcl]
set_thread_count 4

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { read_lef $lef }
read_def $::env(EQUIV_DEF)

# Fill and decap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(EQUIV_NETLIST)
