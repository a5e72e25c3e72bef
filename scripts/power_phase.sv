module power_phase (input wire clk_core, input wire smp_valid, input wire smp_frame);
  import "DPI-C" function void power_phase_mark(input int edge_count);

  int edges = 0;
  bit marked = 0;

  // the edge at which the block takes its first frame marker starts the streaming window
  always @(posedge clk_core) begin
    edges = edges + 1;
    if (!marked && smp_valid && smp_frame) begin
      marked = 1;
      power_phase_mark(edges);
    end
  end
endmodule

bind newent_dmx power_phase power_phase (.clk_core(clk_core), .smp_valid(smp_valid), .smp_frame(smp_frame));
