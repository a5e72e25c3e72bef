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
  logic       upper_shift;
  logic       lower_shift;
  logic       copy_load;
  logic       pair_subtract;
  logic       term_first;
  logic       term_twice;
  logic       term_negative;
  logic       cross_on;
  logic       cross_negative;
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
    .upper_shift(upper_shift),
    .lower_shift(lower_shift),
    .copy_load(copy_load),
    .pair_subtract(pair_subtract),
    .term_first(term_first),
    .term_twice(term_twice),
    .term_negative(term_negative),
    .cross_on(cross_on),
    .cross_negative(cross_negative),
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

  // branch sums 5 to 3 and 2 to 1, oldest at the end of each chain
  logic signed [E1_SUM_BITS-1:0] upper_i [3];
  logic signed [E1_SUM_BITS-1:0] upper_q [3];
  logic signed [E1_SUM_BITS-1:0] lower_i [2];
  logic signed [E1_SUM_BITS-1:0] lower_q [2];

  always_ff @(posedge datapath_clk) begin
    if (upper_shift) begin
      upper_i[0] <= sum_i;
      upper_q[0] <= sum_q;
      upper_i[1] <= upper_i[0];
      upper_q[1] <= upper_q[0];
      upper_i[2] <= upper_i[1];
      upper_q[2] <= upper_q[1];
    end
    if (lower_shift) begin
      lower_i[0] <= sum_i;
      lower_q[0] <= sum_q;
      lower_i[1] <= lower_i[0];
      lower_q[1] <= lower_q[0];
    end
  end

  // transform, one bin every three cycles
  logic signed [E1_Z_BITS-1:0] z_i;
  logic signed [E1_Z_BITS-1:0] z_q;

  dmx_idft6 #(
    .IN_BITS(E1_SUM_BITS),
    .OUT_BITS(E1_Z_BITS)
  ) u_idft (
    .clk(datapath_clk),
    .load(copy_load),
    .low_i(lower_i[1]),
    .low_q(lower_q[1]),
    .high_i(upper_i[2]),
    .high_q(upper_q[2]),
    .subtract(pair_subtract),
    .first(term_first),
    .twice(term_twice),
    .negative(term_negative),
    .cross_on(cross_on),
    .cross_negative(cross_negative),
    .z_i(z_i),
    .z_q(z_q)
  );

  // The transform's accumulator serves as the serializer register. It holds a
  // bin for one cycle only, so y_i and y_q are valid in the strobe cycle alone.
  logic [3:0] serial_shift;

  always_ff @(posedge datapath_clk) begin
    serial_shift <= y_tag ? shift1 : shift0;
  end

  dmx_rescale #(
    .Z_BITS(E1_Z_BITS),
    .BASE(10)
  ) u_rescale (
    .clk(datapath_clk),
    .z_i(z_i),
    .z_q(z_q),
    .shift(serial_shift),
    .y_i(y_i),
    .y_q(y_q)
  );

endmodule
