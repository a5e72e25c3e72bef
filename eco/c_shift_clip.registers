# register, rule, and the register or sibling that the rule reads
u_e2.shift_clipped* cone
u_e3.shift_clipped* cone
u_e2.saturated* hold u_e2.shift_clipped*
u_e3.saturated* hold u_e3.shift_clipped*
u_regs.resp_data[0]* or u_regs.resp_data[1]*
