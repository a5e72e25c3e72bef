module dmx_hist_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask
);

  // port A writes, port B reads, in both modes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(wr_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr),
    .A_BIST_WEN(bist_wr),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask),
    .B_CLK(clk),
    .B_MEN(rd_en),
    .B_WEN(1'b0),
    .B_REN(rd_en),
    .B_ADDR(rd_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(rd_data),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_rd),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_rd),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // no functional access in the cycle before BIST_EN rises, while it is high, or in the cycle after it falls
  assert property (@(posedge clk) (wr_en | rd_en) |-> !bist_en && !$past(bist_en));
  assert property (@(posedge clk) $rose(bist_en) |-> !$past(wr_en | rd_en));

endmodule
