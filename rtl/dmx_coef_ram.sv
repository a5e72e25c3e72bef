module dmx_coef_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        rd_en,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  input  logic [47:0] wr_mask,
  output logic [47:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_data,
  input  logic [47:0] bist_mask
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en | rd_en),
    .A_WEN(wr_en),
    .A_REN(rd_en),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM(wr_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr | bist_rd),
    .A_BIST_WEN(bist_wr),
    .A_BIST_REN(bist_rd),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // no functional access in the cycle before BIST_EN rises, while it is high, or in the cycle after it falls
  assert property (@(posedge clk) (wr_en | rd_en) |-> !bist_en && !$past(bist_en));
  assert property (@(posedge clk) $rose(bist_en) |-> !$past(wr_en | rd_en));

endmodule
