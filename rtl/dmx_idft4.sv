module dmx_idft4
  import dmx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rotate,
  input  logic                                load,
  input  logic signed [3:0][E4_SUM_BITS-1:0]  branch_i,
  input  logic signed [3:0][E4_SUM_BITS-1:0]  branch_q,
  output logic signed [E4_Z_BITS-1:0]         bin0_i,
  output logic signed [E4_Z_BITS-1:0]         bin0_q,
  output logic signed [E4_Z_BITS-1:0]         bin1_i,
  output logic signed [E4_Z_BITS-1:0]         bin1_q
);

  localparam int PAIR_BITS = E4_SUM_BITS + 1;

  // odd vectors feed branch p to input (p + 2) mod 4
  logic signed [E4_SUM_BITS-1:0] input0_i;
  logic signed [E4_SUM_BITS-1:0] input0_q;
  logic signed [E4_SUM_BITS-1:0] input1_i;
  logic signed [E4_SUM_BITS-1:0] input1_q;
  logic signed [E4_SUM_BITS-1:0] input2_i;
  logic signed [E4_SUM_BITS-1:0] input2_q;
  logic signed [E4_SUM_BITS-1:0] input3_i;
  logic signed [E4_SUM_BITS-1:0] input3_q;

  assign input0_i = rotate ? branch_i[2] : branch_i[0];
  assign input0_q = rotate ? branch_q[2] : branch_q[0];
  assign input1_i = rotate ? branch_i[3] : branch_i[1];
  assign input1_q = rotate ? branch_q[3] : branch_q[1];
  assign input2_i = rotate ? branch_i[0] : branch_i[2];
  assign input2_q = rotate ? branch_q[0] : branch_q[2];
  assign input3_i = rotate ? branch_i[1] : branch_i[3];
  assign input3_q = rotate ? branch_q[1] : branch_q[3];

  // butterflies
  logic signed [PAIR_BITS-1:0] sum02_i;
  logic signed [PAIR_BITS-1:0] sum02_q;
  logic signed [PAIR_BITS-1:0] diff02_i;
  logic signed [PAIR_BITS-1:0] diff02_q;
  logic signed [PAIR_BITS-1:0] sum13_i;
  logic signed [PAIR_BITS-1:0] sum13_q;
  logic signed [PAIR_BITS-1:0] diff13_i;
  logic signed [PAIR_BITS-1:0] diff13_q;

  always_ff @(posedge clk) begin
    sum02_i <= PAIR_BITS'(input0_i) + PAIR_BITS'(input2_i);
    sum02_q <= PAIR_BITS'(input0_q) + PAIR_BITS'(input2_q);
    diff02_i <= PAIR_BITS'(input0_i) - PAIR_BITS'(input2_i);
    diff02_q <= PAIR_BITS'(input0_q) - PAIR_BITS'(input2_q);
    sum13_i <= PAIR_BITS'(input1_i) + PAIR_BITS'(input3_i);
    sum13_q <= PAIR_BITS'(input1_q) + PAIR_BITS'(input3_q);
    diff13_i <= PAIR_BITS'(input1_i) - PAIR_BITS'(input3_i);
    diff13_q <= PAIR_BITS'(input1_q) - PAIR_BITS'(input3_q);
  end

  // bin 0
  always_ff @(posedge clk) begin
    bin0_i <= E4_Z_BITS'(sum02_i) + E4_Z_BITS'(sum13_i);
    bin0_q <= E4_Z_BITS'(sum02_q) + E4_Z_BITS'(sum13_q);
  end

  // Bin 1 is loaded once per vector and held, because the serializer takes it three cycles after bin 0.
  always_ff @(posedge clk) begin
    if (load) begin
      bin1_i <= E4_Z_BITS'(diff02_i) - E4_Z_BITS'(diff13_q);
      bin1_q <= E4_Z_BITS'(diff02_q) + E4_Z_BITS'(diff13_i);
    end
  end

endmodule
