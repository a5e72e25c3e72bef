// The macro's pins are held at zero while their port is idle, and the read data changes only at an edge
// that enables port B, to whatever word the macro gives. Capture registers that load only after an access
// rely on exactly this.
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

  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic [7:0]  read_addr;
  logic [31:0] macro_dout;

  assign write_addr = wr_en ? wr_addr : 8'd0;
  assign write_data = wr_en ? wr_data : 32'd0;
  assign write_mask = wr_en ? wr_mask : 32'd0;
  assign read_addr = rd_en ? rd_addr : 8'd0;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(write_mask),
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
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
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

  always_ff @(posedge clk) begin
    if (rd_en | bist_rd) begin
      rd_data <= macro_dout;
    end
  end

endmodule
