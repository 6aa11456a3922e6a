# -----------------------------------------------------------------------------
# hold_change.tcl  Gate-level change of STATUS.HOLD on spare cells
# -----------------------------------------------------------------------------

# Places where the spares are sought, in um
anchor input  40  162
anchor source 823 223
anchor regs   359 57

# Existing nets, by a pin on them
existing      cfg_q       {u_regs.cfg_enable$_DFFE_PP0P_}     Q
existing      cfg_d       {u_regs.cfg_enable$_DFFE_PP0P_}     D
existing      in_ready    {u_axis_in.s_axis_tready$_DFF_PP0_} Q
existing_port in_valid    s_axis_tvalid
existing_from write_n     regs {u_regs.write$_DFF_P_}         Q   1
existing      status_low  {_29844_}                           X   sg13g2_and2_*
existing      status_high {_27891_}                           Y   sg13g2_nor2_*
existing      read_term_a {_51700_}                           A   sg13g2_nor2_*
existing      read_term_b {_51700_}                           B   sg13g2_nor2_*

# Reset and scan enable nets near the new flops, with room for their pins
existing_near core_reset input RESET_B {{u_regs.cfg_enable$_DFFE_PP0P_} RESET_B} 3
existing_near flop_scan  input SCE     scan_en 3
existing_near gate_scan  input SCE     scan_en 1

# Enabling write and the configuration, buffered for the wire to the input
# ports
function cfg_n         inv  source {A cfg_q Y cfg_n}
function enable_set    and2 source {A cfg_d B cfg_n X enable_set}
function cfg_far       buf  source {A cfg_q X cfg_far}
function enable_far    buf  source {A enable_set X enable_far}

# Next states at the input ports
function armed_hold    nor2 input  {A u_regs.hold_armed B in_ready Y armed_hold}
function armed_next    nor2 input  {A enable_far B armed_hold Y armed_next}
function flag_hold     nor2 input  {A u_regs.hold_flag B u_regs.hold_seen Y flag_hold}
function flag_next     nor2 input  {A enable_far B flag_hold Y flag_next}
function waiting_n     nand2 input {A u_regs.hold_armed B in_valid Y waiting_n}
function stalled       nor2 input  {A waiting_n B in_ready Y stalled}
function hold_cycle    and2 input  {A cfg_far B stalled X hold_cycle}

# Clock gate enable: enable_set while disabled, else not (armed and ready),
# or hold_seen
function keeping_n     nand2 input {A u_regs.hold_armed B in_ready Y keeping_n}
function gate_select   mux2 input  {A0 enable_far A1 keeping_n S cfg_far X gate_select}
function gate_enable   or2  input  {A gate_select B u_regs.hold_seen X gate_enable}

# Registers behind one gate, and the flag sent to the register file
clock_gate hold_gate input {GATE gate_enable SCE gate_scan}
register u_regs.hold_armed hold_gate {D armed_next RESET_B core_reset SCE flop_scan}
register u_regs.hold_seen  hold_gate {D hold_cycle RESET_B core_reset SCE flop_scan}
register u_regs.hold_flag  hold_gate {D flag_next  RESET_B core_reset SCE flop_scan}
function flag_far      buf  input  {A u_regs.hold_flag X flag_far}

# STATUS bit 1 into the response register, after its write mask: the last
# gate of bit 1's read path, a NOR of two terms, is taken over by an OAI with
# the new term
function status_n      nand2 regs  {A status_low B status_high Y status_n}
function flag_read_n   nand2 regs  {A flag_far B write_n Y flag_read_n}
function read_flag_n   or2   regs  {A status_n B flag_read_n X read_flag_n}
function rdata_1_next  oai21 regs  {A1 read_term_a A2 read_term_b B1 read_flag_n Y rdata_1_next}
move {u_regs.rsp_rdata\[1\]$_DFF_P_} D rdata_1_next
retire {_51700_}

# The three flops join the chain that passes the input ports
scan_insert input {u_regs.hold_armed u_regs.hold_seen u_regs.hold_flag}
