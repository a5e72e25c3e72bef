`timescale 1ns/1ps

module restart_reset_tb;

  localparam int CHANNELS = 42;
  localparam int ERROR_LIMIT = 20;
  localparam int REPORT_LIMIT = 5;
  localparam int ACK_LIMIT = 400;

  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_FLAGS = 12'h003;
  localparam logic [11:0] ADDR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_DENSITY = 12'h00A;
  localparam logic [11:0] ADDR_PLAN = 12'h100;
  localparam logic [11:0] ADDR_COEF = 12'h800;

  localparam logic [31:0] STATUS_READY = 32'h10;
  localparam logic [31:0] STATUS_RUNNING = 32'h08;

  // processing latency by channel
  localparam int LATENCY [CHANNELS] = '{
    19, 22, 25, 28, 31, 34,
    35, 38, 35, 38, 41, 44, 41, 44, 47, 50, 47, 50,
    51, 54, 51, 54, 51, 54, 51, 54, 57, 60, 57, 60, 57, 60, 57, 60,
    63, 66, 63, 66, 63, 66, 63, 66
  };

  // drive points within a core cycle
  localparam real SAMPLE_DELAY = 2.9;
  localparam real BIST_DELAY = 3.3;
  localparam real RESET_PHASE = 0.3;

  // shared inputs; the two instances differ only in smp_frame, and only in the first test
  logic        clk_core;
  logic        rst_core_n;
  logic        smp_valid;
  logic [1:0]  smp_frame;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic        bist_we;
  logic        bist_re;
  logic [47:0] bist_wdata;
  logic [47:0] bist_wmask;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  logic [1:0]       car_valid;
  logic [1:0][7:0]  car_i;
  logic [1:0][7:0]  car_q;
  logic [1:0][4:0]  car_index;
  logic [1:0]       reg_ack;
  logic [1:0][31:0] reg_rdata;
  logic [1:0][47:0] bist_rdata;
  logic [1:0][7:0]  scan_out;

  // in the first test dut takes the marker in the cycle after the restart, twin does not
  newent_dmx dut (
    .clk_core, .rst_core_n, .smp_valid, .smp_frame(smp_frame[0]), .smp_i, .smp_q,
    .car_valid(car_valid[0]), .car_i(car_i[0]), .car_q(car_q[0]), .car_index(car_index[0]),
    .clk_reg, .rst_reg_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(reg_ack[0]), .reg_rdata(reg_rdata[0]),
    .bist_en, .bist_sel, .bist_addr, .bist_we, .bist_re, .bist_wdata, .bist_wmask, .bist_rdata(bist_rdata[0]),
    .scan_en, .scan_mode, .scan_in, .scan_out(scan_out[0])
  );

  newent_dmx twin (
    .clk_core, .rst_core_n, .smp_valid, .smp_frame(smp_frame[1]), .smp_i, .smp_q,
    .car_valid(car_valid[1]), .car_i(car_i[1]), .car_q(car_q[1]), .car_index(car_index[1]),
    .clk_reg, .rst_reg_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(reg_ack[1]), .reg_rdata(reg_rdata[1]),
    .bist_en, .bist_sel, .bist_addr, .bist_we, .bist_re, .bist_wdata, .bist_wmask, .bist_rdata(bist_rdata[1]),
    .scan_en, .scan_mode, .scan_in, .scan_out(scan_out[1])
  );

  // verdict
  int    cyc = 0;
  int    errors = 0;
  string first_error = "";
  bit    finished = 0;
  string test_name;

  function automatic void finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failed check(s) in test %s", errors, test_name);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string what);
    if (finished)
      return;
    errors++;
    if (first_error == "")
      first_error = what;
    $display("ERROR cycle %0d: %s", cyc, what);
    if (errors >= ERROR_LIMIT)
      finish();
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", cyc, what);
  endfunction

  // seeded streams
  logic [31:0] data_state = 32'h9E37_79B9;
  logic [31:0] sample_state = 32'h2545_F491;

  function automatic logic [31:0] step(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] noise();
    data_state = step(data_state);
    return data_state;
  endfunction

  function automatic logic [47:0] wide_noise();
    return {noise(), noise()};
  endfunction

  // clk_core, and the start of any later cycle predicted from the last edge
  real     period_ns;
  real     core_period;
  realtime core_edge;
  realtime core_first_edge;
  int      core_edges = 0;
  int      core_edge_cycle;

  initial begin : core_clock
    clk_core = 0;
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  always @(posedge clk_core) begin
    if (core_edges == 0)
      core_first_edge = $realtime;
    else
      core_period = ($realtime - core_first_edge) / core_edges;
    core_edges++;
    core_edge = $realtime;
    core_edge_cycle = cyc + 1;
  end

  function automatic realtime cycle_time(int c);
    return core_edge + (c - core_edge_cycle) * core_period;
  endfunction

  // clk_reg runs at 40 ns. A placed access asks for a falling edge at one of PLACE_PHASES of a core cycle, and
  // the generator spreads the shift over the fewest periods that stay within REG_BAND_PS of 40 ns. The band is
  // 0.95 %, because the read at the ready bound must be reached from the restart's handshake in about 45
  // periods, where a band of 0.75 % leaves gaps wider than the phases can cover.
  localparam longint REG_PERIOD_PS = 40000;
  localparam longint REG_BAND_PS = 380;
  localparam real    PLACE_PHASES [15] = '{0.55, 0.5, 0.6, 0.45, 0.65, 0.4, 0.7, 0.35, 0.75, 0.3, 0.8, 0.25, 0.85, 0.2,
                                            0.15};
  localparam int     PLACE_SEARCH = 4000;

  longint reg_fall_ps;
  bit     plan_on = 0;
  bit     plan_reached = 0;
  int     plan_cycle;
  real    plan_phase;
  longint plan_ps;
  int     plan_periods;
  int     plan_limit;
  string  plan_what;

  initial begin : reg_clock
    longint now_ps;
    longint period_ps;
    clk_reg = 0;
    now_ps = 13700;
    period_ps = REG_PERIOD_PS;
    reg_fall_ps = now_ps + period_ps;
    #13.7;
    forever begin
      #((period_ps / 2) / 1000.0);
      clk_reg = 1;
      #((reg_fall_ps - now_ps - period_ps / 2) / 1000.0);

      // the next period is settled before the edge, so that a placement made at the edge counts from the next
      now_ps = reg_fall_ps;
      period_ps = REG_PERIOD_PS;
      if (plan_on && plan_periods > 0) begin
        period_ps = (plan_ps - now_ps) / plan_periods;
        plan_periods--;
      end else if (plan_on && now_ps == plan_ps) begin
        plan_reached = 1;
      end
      reg_fall_ps = now_ps + period_ps;
      clk_reg = 0;
    end
  end

  function automatic longint picoseconds(real t);
    return longint'($floor(t * 1000.0 + 0.5));
  endfunction

  function automatic longint place_ps(int c, real phase);
    return picoseconds(cycle_time(c) + phase * core_period);
  endfunction

  // periods from a falling clk_reg edge to the placed edge of cycle c, or -1 where no spread reaches it
  function automatic int reach_from(longint fall_ps, int c, real phase);
    longint span;
    longint periods;
    span = place_ps(c, phase) - fall_ps;
    if (span < 0)
      return -1;
    periods = (span + REG_PERIOD_PS + REG_BAND_PS - 1) / (REG_PERIOD_PS + REG_BAND_PS);
    if (span < periods * (REG_PERIOD_PS - REG_BAND_PS))
      return -1;
    return int'(periods);
  endfunction

  function automatic int reach_periods(int c, real phase);
    return reach_from(reg_fall_ps, c, phase);
  endfunction

  // The request is sampled at the rising clk_reg edge half a period after the placed edge, and the take begins
  // at the second clk_core edge after the second rising clk_reg edge after that one. A phase that puts that
  // clk_reg edge within 0.5 ns of a clk_core edge is not used.
  function automatic int take_distance(real phase);
    real after;
    real rest;
    int  edges;
    after = phase * core_period + 2.5 * REG_PERIOD_PS / 1000.0;
    edges = int'($floor(after / core_period));
    rest = after - edges * core_period;
    if (rest < 0.5 || core_period - rest < 0.5)
      return -1;
    return edges + 2;
  endfunction

  // request cycle and phase of a placed edge for a given take
  function automatic bit placement(int take, output int c, output real phase);
    int distance;
    foreach (PLACE_PHASES[k]) begin
      phase = PLACE_PHASES[k];
      distance = take_distance(phase);
      c = take - distance;
      if (distance > 0 && c > cyc && reach_periods(c, phase) >= 0)
        return 1;
    end
    return 0;
  endfunction

  // earliest take cycle from a given one that a placed request can reach
  function automatic int reachable_take(int from);
    int c;
    real phase;
    for (int take = from; take < from + PLACE_SEARCH; take++)
      if (placement(take, c, phase))
        return take;
    fail($sformatf("bench: no take from cycle %0d can be reached", from));
    finish();
    return -1;
  endfunction

  function automatic void plan(int take, string what);
    int c;
    real phase;
    if (!placement(take, c, phase)) begin
      fail($sformatf("bench: %s cannot reach its take in cycle %0d from cycle %0d", what, take, cyc));
      finish();
    end
    plan_at(c, phase, what);
  endfunction

  function automatic void plan_at(int c, real phase, string what);
    if (plan_on) begin
      fail($sformatf("bench: %s placed while %s is still planned", what, plan_what));
      finish();
    end
    if (take_distance(phase) < 0 || c <= cyc || reach_periods(c, phase) < 0) begin
      fail($sformatf("bench: %s cannot reach its request cycle %0d from cycle %0d", what, c, cyc));
      finish();
    end
    plan_on = 1;
    plan_reached = 0;
    plan_cycle = c;
    plan_phase = phase;
    plan_ps = place_ps(c, phase);
    plan_periods = reach_periods(c, phase);
    plan_limit = plan_periods + 2;
    plan_what = what;
  endfunction

  task automatic wait_placed_edge();
    int edges;
    edges = 0;
    while (!plan_reached) begin
      @(negedge clk_reg);
      edges++;
      if (edges > plan_limit) begin
        fail($sformatf("bench: clk_reg never reached the edge of %s", plan_what));
        finish();
      end
    end
    if (picoseconds($realtime) != plan_ps || cyc != plan_cycle) begin
      fail($sformatf("bench: %s requested in cycle %0d, not %0d", plan_what, cyc, plan_cycle));
      finish();
    end
    plan_on = 0;
    plan_reached = 0;
  endtask

  // takes of the dut's register block, a probe for placement only
  int take_log [$];

  always @(negedge clk_core)
    if (dut.u_regs.take === 1'b1)
      take_log.push_back(cyc);

  // register port master
  realtime ack_rise_time;

  always @(posedge reg_ack[0])
    ack_rise_time = $realtime;

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit at_once = 0);
    int waited;
    if (!at_once)
      @(negedge clk_reg);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    ack_rise_time = 0.0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack[0] === 1'b1)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%03h (write %0d)", addr, we));
        finish();
      end
    end
    rdata = reg_rdata[0];
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack[0] === 1'b0)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the request for 0x%03h was withdrawn", addr));
        finish();
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // an access whose take must fall in a given cycle, planned here unless planned ahead
  event request_raised;

  task automatic placed_access(input bit we, input logic [11:0] addr, input logic [31:0] data, input int take,
                               input string what, output logic [31:0] rdata);
    int seen;
    if (!plan_on)
      plan(take, what);
    if (plan_cycle + take_distance(plan_phase) != take) begin
      fail($sformatf("bench: %s finds %s planned", what, plan_what));
      finish();
    end
    wait_placed_edge();
    take_log.delete();
    -> request_raised;
    reg_access(we, addr, data, rdata, 1);
    seen = take_log.size() > 0 ? take_log[0] : -1;
    if (seen != take) begin
      fail($sformatf("bench: %s taken in cycle %0d, not in cycle %0d", what, seen, take));
      finish();
    end
  endtask

  // a point in a cycle that still lies ahead
  task automatic at_cycle(input int c, input real offset, input string what);
    if (cyc >= c) begin
      fail($sformatf("bench: %s driven for cycle %0d in cycle %0d", what, c, cyc));
      finish();
    end
    while (cyc < c - 1)
      @(negedge clk_core);
    @(posedge clk_core);
    #(offset);
  endtask

  task automatic wait_cycle(input int c);
    while (cyc < c)
      @(negedge clk_core);
  endtask

  // bist port
  task automatic bist_drive(input int c, input bit we, input bit re, input int sel, input int addr,
                            input logic [47:0] data);
    at_cycle(c, BIST_DELAY, "bist_*");
    bist_we = we;
    bist_re = re;
    bist_sel = 4'(sel);
    bist_addr = 8'(addr);
    bist_wdata = data;
    bist_wmask = '1;
  endtask

  // A task that starts from a clk_reg edge may share the time step of a clk_core edge, where cyc has not yet
  // moved on, so it counts from the next falling clk_core edge instead.
  task automatic bist_mode(input bit on);
    @(negedge clk_core);
    at_cycle(cyc + 1, BIST_DELAY, "bist_en");
    bist_en = on;
  endtask

  // a read given in cycle c shows its word in cycle c + 6
  task automatic bist_read(input int sel, input int addr, output logic [47:0] word);
    int c;
    @(negedge clk_core);
    c = cyc + 1;
    bist_drive(c, 0, 1, sel, addr, 0);
    bist_drive(c + 1, 0, 0, 0, 0, 0);
    at_cycle(c + 6, 0.5 * core_period, "a BIST read");
    word = bist_rdata[0];
  endtask

  // both instances must agree at every output
  int align_cycle = 32'h7FFF_FFFF;
  bit compare_on = 0;
  int car_differences = 0;
  int port_differences = 0;

  always @(negedge clk_core) begin : compare_core
    if (compare_on) begin
      if ({car_valid[0], car_i[0], car_q[0], car_index[0]} !== {car_valid[1], car_i[1], car_q[1], car_index[1]}) begin
        car_differences++;
        if (car_differences <= REPORT_LIMIT)
          fail($sformatf("car_* differ between the instances (%0d cycles from the alignment): valid %b/%b i %h/%h q %h/%h index %h/%h",
                         cyc - align_cycle, car_valid[0], car_valid[1], car_i[0], car_i[1], car_q[0], car_q[1],
                         car_index[0], car_index[1]));
      end
      if (bist_rdata[0] !== bist_rdata[1]) begin
        port_differences++;
        if (port_differences <= REPORT_LIMIT)
          fail($sformatf("bist_rdata differs between the instances: 0x%012h, 0x%012h", bist_rdata[0], bist_rdata[1]));
      end
    end
  end

  always @(negedge clk_reg) begin : compare_register
    if (compare_on && (reg_ack[0] !== reg_ack[1] || reg_rdata[0] !== reg_rdata[1])) begin
      port_differences++;
      if (port_differences <= REPORT_LIMIT)
        fail($sformatf("register port differs between the instances: ack %b/%b rdata 0x%08h/0x%08h", reg_ack[0],
                       reg_ack[1], reg_rdata[0], reg_rdata[1]));
    end
  end

  // samples, one in every sixth cycle from stream_first, with a marker every 12 samples; the twin misses the first
  // unless same_frames is set
  bit stream_on = 0;
  bit same_frames = 0;
  int stream_first;

  always @(posedge clk_core) begin : drive_samples
    int n;
    #(SAMPLE_DELAY);
    sample_state = step(sample_state);
    smp_valid = 0;
    smp_frame = 2'b00;
    smp_i = sample_state[7:0];
    smp_q = sample_state[15:8];
    if (stream_on && cyc >= stream_first && (cyc - stream_first) % 6 == 0) begin
      n = (cyc - stream_first) / 6;
      smp_valid = 1;
      smp_i = {sample_state[6], sample_state[6:0]};
      smp_q = {sample_state[14], sample_state[14:8]};
      smp_frame[0] = n % 12 == 0;
      smp_frame[1] = n % 12 == 0 && (n > 0 || same_frames);
    end
  end

  // carriers of the dut: none before the first one that the alignment puts due, and that one in its cycle
  int quiet_from = 32'h7FFF_FFFF;
  int first_due = 32'h7FFF_FFFF;
  int first_channel;
  logic [4:0] first_index;
  int carriers = 0;
  int early_carriers = 0;

  always @(negedge clk_core) begin : watch_carriers
    if (cyc >= quiet_from && cyc < first_due && car_valid[0] !== 1'b0) begin
      early_carriers++;
      if (early_carriers <= REPORT_LIMIT)
        fail($sformatf("car_valid %b %0d cycles after the restart, before the first carrier sample is due",
                       car_valid[0], cyc - quiet_from + 3));
    end
    if (cyc == first_due && (car_valid[0] !== 1'b1 || car_index[0] !== first_index))
      fail($sformatf("first carrier sample (channel %0d, index %0d) missing %0d cycles after the alignment: valid %b index %0d",
                     first_channel, first_index, cyc - align_cycle, car_valid[0], car_index[0]));
    if (cyc >= align_cycle && car_valid[0] === 1'b1)
      carriers++;
  end

  // newest input sample of output i of a channel
  function automatic int newest(int ch, int i);
    int v;
    int c;
    int j;
    if (ch < 6) begin
      v = i;
    end else if (ch < 18) begin
      v = 2 * i + (ch - 6) / 2 % 2;
    end else begin
      c = (ch - 18) / 2;
      j = 2 * i + c % 2;
      v = 2 * j + c / 2 % 2;
    end
    return 3 * v + 2;
  endfunction

  // macro select, word and field of a tap
  function automatic int coef_select(int s, int e);
    return 6 + 2 * e + s;
  endfunction

  function automatic int coef_word(int e, int n);
    return e == 0 ? 3 * (n % 6) + n / 6 / 4 : n / 4;
  endfunction

  function automatic int coef_field(int e, int n);
    return e == 0 ? n / 6 % 4 : n % 4;
  endfunction

  function automatic int taps(int e);
    return e == 0 ? 72 : 24;
  endfunction

  function automatic logic [11:0] coef_address(int s, int e, int n);
    return ADDR_COEF + 12'(512 * s + 128 * e + n);
  endfunction

  // resets and idle inputs
  initial begin
    rst_core_n = 0;
    rst_reg_n = 0;
    smp_valid = 0;
    smp_frame = 2'b00;
    smp_i = 0;
    smp_q = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    bist_en = 0;
    bist_sel = 0;
    bist_addr = 0;
    bist_we = 0;
    bist_re = 0;
    bist_wdata = 0;
    bist_wmask = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  end

  task automatic power_on();
    repeat (4)
      @(negedge clk_reg);
    rst_reg_n = 1;
    @(negedge clk_core);
    at_cycle(cyc + 2, 0.5 * core_period, "rst_core_n");
    rst_core_n = 1;
    compare_on = 1;
    wait_cycle(cyc + 4);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(ADDR_STATUS, data);
      if (data[4] === 1'b1)
        return;
    end
    fail($sformatf("ready never rises (STATUS 0x%02h)", data));
    finish();
  endtask

  // test 1: a marker in the cycle after a restart taken while ready
  logic [5:0] plan_entry [2][CHANNELS];

  task automatic load_set(input int s, input int channels [$]);
    int indices [32];
    int pick;
    int swap;
    logic [11:0] scale;
    for (int k = 0; k < 32; k++)
      indices[k] = k;
    for (int k = 31; k > 0; k--) begin
      pick = noise() % (k + 1);
      swap = indices[k];
      indices[k] = indices[pick];
      indices[pick] = swap;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      plan_entry[s][ch] = 6'h00;
    foreach (channels[k]) begin
      plan_entry[s][channels[k]] = {1'b1, 5'(indices[k])};
      reg_write(ADDR_PLAN + 12'(64 * s + channels[k]), {26'd0, plan_entry[s][channels[k]]});
    end
    scale = {4'(10 + noise() % 3), 4'(10 + noise() % 3), 4'(10 + noise() % 3)};
    reg_write(ADDR_SCALE + 12'(s), {20'd0, scale});
    for (int e = 0; e < 3; e++)
      for (int n = 0; n < taps(e); n++)
        reg_write(coef_address(s, e, n), {20'd0, 12'(noise() % 1024) - 12'd512});
    note($sformatf("set %0d loaded: %0d channels marked, SCALE 0x%03h", s, channels.size(), scale));
  endtask

  // A restart placed in cycle c at a phase, whose STATUS read at the ready bound clk_reg can reach from its
  // first falling edge after the restart's request has passed the second rising edge.
  function automatic bit bound_placement(int take, output int c, output real phase);
    longint after_ps;
    int     distance;
    foreach (PLACE_PHASES[k]) begin
      phase = PLACE_PHASES[k];
      distance = take_distance(phase);
      c = take - distance;
      if (distance < 0 || c <= cyc || reach_periods(c, phase) < 0)
        continue;
      after_ps = place_ps(c, phase) + 3 * REG_PERIOD_PS;
      foreach (PLACE_PHASES[m])
        if (take_distance(PLACE_PHASES[m]) > 0 &&
            reach_from(after_ps, take + 262 - take_distance(PLACE_PHASES[m]), PLACE_PHASES[m]) >= 0)
          return 1;
    end
    return 0;
  endfunction

  task automatic test_marker_after_restart();
    int channels [$];
    int take;
    int request;
    real phase;
    int due;
    logic [31:0] data;

    power_on();

    // set 0: E1 bin 0, E2 8 to 10 and 14, E3 28 to 31, 36 and 37 (18 samples a round); set 1: E3 24 to 41
    channels = '{0, 8, 9, 10, 14, 28, 29, 30, 31, 36, 37};
    load_set(0, channels);
    channels.delete();
    for (int ch = 24; ch < CHANNELS; ch++)
      channels.push_back(ch);
    load_set(1, channels);
    expect_read(ADDR_DENSITY, 32'd18, "DENSITY of set 0");
    expect_read(ADDR_DENSITY + 12'd1, 32'd18, "DENSITY of set 1");
    wait_ready();
    expect_read(ADDR_STATUS, STATUS_READY, "STATUS before the restart");

    // restart taken in cycle take, the stream from the next cycle
    take = cyc + 30;
    while (!bound_placement(take, request, phase)) begin
      take++;
      if (take > cyc + PLACE_SEARCH) begin
        fail("bench: no restart leaves the STATUS read at the ready bound within reach");
        finish();
      end
    end
    plan_at(request, phase, "the restart");
    stream_first = take + 1;
    stream_on = 1;
    quiet_from = take + 3;

    // the first marker at or after the ready bound aligns
    align_cycle = stream_first + 72 * ((take + 262 - stream_first + 71) / 72);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (plan_entry[0][ch][5]) begin
        due = align_cycle + 6 * newest(ch, 0) + LATENCY[ch];
        if (due < first_due) begin
          first_due = due;
          first_channel = ch;
          first_index = plan_entry[0][ch][4:0];
        end
      end
    end
    note($sformatf("restart to be taken in cycle %0d, alignment expected in cycle %0d, first carrier in cycle %0d",
                   take, align_cycle, first_due));

    // The STATUS read at the ready bound is planned once the restart's request has reached the second rising
    // clk_reg edge, so that clk_reg can be steered through the rest of the restart's handshake.
    fork
      placed_access(1, ADDR_COMMAND, 32'h4, take, "the restart", data);
      begin
        @(request_raised);
        repeat (3)
          @(posedge clk_reg);
        plan(take + 262, "the STATUS read at the ready bound");
      end
    join

    // ready by the bound, neither flag nor alignment from the early marker
    placed_access(0, ADDR_STATUS, 0, take + 262, "the STATUS read at the ready bound", data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS 0x%02h in cycle %0d after the restart, expected 0x%02h (ready)", data, 262,
                     STATUS_READY));
    expect_read(ADDR_FLAGS, 32'h0, "FLAGS after the marker that followed the restart");
    wait_cycle(align_cycle + 2);
    expect_read(ADDR_STATUS, STATUS_RUNNING, "STATUS after the alignment");

    // carriers of both instances compared from the alignment on
    wait_cycle(align_cycle + 2100);
    expect_read(ADDR_FLAGS, 32'h0, "FLAGS at the end");
    note($sformatf("%0d carrier samples in %0d cycles from the alignment, car_* differ in %0d cycles", carriers,
                   cyc - align_cycle, car_differences));
    if (carriers < 100)
      fail($sformatf("only %0d carrier samples in %0d cycles from the alignment", carriers, cyc - align_cycle));
    if (car_differences > 0)
      fail($sformatf("car_* of the two instances differ in %0d cycles", car_differences));
  endtask

  // test 2: COEF writes taken around a BIST window, each followed by a one-cycle core reset
  localparam int WINDOW = 7;
  localparam int EARLY_READ = 8;

  logic [47:0] coef_model [12][256];
  realtime     reset_time;

  // bist_en high from t0 to t1 and again from second on, rst_core_n low for one period from cycle take + 1.
  // The second window opens as soon as the reset allows, because the write, cut before its acknowledge is
  // captured, runs again after the reset and would be carried out while bist_en is low.
  task automatic episode_pins(input int t0, input int t1, input int take, input int second, input int sel,
                              input int word, output logic [47:0] early);
    for (int c = t0; c <= second; c++) begin
      at_cycle(c, RESET_PHASE * core_period, "rst_core_n");
      if (c == take + 1) begin
        rst_core_n = 0;
        reset_time = $realtime;
      end
      if (c == take + 2)
        rst_core_n = 1;
      #(BIST_DELAY - RESET_PHASE * core_period);
      bist_en = c <= t1 || c >= second;
    end

    // BIST starts again once the core has left reset through its synchronizer
    wait_cycle(take + EARLY_READ - 1);
    bist_read(sel, word, early);
  endtask

  task automatic test_coef_write_reset();
    int e;
    int s;
    int n;
    int d;
    int sel;
    int word;
    int field;
    int take;
    int t0;
    int t1;
    int second;
    bit repeated;
    real ack_delay;
    int offsets [$];
    logic [11:0] known;
    logic [11:0] fresh;
    logic [47:0] early;
    logic [47:0] late;
    logic [31:0] data;
    string what;

    if (RESET_PHASE * core_period >= BIST_DELAY) begin
      fail("bench: the reset point must come before the bist_* point");
      finish();
    end
    power_on();

    // every coefficient word of both sets through the BIST port
    bist_mode(1);
    for (int m = 6; m < 12; m++) begin
      for (int w = 0; w < (m < 8 ? 18 : 6); w++) begin
        coef_model[m][w] = wide_noise();
        bist_drive(cyc + 1, 1, 0, m, w, coef_model[m][w]);
      end
    end
    bist_drive(cyc + 1, 0, 0, 0, 0, 0);
    bist_mode(0);
    wait_cycle(cyc + 8);

    // takes from t0 to t1 + 2
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, WINDOW + 1};

    foreach (offsets[k]) begin
      d = offsets[k];
      e = k % 3;
      s = k / 3 % 2;
      n = noise() % taps(e);
      sel = coef_select(s, e);
      word = coef_word(e, n);
      field = coef_field(e, n);
      known = 12'(noise());
      fresh = 12'(noise());
      if (fresh == known)
        fresh = ~known;

      // known value through the register port, while stopped
      reg_write(coef_address(s, e, n), {20'd0, known});
      coef_model[sel][word][12 * field +: 12] = known;

      // write taken in cycle take, bist_en first high in t0 = take - d, last high in t1
      take = reachable_take(cyc + 40);
      t0 = take - d;
      t1 = t0 + WINDOW - 1;
      second = take + 2 > t1 + 2 ? take + 2 : t1 + 2;
      what = $sformatf("COEF write to E%0d set %0d tap %0d with its take in t0 + %0d", e + 1, s, n, d);
      note($sformatf("%s (cycle %0d), reset in cycle %0d, bist_en high %0d to %0d and from %0d", what, take,
                     take + 1, t0, t1, second));
      fork
        placed_access(1, coef_address(s, e, n), {20'd0, fresh}, take, what, data);
        episode_pins(t0, t1, take, second, sel, word, early);
      join

      // only the take two cycles after the window is carried out, and it reaches the macro despite the reset
      if (take > t1 + 1)
        coef_model[sel][word][12 * field +: 12] = fresh;
      bist_read(sel, word, late);
      bist_mode(0);
      if (early !== coef_model[sel][word])
        fail($sformatf("%s: the word read through the BIST port after the reset is 0x%012h, expected 0x%012h (known 0x%03h, written 0x%03h)",
                       what, early, coef_model[sel][word], known, fresh));
      if (late !== coef_model[sel][word])
        fail($sformatf("%s: the word read through the BIST port after the access ended is 0x%012h, expected 0x%012h (known 0x%03h, written 0x%03h)",
                       what, late, coef_model[sel][word], known, fresh));

      // A write cut before its acknowledge was captured runs again after the reset, inside the second window,
      // and is refused there. Its acknowledge then comes more than three clk_reg periods after the reset.
      ack_delay = ack_rise_time - reset_time;
      repeated = ack_delay > 3.0 * REG_PERIOD_PS / 1000.0;
      reg_read(ADDR_FLAGS, data);
      if (data !== {31'd0, repeated})
        fail($sformatf("%s: FLAGS 0x%02h, expected 0x%02h with reg_ack %0.1f ns after the reset", what, data,
                       repeated, ack_delay));
      reg_write(ADDR_FLAGS, 32'h3F);
      note($sformatf("word 0x%012h read back, reg_ack %0.1f ns after the reset, FLAGS 0x%02h", late, ack_delay,
                     data));
    end

    // no other word disturbed
    bist_mode(1);
    for (int m = 6; m < 12; m++) begin
      for (int w = 0; w < (m < 8 ? 18 : 6); w++) begin
        bist_read(m, w, late);
        if (late !== coef_model[m][w])
          fail($sformatf("macro %0d word %0d reads 0x%012h at the end, expected 0x%012h", m, w, late,
                         coef_model[m][w]));
      end
    end
    bist_mode(0);
  endtask

  // test 3: BIST entered while running, once in every cycle of the round
  localparam int ROUND = 72;
  localparam int ENTRY_ROUNDS = 2;
  localparam int SCHEDULE_SPAN = 8 * ROUND;

  localparam logic [31:0] STATUS_BIST = 32'h60;
  localparam logic [31:0] STATUS_HALTED = 32'h40;

  // carrier index due in each cycle counted from an alignment, for the plan of set 0
  logic [4:0] due_index [int];

  function automatic void build_schedule();
    int due;
    due_index.delete();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!plan_entry[0][ch][5])
        continue;
      for (int i = 0; 6 * newest(ch, i) + LATENCY[ch] < SCHEDULE_SPAN; i++) begin
        due = 6 * newest(ch, i) + LATENCY[ch];
        if (due_index.exists(due)) begin
          fail($sformatf("bench: output %0d of channel %0d falls in cycle %0d beside another carrier", i, ch, due));
          finish();
        end
        due_index[due] = plan_entry[0][ch][4:0];
      end
    end
  endfunction

  function automatic int dues_before(int span);
    int count;
    count = 0;
    foreach (due_index[due])
      if (due < span)
        count++;
    return count;
  endfunction

  // The dut's car_* follow the schedule from entry_align up to entry_t0, are free in t0 and t0 + 1, and
  // car_valid is low from idle_from up to idle_to.
  bit    entry_watch = 0;
  int    entry_align = 32'h7FFF_FFFF;
  int    entry_t0 = 32'h7FFF_FFFF;
  int    entry_carriers;
  int    idle_from = 32'h7FFF_FFFF;
  int    idle_to = 32'h7FFF_FFFF;
  string idle_what;
  int    schedule_errors = 0;
  int    idle_errors = 0;
  int    zero_errors = 0;

  always @(negedge clk_core) begin : watch_entry
    bit         due;
    logic [4:0] index;
    if (entry_watch) begin
      if (cyc >= entry_align && cyc < entry_t0) begin
        due = due_index.exists(cyc - entry_align);
        index = due ? due_index[cyc - entry_align] : 5'd0;
        if (car_valid[0] !== due || car_index[0] !== index) begin
          schedule_errors++;
          if (schedule_errors <= REPORT_LIMIT)
            fail($sformatf("car_valid %b index %0d %0d cycles after the alignment, expected valid %b index %0d",
                           car_valid[0], car_index[0], cyc - entry_align, due, index));
        end
        if (car_valid[0] === 1'b1)
          entry_carriers++;
      end
      if (cyc >= idle_from && cyc < idle_to && car_valid[0] !== 1'b0) begin
        idle_errors++;
        if (idle_errors <= REPORT_LIMIT)
          fail($sformatf("car_valid %b in cycle %0d, %s", car_valid[0], cyc, idle_what));
      end
      if (car_valid[0] === 1'b0 && {car_i[0], car_q[0], car_index[0]} !== 21'd0) begin
        zero_errors++;
        if (zero_errors <= REPORT_LIMIT)
          fail($sformatf("car_valid low with car_i %h car_q %h car_index %h", car_i[0], car_q[0], car_index[0]));
      end
    end
  end

  task automatic test_bist_entry_running();
    int channels [$];
    int align;
    int t0;
    int expected;
    logic [31:0] data;
    string episode;

    power_on();
    same_frames = 1;
    entry_watch = 1;
    idle_from = cyc;
    idle_what = "before the first alignment";

    // set 0 of the first test, 18 samples a round
    channels = '{0, 8, 9, 10, 14, 28, 29, 30, 31, 36, 37};
    load_set(0, channels);
    expect_read(ADDR_DENSITY, 32'd18, "DENSITY of set 0");
    build_schedule();
    wait_ready();

    for (int offset = 0; offset < ROUND; offset++) begin
      episode = $sformatf("entry at offset %0d", offset);

      // the first marker of a new stream aligns
      @(negedge clk_core);
      align = cyc + 4;
      entry_align = align;
      entry_t0 = 32'h7FFF_FFFF;
      entry_carriers = 0;
      idle_to = align;
      stream_first = align;
      stream_on = 1;
      wait_cycle(align + 2);
      expect_read(ADDR_STATUS, STATUS_RUNNING, $sformatf("STATUS after the alignment, %s", episode));
      expect_read(ADDR_FLAGS, 32'h0, $sformatf("FLAGS before the %s", episode));

      // bist_en first high in t0, whole rounds and offset cycles after the alignment
      t0 = align + ENTRY_ROUNDS * ROUND + offset;
      while (t0 < cyc + 2)
        t0 += ROUND;
      if (t0 - align >= SCHEDULE_SPAN) begin
        fail($sformatf("bench: the %s falls beyond the schedule", episode));
        finish();
      end
      expected = dues_before(t0 - align);
      entry_t0 = t0;
      idle_from = t0 + 2;
      idle_to = 32'h7FFF_FFFF;
      idle_what = $sformatf("with bist_en first high in cycle %0d (%s)", t0, episode);
      at_cycle(t0, BIST_DELAY, "bist_en");
      bist_en = 1;

      // STATUS while bist_en is held, and after it falls
      expect_read(ADDR_STATUS, STATUS_BIST, $sformatf("STATUS during BIST, %s", episode));
      bist_mode(0);
      note($sformatf("%s: alignment in cycle %0d, bist_en high %0d to %0d, %0d carrier samples before it",
                     episode, align, t0, cyc - 1, entry_carriers));
      if (entry_carriers != expected)
        fail($sformatf("%0d carrier samples before the %s, expected %0d", entry_carriers, episode, expected));
      expect_read(ADDR_STATUS, STATUS_HALTED, $sformatf("STATUS after BIST, %s", episode));
      expect_read(ADDR_FLAGS, 32'h0, $sformatf("FLAGS after the %s", episode));

      // The stream stops before the restart, so that the first marker of the next one aligns.
      stream_on = 0;
      reg_write(ADDR_COMMAND, 32'h4);
      wait_ready();
      expect_read(ADDR_STATUS, STATUS_READY, $sformatf("STATUS after the restart that follows the %s", episode));
    end
    if (car_differences > 0)
      fail($sformatf("car_* of the two instances differ in %0d cycles", car_differences));
  endtask

  // watchdog
  initial begin
    #3ms;
    fail("bench: the run did not end within 3 ms");
    finish();
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    data_state = data_state ^ 32'(seed * 7919);
    sample_state = sample_state ^ 32'(seed * 104729);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #1;
    $display("clk_core period %0.4f ns, test %s, seed %0d", period_ns, test_name, seed);
    case (test_name)
      "marker_after_restart": test_marker_after_restart();
      "coef_write_reset": test_coef_write_reset();
      "bist_entry_running": test_bist_entry_running();
      default: fail($sformatf("bench: unknown test '%s'", test_name));
    endcase
    finish();
  end

endmodule
