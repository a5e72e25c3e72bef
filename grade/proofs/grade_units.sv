module proof_rescale #(
  parameter int Z_BITS = 25,
  parameter int BASE = 0
) (
  input  logic                     clk,
  input  logic signed [Z_BITS-1:0] z_i,
  input  logic signed [Z_BITS-1:0] z_q,
  input  logic [3:0]               shift_i,
  input  logic [3:0]               shift_q,
  output logic signed [7:0]        y_i,
  output logic signed [7:0]        y_q,
  output logic                     clip
);

  dmx_rescale #(
    .Z_BITS(Z_BITS),
    .BASE(BASE)
  ) u_rescale (
    .clk(clk),
    .z_i(z_i),
    .z_q(z_q),
    .shift_i(shift_i),
    .shift_q(shift_q),
    .y_i(y_i),
    .y_q(y_q),
    .clip(clip)
  );

endmodule

module proof_shift (
  input  logic              clk,
  input  logic              clear,
  input  logic [2:0]        phase,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  output logic signed [7:0] out_i,
  output logic signed [7:0] out_q,
  output logic              clip
);

  dmx_shift u_shift (
    .clk(clk),
    .clear(clear),
    .phase(phase),
    .in_i(in_i),
    .in_q(in_q),
    .out_i(out_i),
    .out_q(out_q),
    .clip(clip)
  );

endmodule

module proof_idft4
  import dmx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rotate,
  input  logic                               rotate_q,
  input  logic                               load,
  input  logic signed [3:0][E4_SUM_BITS-1:0] branch_i,
  input  logic signed [3:0][E4_SUM_BITS-1:0] branch_q,
  output logic signed [E4_Z_BITS-1:0]        bin0_i,
  output logic signed [E4_Z_BITS-1:0]        bin0_q,
  output logic signed [E4_Z_BITS-1:0]        bin1_i,
  output logic signed [E4_Z_BITS-1:0]        bin1_q
);

  dmx_idft4 u_idft (
    .clk(clk),
    .rotate(rotate),
    .rotate_q(rotate_q),
    .load(load),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bin0_i(bin0_i),
    .bin0_q(bin0_q),
    .bin1_i(bin1_i),
    .bin1_q(bin1_q)
  );

endmodule

// The grade's transform takes the next slot's selects and the current ones,
// which the sequencer holds for a cycle, and two copies of the clear, which
// the sequencer loads alike.
module proof_idft6 #(
  parameter int IN_BITS = 24,
  parameter int OUT_BITS = 37
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic signed [IN_BITS-1:0]  low_i,
  input  logic signed [IN_BITS-1:0]  low_q,
  input  logic signed [IN_BITS-1:0]  high_i,
  input  logic signed [IN_BITS-1:0]  high_q,
  input  logic                       subtract,
  input  logic                       first,
  input  logic                       twice,
  input  logic                       negative,
  input  logic                       cross_on,
  input  logic                       cross_negative,
  output logic signed [OUT_BITS-1:0] z_i,
  output logic signed [OUT_BITS-1:0] z_q
);

  logic negative_held;
  logic cross_on_held;
  logic cross_negative_held;

  always_ff @(posedge clk) begin
    negative_held <= negative;
    cross_on_held <= cross_on;
    cross_negative_held <= cross_negative;
  end

  dmx_idft6 #(
    .IN_BITS(IN_BITS),
    .OUT_BITS(OUT_BITS)
  ) u_idft (
    .clk(clk),
    .load(load),
    .low_i(low_i),
    .low_q(low_q),
    .high_i(high_i),
    .high_q(high_q),
    .subtract(subtract),
    .next_twice(twice),
    .next_negative(negative),
    .next_cross_on(cross_on),
    .next_cross_negative(cross_negative),
    .first(first),
    .first_q(first),
    .negative(negative_held),
    .cross_on(cross_on_held),
    .cross_negative(cross_negative_held),
    .z_i(z_i),
    .z_q(z_q)
  );

endmodule
