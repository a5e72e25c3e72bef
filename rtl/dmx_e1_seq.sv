module dmx_e1_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       running,
  input  logic       func_hold,
  input  logic       sweep_active,
  input  logic [7:0] sweep_addr,
  input  logic       x_strobe,
  input  logic       x_first,
  input  logic       x_tag,
  input  logic       cw_en,
  input  logic       cw_set,
  input  logic [7:0] cw_addr,
  output logic       hist_wr_en,
  output logic [7:0] hist_wr_addr,
  output logic       hist_wr_low,
  output logic       hist_wr_high,
  output logic       hist_rd_en,
  output logic [7:0] hist_rd_addr0,
  output logic [7:0] hist_rd_addr1,
  output logic [1:0] coef_wr_en,
  output logic [1:0] coef_rd_en,
  output logic [7:0] coef_addr0,
  output logic [7:0] coef_addr1,
  output logic       lane_first,
  output logic       lane_set,
  output logic       upper_shift,
  output logic       lower_shift,
  output logic       copy_load,
  output logic       pair_subtract,
  output logic       term_first,
  output logic       term_twice,
  output logic       term_negative,
  output logic       cross_on,
  output logic       cross_negative,
  output logic [2:0] bin,
  output logic       y_strobe,
  output logic       y_tag,
  output logic [7:0] y_index
);

  // sample count and vector start
  logic       sample_valid;
  logic       start;
  logic [1:0] sample_phase;
  logic [7:0] sample_word;

  assign sample_valid = running & x_strobe;
  assign start = sample_valid & (x_first | (sample_phase == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= 2'd0;
      sample_word <= 8'd0;
    end else if (sample_valid) begin
      sample_phase <= x_first ? 2'd1 : (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;
      sample_word <= x_first ? 8'd1 : sample_word + 8'd1;
    end
  end

  // Each sample is written twice, into the low half of word n and one cycle
  // later into the high half of word n + 6.
  logic second_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write <= 1'b0;
    end else begin
      second_write <= sample_valid;
    end
  end

  // Flops at macro pins have no asynchronous reset, so that a core reset moves the pins only at a clock
  // edge. Their inputs follow reset registers, which clears them from the cycle after the reset.
  always_ff @(posedge clk) begin
    hist_wr_en <= (sweep_active | sample_valid | (second_write & running)) & ~func_hold;
    hist_wr_low <= sweep_active | sample_valid;
    hist_wr_high <= sweep_active | second_write;
    if (sweep_active) begin
      hist_wr_addr <= sweep_addr;
    end else if (sample_valid) begin
      hist_wr_addr <= x_first ? 8'd0 : sample_word;
    end else if (second_write) begin
      hist_wr_addr <= hist_wr_addr + 8'd6;
    end
  end

  // read order, newest branch last
  logic       reading;
  logic [2:0] branch;
  logic [1:0] tap_group;
  logic [7:0] newest_word;
  logic       last_read;
  logic       read_next;
  logic [2:0] branch_next;
  logic [1:0] tap_group_next;
  logic [7:0] word_next;
  logic [7:0] read_addr_next;
  logic [4:0] coef_word_next;
  logic       read_set_next;
  logic       vector_tag;

  assign last_read = (branch == 3'd0) & (tap_group == 2'd2);
  assign read_next = start | (running & reading & ~last_read);
  assign branch_next = start ? 3'd5 : (tap_group == 2'd2) ? branch - 3'd1 : branch;
  assign tap_group_next = (start | (tap_group == 2'd2)) ? 2'd0 : tap_group + 2'd1;
  assign word_next = !start ? newest_word : (x_first ? 8'd2 : newest_word + 8'd3);
  assign read_addr_next = word_next - 8'(branch_next) - 8'd24 * 8'(tap_group_next);
  assign coef_word_next = 5'd3 * 5'(branch_next) + 5'(tap_group_next);
  assign read_set_next = start ? x_tag : vector_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      branch <= 3'd0;
      tap_group <= 2'd0;
      newest_word <= 8'd0;
    end else begin
      reading <= read_next;
      if (read_next) begin
        branch <= branch_next;
        tap_group <= tap_group_next;
        newest_word <= word_next;
      end
    end
  end

  // macro enables and addresses
  // A coefficient write in flight comes from flops that no reset clears, and it takes the address and
  // blocks the read of its macro, so a reset between its take and the macro cannot move either.
  logic [1:0] coef_write;

  assign coef_write[0] = cw_en & ~cw_set;
  assign coef_write[1] = cw_en & cw_set;

  always_ff @(posedge clk) begin
    if (read_next) begin
      hist_rd_addr0 <= read_addr_next;
      hist_rd_addr1 <= read_addr_next - 8'd12;
    end
    hist_rd_en <= read_next & ~func_hold;
    coef_rd_en[0] <= read_next & ~read_set_next & ~coef_write[0] & ~func_hold;
    coef_rd_en[1] <= read_next & read_set_next & ~coef_write[1] & ~func_hold;
    coef_wr_en <= coef_write & {2{~func_hold}};
    coef_addr0 <= coef_write[0] ? cw_addr : 8'(coef_word_next);
    coef_addr1 <= coef_write[1] ? cw_addr : 8'(coef_word_next);
  end

  // lane controls
  logic capture_first;
  logic capture_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= 1'b0;
      capture_set <= 1'b0;
      lane_first <= 1'b0;
      lane_set <= 1'b0;
    end else begin
      capture_first <= reading & (tap_group == 2'd0);
      capture_set <= vector_tag;
      lane_first <= capture_first;
      lane_set <= capture_set;
    end
  end

  // Vectors start every 18 cycles, and each lives for 44, so three are in
  // flight. The read stage holds a vector from its start to its last read,
  // the sum stage for the next 18 cycles, and the output stage from its
  // output load to the next one.
  logic       vector_valid;
  logic       vector_odd;
  logic       vector_first;
  logic       sum_valid;
  logic       sum_odd;
  logic       sum_first;
  logic       sum_tag;
  logic       out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_tag <= 1'b0;
      vector_odd <= 1'b0;
      vector_first <= 1'b0;
      sum_valid <= 1'b0;
      sum_odd <= 1'b0;
      sum_first <= 1'b0;
      sum_tag <= 1'b0;
    end else if (!running) begin
      vector_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (start) begin
      vector_valid <= 1'b1;
      vector_tag <= x_tag;
      vector_odd <= ~x_first & ~vector_odd;
      vector_first <= x_first;
      sum_valid <= vector_valid;
      sum_odd <= vector_odd;
      sum_first <= vector_first;
      sum_tag <= vector_tag;
    end
  end

  // cycle within the vector period, 0 in the start cycle
  logic [4:0] slot;
  logic [4:0] slot_next;

  assign slot_next = start ? 5'd1 : (slot == 5'd17) ? 5'd0 : slot + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
    end else begin
      slot <= slot_next;
    end
  end

  // Branch sums 5 to 3 enter the upper chain in slots 9, 12 and 15, and 2 and
  // 1 the lower chain in slots 0 and 3. Both chains then shift out the pairs
  // (2, 5), (1, 4) and (0, 3) in slots 6 to 8, the last one as branch 0 leaves
  // the sum register, and the transform copies them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_shift <= 1'b0;
      lower_shift <= 1'b0;
      copy_load <= 1'b0;
    end else begin
      upper_shift <= (slot_next == 5'd6) | (slot_next == 5'd7) | (slot_next == 5'd9) | (slot_next == 5'd12) | (slot_next == 5'd15);
      lower_shift <= (slot_next == 5'd0) | (slot_next == 5'd3) | (slot_next == 5'd6) | (slot_next == 5'd7);
      copy_load <= (slot_next == 5'd6) | (slot_next == 5'd7) | (slot_next == 5'd8);
    end
  end

  // pair reads of bin k in slots 6 + 3k to 8 + 3k, mod 18
  function automatic logic [2:0] read_bin(input logic [4:0] s);
    return 3'(((s + 5'd12) % 5'd18) / 5'd3);
  endfunction

  function automatic logic [1:0] read_pair(input logic [4:0] s);
    return 2'd2 - 2'(s % 5'd3);
  endfunction

  // An odd vector feeds branch p to input p + 3, and because W(q + 3) = -W(q)
  // that negates its odd bins and nothing else. The parity is taken before
  // the first pair read and held for all 18.
  logic       transform_odd;
  logic [2:0] next_bin;
  logic [2:0] bin_read;
  logic       odd_negate;
  logic [2:0] q;

  assign next_bin = read_bin(slot_next);
  assign bin_read = read_bin(slot);
  assign odd_negate = bin_read[0] & transform_odd;
  assign q = 3'((6'(bin_read) * 6'(read_pair(slot))) % 6'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_odd <= 1'b0;
      pair_subtract <= 1'b0;
      term_first <= 1'b0;
      term_twice <= 1'b0;
      term_negative <= 1'b0;
      cross_on <= 1'b0;
      cross_negative <= 1'b0;
    end else begin
      if (slot == 5'd5) begin
        transform_odd <= sum_odd;
      end
      pair_subtract <= (next_bin == 3'd1) | (next_bin == 3'd3) | (next_bin == 3'd5);
      term_first <= read_pair(slot) == 2'd2;
      term_twice <= (q == 3'd0) | (q == 3'd3);
      term_negative <= ((q == 3'd2) | (q == 3'd3) | (q == 3'd4)) ^ odd_negate;
      cross_on <= (q != 3'd0) & (q != 3'd3);
      cross_negative <= ((q == 3'd4) | (q == 3'd5)) ^ odd_negate;
    end
  end

  // serializer and output strobes
  logic output_load;
  logic bin_step;
  logic strobe_slot;
  logic strobe;

  assign output_load = (slot == 5'd8) & sum_valid;
  assign bin_step = (slot == 5'd11) | (slot == 5'd14) | (slot == 5'd17) | (slot == 5'd2) | (slot == 5'd5);
  assign strobe_slot = (slot == 5'd10) | (slot == 5'd13) | (slot == 5'd16) | (slot == 5'd1) | (slot == 5'd4) | (slot == 5'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      y_tag <= 1'b0;
      y_index <= 8'd0;
      bin <= 3'd0;
      strobe <= 1'b0;
    end else if (!running) begin
      out_valid <= 1'b0;
      bin <= 3'd0;
      strobe <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= 1'b1;
        y_tag <= sum_tag;
        y_index <= sum_first ? 8'd0 : y_index + 8'd1;
      end
      if (slot == 5'd8) begin
        bin <= 3'd0;
      end else if (bin_step) begin
        bin <= bin + 3'd1;
      end
      strobe <= out_valid & strobe_slot;
    end
  end

  // a strobe loaded in the last running cycle is dropped as well
  assign y_strobe = strobe & running;

  // no write to a set being read, vectors back to back
  assert property (@(posedge clk) disable iff (!rst_n) !(coef_wr_en[0] & coef_rd_en[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(coef_wr_en[1] & coef_rd_en[1]));
  assert property (@(posedge clk) disable iff (!rst_n) start & reading |-> last_read);
  assert property (@(posedge clk) disable iff (!rst_n) running & reading & last_read |-> start);

endmodule
