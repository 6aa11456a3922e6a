# Registers of release 1.0 whose next state the SAT patch changes
u_regs.rsp_rdata*
u_regs.rsp_err*
