// Cycles in which each candidate bank of the low-power derivative would load, counted on revision 4's RTL
// from the signals that its load condition is built of, before alignment and while streaming.
module dmx_budget_probe (
  input logic clk_core,
  input logic clk_reg
);

  localparam int BANKS = 52;

  string  name [BANKS];
  longint loads_before [BANKS];
  longint loads_streaming [BANKS];
  logic   load [BANKS];
  longint core_cycles [2];
  longint reg_cycles [2];
  logic   aligned = 1'b0;

  // the macro captures load in the cycle after an access, from either port
  logic [1:0] hist_accessed [3];
  logic [1:0] coef_accessed [3];
  logic       return_delayed;

  always_ff @(posedge clk_core) begin
    hist_accessed[0] <= {2{u_e1.hist_rd_en}} | u_e1.hist_bist_rd;
    coef_accessed[0] <= u_e1.coef_wr_en | u_e1.coef_rd_en | u_e1.coef_bist_wr | u_e1.coef_bist_rd;
    hist_accessed[1] <= {2{u_e2.hist_rd_en}} | u_e2.hist_bist_rd;
    coef_accessed[1] <= u_e2.coef_wr_en | u_e2.coef_rd_en | u_e2.coef_bist_wr | u_e2.coef_bist_rd;
    hist_accessed[2] <= {2{u_e3.hist_rd_en}} | u_e3.hist_bist_rd;
    coef_accessed[2] <= u_e3.coef_wr_en | u_e3.coef_rd_en | u_e3.coef_bist_wr | u_e3.coef_bist_rd;
    return_delayed <= u_bist.read_pipe[2];
  end

  // E1 branch sum, read by a chain shift in the next cycle
  function automatic logic chain_slot(input logic [4:0] slot);
    return slot inside {5'd0, 5'd3, 5'd6, 5'd7, 5'd9, 5'd12, 5'd15};
  endfunction

  initial begin
    name[0] = "e1.sample";
    name[1] = "e1.write";
    name[2] = "e1.hist0_capture";
    name[3] = "e1.hist1_capture";
    name[4] = "e1.coef0_capture";
    name[5] = "e1.coef1_capture";
    name[6] = "e1.sum";
    name[7] = "e1.upper";
    name[8] = "e1.lower";
    name[9] = "e1.rescale";
    name[10] = "e1.address";
    name[11] = "e1.datapath";
    name[12] = "e2.sample";
    name[13] = "e2.stage";
    name[14] = "e2.address";
    name[15] = "e2.write";
    name[16] = "e2.vector";
    name[17] = "e2.transform";
    name[18] = "e2.output";
    name[19] = "e2.hist0_capture";
    name[20] = "e2.hist1_capture";
    name[21] = "e2.coef0_capture";
    name[22] = "e2.coef1_capture";
    name[23] = "e2.butterfly";
    name[24] = "e2.bin";
    name[25] = "e2.serial_rescale";
    name[26] = "e3.sample";
    name[27] = "e3.stage";
    name[28] = "e3.address";
    name[29] = "e3.write";
    name[30] = "e3.vector";
    name[31] = "e3.transform";
    name[32] = "e3.output";
    name[33] = "e3.hist0_capture";
    name[34] = "e3.hist1_capture";
    name[35] = "e3.coef0_capture";
    name[36] = "e3.coef1_capture";
    name[37] = "e3.butterfly";
    name[38] = "e3.bin";
    name[39] = "e3.serial_rescale";
    name[40] = "bist.stage";
    name[41] = "bist.band";
    name[42] = "bist.return";
    name[43] = "capture.port";
    name[44] = "regs.coef_port";
    name[45] = "regs.response";
    name[46] = "regport.request";
    name[47] = "e2.datapath";
    name[48] = "e3.datapath";
    name[49] = "e1.hist_address";
    name[50] = "e2.hist_address";
    name[51] = "e3.hist_address";
  end

  always_comb begin
    load[0] = u_e1.sweep_active | u_e1.x_strobe;
    load[1] = u_e1.cw_en;
    load[2] = hist_accessed[0][0];
    load[3] = hist_accessed[0][1];
    load[4] = coef_accessed[0][0];
    load[5] = coef_accessed[0][1];
    load[6] = u_e1.running & chain_slot(u_e1.u_seq.slot_next);
    load[7] = u_e1.running & u_e1.upper_shift;
    load[8] = u_e1.running & u_e1.lower_shift;
    load[9] = u_e1.bin_load;
    load[10] = u_e1.cw_en | u_e1.u_seq.read_next;
    load[11] = u_e1.running;
    load[12] = u_e2.u_strobe & u_e2.running;
    load[13] = u_e2.sweep_active | u_e2.sample_strobe & u_e2.running;
    load[14] = u_e2.step[1] | (u_e2.tap != 3'd0) | u_e2.cw_en;
    load[15] = u_e2.cw_en;
    load[16] = u_e2.start;
    load[17] = u_e2.step[6];
    load[18] = u_e2.step[12];
    load[19] = hist_accessed[1][0];
    load[20] = hist_accessed[1][1];
    load[21] = coef_accessed[1][0];
    load[22] = coef_accessed[1][1];
    load[23] = u_e2.datapath_on & u_e2.step[12];
    load[24] = u_e2.datapath_on & u_e2.step[13];
    load[25] = u_e2.datapath_on & (u_e2.step[14] | u_e2.step[17]);
    load[26] = u_e3.u_strobe & u_e3.running;
    load[27] = u_e3.sweep_active | u_e3.sample_strobe & u_e3.running;
    load[28] = u_e3.step[1] | (u_e3.tap != 3'd0) | u_e3.cw_en;
    load[29] = u_e3.cw_en;
    load[30] = u_e3.start;
    load[31] = u_e3.step[6];
    load[32] = u_e3.step[12];
    load[33] = hist_accessed[2][0];
    load[34] = hist_accessed[2][1];
    load[35] = coef_accessed[2][0];
    load[36] = coef_accessed[2][1];
    load[37] = u_e3.datapath_on & u_e3.step[12];
    load[38] = u_e3.datapath_on & u_e3.step[13];
    load[39] = u_e3.datapath_on & (u_e3.step[14] | u_e3.step[17]);
    load[40] = u_bist.bist_en & u_bist.mode;
    load[41] = u_bist.access_open;
    load[42] = u_bist.read | u_bist.read_pipe[0] | u_bist.read_pipe[1] |
                                             u_bist.read_pipe[2] | return_delayed;
    load[43] = u_capture.ready | u_capture.running & u_capture.slot == 3'd5;
    load[44] = u_regs.coef_write;
    load[45] = u_regs.read;
    load[46] = 1'b0;
    load[47] = u_e2.datapath_on;
    load[48] = u_e3.datapath_on;
    load[49] = u_e1.u_seq.read_next;
    load[50] = u_e2.step[1] | (u_e2.tap != 3'd0);
    load[51] = u_e3.step[1] | (u_e3.tap != 3'd0);
  end

  // The serializer's and the rescale's gates open in steps 14 and 17 and in steps 15 and 18, which a vector
  // holds for the same number of cycles, so one count serves both.
  always_ff @(posedge clk_core) begin
    if (u_capture.running) begin
      aligned <= 1'b1;
    end
    core_cycles[aligned]++;
    for (int b = 0; b < BANKS; b++) begin
      if (load[b] === 1'b1) begin
        if (aligned) loads_streaming[b]++;
        else loads_before[b]++;
      end
    end
  end

  // the register port's request bundle, in clk_reg cycles
  always_ff @(posedge clk_reg) begin
    reg_cycles[aligned]++;
    if (u_regport.take === 1'b1) begin
      if (aligned) loads_streaming[46]++;
      else loads_before[46]++;
    end
  end

  final begin
    $display("PROBE cycles before %0d streaming %0d reg %0d %0d", core_cycles[0], core_cycles[1], reg_cycles[0],
             reg_cycles[1]);
    for (int b = 0; b < BANKS; b++) begin
      $display("PROBE %s %0d %0d", name[b], loads_before[b], loads_streaming[b]);
    end
  end

endmodule

bind newent_dmx dmx_budget_probe u_budget_probe (
  .clk_core(clk_core),
  .clk_reg(clk_reg)
);
