module dmx_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] resp_data,
  input  logic        core_alive,
  output logic        reg_alive
);

  // port registers
  logic        req_in;
  logic        we_in;
  logic [11:0] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // domain status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_alive <= 1'b0;
    end else begin
      reg_alive <= 1'b1;
    end
  end

  // synchronizers
  logic ack_sync;
  logic core_alive_sync;

  dmx_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_level),
    .q(ack_sync)
  );

  dmx_sync u_core_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_alive),
    .q(core_alive_sync)
  );

  // handshake
  logic busy;
  logic take;
  logic done;

  assign take = req_in & ~busy & ~reg_ack & ~ack_sync;
  assign done = busy & ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      req_level <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // a request without acknowledge is withdrawn while the core is in reset, and raised again after it
      if (done | ~core_alive_sync) begin
        req_level <= 1'b0;
      end else if (busy) begin
        req_level <= 1'b1;
      end
    end
  end

  // request bundle, stable from the take until the next take
  always_ff @(posedge clk) begin
    if (take) begin
      req_we <= we_in;
      req_addr <= addr_in;
      req_wdata <= wdata_in;
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (done) begin
      reg_ack <= 1'b1;
      reg_rdata <= req_we ? 32'd0 : resp_data;
    end else if (!req_in) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) req_level |-> busy);
  assert property (@(posedge clk) disable iff (!rst_n) reg_ack |-> !busy);

endmodule
