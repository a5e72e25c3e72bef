u_e1.saturated*
u_e2.saturated*
u_e3.saturated*
u_regs.resp_data[0]*
u_regs.resp_data[1]*
u_regs.resp_data[2]*
