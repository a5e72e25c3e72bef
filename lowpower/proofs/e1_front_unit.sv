module proof_e1_front #(
  parameter bit STREAM = 1'b1,
  parameter bit RETURNS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        bist_mode,
  input  logic        armed,
  input  logic        active_set,
  input  logic        align_hold,
  input  logic        restart,
  output logic        running,
  output logic        ready,
  output logic        halted,
  output logic        marker,
  output logic        align_held,
  output logic        frame_slip,
  output logic        sample_missing,
  output logic        sample_extra,
  input  logic [3:0]  shift0,
  input  logic [3:0]  shift1,
  input  logic        cw_en,
  input  logic        cw_set,
  input  logic [7:0]  cw_addr,
  input  logic [47:0] cw_data,
  input  logic [47:0] cw_mask,
  input  logic        bist_en,
  input  logic [1:0]  hist_bist_wr,
  input  logic [1:0]  hist_bist_rd,
  input  logic [7:0]  hist_bist_addr,
  input  logic [31:0] hist_bist_data,
  input  logic [31:0] hist_bist_mask,
  input  logic [1:0]  coef_bist_wr,
  input  logic [1:0]  coef_bist_rd,
  input  logic [7:0]  coef_bist_addr,
  input  logic [47:0] coef_bist_data,
  input  logic [47:0] coef_bist_mask,
  output logic [31:0] hist0_q,
  output logic [31:0] hist1_q,
  output logic [47:0] coef0_q,
  output logic [47:0] coef1_q,
  output logic        y_strobe,
  output logic        y_tag,
  output logic [7:0]  y_i,
  output logic [7:0]  y_q,
  output logic [4:0]  y_context,
  output logic [7:0]  y_index,
  input  logic        saturation_clear,
  output logic        saturated
);

  // BIST mode as the BIST drives func_hold
  logic mode_delayed;
  logic func_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delayed <= 1'b0;
    end else begin
      mode_delayed <= bist_mode;
    end
  end

  assign func_hold = bist_mode | mode_delayed;

  // The capture gives E1 the only sample order that the block presents: a sweep after every stop, and a
  // vector start every 18 cycles from the alignment on.
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       x_strobe;
  logic       x_first;
  logic [7:0] x_i;
  logic [7:0] x_q;
  logic       x_tag;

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
    .x_i(x_i),
    .x_q(x_q),
    .x_tag(x_tag),
    .marker(marker),
    .align_held(align_held),
    .frame_slip(frame_slip),
    .sample_missing(sample_missing),
    .sample_extra(sample_extra)
  );

  // The BIST takes a capture register two cycles after its read strobe reaches the engine.
  logic [1:0] hist_return;
  logic [1:0] hist_returned;
  logic [1:0] coef_return;
  logic [1:0] coef_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_return <= 2'b00;
      hist_returned <= 2'b00;
      coef_return <= 2'b00;
      coef_returned <= 2'b00;
    end else begin
      hist_return <= hist_bist_rd;
      hist_returned <= hist_return;
      coef_return <= coef_bist_rd;
      coef_returned <= coef_return;
    end
  end

  logic [31:0] captured_hist0;
  logic [31:0] captured_hist1;
  logic [47:0] captured_coef0;
  logic [47:0] captured_coef1;
  logic [7:0]  engine_i;
  logic [7:0]  engine_q;

  dmx_e1 u_e1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .running(running),
    .func_hold(func_hold),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .x_strobe(x_strobe),
    .x_first(x_first),
    .x_i(x_i),
    .x_q(x_q),
    .x_tag(x_tag),
    .shift0(shift0),
    .shift1(shift1),
    .cw_en(cw_en),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_mask(cw_mask),
    .bist_en(bist_en),
    .hist_bist_wr(hist_bist_wr),
    .hist_bist_rd(hist_bist_rd),
    .hist_bist_addr(hist_bist_addr),
    .hist_bist_data(hist_bist_data),
    .hist_bist_mask(hist_bist_mask),
    .coef_bist_wr(coef_bist_wr),
    .coef_bist_rd(coef_bist_rd),
    .coef_bist_addr(coef_bist_addr),
    .coef_bist_data(coef_bist_data),
    .coef_bist_mask(coef_bist_mask),
    .hist0_q(captured_hist0),
    .hist1_q(captured_hist1),
    .coef0_q(captured_coef0),
    .coef1_q(captured_coef1),
    .y_strobe(y_strobe),
    .y_tag(y_tag),
    .y_i(engine_i),
    .y_q(engine_q),
    .y_context(y_context),
    .y_index(y_index),
    .saturation_clear(saturation_clear),
    .saturated(saturated)
  );

  assign hist0_q = RETURNS && hist_returned[0] ? captured_hist0 : 32'd0;
  assign hist1_q = RETURNS && hist_returned[1] ? captured_hist1 : 32'd0;
  assign coef0_q = RETURNS && coef_returned[0] ? captured_coef0 : 48'd0;
  assign coef1_q = RETURNS && coef_returned[1] ? captured_coef1 : 48'd0;

  // The output selector takes a sample on y_strobe alone. A proof may leave the stream or the returns out.
  assign y_i = STREAM && y_strobe ? engine_i : 8'd0;
  assign y_q = STREAM && y_strobe ? engine_q : 8'd0;

endmodule
