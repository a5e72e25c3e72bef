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

  // partial products on the two halves of the coefficient
  logic signed [14:0] low_i;
  logic signed [14:0] low_q;
  logic signed [13:0] high_i;
  logic signed [13:0] high_q;
  logic               first_pp;

  always_ff @(posedge clk) begin
    low_i <= sample_i * $signed({1'b0, coef[5:0]});
    low_q <= sample_q * $signed({1'b0, coef[5:0]});
    high_i <= sample_i * $signed(coef[11:6]);
    high_q <= sample_q * $signed(coef[11:6]);
    first_pp <= first;
  end

  // final add
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic               first_product;

  always_ff @(posedge clk) begin
    product_i <= (20'(high_i) <<< 6) + 20'(low_i);
    product_q <= (20'(high_q) <<< 6) + 20'(low_q);
    first_product <= first_pp;
  end

  // accumulate, cleared by the first tap of a sum
  always_ff @(posedge clk) begin
    acc_i <= first_product ? SUM_BITS'(product_i) : acc_i + SUM_BITS'(product_i);
    acc_q <= first_product ? SUM_BITS'(product_q) : acc_q + SUM_BITS'(product_q);
  end

endmodule
