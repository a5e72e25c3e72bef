module dmx_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         bist_mode,
  input  logic         e1_strobe,
  input  logic         e1_tag,
  input  logic [7:0]   e1_i,
  input  logic [7:0]   e1_q,
  input  logic [4:0]   e1_context,
  input  logic         e2_strobe,
  input  logic         e2_tag,
  input  logic [7:0]   e2_i,
  input  logic [7:0]   e2_q,
  input  logic [4:0]   e2_context,
  input  logic         e3_strobe,
  input  logic         e3_tag,
  input  logic [7:0]   e3_i,
  input  logic [7:0]   e3_q,
  input  logic [4:0]   e3_context,
  input  logic [251:0] plan0,
  input  logic [251:0] plan1,
  output logic         car_valid,
  output logic [7:0]   car_i,
  output logic [7:0]   car_q,
  output logic [4:0]   car_index
);

  // plan entries by stream
  // Pad each table to a power of two so that a context past the last channel reads as
  // no carrier, to avoid an undefined read in simulation and synthesis.
  logic [7:0][5:0]  e1_plan0;
  logic [7:0][5:0]  e1_plan1;
  logic [15:0][5:0] e2_plan0;
  logic [15:0][5:0] e2_plan1;
  logic [31:0][5:0] e3_plan0;
  logic [31:0][5:0] e3_plan1;

  assign e1_plan0 = {12'd0, plan0[35:0]};
  assign e1_plan1 = {12'd0, plan1[35:0]};
  assign e2_plan0 = {24'd0, plan0[107:36]};
  assign e2_plan1 = {24'd0, plan1[107:36]};
  assign e3_plan0 = {48'd0, plan0[251:108]};
  assign e3_plan1 = {48'd0, plan1[251:108]};

  // lookup
  logic [5:0] e1_entry;
  logic [5:0] e2_entry;
  logic [5:0] e3_entry;
  logic [5:0] entry;

  assign e1_entry = e1_tag ? e1_plan1[e1_context[2:0]] : e1_plan0[e1_context[2:0]];
  assign e2_entry = e2_tag ? e2_plan1[e2_context[3:0]] : e2_plan0[e2_context[3:0]];
  assign e3_entry = e3_tag ? e3_plan1[e3_context] : e3_plan0[e3_context];

  assign entry = ({6{e1_strobe}} & e1_entry) | ({6{e2_strobe}} & e2_entry) | ({6{e3_strobe}} & e3_entry);

  // sample of the stream
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  assign sample_i = ({8{e1_strobe}} & e1_i) | ({8{e2_strobe}} & e2_i) | ({8{e3_strobe}} & e3_i);
  assign sample_q = ({8{e1_strobe}} & e1_q) | ({8{e2_strobe}} & e2_q) | ({8{e3_strobe}} & e3_q);

  // output registers
  logic carrier;

  assign carrier = entry[5] && running && !bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
      car_i <= 8'd0;
      car_q <= 8'd0;
      car_index <= 5'd0;
    end else begin
      car_valid <= carrier;
      car_i <= carrier ? sample_i : 8'd0;
      car_q <= carrier ? sample_q : 8'd0;
      car_index <= carrier ? entry[4:0] : 5'd0;
    end
  end

  // stream invariants
  assert property (@(posedge clk) $onehot0({e1_strobe, e2_strobe, e3_strobe}));
  assert property (@(posedge clk) e1_strobe |-> e1_context < 5'd6);
  assert property (@(posedge clk) e2_strobe |-> e2_context < 5'd12);
  assert property (@(posedge clk) e3_strobe |-> e3_context < 5'd24);

endmodule
