// as the history model: pins at zero while idle, read data changed only at an edge that enables the port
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

  logic [7:0]  port_addr;
  logic [47:0] write_data;
  logic [47:0] write_mask;
  logic [47:0] macro_dout;

  assign port_addr = (wr_en | rd_en) ? addr : 8'd0;
  assign write_data = wr_en ? wr_data : 48'd0;
  assign write_mask = wr_en ? wr_mask : 48'd0;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en | rd_en),
    .A_WEN(wr_en),
    .A_REN(rd_en),
    .A_ADDR(port_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr | bist_rd),
    .A_BIST_WEN(bist_wr),
    .A_BIST_REN(bist_rd),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  always_ff @(posedge clk) begin
    if (wr_en | rd_en | bist_wr | bist_rd) begin
      rd_data <= macro_dout;
    end
  end

endmodule
