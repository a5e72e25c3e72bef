module dmx_e4
  import dmx_pkg::*;
#(
  parameter int CONTEXTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        running,
  input  logic        func_hold,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        u_strobe,
  input  logic        u_tag,
  input  logic [7:0]  u_i,
  input  logic [7:0]  u_q,
  input  logic [4:0]  u_context,
  input  logic [7:0]  u_index,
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

  localparam int PAIRS = CONTEXTS / 2;

  // sample capture
  logic       sample_strobe;
  logic [3:0] sample_context;
  logic [4:0] sample_index;
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_context <= 4'd0;
      sample_index <= 5'd0;
    end else begin
      sample_strobe <= u_strobe & running;
      sample_context <= u_context[3:0];
      sample_index <= u_index[4:0];
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= u_i;
    sample_q <= u_q;
  end

  // history write
  logic [3:0]  sample_word;
  logic        sample_high;
  logic        hist_wr_en;
  logic [7:0]  hist_wr_addr;
  logic [1:0]  hist_wr_halves;
  logic [7:0]  write_i;
  logic [7:0]  write_q;
  logic [31:0] hist_wr_data;
  logic [31:0] hist_wr_mask;

  assign sample_word = 4'((sample_index + 5'(!sample_context[0])) >> 1);
  assign sample_high = sample_index[0] ^ sample_context[0];

  // flops at macro pins have no asynchronous reset, so that a core reset moves the pins only at a clock edge
  always_ff @(posedge clk) begin
    hist_wr_en <= (sweep_active | (sample_strobe & running)) & ~func_hold;
    if (sweep_active) begin
      hist_wr_addr <= sweep_addr;
      hist_wr_halves <= 2'b11;
    end else begin
      hist_wr_addr <= {sample_context, sample_word};
      hist_wr_halves <= sample_high ? 2'b10 : 2'b01;
    end
  end

  dmx_shift u_shift (
    .clk(clk),
    .clear(sweep_active),
    .phase(sample_index[2:0]),
    .in_i(sample_i),
    .in_q(sample_q),
    .out_i(write_i),
    .out_q(write_q)
  );

  assign hist_wr_data = {write_q, write_i, write_q, write_i};
  assign hist_wr_mask = {{16{hist_wr_halves[1]}}, {16{hist_wr_halves[0]}}};

  // vector start on the first sample of a pair
  logic       start;
  logic [2:0] pair;
  logic       zero_index;
  logic [PAIRS-1:0] index_msb;
  logic       vector_msb;

  assign start = u_strobe & running & ~u_context[0];
  assign pair = u_context[3:1];
  assign zero_index = u_index == 8'd0;

  // The stream index is kept mod 256, so each pair counts its own wraps to give the vector number mod 256.
  // The count starts at one, and the first index 0 of a pair turns it to zero.
  always_comb begin
    vector_msb = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair == 3'(p)) begin
        vector_msb = index_msb[p] ^ zero_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_msb <= '1;
    end else if (!running) begin
      index_msb <= '1;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (start && pair == 3'(p)) begin
          index_msb[p] <= vector_msb;
        end
      end
    end
  end

  // event steps, step[k] high k cycles after the start
  logic [18:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (!running) begin
      step <= '0;
    end else begin
      step <= {step[17:1], start};
    end
  end

  // vector context, number and set along the pipeline
  logic [3:0] vector_context;
  logic [7:0] vector_number;
  logic       vector_tag;
  logic [3:0] transform_context;
  logic [7:0] transform_number;
  logic       transform_tag;
  logic [3:0] output_context;
  logic [7:0] output_number;
  logic       output_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_context <= 4'd0;
      vector_number <= 8'd0;
      vector_tag <= 1'b0;
      transform_context <= 4'd0;
      transform_number <= 8'd0;
      transform_tag <= 1'b0;
      output_context <= 4'd0;
      output_number <= 8'd0;
      output_tag <= 1'b0;
    end else begin
      if (start) begin
        vector_context <= {u_context[3:1], u_index[0]};
        vector_number <= {vector_msb, u_index[7:1]};
        vector_tag <= u_tag;
      end
      if (step[6]) begin
        transform_context <= vector_context;
        transform_number <= vector_number;
        transform_tag <= vector_tag;
      end
      if (step[12]) begin
        output_context <= transform_context;
        output_number <= transform_number;
        output_tag <= transform_tag;
      end
    end
  end

  // read sequencer, tap 5 first
  logic [2:0] tap;
  logic [2:0] tap_next;
  logic       reading;
  logic       read_set;
  logic       set_next;
  logic [7:0] hist_rd_addr0;
  logic [7:0] hist_rd_addr1;
  logic [7:0] addr0_next;
  logic [7:0] addr1_next;

  always_comb begin
    tap_next = tap;
    set_next = read_set;
    addr0_next = hist_rd_addr0;
    addr1_next = hist_rd_addr1;
    if (step[1]) begin
      tap_next = 3'd5;
      set_next = vector_tag;
      // words m - 10 and m - 11 of the context's 16
      addr0_next = {vector_context, vector_number[3:0] + 4'd6};
      addr1_next = {vector_context, vector_number[3:0] + 4'd5};
    end else if (tap != 3'd0) begin
      tap_next = tap - 3'd1;
      addr0_next[3:0] = hist_rd_addr0[3:0] + 4'd2;
      addr1_next[3:0] = hist_rd_addr1[3:0] + 4'd2;
    end
  end

  assign reading = running & (step[1] | (tap != 3'd0));

  logic hist_rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 3'd0;
      read_set <= 1'b0;
    end else begin
      tap <= running ? tap_next : 3'd0;
      read_set <= set_next;
    end
  end

  always_ff @(posedge clk) begin
    hist_rd_en <= reading & ~func_hold;
    hist_rd_addr0 <= addr0_next;
    hist_rd_addr1 <= addr1_next;
  end

  // coefficient ports, written only while their set is not read
  logic [1:0]  coef_write;
  logic [1:0]  coef_wr_en;
  logic [1:0]  coef_rd_en;
  logic [7:0]  coef_addr0;
  logic [7:0]  coef_addr1;
  logic [11:0] coef_word;
  logic [3:0]  coef_fields;
  logic [47:0] coef_wr_data;
  logic [47:0] coef_wr_mask;

  assign coef_write[0] = cw_en & ~cw_set;
  assign coef_write[1] = cw_en & cw_set;

  // A coefficient write in flight comes from flops that no reset clears, and it takes the address and
  // blocks the read of its macro, so a reset between its take and the macro cannot move either.
  always_ff @(posedge clk) begin
    coef_wr_en <= coef_write & {2{~func_hold}};
    coef_rd_en[0] <= reading & ~set_next & ~coef_write[0] & ~func_hold;
    coef_rd_en[1] <= reading & set_next & ~coef_write[1] & ~func_hold;
    coef_addr0 <= coef_write[0] ? cw_addr : 8'(tap_next);
    coef_addr1 <= coef_write[1] ? cw_addr : 8'(tap_next);
  end

  // the register block repeats the coefficient in every field, so one copy is kept
  always_ff @(posedge clk) begin
    coef_word <= cw_data[11:0];
    coef_fields <= {cw_mask[36], cw_mask[24], cw_mask[12], cw_mask[0]};
  end

  assign coef_wr_data = {4{coef_word}};
  assign coef_wr_mask = {{12{coef_fields[3]}}, {12{coef_fields[2]}}, {12{coef_fields[1]}}, {12{coef_fields[0]}}};

  // macros
  logic [31:0] hist0_dout;
  logic [31:0] hist1_dout;
  logic [47:0] coef0_dout;
  logic [47:0] coef1_dout;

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

  // set of the read two cycles back
  logic capture_set;
  logic lane_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_set <= 1'b0;
      lane_set <= 1'b0;
    end else begin
      capture_set <= read_set;
      lane_set <= capture_set;
    end
  end

  // datapath clock, stopped with the schedule
  logic datapath_on;
  logic datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_on <= 1'b0;
    end else begin
      datapath_on <= running;
    end
  end

  dmx_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_on),
    .test_en(test_en),
    .gated_clk(datapath_clk)
  );

  // lanes, one branch each
  logic [47:0] lane_coef;
  logic signed [3:0][E4_SUM_BITS-1:0] branch_i;
  logic signed [3:0][E4_SUM_BITS-1:0] branch_q;

  assign lane_coef = lane_set ? coef1_q : coef0_q;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [15:0] lane_sample;

    assign lane_sample = (l < 2) ? hist0_q[16 * (l % 2) +: 16] : hist1_q[16 * (l % 2) +: 16];

    dmx_lane #(
      .SUM_BITS(E4_SUM_BITS)
    ) u_lane (
      .clk(datapath_clk),
      .first(step[4]),
      .sample_i(lane_sample[7:0]),
      .sample_q(lane_sample[15:8]),
      .coef(lane_coef[12 * l +: 12]),
      .acc_i(branch_i[l]),
      .acc_q(branch_q[l])
    );
  end

  // transform, taken in the cycle the sums are final
  logic signed [E4_Z_BITS-1:0] bin0_i;
  logic signed [E4_Z_BITS-1:0] bin0_q;
  logic signed [E4_Z_BITS-1:0] bin1_i;
  logic signed [E4_Z_BITS-1:0] bin1_q;

  dmx_idft4 u_idft (
    .clk(datapath_clk),
    .rotate(transform_number[0]),
    .load(step[13]),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bin0_i(bin0_i),
    .bin0_q(bin0_q),
    .bin1_i(bin1_i),
    .bin1_q(bin1_q)
  );

  // serializer, bin 1 three cycles after bin 0
  logic signed [E4_Z_BITS-1:0] serial_i;
  logic signed [E4_Z_BITS-1:0] serial_q;
  logic [3:0] serial_shift;

  always_ff @(posedge datapath_clk) begin
    serial_i <= step[17] ? bin1_i : bin0_i;
    serial_q <= step[17] ? bin1_q : bin0_q;
    serial_shift <= output_tag ? shift1 : shift0;
  end

  dmx_rescale #(
    .Z_BITS(E4_Z_BITS),
    .BASE(0)
  ) u_rescale (
    .clk(datapath_clk),
    .z_i(serial_i),
    .z_q(serial_q),
    .shift(serial_shift),
    .y_i(y_i),
    .y_q(y_q)
  );

  // output stream
  logic output_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_strobe <= 1'b0;
      y_tag <= 1'b0;
      y_context <= 5'd0;
      y_index <= 8'd0;
    end else begin
      output_strobe <= running & (step[15] | step[18]);
      y_tag <= output_tag;
      y_context <= {output_context, step[18]};
      y_index <= output_number;
    end
  end

  // a strobe registered in the last running cycle is dropped with the schedule
  assign y_strobe = output_strobe & running;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) u_strobe |-> u_context < 5'(CONTEXTS));
  assert property (@(posedge clk) disable iff (!rst_n) start |-> step[5:1] == 5'd0);
  assert property (@(posedge clk) disable iff (!rst_n) step[1] |-> tap == 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(sweep_active && running));
  assert property (@(posedge clk) disable iff (!rst_n) (coef_wr_en & coef_rd_en) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) cw_en |-> cw_data == {4{cw_data[11:0]}});
  assert property (@(posedge clk) disable iff (!rst_n)
    cw_en |-> cw_mask == {{12{cw_mask[36]}}, {12{cw_mask[24]}}, {12{cw_mask[12]}}, {12{cw_mask[0]}}});

endmodule
