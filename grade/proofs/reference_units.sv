// The grade gives each half its own copy of the shift, so each half is
// rounded by its own instance of revision 4's unit, the other half held at 0.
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

  logic              clip_i;
  logic              clip_q;

  dmx_rescale #(
    .Z_BITS(Z_BITS),
    .BASE(BASE)
  ) u_rescale_i (
    .clk(clk),
    .z_i(z_i),
    .z_q('0),
    .shift(shift_i),
    .y_i(y_i),
    .y_q(),
    .clip(clip_i)
  );

  dmx_rescale #(
    .Z_BITS(Z_BITS),
    .BASE(BASE)
  ) u_rescale_q (
    .clk(clk),
    .z_i('0),
    .z_q(z_q),
    .shift(shift_q),
    .y_i(),
    .y_q(y_q),
    .clip(clip_q)
  );

  assign clip = clip_i | clip_q;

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

  logic [2:0]        captured_phase;
  logic signed [7:0] captured_i;
  logic signed [7:0] captured_q;

  always_ff @(posedge clk) begin
    captured_phase <= phase;
    captured_i <= in_i;
    captured_q <= in_q;
  end

  dmx_shift u_shift (
    .clk(clk),
    .clear(clear),
    .phase(captured_phase),
    .in_i(captured_i),
    .in_q(captured_q),
    .out_i(out_i),
    .out_q(out_q),
    .clip(clip)
  );

endmodule

// The grade gives the Q half of bin 1 its own copy of the rotation, so that
// half comes from a second instance of revision 4's transform.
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
    .load(load),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bin0_i(bin0_i),
    .bin0_q(bin0_q),
    .bin1_i(bin1_i),
    .bin1_q()
  );

  dmx_idft4 u_idft_q (
    .clk(clk),
    .rotate(rotate_q),
    .load(load),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bin0_i(),
    .bin0_q(),
    .bin1_i(),
    .bin1_q(bin1_q)
  );

endmodule

// Revision 4 takes the pair and the term selects of each slot a cycle after
// the grade, which copies ahead, so they reach it through a register.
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

  logic                      load_held;
  logic signed [IN_BITS-1:0] low_i_held;
  logic signed [IN_BITS-1:0] low_q_held;
  logic signed [IN_BITS-1:0] high_i_held;
  logic signed [IN_BITS-1:0] high_q_held;
  logic                      twice_held;
  logic                      negative_held;
  logic                      cross_on_held;
  logic                      cross_negative_held;

  always_ff @(posedge clk) begin
    load_held <= load;
    low_i_held <= low_i;
    low_q_held <= low_q;
    high_i_held <= high_i;
    high_q_held <= high_q;
    twice_held <= twice;
    negative_held <= negative;
    cross_on_held <= cross_on;
    cross_negative_held <= cross_negative;
  end

  dmx_idft6 #(
    .IN_BITS(IN_BITS),
    .OUT_BITS(OUT_BITS)
  ) u_idft (
    .clk(clk),
    .load(load_held),
    .low_i(low_i_held),
    .low_q(low_q_held),
    .high_i(high_i_held),
    .high_q(high_q_held),
    .subtract(subtract),
    .first(first),
    .twice(twice_held),
    .negative(negative_held),
    .cross_on(cross_on_held),
    .cross_negative(cross_negative_held),
    .z_i(z_i),
    .z_q(z_q)
  );

endmodule
