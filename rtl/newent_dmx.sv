module newent_dmx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  output logic        car_valid,
  output logic [7:0]  car_i,
  output logic [7:0]  car_q,
  output logic [4:0]  car_index,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [47:0] bist_wdata,
  input  logic [47:0] bist_wmask,
  output logic [47:0] bist_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  dmx_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  dmx_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // register port crossing
  logic        req_level;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] resp_data;
  logic        core_alive;
  logic        reg_alive;

  dmx_regport u_regport (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .resp_data(resp_data),
    .core_alive(core_alive),
    .reg_alive(reg_alive)
  );

  // bist
  logic         bist_mode;
  logic         func_hold;
  logic         macro_bist_en;
  logic [5:0]   hist_bist_wr;
  logic [5:0]   hist_bist_rd;
  logic [7:0]   hist_bist_addr;
  logic [31:0]  hist_bist_data;
  logic [31:0]  hist_bist_mask;
  logic [5:0]   coef_bist_wr;
  logic [5:0]   coef_bist_rd;
  logic [7:0]   coef_bist_addr;
  logic [47:0]  coef_bist_data;
  logic [47:0]  coef_bist_mask;
  logic [191:0] hist_q;
  logic [287:0] coef_q;

  dmx_bist u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_rdata(bist_rdata),
    .bist_mode(bist_mode),
    .func_hold(func_hold),
    .macro_bist_en(macro_bist_en),
    .hist_wr(hist_bist_wr),
    .hist_rd(hist_bist_rd),
    .hist_addr(hist_bist_addr),
    .hist_data(hist_bist_data),
    .hist_mask(hist_bist_mask),
    .coef_wr(coef_bist_wr),
    .coef_rd(coef_bist_rd),
    .coef_addr(coef_bist_addr),
    .coef_data(coef_bist_data),
    .coef_mask(coef_bist_mask),
    .hist_q(hist_q),
    .coef_q(coef_q)
  );

  // input capture and schedule
  logic       running;
  logic       ready;
  logic       halted;
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       x_strobe;
  logic       x_first;
  logic [7:0] x_i;
  logic [7:0] x_q;
  logic       x_tag;
  logic       marker;
  logic       align_held;
  logic       align_hold;
  logic       restart;
  logic       frame_slip;
  logic       sample_missing;
  logic       sample_extra;
  logic       armed;
  logic       active_set;

  dmx_capture u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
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

  // configuration
  logic [11:0]  scale0;
  logic [11:0]  scale1;
  logic [251:0] plan0;
  logic [251:0] plan1;
  logic [2:0]   cw_en;
  logic         cw_set;
  logic [7:0]   cw_addr;
  logic [47:0]  cw_data;
  logic [47:0]  cw_mask;
  logic         e3_strobe;
  logic         e3_tag;

  dmx_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .resp_data(resp_data),
    .core_alive(core_alive),
    .reg_alive(reg_alive),
    .running(running),
    .ready(ready),
    .halted(halted),
    .bist_mode(bist_mode),
    .func_hold(func_hold),
    .marker(marker),
    .align_held(align_held),
    .frame_slip(frame_slip),
    .sample_missing(sample_missing),
    .sample_extra(sample_extra),
    .e3_strobe(e3_strobe),
    .e3_tag(e3_tag),
    .armed(armed),
    .active_set(active_set),
    .align_hold(align_hold),
    .restart(restart),
    .scale0(scale0),
    .scale1(scale1),
    .plan0(plan0),
    .plan1(plan1),
    .cw_en(cw_en),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_mask(cw_mask)
  );

  // E1
  logic       e1_strobe;
  logic       e1_tag;
  logic [7:0] e1_i;
  logic [7:0] e1_q;
  logic [4:0] e1_context;
  logic [7:0] e1_index;

  dmx_e1 u_e1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .running(running),
    .func_hold(func_hold),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .x_strobe(x_strobe),
    .x_first(x_first),
    .x_i(x_i),
    .x_q(x_q),
    .x_tag(x_tag),
    .shift0(scale0[3:0]),
    .shift1(scale1[3:0]),
    .cw_en(cw_en[0]),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_mask(cw_mask),
    .bist_en(macro_bist_en),
    .hist_bist_wr(hist_bist_wr[1:0]),
    .hist_bist_rd(hist_bist_rd[1:0]),
    .hist_bist_addr(hist_bist_addr),
    .hist_bist_data(hist_bist_data),
    .hist_bist_mask(hist_bist_mask),
    .coef_bist_wr(coef_bist_wr[1:0]),
    .coef_bist_rd(coef_bist_rd[1:0]),
    .coef_bist_addr(coef_bist_addr),
    .coef_bist_data(coef_bist_data),
    .coef_bist_mask(coef_bist_mask),
    .hist0_q(hist_q[31:0]),
    .hist1_q(hist_q[63:32]),
    .coef0_q(coef_q[47:0]),
    .coef1_q(coef_q[95:48]),
    .y_strobe(e1_strobe),
    .y_tag(e1_tag),
    .y_i(e1_i),
    .y_q(e1_q),
    .y_context(e1_context),
    .y_index(e1_index)
  );

  // E2
  logic       e2_strobe;
  logic       e2_tag;
  logic [7:0] e2_i;
  logic [7:0] e2_q;
  logic [4:0] e2_context;
  logic [7:0] e2_index;

  dmx_e4 #(
    .CONTEXTS(6)
  ) u_e2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .running(running),
    .func_hold(func_hold),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .u_strobe(e1_strobe),
    .u_tag(e1_tag),
    .u_i(e1_i),
    .u_q(e1_q),
    .u_context(e1_context),
    .u_index(e1_index),
    .shift0(scale0[7:4]),
    .shift1(scale1[7:4]),
    .cw_en(cw_en[1]),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_mask(cw_mask),
    .bist_en(macro_bist_en),
    .hist_bist_wr(hist_bist_wr[3:2]),
    .hist_bist_rd(hist_bist_rd[3:2]),
    .hist_bist_addr(hist_bist_addr),
    .hist_bist_data(hist_bist_data),
    .hist_bist_mask(hist_bist_mask),
    .coef_bist_wr(coef_bist_wr[3:2]),
    .coef_bist_rd(coef_bist_rd[3:2]),
    .coef_bist_addr(coef_bist_addr),
    .coef_bist_data(coef_bist_data),
    .coef_bist_mask(coef_bist_mask),
    .hist0_q(hist_q[95:64]),
    .hist1_q(hist_q[127:96]),
    .coef0_q(coef_q[143:96]),
    .coef1_q(coef_q[191:144]),
    .y_strobe(e2_strobe),
    .y_tag(e2_tag),
    .y_i(e2_i),
    .y_q(e2_q),
    .y_context(e2_context),
    .y_index(e2_index)
  );

  // E3
  logic [7:0] e3_i;
  logic [7:0] e3_q;
  logic [4:0] e3_context;
  logic [7:0] e3_index;

  dmx_e4 #(
    .CONTEXTS(12)
  ) u_e3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .running(running),
    .func_hold(func_hold),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .u_strobe(e2_strobe),
    .u_tag(e2_tag),
    .u_i(e2_i),
    .u_q(e2_q),
    .u_context(e2_context),
    .u_index(e2_index),
    .shift0(scale0[11:8]),
    .shift1(scale1[11:8]),
    .cw_en(cw_en[2]),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_mask(cw_mask),
    .bist_en(macro_bist_en),
    .hist_bist_wr(hist_bist_wr[5:4]),
    .hist_bist_rd(hist_bist_rd[5:4]),
    .hist_bist_addr(hist_bist_addr),
    .hist_bist_data(hist_bist_data),
    .hist_bist_mask(hist_bist_mask),
    .coef_bist_wr(coef_bist_wr[5:4]),
    .coef_bist_rd(coef_bist_rd[5:4]),
    .coef_bist_addr(coef_bist_addr),
    .coef_bist_data(coef_bist_data),
    .coef_bist_mask(coef_bist_mask),
    .hist0_q(hist_q[159:128]),
    .hist1_q(hist_q[191:160]),
    .coef0_q(coef_q[239:192]),
    .coef1_q(coef_q[287:240]),
    .y_strobe(e3_strobe),
    .y_tag(e3_tag),
    .y_i(e3_i),
    .y_q(e3_q),
    .y_context(e3_context),
    .y_index(e3_index)
  );

  // output selector
  dmx_select u_select (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .running(running),
    .bist_mode(bist_mode),
    .e1_strobe(e1_strobe),
    .e1_tag(e1_tag),
    .e1_i(e1_i),
    .e1_q(e1_q),
    .e1_context(e1_context),
    .e2_strobe(e2_strobe),
    .e2_tag(e2_tag),
    .e2_i(e2_i),
    .e2_q(e2_q),
    .e2_context(e2_context),
    .e3_strobe(e3_strobe),
    .e3_tag(e3_tag),
    .e3_i(e3_i),
    .e3_q(e3_q),
    .e3_context(e3_context),
    .plan0(plan0),
    .plan1(plan1),
    .car_valid(car_valid),
    .car_i(car_i),
    .car_q(car_q),
    .car_index(car_index)
  );

endmodule
