u_e1.u_rescale.y_*
u_e2.u_rescale.y_*
u_e3.u_rescale.y_*
