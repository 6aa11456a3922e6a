# -----------------------------------------------------------------------------
# hold_change.tcl  Gate-level change of STATUS.HOLD on spare cells
# -----------------------------------------------------------------------------

# Places where the spares are sought, in um
anchor input  40  162
anchor source 823 223
anchor regs   430 66

# Existing nets, by a pin on them
existing cfg_q       {u_regs.cfg_enable$_DFFE_PP0P_}        Q
existing cfg_d       {u_regs.cfg_enable$_DFFE_PP0P_}        D
existing in_ready    {u_axis_in.s_axis_tready$_DFF_PP0_}    Q
existing in_valid    {input14124}                           X
existing core_reset  {u_axis_in.ring_wr_word\[1\]$_DFFE_PP0P_} RESET_B
existing flop_scan   {u_axis_in.g_skid\[7\].value\[29\]$_DFF_P_} SCE
existing gate_scan   {u_axis_in.g_skid\[3\].value\[22\]$_DFF_P_} SCE
existing write_n     {_29834_}                              Y
existing status_low  {_29844_}                              X
existing status_high {_27891_}                              Y
existing rdata_1     {u_regs.rsp_rdata\[1\]$_DFF_P_}        D

# Enabling write and the configuration, buffered at the register file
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

# STATUS bit 1 into the response register, after its write mask
function status_n      nand2 regs  {A status_low B status_high Y status_n}
function flag_read_n   nand2 regs  {A flag_far B write_n Y flag_read_n}
function flag_read     nor2 regs   {A status_n B flag_read_n Y flag_read}
function rdata_1_next  or2  regs   {A rdata_1 B flag_read X rdata_1_next}
move {u_regs.rsp_rdata\[1\]$_DFF_P_} D rdata_1_next

# The three flops join the chain that passes the input ports
scan_insert input {u_regs.hold_armed u_regs.hold_seen u_regs.hold_flag}
