module dmx_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_valid,
  input  logic       smp_frame,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       bist_mode,
  input  logic       func_hold,
  input  logic       armed,
  input  logic       active_set,
  input  logic       align_hold,
  input  logic       restart,
  output logic       running,
  output logic       ready,
  output logic       halted,
  output logic       sweep_active,
  output logic [7:0] sweep_addr,
  output logic       x_strobe,
  output logic       x_first,
  output logic [7:0] x_i,
  output logic [7:0] x_q,
  output logic       x_tag,
  output logic       marker,
  output logic       align_held,
  output logic       frame_slip,
  output logic       sample_missing,
  output logic       sample_extra
);

  // port registers
  logic       port_valid;
  logic       port_frame;
  logic [7:0] port_i;
  logic [7:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_frame <= smp_frame;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
  end

  // history sweep
  logic sweep_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request <= 1'b1;
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
    end else if (func_hold || restart) begin
      sweep_request <= 1'b1;
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
    end else if (sweep_request) begin
      sweep_request <= 1'b0;
      sweep_active <= 1'b1;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // BIST destroys the coefficients, so the block stays halted until a restart after BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (bist_mode) begin
      halted <= 1'b1;
    end else if (restart & ~func_hold) begin
      halted <= 1'b0;
    end
  end

  // alignment
  // Align on ready as it was in the marker's own port cycle, to avoid taking a marker
  // that reached the port one cycle before the sweep ended. A restart clears it at once,
  // since ready falls only when its sweep request follows one cycle later.
  logic running_held;
  logic waiting;
  logic port_ready;
  logic align;

  assign waiting = !sweep_request && !sweep_active && !running_held && !bist_mode && !func_hold && !halted;
  assign align = port_ready && port_valid && port_frame && !bist_mode && !align_hold;
  assign align_held = port_ready && port_valid && port_frame && !bist_mode && align_hold;
  assign ready = waiting && !align;
  assign running = running_held || align;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      running_held <= 1'b0;
    end else begin
      port_ready <= ready & ~restart;
      running_held <= running && !bist_mode && !restart;
    end
  end

  // sample slot and count
  logic [2:0] slot;
  logic [3:0] sample_count;
  logic       expected;

  assign expected = running_held && slot == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      sample_count <= 4'd0;
    end else begin
      if (align) begin
        slot <= 3'd1;
      end else if (slot == 3'd5) begin
        slot <= 3'd0;
      end else begin
        slot <= slot + 3'd1;
      end

      if (align) begin
        sample_count <= 4'd1;
      end else if (expected) begin
        sample_count <= (sample_count == 4'd11) ? 4'd0 : sample_count + 4'd1;
      end
    end
  end

  // samples to E1
  assign x_strobe = align || expected;
  assign x_first = align;
  assign x_i = port_valid ? port_i : 8'd0;
  assign x_q = port_valid ? port_q : 8'd0;
  assign x_tag = active_set ^ (marker && armed);

  // markers and flags
  assign marker = expected && port_valid && port_frame && sample_count == 4'd0;
  assign frame_slip = expected && port_valid && port_frame && sample_count != 4'd0;
  assign sample_missing = expected && !port_valid;
  assign sample_extra = running_held && !expected && port_valid;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) align |-> waiting);
  assert property (@(posedge clk) disable iff (!rst_n) !(sweep_active && running));
  assert property (@(posedge clk) disable iff (!rst_n) sample_count < 4'd12 && slot < 3'd6);

endmodule
