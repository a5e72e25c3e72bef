`timescale 1ns / 1ps

module lane_exhaustive_tb;

  localparam int PAIRS = 1 << 20;
  localparam int LATENCY = 3;
  localparam int ACCUMULATE_CYCLES = 1 << 16;

  logic              clk = 1'b0;
  logic              first;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [11:0] coef;

  always #1 clk = ~clk;

  // both engine widths, revision 4's lane beside the grade's
  logic signed [20:0] reference_e1_i;
  logic signed [20:0] reference_e1_q;
  logic signed [20:0] grade_e1_i;
  logic signed [20:0] grade_e1_q;
  logic signed [22:0] reference_e4_i;
  logic signed [22:0] reference_e4_q;
  logic signed [22:0] grade_e4_i;
  logic signed [22:0] grade_e4_q;

  rev4_dmx_lane #(.SUM_BITS(21)) u_reference_e1 (
    .clk(clk), .first(first), .sample_i(sample_i), .sample_q(sample_q), .coef(coef),
    .acc_i(reference_e1_i), .acc_q(reference_e1_q)
  );

  dmx_lane #(.SUM_BITS(21)) u_grade_e1 (
    .clk(clk), .first(first), .sample_i(sample_i), .sample_q(sample_q), .coef(coef),
    .acc_i(grade_e1_i), .acc_q(grade_e1_q)
  );

  rev4_dmx_lane #(.SUM_BITS(23)) u_reference_e4 (
    .clk(clk), .first(first), .sample_i(sample_i), .sample_q(sample_q), .coef(coef),
    .acc_i(reference_e4_i), .acc_q(reference_e4_q)
  );

  dmx_lane #(.SUM_BITS(23)) u_grade_e4 (
    .clk(clk), .first(first), .sample_i(sample_i), .sample_q(sample_q), .coef(coef),
    .acc_i(grade_e4_i), .acc_q(grade_e4_q)
  );

  // inputs as they reach the accumulators
  logic               first_delayed [LATENCY];
  logic signed [19:0] product_i_delayed [LATENCY];
  logic signed [19:0] product_q_delayed [LATENCY];
  logic               check_delayed [LATENCY];
  logic               check;
  logic signed [22:0] model_i;
  logic signed [22:0] model_q;

  always_ff @(posedge clk) begin
    first_delayed[0] <= first;
    product_i_delayed[0] <= 20'(sample_i) * 20'(coef);
    product_q_delayed[0] <= 20'(sample_q) * 20'(coef);
    check_delayed[0] <= check;
    for (int k = 1; k < LATENCY; k++) begin
      first_delayed[k] <= first_delayed[k-1];
      product_i_delayed[k] <= product_i_delayed[k-1];
      product_q_delayed[k] <= product_q_delayed[k-1];
      check_delayed[k] <= check_delayed[k-1];
    end
  end

  // The model follows the accumulator of the wider engine, and the narrower
  // one is compared on its own bits.
  always_ff @(posedge clk) begin
    model_i <= first_delayed[LATENCY-2] ? 23'(product_i_delayed[LATENCY-2]) : model_i + 23'(product_i_delayed[LATENCY-2]);
    model_q <= first_delayed[LATENCY-2] ? 23'(product_q_delayed[LATENCY-2]) : model_q + 23'(product_q_delayed[LATENCY-2]);
  end

  int compared;
  int differences;
  int products;

  always @(negedge clk) begin
    if (check_delayed[LATENCY-1]) begin
      compared++;
      if (first_delayed[LATENCY-1]) begin
        products++;
      end
      if (grade_e1_i !== reference_e1_i || grade_e1_q !== reference_e1_q ||
          grade_e4_i !== reference_e4_i || grade_e4_q !== reference_e4_q ||
          reference_e4_i !== model_i || reference_e4_q !== model_q || reference_e1_i !== model_i[20:0] ||
          reference_e1_q !== model_q[20:0]) begin
        differences++;
        if (differences <= 8) begin
          $display("LANE DIFFERENCE at %0t: revision 4 %0d %0d, grade %0d %0d, model %0d %0d", $time,
                   reference_e4_i, reference_e4_q, grade_e4_i, grade_e4_q, model_i, model_q);
        end
      end
    end
  end

  // Every sample against every coefficient, with the Q sample a different
  // value that still runs through all 256 for each coefficient. A clear on
  // every tap makes each result one product. Random clears then test the sums.
  initial begin : main
    logic [19:0] pair;
    check = 1'b0;
    first = 1'b1;
    sample_i = '0;
    sample_q = '0;
    coef = '0;
    @(posedge clk);
    for (int n = 0; n < PAIRS; n++) begin
      pair = 20'(n);
      @(negedge clk);
      check = 1'b1;
      first = 1'b1;
      coef = pair[19:8];
      sample_i = pair[7:0];
      sample_q = pair[7:0] ^ pair[15:8];
    end
    for (int n = 0; n < ACCUMULATE_CYCLES; n++) begin
      @(negedge clk);
      first = ($urandom % 5) == 0;
      coef = $urandom;
      sample_i = $urandom;
      sample_q = $urandom;
    end
    @(negedge clk);
    check = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (differences == 0 && products >= PAIRS && compared == PAIRS + ACCUMULATE_CYCLES) begin
      $display("LANE PASS %0d products, %0d cycles compared", products, compared);
    end else begin
      $display("LANE FAIL %0d differences in %0d cycles, %0d products", differences, compared, products);
      $error("lane: the grade's product differs");
    end
    $finish;
  end

endmodule
