module dmx_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         req_level,
  input  logic         req_we,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_level,
  output logic [31:0]  resp_data,
  output logic         core_alive,
  input  logic         reg_alive,
  input  logic         running,
  input  logic         ready,
  input  logic         halted,
  input  logic         bist_mode,
  input  logic         func_hold,
  input  logic         marker,
  input  logic         align_held,
  input  logic         frame_slip,
  input  logic         sample_missing,
  input  logic         sample_extra,
  input  logic         e3_strobe,
  input  logic         e3_tag,
  output logic         armed,
  output logic         active_set,
  output logic         align_hold,
  output logic         restart,
  output logic [11:0]  scale0,
  output logic [11:0]  scale1,
  output logic [251:0] plan0,
  output logic [251:0] plan1,
  output logic [2:0]   cw_en,
  output logic         cw_set,
  output logic [7:0]   cw_addr,
  output logic [47:0]  cw_data,
  output logic [47:0]  cw_mask
);

  // synchronizers
  logic req_sync;
  logic reg_alive_sync;

  dmx_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_sync)
  );

  dmx_sync u_reg_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reg_alive),
    .q(reg_alive_sync)
  );

  // domain status
  // After a reset the status stays low until the request line is seen low, so that a reset too short
  // for the register domain to sample cannot let the core take a request that was already complete.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
      core_alive <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~req_sync) begin
        core_alive <= 1'b1;
      end
    end
  end

  // take and acknowledge
  logic take;
  logic write;
  logic read;

  assign take = req_sync & reg_alive_sync & core_alive & ~ack_level;
  assign write = take & req_we;
  assign read = take & ~req_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (take) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // address decode
  logic       scale_hit;
  logic       plan_hit;
  logic       coef_hit;
  logic [5:0] plan_channel;
  logic [1:0] coef_engine;
  logic [6:0] tap;

  assign plan_channel = req_addr[5:0];
  assign coef_engine = req_addr[8:7];
  assign tap = req_addr[6:0];

  assign scale_hit = req_addr[11:1] == 11'h004;
  assign plan_hit = req_addr[11:7] == 5'b00010 && plan_channel < 6'd42;

  always_comb begin
    case (req_addr[11:7])
      5'b10000: coef_hit = tap < 7'd72;
      5'b10001: coef_hit = tap < 7'd24;
      5'b10010: coef_hit = tap < 7'd24;
      5'b10100: coef_hit = tap < 7'd72;
      5'b10101: coef_hit = tap < 7'd24;
      5'b10110: coef_hit = tap < 7'd24;
      default: coef_hit = 1'b0;
    endcase
  end

  // A coefficient write reaches the macro pins two cycles after its take. When BIST holds the functional
  // enables off in the cycle after the take, the engines drop the write, and it counts as refused.
  logic coef_dropped;

  assign coef_dropped = |cw_en & func_hold;

  // set rules
  logic       swap_pending;
  logic       target_set;
  logic       set_locked;
  logic       config_write;
  logic       write_refused;
  logic       write_accepted;
  logic [1:0] scale_write;
  logic [1:0] plan_write;
  logic       coef_write;

  always_comb begin
    if (scale_hit) begin
      target_set = req_addr[0];
    end else if (plan_hit) begin
      target_set = req_addr[6];
    end else begin
      target_set = req_addr[9];
    end
  end

  assign set_locked = running & (target_set == active_set | swap_pending);
  assign config_write = write & (scale_hit | plan_hit | coef_hit);
  assign write_refused = config_write & set_locked;
  assign write_accepted = config_write & ~write_refused;

  assign scale_write[0] = write_accepted & scale_hit & ~target_set;
  assign scale_write[1] = write_accepted & scale_hit & target_set;
  assign plan_write[0] = write_accepted & plan_hit & ~target_set;
  assign plan_write[1] = write_accepted & plan_hit & target_set;
  assign coef_write = write_accepted & coef_hit;

  // commands
  logic       command_write;
  logic       arm;
  logic       disarm;
  logic       arm_refused;
  logic       plan_refused;
  logic       arm_accepted;
  logic       disarm_accepted;
  logic       flip;
  logic       swap_done;
  logic [6:0] density [2];
  logic [6:0] standby_density;

  assign command_write = write & req_addr == 12'h002;
  assign arm = command_write & req_wdata[0] & ~req_wdata[1] & ~req_wdata[2];
  assign disarm = command_write & req_wdata[1] & ~req_wdata[2];
  assign standby_density = active_set ? density[0] : density[1];

  assign arm_refused = arm & (~running | swap_pending);
  assign plan_refused = arm & ~arm_refused & standby_density > 7'd18;
  assign arm_accepted = arm & ~arm_refused & ~plan_refused;

  // a marker that finds the swap armed flips it, whatever a disarm in the same cycle asks
  assign flip = marker & armed;
  assign disarm_accepted = disarm & armed & ~marker;
  assign swap_done = e3_strobe & e3_tag == active_set & swap_pending & ~armed;

  // a restart stops the schedule like BIST, and both cancel a swap
  logic stop;

  assign stop = bist_mode | restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= command_write & req_wdata[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active_set <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (flip | disarm_accepted | stop) begin
        armed <= 1'b0;
      end else if (arm_accepted) begin
        armed <= 1'b1;
      end

      if (flip) begin
        active_set <= ~active_set;
      end

      if (disarm_accepted | swap_done | stop) begin
        swap_pending <= 1'b0;
      end else if (arm_accepted) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // alignment hold
  // The schedule must not start on a plan over 18 samples a round, nor while a coefficient write is on
  // its way to a macro that E1 reads from the first vector on.
  logic active_dense;
  logic coef_busy;

  assign active_dense = (active_set ? density[1] : density[0]) > 7'd18;
  assign coef_busy = write & coef_hit | |cw_en;
  assign align_hold = active_dense | coef_busy;

  // flags, a hardware set wins over a clear
  logic [5:0] flags;
  logic [5:0] flag_set;
  logic [5:0] flag_clear;

  assign flag_set = {sample_extra, sample_missing, frame_slip, plan_refused | align_held & active_dense, arm_refused,
                     write_refused | coef_dropped};
  assign flag_clear = write && req_addr == 12'h003 ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 6'd0;
    end else begin
      flags <= flags & ~flag_clear | flag_set;
    end
  end

  // plan and scale of set 0
  // The gate also opens during reset, so that a simulation that starts inside the reset resets these
  // registers on clock edges too.
  logic set0_clk;

  dmx_clock_gate u_set0_gate (
    .clk(clk),
    .enable(scale_write[0] | plan_write[0] | ~rst_n),
    .test_en(test_en),
    .gated_clk(set0_clk)
  );

  always_ff @(posedge set0_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale0 <= 12'hBBB;
      plan0 <= 252'd0;
    end else begin
      if (scale_write[0]) begin
        scale0 <= req_wdata[11:0];
      end
      for (int ch = 0; ch < 42; ch++) begin
        if (plan_write[0] && plan_channel == 6'(ch)) begin
          plan0[6*ch +: 6] <= req_wdata[5:0];
        end
      end
    end
  end

  dmx_density u_set0_density (
    .clk(clk),
    .rst_n(rst_n),
    .plan(plan0),
    .density(density[0])
  );

  // plan and scale of set 1
  logic set1_clk;

  dmx_clock_gate u_set1_gate (
    .clk(clk),
    .enable(scale_write[1] | plan_write[1] | ~rst_n),
    .test_en(test_en),
    .gated_clk(set1_clk)
  );

  always_ff @(posedge set1_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale1 <= 12'hBBB;
      plan1 <= 252'd0;
    end else begin
      if (scale_write[1]) begin
        scale1 <= req_wdata[11:0];
      end
      for (int ch = 0; ch < 42; ch++) begin
        if (plan_write[1] && plan_channel == 6'(ch)) begin
          plan1[6*ch +: 6] <= req_wdata[5:0];
        end
      end
    end
  end

  dmx_density u_set1_density (
    .clk(clk),
    .rst_n(rst_n),
    .plan(plan1),
    .density(density[1])
  );

  // coefficient word and lane
  logic [2:0] e1_phase;
  logic [3:0] e1_row;
  logic [7:0] coef_word;
  logic [1:0] coef_lane;

  assign e1_phase = 3'(tap % 7'd6);
  assign e1_row = 4'(tap / 7'd6);

  always_comb begin
    if (coef_engine == 2'd0) begin
      coef_word = 8'(3 * e1_phase + e1_row[3:2]);
      coef_lane = e1_row[1:0];
    end else begin
      coef_word = {3'd0, tap[6:2]};
      coef_lane = tap[1:0];
    end
  end

  // coefficient write port
  // No reset clears a write between its take and the macro pins, so a core reset lets it complete.
  logic [11:0] coef_value;
  logic [3:0]  lane_select;

  always_ff @(posedge clk) begin
    cw_en <= coef_write ? 3'(1 << coef_engine) : 3'd0;
    if (coef_write) begin
      cw_set <= req_addr[9];
      cw_addr <= coef_word;
      lane_select <= 4'(1 << coef_lane);
      coef_value <= req_wdata[11:0];
    end
  end

  assign cw_data = {4{coef_value}};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign cw_mask[12*l +: 12] = {12{lane_select[l]}};
  end

  // read multiplexer
  logic [6:0]  status;
  logic [5:0]  plan_entry;
  logic [31:0] register_data;

  assign status = {halted, bist_mode, ready, running, active_set, armed, swap_pending};

  always_comb begin
    plan_entry = 6'd0;
    for (int ch = 0; ch < 42; ch++) begin
      if (plan_channel == 6'(ch)) begin
        plan_entry = req_addr[6] ? plan1[6*ch +: 6] : plan0[6*ch +: 6];
      end
    end
  end

  // saturation (0x004) falls to the default and reads zero in this revision
  always_comb begin
    case (req_addr)
      12'h000: register_data = dmx_pkg::BLOCK_ID;
      12'h001: register_data = {25'd0, status};
      12'h003: register_data = {26'd0, flags};
      12'h008: register_data = {20'd0, scale0};
      12'h009: register_data = {20'd0, scale1};
      12'h00A: register_data = {25'd0, density[0]};
      12'h00B: register_data = {25'd0, density[1]};
      default: register_data = plan_hit ? {26'd0, plan_entry} : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      resp_data <= register_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) armed |-> swap_pending);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(cw_en));

endmodule
