module proof_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_valid,
  input  logic       smp_frame,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       bist_mode,
  input  logic       func_hold,
  input  logic       armed,
  input  logic       active_set,
  input  logic       align_hold,
  input  logic       restart,
  output logic       running,
  output logic       ready,
  output logic       halted,
  output logic       sweep_active,
  output logic [7:0] sweep_addr,
  output logic       x_strobe,
  output logic       x_first,
  output logic [7:0] x_i,
  output logic [7:0] x_q,
  output logic       x_tag,
  output logic       marker,
  output logic       align_held,
  output logic       frame_slip,
  output logic       sample_missing,
  output logic       sample_extra
);

  logic [7:0] sample_i;
  logic [7:0] sample_q;

  dmx_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .bist_mode(bist_mode),
    .func_hold(func_hold),
    .armed(armed),
    .active_set(active_set),
    .align_hold(align_hold),
    .restart(restart),
    .running(running),
    .ready(ready),
    .halted(halted),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .x_strobe(x_strobe),
    .x_first(x_first),
    .x_i(sample_i),
    .x_q(sample_q),
    .x_tag(x_tag),
    .marker(marker),
    .align_held(align_held),
    .frame_slip(frame_slip),
    .sample_missing(sample_missing),
    .sample_extra(sample_extra)
  );

  // E1 takes the sample on x_strobe alone
  assign x_i = x_strobe ? sample_i : 8'd0;
  assign x_q = x_strobe ? sample_q : 8'd0;

endmodule
