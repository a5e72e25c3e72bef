module dmx_e1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        running,
  input  logic        func_hold,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        x_strobe,
  input  logic        x_first,
  input  logic [7:0]  x_i,
  input  logic [7:0]  x_q,
  input  logic        x_tag,
  input  logic [3:0]  shift0,
  input  logic [3:0]  shift1,
  input  logic        cw_en,
  input  logic        cw_set,
  input  logic [7:0]  cw_addr,
  input  logic [47:0] cw_data,
  input  logic [47:0] cw_mask,
  input  logic        bist_en,
  input  logic [1:0]  hist_bist_wr,
  input  logic [1:0]  hist_bist_rd,
  input  logic [7:0]  hist_bist_addr,
  input  logic [31:0] hist_bist_data,
  input  logic [31:0] hist_bist_mask,
  input  logic [1:0]  coef_bist_wr,
  input  logic [1:0]  coef_bist_rd,
  input  logic [7:0]  coef_bist_addr,
  input  logic [47:0] coef_bist_data,
  input  logic [47:0] coef_bist_mask,
  output logic [31:0] hist0_q,
  output logic [31:0] hist1_q,
  output logic [47:0] coef0_q,
  output logic [47:0] coef1_q,
  output logic        y_strobe,
  output logic        y_tag,
  output logic [7:0]  y_i,
  output logic [7:0]  y_q,
  output logic [4:0]  y_context,
  output logic [7:0]  y_index
);

  import dmx_pkg::*;

  // three products need 21 bits, the branch sum of 12 needs 24
  localparam int LANE_BITS = 21;

  // sequencer
  logic       hist_wr_en;
  logic [7:0] hist_wr_addr;
  logic       hist_wr_low;
  logic       hist_wr_high;
  logic       hist_rd_en;
  logic [7:0] hist_rd_addr0;
  logic [7:0] hist_rd_addr1;
  logic [1:0] coef_wr_en;
  logic [1:0] coef_rd_en;
  logic [7:0] coef_addr0;
  logic [7:0] coef_addr1;
  logic       lane_first;
  logic       lane_set;
  logic [5:1] bank_load;
  logic       transform_odd;
  logic       transform_load;
  logic [2:0] bin;

  dmx_e1_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .running(running),
    .func_hold(func_hold),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .x_strobe(x_strobe),
    .x_first(x_first),
    .x_tag(x_tag),
    .cw_en(cw_en),
    .cw_set(cw_set),
    .cw_addr(cw_addr),
    .hist_wr_en(hist_wr_en),
    .hist_wr_addr(hist_wr_addr),
    .hist_wr_low(hist_wr_low),
    .hist_wr_high(hist_wr_high),
    .hist_rd_en(hist_rd_en),
    .hist_rd_addr0(hist_rd_addr0),
    .hist_rd_addr1(hist_rd_addr1),
    .coef_wr_en(coef_wr_en),
    .coef_rd_en(coef_rd_en),
    .coef_addr0(coef_addr0),
    .coef_addr1(coef_addr1),
    .lane_first(lane_first),
    .lane_set(lane_set),
    .bank_load(bank_load),
    .transform_odd(transform_odd),
    .transform_load(transform_load),
    .bin(bin),
    .y_strobe(y_strobe),
    .y_tag(y_tag),
    .y_index(y_index)
  );

  assign y_context = {2'b00, bin};

  // write data
  logic [15:0] hist_wr_sample;
  logic [47:0] coef_wr_data;
  logic [47:0] coef_wr_mask;

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      hist_wr_sample <= 16'd0;
    end else if (x_strobe) begin
      hist_wr_sample <= {x_q, x_i};
    end
    coef_wr_data <= cw_data;
    coef_wr_mask <= cw_mask;
  end

  // history pair
  logic [31:0] hist_wr_data;
  logic [31:0] hist_wr_mask;
  logic [31:0] hist0_dout;
  logic [31:0] hist1_dout;

  assign hist_wr_data = {hist_wr_sample, hist_wr_sample};
  assign hist_wr_mask = {{16{hist_wr_high}}, {16{hist_wr_low}}};

  dmx_hist_ram u_hist0 (
    .clk(clk),
    .wr_en(hist_wr_en),
    .wr_addr(hist_wr_addr),
    .wr_data(hist_wr_data),
    .wr_mask(hist_wr_mask),
    .rd_en(hist_rd_en),
    .rd_addr(hist_rd_addr0),
    .rd_data(hist0_dout),
    .bist_en(bist_en),
    .bist_wr(hist_bist_wr[0]),
    .bist_rd(hist_bist_rd[0]),
    .bist_addr(hist_bist_addr),
    .bist_data(hist_bist_data),
    .bist_mask(hist_bist_mask)
  );

  dmx_hist_ram u_hist1 (
    .clk(clk),
    .wr_en(hist_wr_en),
    .wr_addr(hist_wr_addr),
    .wr_data(hist_wr_data),
    .wr_mask(hist_wr_mask),
    .rd_en(hist_rd_en),
    .rd_addr(hist_rd_addr1),
    .rd_data(hist1_dout),
    .bist_en(bist_en),
    .bist_wr(hist_bist_wr[1]),
    .bist_rd(hist_bist_rd[1]),
    .bist_addr(hist_bist_addr),
    .bist_data(hist_bist_data),
    .bist_mask(hist_bist_mask)
  );

  // coefficient sets
  logic [47:0] coef0_dout;
  logic [47:0] coef1_dout;

  dmx_coef_ram u_coef0 (
    .clk(clk),
    .wr_en(coef_wr_en[0]),
    .rd_en(coef_rd_en[0]),
    .addr(coef_addr0),
    .wr_data(coef_wr_data),
    .wr_mask(coef_wr_mask),
    .rd_data(coef0_dout),
    .bist_en(bist_en),
    .bist_wr(coef_bist_wr[0]),
    .bist_rd(coef_bist_rd[0]),
    .bist_addr(coef_bist_addr),
    .bist_data(coef_bist_data),
    .bist_mask(coef_bist_mask)
  );

  dmx_coef_ram u_coef1 (
    .clk(clk),
    .wr_en(coef_wr_en[1]),
    .rd_en(coef_rd_en[1]),
    .addr(coef_addr1),
    .wr_data(coef_wr_data),
    .wr_mask(coef_wr_mask),
    .rd_data(coef1_dout),
    .bist_en(bist_en),
    .bist_wr(coef_bist_wr[1]),
    .bist_rd(coef_bist_rd[1]),
    .bist_addr(coef_bist_addr),
    .bist_data(coef_bist_data),
    .bist_mask(coef_bist_mask)
  );

  // capture at the macros
  always_ff @(posedge clk) begin
    hist0_q <= hist0_dout;
    hist1_q <= hist1_dout;
    coef0_q <= coef0_dout;
    coef1_q <= coef1_dout;
  end

  // datapath clock, stopped with the schedule
  logic datapath_clk;

  dmx_clock_gate u_gate (
    .clk(clk),
    .enable(running),
    .test_en(test_en),
    .gated_clk(datapath_clk)
  );

  // lane l takes tap 4c + l, lanes 0 and 1 from history 0
  logic [47:0] lane_coef;
  logic [63:0] lane_sample;
  logic signed [LANE_BITS-1:0] acc_i [4];
  logic signed [LANE_BITS-1:0] acc_q [4];

  assign lane_coef = lane_set ? coef1_q : coef0_q;
  assign lane_sample = {hist1_q, hist0_q};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dmx_lane #(
      .SUM_BITS(LANE_BITS)
    ) u_lane (
      .clk(datapath_clk),
      .first(lane_first),
      .sample_i(lane_sample[16*l +: 8]),
      .sample_q(lane_sample[16*l+8 +: 8]),
      .coef(lane_coef[12*l +: 12]),
      .acc_i(acc_i[l]),
      .acc_q(acc_q[l])
    );
  end

  // branch sum
  logic signed [E1_SUM_BITS-1:0] sum_i;
  logic signed [E1_SUM_BITS-1:0] sum_q;

  always_ff @(posedge datapath_clk) begin
    sum_i <= E1_SUM_BITS'(acc_i[0]) + E1_SUM_BITS'(acc_i[1]) + E1_SUM_BITS'(acc_i[2]) + E1_SUM_BITS'(acc_i[3]);
    sum_q <= E1_SUM_BITS'(acc_q[0]) + E1_SUM_BITS'(acc_q[1]) + E1_SUM_BITS'(acc_q[2]) + E1_SUM_BITS'(acc_q[3]);
  end

  // branch sums by transform input
  logic signed [E1_SUM_BITS-1:0] bank_i [1:5];
  logic signed [E1_SUM_BITS-1:0] bank_q [1:5];

  always_ff @(posedge datapath_clk) begin
    for (int j = 1; j <= 5; j++) begin
      if (bank_load[j]) begin
        bank_i[j] <= sum_i;
        bank_q[j] <= sum_q;
      end
    end
  end

  // Branch 0 comes straight from the sum register in the transform's first
  // cycle. It meets branch 3 from the bank at input 0 or 3.
  logic signed [E1_SUM_BITS-1:0] v_i [6];
  logic signed [E1_SUM_BITS-1:0] v_q [6];

  assign v_i[0] = transform_odd ? bank_i[3] : sum_i;
  assign v_q[0] = transform_odd ? bank_q[3] : sum_q;
  assign v_i[3] = transform_odd ? sum_i : bank_i[3];
  assign v_q[3] = transform_odd ? sum_q : bank_q[3];
  assign v_i[1] = bank_i[1];
  assign v_q[1] = bank_q[1];
  assign v_i[2] = bank_i[2];
  assign v_q[2] = bank_q[2];
  assign v_i[4] = bank_i[4];
  assign v_q[4] = bank_q[4];
  assign v_i[5] = bank_i[5];
  assign v_q[5] = bank_q[5];

  // transform
  logic signed [E1_Z_BITS-1:0] z_i [6];
  logic signed [E1_Z_BITS-1:0] z_q [6];

  dmx_idft6 #(
    .IN_BITS(E1_SUM_BITS),
    .OUT_BITS(E1_Z_BITS)
  ) u_idft (
    .clk(datapath_clk),
    .load(transform_load),
    .v_i(v_i),
    .v_q(v_q),
    .z_i(z_i),
    .z_q(z_q)
  );

  // serializer and rescale
  logic signed [E1_Z_BITS-1:0] serial_i;
  logic signed [E1_Z_BITS-1:0] serial_q;
  logic [3:0]                  serial_shift;

  always_ff @(posedge datapath_clk) begin
    case (bin)
      3'd0: begin
        serial_i <= z_i[0];
        serial_q <= z_q[0];
      end
      3'd1: begin
        serial_i <= z_i[1];
        serial_q <= z_q[1];
      end
      3'd2: begin
        serial_i <= z_i[2];
        serial_q <= z_q[2];
      end
      3'd3: begin
        serial_i <= z_i[3];
        serial_q <= z_q[3];
      end
      3'd4: begin
        serial_i <= z_i[4];
        serial_q <= z_q[4];
      end
      default: begin
        serial_i <= z_i[5];
        serial_q <= z_q[5];
      end
    endcase
    serial_shift <= y_tag ? shift1 : shift0;
  end

  dmx_rescale #(
    .Z_BITS(E1_Z_BITS),
    .BASE(10)
  ) u_rescale (
    .clk(datapath_clk),
    .z_i(serial_i),
    .z_q(serial_q),
    .shift(serial_shift),
    .y_i(y_i),
    .y_q(y_q)
  );

endmodule
