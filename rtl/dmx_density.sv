module dmx_density (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [251:0] plan,
  output logic [6:0]   density
);

  // carriers by stage
  logic [2:0] e1_count;
  logic [3:0] e2_count;
  logic [4:0] e3_count;

  always_comb begin
    e1_count = 3'd0;
    e2_count = 4'd0;
    e3_count = 5'd0;
    for (int ch = 0; ch < 6; ch++) begin
      e1_count = e1_count + 3'(plan[6*ch+5]);
    end
    for (int ch = 6; ch < 18; ch++) begin
      e2_count = e2_count + 4'(plan[6*ch+5]);
    end
    for (int ch = 18; ch < 42; ch++) begin
      e3_count = e3_count + 5'(plan[6*ch+5]);
    end
  end

  // samples a round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      density <= 7'd0;
    end else begin
      density <= {2'd0, e1_count, 2'd0} + {2'd0, e2_count, 1'd0} + {2'd0, e3_count};
    end
  end

endmodule
