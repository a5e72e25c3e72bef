module dmx_idft6 #(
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

  localparam int PAIR_BITS = IN_BITS + 1;
  localparam int DIRECT_BITS = IN_BITS + 2;

  // The next vector's branch sums enter the chains from the first bin on, so
  // the transform keeps its own copy. The pairs (b, b + 3) circulate in it,
  // one a cycle, until the sixth bin.
  logic [4*IN_BITS-1:0] ring [3];
  logic [4*IN_BITS-1:0] pair;

  assign pair = load ? {low_i, low_q, high_i, high_q} : ring[2];

  always_ff @(posedge clk) begin
    ring[0] <= pair;
    ring[1] <= ring[0];
    ring[2] <= ring[1];
  end

  // pair sum, or difference for odd bins
  logic signed [IN_BITS-1:0]   pair_low_i;
  logic signed [IN_BITS-1:0]   pair_low_q;
  logic signed [IN_BITS-1:0]   pair_high_i;
  logic signed [IN_BITS-1:0]   pair_high_q;
  logic signed [PAIR_BITS-1:0] x_i;
  logic signed [PAIR_BITS-1:0] x_q;

  assign {pair_low_i, pair_low_q, pair_high_i, pair_high_q} = pair;

  always_ff @(posedge clk) begin
    x_i <= PAIR_BITS'(pair_low_i) + (PAIR_BITS'(pair_high_i) ^ {PAIR_BITS{subtract}}) + PAIR_BITS'(subtract);
    x_q <= PAIR_BITS'(pair_low_q) + (PAIR_BITS'(pair_high_q) ^ {PAIR_BITS{subtract}}) + PAIR_BITS'(subtract);
  end

  // A term is x W(q) with W(q) = 512 c + j 887 s, c in {2, 1, -1, -2} and s
  // in {1, 0, -1}. Negation is written as inversion plus a carry, which keeps
  // the accumulator a single sum of rows.
  logic signed [DIRECT_BITS-1:0] direct_i;
  logic signed [DIRECT_BITS-1:0] direct_q;
  logic signed [PAIR_BITS-1:0]   cross_i;
  logic signed [PAIR_BITS-1:0]   cross_q;
  logic                          cross_carry_i;
  logic                          cross_carry_q;

  assign direct_i = (twice ? DIRECT_BITS'(x_i) <<< 1 : DIRECT_BITS'(x_i)) ^ {DIRECT_BITS{negative}};
  assign direct_q = (twice ? DIRECT_BITS'(x_q) <<< 1 : DIRECT_BITS'(x_q)) ^ {DIRECT_BITS{negative}};
  assign cross_i = {PAIR_BITS{cross_on}} & (x_q ^ {PAIR_BITS{~cross_negative}});
  assign cross_q = {PAIR_BITS{cross_on}} & (x_i ^ {PAIR_BITS{cross_negative}});
  assign cross_carry_i = cross_on & ~cross_negative;
  assign cross_carry_q = cross_on & cross_negative;

  function automatic logic signed [OUT_BITS-1:0] times_887(
    input logic signed [PAIR_BITS-1:0] value,
    input logic                        carry
  );
    return (OUT_BITS'(value) <<< 10) - (OUT_BITS'(value) <<< 7) - (OUT_BITS'(value) <<< 3) - OUT_BITS'(value)
           + (carry ? OUT_BITS'(887) : OUT_BITS'(0));
  endfunction

  // three pairs a bin
  logic signed [OUT_BITS-1:0] base_i;
  logic signed [OUT_BITS-1:0] base_q;

  assign base_i = first ? OUT_BITS'(0) : z_i;
  assign base_q = first ? OUT_BITS'(0) : z_q;

  always_ff @(posedge clk) begin
    z_i <= base_i + ((OUT_BITS'(direct_i) + OUT_BITS'(negative)) <<< 9) + times_887(cross_i, cross_carry_i);
    z_q <= base_q + ((OUT_BITS'(direct_q) + OUT_BITS'(negative)) <<< 9) + times_887(cross_q, cross_carry_q);
  end

endmodule
