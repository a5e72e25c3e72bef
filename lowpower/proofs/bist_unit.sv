module proof_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [47:0]  bist_wdata,
  input  logic [47:0]  bist_wmask,
  output logic [47:0]  bist_rdata,
  output logic         bist_mode,
  output logic         func_hold,
  output logic         macro_bist_en,
  output logic [5:0]   hist_wr,
  output logic [5:0]   hist_rd,
  output logic [7:0]   hist_addr,
  output logic [31:0]  hist_data,
  output logic [31:0]  hist_mask,
  output logic [5:0]   coef_wr,
  output logic [5:0]   coef_rd,
  output logic [7:0]   coef_addr,
  output logic [47:0]  coef_data,
  output logic [47:0]  coef_mask,
  input  logic [191:0] hist_q,
  input  logic [287:0] coef_q
);

  logic [7:0]  staged_hist_addr;
  logic [31:0] staged_hist_data;
  logic [31:0] staged_hist_mask;
  logic [7:0]  staged_coef_addr;
  logic [47:0] staged_coef_data;
  logic [47:0] staged_coef_mask;

  dmx_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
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
    .hist_wr(hist_wr),
    .hist_rd(hist_rd),
    .hist_addr(staged_hist_addr),
    .hist_data(staged_hist_data),
    .hist_mask(staged_hist_mask),
    .coef_wr(coef_wr),
    .coef_rd(coef_rd),
    .coef_addr(staged_coef_addr),
    .coef_data(staged_coef_data),
    .coef_mask(staged_coef_mask),
    .hist_q(hist_q),
    .coef_q(coef_q)
  );

  // a macro takes its BIST address with either strobe, and data and mask with a write
  assign hist_addr = |{hist_wr, hist_rd} ? staged_hist_addr : 8'd0;
  assign hist_data = |hist_wr ? staged_hist_data : 32'd0;
  assign hist_mask = |hist_wr ? staged_hist_mask : 32'd0;
  assign coef_addr = |{coef_wr, coef_rd} ? staged_coef_addr : 8'd0;
  assign coef_data = |coef_wr ? staged_coef_data : 48'd0;
  assign coef_mask = |coef_wr ? staged_coef_mask : 48'd0;

endmodule
