# registers whose input reads the registered restart or the BIST hold
# the hold's copy of the mode sequence, new flops without reset beside the mode flops
u_bist.hold_mode* near u_bist.mode$_*
u_bist.hold_delayed* near u_bist.mode_delayed*
u_capture.port_ready*
u_capture.halted*
u_capture.sweep_*
u_e1.u_seq.hist_wr_en*
u_e1.u_seq.hist_rd_en*
u_e1.u_seq.coef_wr_en*
u_e1.u_seq.coef_rd_en*
u_e2.hist_wr_en*
u_e2.hist_rd_en*
u_e2.coef_wr_en*
u_e2.coef_rd_en*
u_e3.hist_wr_en*
u_e3.hist_rd_en*
u_e3.coef_wr_en*
u_e3.coef_rd_en*
u_regs.flags[0]*
# STATUS ready, through the read multiplexer
u_regs.resp_data[4]*
# ECO C's flags
u_e2.shift_clipped* optional
u_e3.shift_clipped* optional
# the low-power derivative's sample port bank and its gate, which load on ready
u_capture.port_i* optional
u_capture.port_q* optional
u_capture.u_port_gate.u_cell optional
