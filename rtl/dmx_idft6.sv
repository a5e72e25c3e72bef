module dmx_idft6 #(
  parameter int IN_BITS = 24,
  parameter int OUT_BITS = 37
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic signed [IN_BITS-1:0]  v_i [6],
  input  logic signed [IN_BITS-1:0]  v_q [6],
  output logic signed [OUT_BITS-1:0] z_i [6],
  output logic signed [OUT_BITS-1:0] z_q [6]
);

  // The transform is split as 2 x 3 (prime factor). Input p = 3a + 2b mod 6
  // feeds 2-point butterfly b, and bin k takes the 3-point output k mod 3 of
  // the sum (k even) or difference (k odd) set.
  localparam int PAIR_BITS = IN_BITS + 1;
  localparam int QUAD_BITS = IN_BITS + 2;
  localparam int SUM_BITS = IN_BITS + 3;
  localparam int ROT_BITS = IN_BITS + 12;

  // butterflies and 3-point sums
  logic signed [PAIR_BITS-1:0] even0_i;
  logic signed [PAIR_BITS-1:0] even0_q;
  logic signed [PAIR_BITS-1:0] odd0_i;
  logic signed [PAIR_BITS-1:0] odd0_q;
  logic signed [QUAD_BITS-1:0] even_sum_i;
  logic signed [QUAD_BITS-1:0] even_sum_q;
  logic signed [QUAD_BITS-1:0] even_diff_i;
  logic signed [QUAD_BITS-1:0] even_diff_q;
  logic signed [QUAD_BITS-1:0] odd_sum_i;
  logic signed [QUAD_BITS-1:0] odd_sum_q;
  logic signed [QUAD_BITS-1:0] odd_diff_i;
  logic signed [QUAD_BITS-1:0] odd_diff_q;

  always_ff @(posedge clk) begin
    even0_i <= PAIR_BITS'(v_i[0]) + PAIR_BITS'(v_i[3]);
    even0_q <= PAIR_BITS'(v_q[0]) + PAIR_BITS'(v_q[3]);
    odd0_i <= PAIR_BITS'(v_i[0]) - PAIR_BITS'(v_i[3]);
    odd0_q <= PAIR_BITS'(v_q[0]) - PAIR_BITS'(v_q[3]);
    even_sum_i <= QUAD_BITS'(v_i[2]) + QUAD_BITS'(v_i[5]) + QUAD_BITS'(v_i[4]) + QUAD_BITS'(v_i[1]);
    even_sum_q <= QUAD_BITS'(v_q[2]) + QUAD_BITS'(v_q[5]) + QUAD_BITS'(v_q[4]) + QUAD_BITS'(v_q[1]);
    even_diff_i <= QUAD_BITS'(v_i[2]) + QUAD_BITS'(v_i[5]) - QUAD_BITS'(v_i[4]) - QUAD_BITS'(v_i[1]);
    even_diff_q <= QUAD_BITS'(v_q[2]) + QUAD_BITS'(v_q[5]) - QUAD_BITS'(v_q[4]) - QUAD_BITS'(v_q[1]);
    odd_sum_i <= QUAD_BITS'(v_i[2]) - QUAD_BITS'(v_i[5]) + QUAD_BITS'(v_i[4]) - QUAD_BITS'(v_i[1]);
    odd_sum_q <= QUAD_BITS'(v_q[2]) - QUAD_BITS'(v_q[5]) + QUAD_BITS'(v_q[4]) - QUAD_BITS'(v_q[1]);
    odd_diff_i <= QUAD_BITS'(v_i[2]) - QUAD_BITS'(v_i[5]) - QUAD_BITS'(v_i[4]) + QUAD_BITS'(v_i[1]);
    odd_diff_q <= QUAD_BITS'(v_q[2]) - QUAD_BITS'(v_q[5]) - QUAD_BITS'(v_q[4]) + QUAD_BITS'(v_q[1]);
  end

  // centre terms and 887 products
  logic signed [SUM_BITS-1:0] even_total_i;
  logic signed [SUM_BITS-1:0] even_total_q;
  logic signed [SUM_BITS-1:0] even_centre_i;
  logic signed [SUM_BITS-1:0] even_centre_q;
  logic signed [ROT_BITS-1:0] even_rot_i;
  logic signed [ROT_BITS-1:0] even_rot_q;
  logic signed [SUM_BITS-1:0] odd_total_i;
  logic signed [SUM_BITS-1:0] odd_total_q;
  logic signed [SUM_BITS-1:0] odd_centre_i;
  logic signed [SUM_BITS-1:0] odd_centre_q;
  logic signed [ROT_BITS-1:0] odd_rot_i;
  logic signed [ROT_BITS-1:0] odd_rot_q;

  always_ff @(posedge clk) begin
    even_total_i <= SUM_BITS'(even0_i) + SUM_BITS'(even_sum_i);
    even_total_q <= SUM_BITS'(even0_q) + SUM_BITS'(even_sum_q);
    even_centre_i <= (SUM_BITS'(even0_i) <<< 1) - SUM_BITS'(even_sum_i);
    even_centre_q <= (SUM_BITS'(even0_q) <<< 1) - SUM_BITS'(even_sum_q);
    even_rot_i <= (ROT_BITS'(even_diff_i) <<< 10) - (ROT_BITS'(even_diff_i) <<< 7) - (ROT_BITS'(even_diff_i) <<< 3) - ROT_BITS'(even_diff_i);
    even_rot_q <= (ROT_BITS'(even_diff_q) <<< 10) - (ROT_BITS'(even_diff_q) <<< 7) - (ROT_BITS'(even_diff_q) <<< 3) - ROT_BITS'(even_diff_q);
    odd_total_i <= SUM_BITS'(odd0_i) + SUM_BITS'(odd_sum_i);
    odd_total_q <= SUM_BITS'(odd0_q) + SUM_BITS'(odd_sum_q);
    odd_centre_i <= (SUM_BITS'(odd0_i) <<< 1) - SUM_BITS'(odd_sum_i);
    odd_centre_q <= (SUM_BITS'(odd0_q) <<< 1) - SUM_BITS'(odd_sum_q);
    odd_rot_i <= (ROT_BITS'(odd_diff_i) <<< 10) - (ROT_BITS'(odd_diff_i) <<< 7) - (ROT_BITS'(odd_diff_i) <<< 3) - ROT_BITS'(odd_diff_i);
    odd_rot_q <= (ROT_BITS'(odd_diff_q) <<< 10) - (ROT_BITS'(odd_diff_q) <<< 7) - (ROT_BITS'(odd_diff_q) <<< 3) - ROT_BITS'(odd_diff_q);
  end

  // bins, held for the serializer
  logic signed [SUM_BITS-1:0] bin0_i;
  logic signed [SUM_BITS-1:0] bin0_q;
  logic signed [OUT_BITS-1:0] bin1_i;
  logic signed [OUT_BITS-1:0] bin1_q;
  logic signed [OUT_BITS-1:0] bin2_i;
  logic signed [OUT_BITS-1:0] bin2_q;
  logic signed [SUM_BITS-1:0] bin3_i;
  logic signed [SUM_BITS-1:0] bin3_q;
  logic signed [OUT_BITS-1:0] bin4_i;
  logic signed [OUT_BITS-1:0] bin4_q;
  logic signed [OUT_BITS-1:0] bin5_i;
  logic signed [OUT_BITS-1:0] bin5_q;

  always_ff @(posedge clk) begin
    if (load) begin
      bin0_i <= even_total_i;
      bin0_q <= even_total_q;
      bin4_i <= (OUT_BITS'(even_centre_i) <<< 9) - OUT_BITS'(even_rot_q);
      bin4_q <= (OUT_BITS'(even_centre_q) <<< 9) + OUT_BITS'(even_rot_i);
      bin2_i <= (OUT_BITS'(even_centre_i) <<< 9) + OUT_BITS'(even_rot_q);
      bin2_q <= (OUT_BITS'(even_centre_q) <<< 9) - OUT_BITS'(even_rot_i);
      bin3_i <= odd_total_i;
      bin3_q <= odd_total_q;
      bin1_i <= (OUT_BITS'(odd_centre_i) <<< 9) - OUT_BITS'(odd_rot_q);
      bin1_q <= (OUT_BITS'(odd_centre_q) <<< 9) + OUT_BITS'(odd_rot_i);
      bin5_i <= (OUT_BITS'(odd_centre_i) <<< 9) + OUT_BITS'(odd_rot_q);
      bin5_q <= (OUT_BITS'(odd_centre_q) <<< 9) - OUT_BITS'(odd_rot_i);
    end
  end

  // bins 0 and 3 are multiples of 1024 and keep only their upper bits
  assign z_i[0] = OUT_BITS'(bin0_i) <<< 10;
  assign z_q[0] = OUT_BITS'(bin0_q) <<< 10;
  assign z_i[1] = bin1_i;
  assign z_q[1] = bin1_q;
  assign z_i[2] = bin2_i;
  assign z_q[2] = bin2_q;
  assign z_i[3] = OUT_BITS'(bin3_i) <<< 10;
  assign z_q[3] = OUT_BITS'(bin3_q) <<< 10;
  assign z_i[4] = bin4_i;
  assign z_q[4] = bin4_q;
  assign z_i[5] = bin5_i;
  assign z_q[5] = bin5_q;

endmodule
