// A lane whose sums are left free, the same in both designs in every cycle, and whose inputs are not
// compared. A proof through it covers the engine from the sums on, for any sums, and the macro pins.
module dmx_lane #(
  parameter int SUM_BITS = 24
) (
  input  logic                       clk,
  input  logic                       first,
  input  logic signed [7:0]          sample_i,
  input  logic signed [7:0]          sample_q,
  input  logic signed [11:0]         coef,
  output logic signed [SUM_BITS-1:0] acc_i,
  output logic signed [SUM_BITS-1:0] acc_q
);

  lane_sums #(
    .SUM_BITS(SUM_BITS)
  ) u_sums (
    .acc_i(acc_i),
    .acc_q(acc_q)
  );

endmodule

module lane_sums #(
  parameter int SUM_BITS = 24
) (
  output logic signed [SUM_BITS-1:0] acc_i,
  output logic signed [SUM_BITS-1:0] acc_q
);
endmodule
