`timescale 1ns / 1ps

module lockstep_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_FLAGS = 12'h003;
  localparam logic [11:0] ADDR_SATURATION = 12'h004;
  localparam logic [11:0] ADDR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_DENSITY = 12'h00A;
  localparam logic [11:0] ADDR_PLAN = 12'h100;
  localparam logic [11:0] ADDR_COEF = 12'h800;

  localparam logic [31:0] ARM = 32'd1;
  localparam logic [31:0] DISARM = 32'd2;
  localparam logic [31:0] RESTART = 32'd4;
  localparam int READY = 4;

  localparam int CHANNELS = 42;
  localparam int MAX_SAMPLES = 4096;
  localparam logic [11:0] SCALE_RESET = 12'hBBB;

  localparam int QUIET = 0;
  localparam int RANDOM = 1;
  localparam int CASE = 2;

  localparam int CONFIG_CASE = 0;
  localparam int CONFIG_ANY = 1;
  localparam int CONFIG_SPARSE = 2;
  localparam int CONFIG_ODD = 3;

  // inputs, shared by both designs
  // The clocks start low without an edge, so that no output is compared before the power-on resets.
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        smp_valid;
  logic        smp_frame;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        clk_reg = 1'b0;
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

  // outputs of revision 4
  logic        reference_car_valid;
  logic [7:0]  reference_car_i;
  logic [7:0]  reference_car_q;
  logic [4:0]  reference_car_index;
  logic        reference_reg_ack;
  logic [31:0] reference_reg_rdata;
  logic [47:0] reference_bist_rdata;
  logic [7:0]  reference_scan_out;

  // outputs of the derivative
  logic        dut_car_valid;
  logic [7:0]  dut_car_i;
  logic [7:0]  dut_car_q;
  logic [4:0]  dut_car_index;
  logic        dut_reg_ack;
  logic [31:0] dut_reg_rdata;
  logic [47:0] dut_bist_rdata;
  logic [7:0]  dut_scan_out;

  rev4_newent_dmx reference (
    .*,
    .car_valid(reference_car_valid),
    .car_i(reference_car_i),
    .car_q(reference_car_q),
    .car_index(reference_car_index),
    .reg_ack(reference_reg_ack),
    .reg_rdata(reference_reg_rdata),
    .bist_rdata(reference_bist_rdata),
    .scan_out(reference_scan_out)
  );

  newent_dmx dut (
    .*,
    .car_valid(dut_car_valid),
    .car_i(dut_car_i),
    .car_q(dut_car_q),
    .car_index(dut_car_index),
    .reg_ack(dut_reg_ack),
    .reg_rdata(dut_reg_rdata),
    .bist_rdata(dut_bist_rdata),
    .scan_out(dut_scan_out)
  );

  // run options
  int     seed;
  real    core_period;
  longint cycle_budget;
  int     case_samples;
  string  case_list;

  // counts
  longint core_cycle;
  longint reg_cycle;
  longint compares;
  longint carrier_samples;
  int     reads;
  int     writes;
  int     cut_accesses;
  int     core_resets;
  int     reg_resets;
  int     first_cycle_accesses;
  int     bist_runs;
  int     bist_accesses;
  int     scan_cycles;
  int     restarts;
  int     arms;
  int     cases_run;
  int     episodes;

  // counts of the episodes that the enables need
  int     running_restarts;
  int     marker_phases [6];
  int     odd_bin_plans;
  longint odd_bin_samples;
  int     bist_edge_runs;
  int     bist_first_accesses;
  int     bist_late_accesses [6];
  int     bist_last_reads;
  int     bist_reentries;
  int     drain_resets [6];
  int     scan_traffic_runs;
  longint scan_traffic_cycles;
  longint bank_compares;
  int     bank_hits [string];

  // register bits seen set in reads, which show what the stimulus reached
  int status_seen [7];
  int flags_seen [6];
  int saturation_seen [3];

  function automatic void tally(input logic [11:0] addr, input logic [31:0] data);
    for (int k = 0; k < 7; k++) begin
      if (addr == ADDR_STATUS && data[k] === 1'b1)
        status_seen[k]++;
      if (addr == ADDR_FLAGS && k < 6 && data[k] === 1'b1)
        flags_seen[k]++;
      if (addr == ADDR_SATURATION && k < 3 && data[k] === 1'b1)
        saturation_seen[k]++;
    end
  endfunction

  function automatic string reached();
    string text;
    text = $sformatf("STATUS swap_pending %0d, armed %0d, active_set %0d, running %0d, ready %0d, bist %0d, halted %0d",
                     status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
                     status_seen[6]);
    text = {text, $sformatf("; FLAGS write_refused %0d, arm_refused %0d, plan_refused %0d, frame_slip %0d",
                            flags_seen[0], flags_seen[1], flags_seen[2], flags_seen[3])};
    text = {text, $sformatf(", sample_missing %0d, sample_extra %0d; SATURATION e1 %0d, e2 %0d, e3 %0d",
                            flags_seen[4], flags_seen[5], saturation_seen[0], saturation_seen[1], saturation_seen[2])};
    return text;
  endfunction

  // random source
  // A generator of its own keeps a seed's stimulus the same in every simulator.
  longint unsigned random_state;

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // clocks
  // Every clk_core edge falls on a multiple of 5 ps, clk_reg edges on 2 mod 5 and reset
  // edges on 1 mod 5, so no two of them meet in one time step and no race decides an outcome.
  int core_half_ps;
  int reg_half_ps;
  int reg_start_ps;

  task automatic run_core_clock();
    forever begin
      #(core_half_ps / 1000.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_start_ps / 1000.0);
    forever begin
      clk_reg = ~clk_reg;
      #(reg_half_ps / 1000.0);
    end
  endtask

  function automatic real edge_offset();
    return real'(5 * random_below(2 * core_half_ps / 5 - 20) + 51) / 1000.0;
  endfunction

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_reg)
    reg_cycle++;

  // comparison
  function automatic string hex(input logic [511:0] value, input int width);
    string text;
    text = "";
    for (int k = (width + 3) / 4 - 1; k >= 0; k--)
      text = {text, $sformatf("%h", value[4 * k +: 4])};
    return $sformatf("%0d'h%s", width, text);
  endfunction

  function automatic string counts();
    string text;
    text = $sformatf("%0d clk_core cycles, %0d clk_reg cycles, %0d compares, %0d carrier samples",
                     core_cycle, reg_cycle, compares, carrier_samples);
    text = {text, $sformatf(", %0d accesses (%0d reads, %0d writes, %0d cut by a reset", reads + writes, reads, writes,
                            cut_accesses)};
    text = {text, $sformatf(", %0d in the first cycle after a reset)", first_cycle_accesses)};
    text = {text, $sformatf(", %0d core resets, %0d register resets, %0d arms, %0d restarts",
                            core_resets, reg_resets, arms, restarts)};
    text = {text, $sformatf(", %0d BIST runs with %0d accesses, %0d scan cycles, %0d cases, %0d episodes",
                            bist_runs, bist_accesses, scan_cycles, cases_run, episodes)};
    text = {text, $sformatf(", %0d restarts while running, first markers at phases 0 to 5: %0d/%0d/%0d/%0d/%0d/%0d",
                            running_restarts, marker_phases[0], marker_phases[1], marker_phases[2],
                            marker_phases[3], marker_phases[4], marker_phases[5])};
    text = {text, $sformatf(", %0d odd-bin plans with %0d carrier samples", odd_bin_plans, odd_bin_samples)};
    text = {text, $sformatf(", %0d BIST runs with accesses in the first cycle and the last six (%0d first",
                            bist_edge_runs, bist_first_accesses)};
    text = {text, $sformatf(", %0d/%0d/%0d/%0d/%0d/%0d at 6 to 1 cycles before bist_en falls, %0d reads in the last",
                            bist_late_accesses[5], bist_late_accesses[4], bist_late_accesses[3],
                            bist_late_accesses[2], bist_late_accesses[1], bist_late_accesses[0], bist_last_reads)};
    text = {text, $sformatf(", %0d rising again in the drain)", bist_reentries)};
    text = {text, $sformatf(", core resets in the BIST drain at 0 to 5 cycles after the fall: %0d/%0d/%0d/%0d/%0d/%0d",
                            drain_resets[0], drain_resets[1], drain_resets[2], drain_resets[3], drain_resets[4],
                            drain_resets[5])};
    text = {text, $sformatf(", %0d scan_en runs in traffic with %0d running cycles, %0d bank compares of %0d banks",
                            scan_traffic_runs, scan_traffic_cycles, bank_compares, bank_hits.num())};
    return text;
  endfunction

  // every episode above must have been reached, and every bank compared at least once
  function automatic string missing();
    string text;
    text = "";
    if (running_restarts == 0)
      text = {text, ", a restart while running"};
    for (int p = 0; p < 6; p++)
      if (marker_phases[p] == 0)
        text = {text, $sformatf(", a first marker at phase %0d", p)};
    if (odd_bin_samples == 0)
      text = {text, ", a carrier sample of an odd bin"};
    if (bist_edge_runs == 0 || bist_last_reads == 0)
      text = {text, ", a BIST read in the last cycle before bist_en falls"};
    if (bist_reentries == 0)
      text = {text, ", bist_en rising again in the drain"};
    for (int k = 0; k < 6; k++)
      if (drain_resets[k] == 0)
        text = {text, $sformatf(", a core reset %0d cycles after bist_en falls", k)};
    if (scan_traffic_cycles == 0)
      text = {text, ", scan_en high while running"};
    foreach (bank_hits[name])
      if (bank_hits[name] == 0)
        text = {text, $sformatf(", a compare of %s", name)};
    return text.len() > 0 ? text.substr(2, text.len() - 1) : "";
  endfunction

  task automatic compare(input string port, input string clock, input longint cycle, input int width,
                         input logic [47:0] expected, input logic [47:0] actual);
    compares++;
    if (expected !== actual) begin
      $display("LOCKSTEP FAIL %s differs in %s cycle %0d (%0.3f ns), seed %0d: revision 4 %s, derivative %s", port,
               clock, cycle, $realtime, seed, hex(expected, width), hex(actual, width));
      $display("after %s", counts());
      $error("lockstep: %s differs", port);
      $finish;
    end
  endtask

  always @(negedge clk_core) begin
    compare("car_valid", "clk_core", core_cycle, 1, reference_car_valid, dut_car_valid);
    compare("car_i", "clk_core", core_cycle, 8, reference_car_i, dut_car_i);
    compare("car_q", "clk_core", core_cycle, 8, reference_car_q, dut_car_q);
    compare("car_index", "clk_core", core_cycle, 5, reference_car_index, dut_car_index);
    compare("bist_rdata", "clk_core", core_cycle, 48, reference_bist_rdata, dut_bist_rdata);
    compare("scan_out", "clk_core", core_cycle, 8, reference_scan_out, dut_scan_out);
    if (reference_car_valid === 1'b1)
      carrier_samples++;
  end

  always @(negedge clk_reg) begin
    compare("reg_ack", "clk_reg", reg_cycle, 1, reference_reg_ack, dut_reg_ack);
    compare("reg_rdata", "clk_reg", reg_cycle, 32, reference_reg_rdata, dut_reg_rdata);
    compare("scan_out", "clk_reg", reg_cycle, 8, reference_scan_out, dut_scan_out);
  end

  // banks
  // A bank is compared only in the cycles in which its reader samples it, as revision 4 gives them,
  // because the derivative may hold a bank that revision 4 reloads in every cycle.
  task automatic compare_bank(input string bank, input int width, input logic [511:0] expected,
                              input logic [511:0] actual);
    bank_compares++;
    bank_hits[bank]++;
    if (expected !== actual) begin
      $display("LOCKSTEP FAIL %s differs in clk_core cycle %0d (%0.3f ns), seed %0d: revision 4 %s, derivative %s",
               bank, core_cycle, $realtime, seed, hex(expected, width), hex(actual, width));
      $display("after %s", counts());
      $error("lockstep: %s differs", bank);
      $finish;
    end
  endtask

`define BANK_COMPARE(bank, when) \
  initial bank_hits[`"bank`"] = 0; \
  always @(negedge clk_core) \
    if ((when) === 1'b1) \
      compare_bank(`"bank`", $bits(reference.bank), 512'(reference.bank), 512'(dut.bank));

`include "bank_compare.svh"

  // revision 4 as observed, for the episode counts
  always @(negedge clk_core) begin
    if (reference.u_capture.align === 1'b1)
      marker_phases[reference.u_capture.slot]++;
    if (reference.restart === 1'b1 && reference.running === 1'b1)
      running_restarts++;
    if (scan_en === 1'b1 && scan_mode === 1'b0 && reference.running === 1'b1)
      scan_traffic_cycles++;
  end

  // case vectors
  logic [31:0] config_words [0:7];
  logic [11:0] coef_words [0:239];
  logic [5:0]  plan_words [0:83];
  logic [16:0] input_words [0:MAX_SAMPLES-1];
  int          sample_count;
  int          flip_point;

  // sample stream
  int stream_mode;
  int stream_slot;
  int stream_sample;
  int frame_samples;
  int stream_faults;
  int stream_level;
  int stream_hold;
  bit marker_now;

  function automatic logic [16:0] random_sample();
    logic [7:0] i;
    logic [7:0] q;
    if (chance(4)) begin
      i = chance(50) ? 8'h7F : 8'h80;
      q = chance(50) ? 8'h7F : 8'h80;
    end else begin
      i = 8'(random_between(-stream_level, stream_level));
      q = 8'(random_between(-stream_level, stream_level));
    end
    return {1'b0, q, i};
  endfunction

  always @(posedge clk_core) begin : drive_samples
    logic [16:0] word;
    #2.9;
    smp_valid = 1'b0;
    smp_frame = chance(3);
    smp_i = 8'(random_word());
    smp_q = 8'(random_word());
    if (marker_now) begin
      smp_valid = 1'b1;
      smp_frame = 1'b1;
      marker_now = 0;
    end else if (stream_mode != QUIET && stream_hold > 0) begin
      stream_hold--;
    end else if (stream_mode != QUIET) begin
      if (stream_slot == 0) begin
        if (stream_mode == CASE && stream_sample < sample_count)
          word = input_words[stream_sample];
        else
          word = random_sample();
        smp_valid = !word[16];
        smp_frame = stream_sample % frame_samples == 0;
        smp_i = word[7:0];
        smp_q = word[15:8];
        if (stream_faults > 0 && chance(stream_faults))
          smp_valid = 1'b0;
        if (stream_faults > 0 && chance(stream_faults))
          smp_frame = ~smp_frame;
        stream_sample++;
      end else if (stream_faults > 0 && chance(stream_faults)) begin
        smp_valid = 1'b1;
      end
      stream_slot = (stream_slot + 1) % 6;
    end
  end

  task automatic core_sync();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic start_stream(input int mode, input int frame, input int faults);
    core_sync();
    stream_mode = mode;
    stream_slot = 0;
    stream_sample = 0;
    stream_hold = 0;
    frame_samples = frame;
    stream_faults = faults;
    stream_level = chance(30) ? 127 : random_between(8, 100);
  endtask

  task automatic wait_samples(input int samples);
    int start;
    start = stream_sample;
    while (stream_mode != QUIET && stream_sample < start + samples)
      @(negedge clk_core);
  endtask

  // south edge: BIST and scan
  bit bist_owned;

  always @(posedge clk_core) begin : drive_south
    #3.3;
    scan_in = 8'(random_word());
    if (!bist_owned) begin
      bist_sel = 4'(random_word());
      bist_addr = 8'(random_word());
      bist_wdata = 48'(random_word());
      bist_wmask = 48'(random_word());
      bist_we = chance(2);
      bist_re = chance(2);
    end
  end

  // register port master
  bit     port_locked;
  int     reg_reset_serial;
  longint access_limit;
  realtime next_request_time;

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input bit at_once,
                        output logic [31:0] rdata, output bit completed);
    int     serial;
    longint start;
    while (port_locked)
      @(port_locked);
    port_locked = 1;
    completed = 0;
    rdata = 'x;

    // A request follows the last one's idle acknowledge in the next cycle, and a request held back
    // by a register reset is raised in the first cycle after it.
    if (rst_reg_n !== 1'b1) begin
      wait (rst_reg_n === 1'b1);
      first_cycle_accesses++;
    end else if (!at_once && $realtime != next_request_time) begin
      @(posedge clk_reg);
      #18;
    end
    serial = reg_reset_serial;
    if (rst_reg_n === 1'b1) begin
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = addr;
      reg_wdata = wdata;
      start = reg_cycle;
      while (!completed && serial == reg_reset_serial) begin
        @(posedge clk_reg);
        if (serial == reg_reset_serial && reference_reg_ack === 1'b1) begin
          rdata = reference_reg_rdata;
          completed = 1;
        end else if (reg_cycle - start > access_limit) begin
          $display("LOCKSTEP STUCK no acknowledge after %0d clk_reg cycles for address 0x%03h", access_limit, addr);
          $error("lockstep: register port stuck");
          $finish;
        end
      end
    end

    // four-phase return to idle
    if (completed) begin
      if (we)
        writes++;
      else
        reads++;
      #18;
      if (serial == reg_reset_serial) begin
        reg_req = 1'b0;
        reg_we = chance(50);
        reg_addr = 12'(random_word());
        reg_wdata = 32'(random_word());
      end
      while (serial == reg_reset_serial && reference_reg_ack !== 1'b0) begin
        @(posedge clk_reg);
        #18;
      end
      next_request_time = $realtime;
    end else begin
      cut_accesses++;
    end
    port_locked = 0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          completed;
    forget_write(addr);
    access(1, addr, data, 0, rdata, completed);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit completed;
    access(0, addr, 32'd0, 0, data, completed);
    if (completed)
      tally(addr, data);
  endtask

  task automatic command(input logic [31:0] value);
    if (value[2])
      restarts++;
    else if (value[0] && !value[1])
      arms++;
    write_register(ADDR_COMMAND, value);
  endtask

  task automatic wait_port_idle();
    while (port_locked)
      @(port_locked);
  endtask

  // mirrors of the sets as written, unknown after any write they do not follow
  logic [5:0]  plan_mirror [2][CHANNELS];
  logic [11:0] scale_mirror [2];
  logic [11:0] coef_mirror [2][120];

  function automatic logic [11:0] coef_address(input int s, input int k);
    if (k < 72)
      return ADDR_COEF + 12'(512 * s + k);
    else if (k < 96)
      return ADDR_COEF + 12'(512 * s + 128 + k - 72);
    else
      return ADDR_COEF + 12'(512 * s + 256 + k - 96);
  endfunction

  function automatic void forget_write(input logic [11:0] addr);
    int offset;
    if (addr == ADDR_SCALE || addr == ADDR_SCALE + 12'd1)
      scale_mirror[addr[0]] = 'x;
    if (addr >= ADDR_PLAN && addr < ADDR_PLAN + 12'h080 && addr[5:0] < CHANNELS)
      plan_mirror[addr[6]][addr[5:0]] = 'x;
    if (addr >= ADDR_COEF && addr[8:7] != 2'd3) begin
      offset = addr[8:7] == 2'd0 ? 0 : addr[8:7] == 2'd1 ? 72 : 96;
      if (addr[6:0] < (addr[8:7] == 2'd0 ? 72 : 24))
        coef_mirror[addr[9]][offset + addr[6:0]] = 'x;
    end
  endfunction

  function automatic void mirror_core_reset();
    for (int s = 0; s < 2; s++) begin
      scale_mirror[s] = SCALE_RESET;
      for (int ch = 0; ch < CHANNELS; ch++)
        plan_mirror[s][ch] = 6'd0;
    end
  endfunction

  function automatic void mirror_bist();
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 120; k++)
        coef_mirror[s][k] = 'x;
  endfunction

  // Sets are loaded only while the schedule is stopped, when every write is carried out.
  task automatic load_set(input int s, input logic [11:0] scale, input logic [5:0] plan [CHANNELS],
                          input logic [11:0] coef [120]);
    if (scale_mirror[s] !== scale) begin
      write_register(ADDR_SCALE + 12'(s), {20'd0, scale});
      scale_mirror[s] = scale;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (plan_mirror[s][ch] !== plan[ch]) begin
        write_register(ADDR_PLAN + 12'(64 * s + ch), {26'd0, plan[ch]});
        plan_mirror[s][ch] = plan[ch];
      end
    for (int k = 0; k < 120; k++)
      if (coef_mirror[s][k] !== coef[k]) begin
        write_register(coef_address(s, k), {20'(random_word()), coef[k]});
        coef_mirror[s][k] = coef[k];
      end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int k = 0; k < 40; k++) begin
      read_register(ADDR_STATUS, status);
      if (status[READY] === 1'b1)
        return;
    end
  endtask

  // random register traffic
  bit traffic_on;
  bit traffic_quiet;

  function automatic logic [31:0] random_command();
    int pick;
    pick = random_below(100);
    if (pick < 45)
      return ARM;
    else if (pick < 70)
      return DISARM;
    else if (pick < 80)
      return ARM | DISARM;
    else if (pick < 85)
      return RESTART | 32'(random_below(4));
    else
      return 32'(random_word()) & ~RESTART;
  endfunction

  function automatic logic [31:0] random_plan_entry();
    return {26'd0, chance(30), 5'(random_word())};
  endfunction

  task automatic random_access();
    int          pick;
    int          s;
    bit          we;
    logic [11:0] addr;
    logic [31:0] data;
    pick = random_below(100);
    s = random_below(2);
    we = chance(50);
    data = 32'(random_word());
    if (pick < 6) begin
      addr = ADDR_ID;
    end else if (pick < 22) begin
      addr = ADDR_STATUS;
    end else if (pick < 32) begin
      addr = ADDR_FLAGS;
    end else if (pick < 42) begin
      addr = ADDR_SATURATION;
    end else if (pick < 50) begin
      addr = ADDR_COMMAND;
      data = random_command();
    end else if (pick < 58) begin
      addr = ADDR_SCALE + 12'(s);
    end else if (pick < 62) begin
      addr = ADDR_DENSITY + 12'(s);
    end else if (pick < 78) begin
      addr = ADDR_PLAN + 12'(64 * s + random_below(chance(90) ? CHANNELS : 64));
      data = random_plan_entry();
    end else if (pick < 92) begin
      addr = ADDR_COEF + 12'(512 * s + 128 * random_below(4) + random_below(chance(80) ? 24 : 128));
    end else begin
      addr = 12'(random_word());
      if (addr == ADDR_COMMAND)
        data &= ~RESTART;
    end
    if (traffic_quiet && !(addr == ADDR_FLAGS || addr == ADDR_SATURATION))
      we = 0;
    if (we) begin
      if (addr == ADDR_COMMAND)
        command(data);
      else
        write_register(addr, data);
    end else begin
      read_register(addr, data);
    end
  endtask

  task automatic run_traffic();
    forever begin
      wait (traffic_on);
      random_access();
      if (chance(30))
        wait_cycles(random_between(1, 60));
    end
  endtask

  task automatic traffic(input bit on, input bit quiet);
    traffic_quiet = quiet;
    traffic_on = on;
    if (!on)
      wait_port_idle();
  endtask

  // resets
  task automatic first_cycle_access();
    logic [31:0] data;
    logic [11:0] addr;
    bit          we;
    bit          completed;
    if (port_locked)
      return;
    first_cycle_accesses++;
    addr = chance(50) ? ADDR_SCALE + 12'(random_below(2)) : chance(50) ? ADDR_STATUS : 12'(random_below(16));
    if (addr == ADDR_COMMAND)
      addr = ADDR_SATURATION;
    we = chance(50);
    if (we)
      forget_write(addr);
    access(we, addr, 32'(random_word()), 1, data, completed);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(edge_offset());
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(input int cycles);
    rst_core_n = 1'b0;
    core_resets++;
    mirror_core_reset();
    repeat (cycles - 1)
      @(posedge clk_core);
    @(posedge clk_core);
    #(edge_offset());
    rst_core_n = 1'b1;
    if (chance(30))
      marker_now = 1;
    fork
      first_cycle_access();
    join_none
  endtask

  task automatic reg_reset(input int reg_cycles);
    int cycles;
    cycles = int'($ceil(reg_cycles * 2.0 * reg_half_ps / (2.0 * core_half_ps)));
    @(posedge clk_core);
    #(edge_offset());
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_reset_serial++;
    reg_resets++;
    repeat (cycles)
      @(posedge clk_core);
    #(edge_offset());
    rst_reg_n = 1'b1;
    fork
      first_cycle_access();
    join_none
  endtask

  // BIST
  // A run with edges gives an access in the first cycle after bist_en rises and in each of the last six
  // before it falls, and reads in that tail mostly words that the run wrote, so that the drain carries data.
  // A drain reset at k asserts rst_core_n in the k-th cycle after the first with bist_en low.
  int         bist_pool [16];
  logic [3:0] bist_written_sel [$];
  logic [7:0] bist_written_addr [$];

  task automatic bist_access(input bit forced, input bit tail);
    int pick;
    bist_we = 1'b0;
    bist_re = 1'b0;
    if (!forced && !chance(80))
      return;
    bist_we = chance(tail ? 30 : 50);
    bist_re = chance(60);
    if (forced && !bist_we)
      bist_re = 1'b1;
    bist_sel = chance(90) ? 4'(random_below(12)) : 4'(random_between(12, 15));
    bist_addr = 8'(bist_pool[random_below(16)]);
    if (tail && bist_re && !bist_we && bist_written_sel.size() > 0 && chance(80)) begin
      pick = random_below(bist_written_sel.size());
      bist_sel = bist_written_sel[pick];
      bist_addr = bist_written_addr[pick];
    end
    bist_wdata = 48'(random_word());
    bist_wmask = chance(60) ? '1 : 48'(random_word());
    if (bist_we && bist_sel < 4'd12) begin
      bist_written_sel.push_back(bist_sel);
      bist_written_addr.push_back(bist_addr);
    end
    bist_accesses++;
  endtask

  task automatic bist_run(input int accesses, input bit edges, input int drain_reset);
    @(posedge clk_core);
    #3.35;
    bist_owned = 1;
    bist_en = 1'b1;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_runs++;
    for (int k = 0; k < 16; k++)
      bist_pool[k] = random_below(256);
    bist_written_sel.delete();
    bist_written_addr.delete();
    if (edges && accesses < 8)
      accesses = 8;
    for (int k = 0; k < accesses; k++) begin
      @(posedge clk_core);
      #3.35;
      if (edges && k == 0) begin
        bist_access(1, 0);
        bist_first_accesses++;
      end else if (edges && k >= accesses - 6) begin
        bist_access(1, 1);
        bist_late_accesses[accesses - 1 - k]++;
        if (k == accesses - 1 && bist_re && !bist_we)
          bist_last_reads++;
      end else begin
        bist_access(0, 0);
      end
    end
    if (!edges) begin
      @(posedge clk_core);
      #3.35;
      bist_we = 1'b0;
      bist_re = 1'b0;
      repeat (8)
        @(posedge clk_core);
    end else begin
      @(posedge clk_core);
      bist_edge_runs++;
    end
    #3.35;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_en = 1'b0;
    bist_owned = 0;
    mirror_bist();

    if (drain_reset == 0) begin
      #(real'(5 * random_below((2 * core_half_ps - 3450) / 5) + 1) / 1000.0);
    end else if (drain_reset > 0) begin
      repeat (drain_reset)
        @(posedge clk_core);
      #(edge_offset());
    end
    if (drain_reset >= 0) begin
      drain_resets[drain_reset]++;
      core_reset_now(random_between(1, 20));
    end
  endtask

  // scan
  bit scan_hold_long;

  task automatic scan_segment(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      core_sync();
      if (chance(8))
        scan_en = ~scan_en;
      if (chance(4))
        scan_mode = ~scan_mode;
      scan_cycles++;
    end
    core_sync();
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  // scan_en alone, in runs of one to about forty cycles, while scan_mode stays low
  task automatic scan_enable_segment(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      core_sync();
      if (scan_en)
        scan_en = !chance(scan_hold_long ? 3 : 30);
      else if (chance(6)) begin
        scan_en = 1'b1;
        scan_hold_long = chance(40);
      end
      scan_cycles++;
    end
    core_sync();
    scan_en = 1'b0;
  endtask

  // register map
  task automatic sweep_map();
    logic [31:0] data;
    logic [11:0] addr;
    for (int a = 0; a < 16 + 128; a++) begin
      addr = a < 16 ? 12'(a) : ADDR_PLAN + 12'(a - 16);
      read_register(addr, data);
      data = addr >= ADDR_PLAN ? random_plan_entry() : 32'(random_word());
      if (addr == ADDR_COMMAND)
        command(data & ~RESTART);
      else
        write_register(addr, data);
      read_register(addr, data);
    end
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 120; k++)
        write_register(coef_address(s, k), 32'(random_word()));
    for (int k = 0; k < 24; k++) begin
      read_register(ADDR_COEF + 12'(random_below(2048)), data);
      read_register(12'(random_word()), data);
    end
  endtask

  // random configuration, loaded while stopped
  // An odd-bin plan marks bin 1 of E2 and E3 channels only, which the serializer takes three cycles
  // after bin 0, so that every carrier sample at car_* comes from a held bin 1.
  task automatic random_configuration(input int kind);
    logic [5:0]  plan [CHANNELS];
    logic [11:0] coef [120];
    int          density;
    int          limit;
    int          ch;
    for (int s = 0; s < 2; s++) begin
      limit = kind == CONFIG_ANY && chance(20) ? random_between(19, 40) : 18;
      density = 0;
      for (int k = 0; k < CHANNELS; k++)
        plan[k] = 6'd0;
      for (int k = 0; k < (kind == CONFIG_ODD ? 24 : 12); k++) begin
        ch = kind == CONFIG_ODD ? 7 + 2 * random_below(18) : random_below(CHANNELS);
        if (plan[ch][5] == 1'b0 && density + (ch < 6 ? 4 : ch < 18 ? 2 : 1) <= limit) begin
          plan[ch] = {1'b1, 5'(random_word())};
          density += ch < 6 ? 4 : ch < 18 ? 2 : 1;
        end
      end
      for (int k = 0; k < 120; k++) begin
        coef[k] = coef_mirror[s][k];
        if (coef[k] === 'x || chance(10))
          coef[k] = 12'(random_word() >> random_between(1, 6));
      end
      load_set(s, chance(70) ? 12'(random_word()) : 12'hBBB, plan, coef);
    end
  endtask

  // the schedule is stopped by a restart, after which both sets may be written
  task automatic stop_and_configure(input int kind);
    logic [5:0]  plan [CHANNELS];
    logic [11:0] coef [120];
    traffic(0, 0);
    stream_mode = QUIET;
    command(RESTART);
    if (kind == CONFIG_CASE) begin
      for (int s = 0; s < 2; s++) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          plan[ch] = plan_words[CHANNELS * s + ch];
        for (int k = 0; k < 120; k++)
          coef[k] = coef_words[120 * s + k];
        load_set(s, config_words[s][11:0], plan, coef);
      end
    end else begin
      random_configuration(kind);
    end
    wait_ready();
  endtask

  // cases
  string cases [$];

  task automatic read_case_list();
    int    file;
    string line;
    file = $fopen(case_list, "r");
    if (file == 0) begin
      $display("LOCKSTEP STUCK case list %s cannot be read", case_list);
      $error("lockstep: no case list");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0)
        cases.push_back(line);
    end
    $fclose(file);
  endtask

  task automatic run_case(input string path);
    int driven;
    for (int k = 0; k < 8; k++)
      config_words[k] = 32'hDEAD_BEEF;
    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/coef.hex"}, coef_words);
    $readmemh({path, "/plan.hex"}, plan_words);
    $readmemh({path, "/input.hex"}, input_words);
    if (config_words[7] !== 32'd0 || $isunknown(config_words[2]) || config_words[2] > MAX_SAMPLES) begin
      $display("LOCKSTEP STUCK case %s cannot be read", path);
      $error("lockstep: case not read");
      $finish;
    end
    sample_count = config_words[2];
    flip_point = config_words[3] == 32'hFFFF_FFFF ? -1 : int'(config_words[3]);
    driven = case_samples > 0 && case_samples < sample_count ? case_samples : sample_count;
    stop_and_configure(CONFIG_CASE);
    start_stream(CASE, flip_point > 0 ? flip_point : 1200, 0);
    traffic(1, 1);

    // a swap armed ahead of the case's flip point, and one disturbance in some cases
    if (flip_point > 0 && driven > flip_point) begin
      wait_samples(flip_point / 2);
      command(ARM);
    end
    if (chance(30)) begin
      wait_samples(random_below(driven / 2));
      disturbance();
    end
    wait_samples(driven - stream_sample);
    traffic(0, 0);
    wait_cycles(80);
    cases_run++;
    $display("case %s: %0d of %0d samples, flip point %0d, at clk_core cycle %0d", path, driven, sample_count,
             flip_point, core_cycle);
  endtask

  // episodes
  task automatic disturbance();
    int pick;
    pick = random_below(6);
    case (pick)
      0: core_reset(random_between(1, 40));
      1: reg_reset(random_between(1, 6));
      2: command(RESTART);
      3: begin
        bist_run(random_between(20, 200), chance(50), -1);
        command(RESTART);
      end
      4: scan_segment(random_between(20, 200));
      default: stream_hold = random_between(1, 11);
    endcase
  endtask

  task automatic episode_reconfigure();
    stop_and_configure(CONFIG_ANY);
    start_stream(RANDOM, 12 * random_between(1, 10), chance(40) ? random_between(1, 4) : 0);
    traffic(1, chance(50));
    wait_cycles(random_between(600, 3000));
  endtask

  task automatic episode_burst();
    traffic(0, 0);
    repeat (random_between(10, 40))
      random_access();
  endtask

  task automatic episode_swap();
    logic [31:0] status;
    traffic(0, 0);
    command(ARM);
    if (chance(30))
      write_register(ADDR_PLAN + 12'(64 * random_below(2) + random_below(CHANNELS)), random_plan_entry());
    if (chance(20))
      command(ARM);
    if (chance(25))
      command(chance(70) ? DISARM : ARM | DISARM);
    traffic(1, 1);
    wait_cycles(random_between(100, 6 * frame_samples + 200));
    traffic(0, 0);
    read_register(ADDR_STATUS, status);
    if (chance(30))
      write_register(coef_address(random_below(2), random_below(120)), 32'(random_word()));
  endtask

  task automatic episode_core_reset();
    bit mid_traffic;
    int cycles;
    mid_traffic = chance(60);
    traffic(mid_traffic, chance(50));
    wait_cycles(random_between(0, 200));
    cycles = chance(30) ? 1 : chance(70) ? random_between(2, 40) : random_between(41, 400);
    core_reset(cycles);
    wait_cycles(random_between(300, 1500));
    traffic(0, 0);
  endtask

  task automatic episode_reg_reset();
    bit mid_traffic;
    mid_traffic = chance(60);
    traffic(mid_traffic, chance(50));
    wait_cycles(random_between(0, 200));
    reg_reset(chance(40) ? 1 : random_between(2, 12));
    wait_cycles(random_between(100, 800));
    traffic(0, 0);
  endtask

  task automatic episode_bist();
    bit cut;
    bit edges;
    traffic(chance(50), 0);
    if (chance(50))
      command(ARM);
    cut = chance(20);
    edges = chance(60);
    fork
      bist_run(random_between(30, 400), edges, edges && !cut && chance(30) ? random_below(6) : -1);
      begin
        if (chance(30)) begin
          wait_cycles(random_between(2, 40));
          command(RESTART);
        end
      end
      begin
        if (cut) begin
          wait_cycles(random_between(5, 30));
          core_reset(random_between(1, 20));
        end
      end
    join
    traffic(0, 0);
    if (!cut || chance(50)) begin
      if (chance(30))
        random_configuration(CONFIG_ANY);
      command(RESTART);
    end
  endtask

  task automatic episode_scan();
    traffic(chance(50), 0);
    fork
      scan_segment(random_between(50, 600));
      begin
        if (chance(30)) begin
          wait_cycles(random_between(5, 40));
          if (chance(50))
            core_reset(random_between(1, 10));
          else
            reg_reset(random_between(1, 3));
        end
      end
    join
    traffic(0, 0);
  endtask

  task automatic episode_framing();
    stream_faults = chance(50) ? random_between(1, 6) : 0;
    stream_hold = random_between(1, 17);
    traffic(1, 1);
    wait_cycles(random_between(200, 1500));
    if (chance(60))
      command(RESTART);
    wait_cycles(random_between(200, 1500));
    traffic(0, 0);
  endtask

  task automatic episode_idle();
    traffic(1, chance(70));
    wait_cycles(random_between(500, 3000));
    traffic(0, 0);
  endtask

  // The marker goes to smp_* in the cycle after the stream starts and aligns in the cycle after that,
  // so the stream starts where revision 4's sample slot is two short of the phase wanted.
  task automatic align_at_phase(input int phase, input int frame);
    int waited;
    stream_mode = QUIET;
    core_sync();
    waited = 0;
    while (reference.u_capture.ready !== 1'b1 && waited < 4000) begin
      core_sync();
      waited++;
    end
    while ((int'(reference.u_capture.slot) + 2) % 6 != phase)
      core_sync();
    stream_slot = 0;
    stream_sample = 0;
    stream_hold = 0;
    frame_samples = frame;
    stream_faults = 0;
    stream_level = chance(30) ? 127 : random_between(8, 100);
    stream_mode = RANDOM;
    waited = 0;
    while (reference.running !== 1'b1 && waited < 6 * frame + 12) begin
      core_sync();
      waited++;
    end
  endtask

  task automatic ensure_running(input int kind);
    if (reference.running === 1'b1)
      return;
    stop_and_configure(kind);
    traffic(1, 1);
    align_at_phase(random_below(6), 12 * random_between(1, 10));
  endtask

  task automatic episode_first_marker(input int phase);
    traffic(0, 0);
    if (chance(25))
      core_reset(random_between(1, 40));
    stop_and_configure(chance(30) ? CONFIG_ODD : CONFIG_SPARSE);
    traffic(1, 1);
    align_at_phase(phase, 12 * random_between(1, 10));
    traffic(1, chance(50));
    wait_cycles(random_between(300, 2000));
    traffic(0, 0);
  endtask

  task automatic episode_restart_in_traffic();
    ensure_running(CONFIG_SPARSE);
    traffic(1, chance(50));
    wait_cycles(random_between(100, 1500));
    command(RESTART);
    wait_cycles(random_between(300, 1500));
    traffic(0, 0);
  endtask

  task automatic episode_odd_bins();
    longint carriers_before;
    stop_and_configure(CONFIG_ODD);
    traffic(1, 1);
    align_at_phase(random_below(6), 12 * random_between(1, 10));
    carriers_before = carrier_samples;
    wait_cycles(random_between(1000, 4000));
    traffic(0, 0);
    odd_bin_plans++;
    odd_bin_samples += carrier_samples - carriers_before;
  endtask

  // Without a drain reset, bist_en may rise again one to five cycles after it fell, while the last reads
  // are still on their way to bist_rdata.
  task automatic episode_bist_edges(input int drain_reset, input bit rise_again);
    if (chance(50))
      ensure_running(chance(50) ? CONFIG_ODD : CONFIG_SPARSE);
    traffic(chance(50), 0);
    bist_run(random_between(8, 120), 1, drain_reset);
    if (drain_reset < 0 && rise_again) begin
      repeat (random_between(1, 5) - 1)
        @(posedge clk_core);
      bist_reentries++;
      bist_run(random_between(8, 60), 1, -1);
    end
    traffic(0, 0);
    if (chance(30))
      random_configuration(CONFIG_ANY);
    command(RESTART);
  endtask

  task automatic episode_scan_in_traffic();
    ensure_running(chance(50) ? CONFIG_ODD : CONFIG_SPARSE);
    traffic(1, chance(50));
    scan_traffic_runs++;
    scan_enable_segment(random_between(200, 2000));
    traffic(0, 0);
  endtask

  // Every episode that the enables need runs once in a shuffled order before the random mix: each phase
  // of the first marker, a drain reset at each of the six cycles, and one each of the others.
  task automatic run_required();
    int order [16];
    int other;
    int held;
    for (int k = 0; k < 16; k++)
      order[k] = k;
    for (int k = 15; k > 0; k--) begin
      other = random_below(k + 1);
      held = order[k];
      order[k] = order[other];
      order[other] = held;
    end
    foreach (order[k]) begin
      episodes++;
      if (order[k] < 6)
        episode_first_marker(order[k]);
      else if (order[k] < 12)
        episode_bist_edges(order[k] - 6, 0);
      else if (order[k] == 12)
        episode_bist_edges(-1, 1);
      else if (order[k] == 13)
        episode_restart_in_traffic();
      else if (order[k] == 14)
        episode_odd_bins();
      else
        episode_scan_in_traffic();
    end
  endtask

  task automatic run_episodes();
    int pick;
    while (core_cycle < cycle_budget) begin
      pick = random_below(100);
      episodes++;
      if (pick < 10)
        episode_reconfigure();
      else if (pick < 22)
        episode_burst();
      else if (pick < 34)
        episode_swap();
      else if (pick < 44)
        episode_core_reset();
      else if (pick < 52)
        episode_reg_reset();
      else if (pick < 60)
        episode_bist();
      else if (pick < 64)
        episode_scan();
      else if (pick < 70)
        episode_framing();
      else if (pick < 76)
        episode_first_marker(random_below(6));
      else if (pick < 82)
        episode_restart_in_traffic();
      else if (pick < 86)
        episode_odd_bins();
      else if (pick < 90)
        episode_bist_edges(chance(40) ? random_below(6) : -1, chance(40));
      else if (pick < 95)
        episode_scan_in_traffic();
      else
        episode_idle();
    end
  endtask

  // run
  initial begin : main
    logic [31:0] data;
    int          drift_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = 7.2727;
    void'($value$plusargs("period_ns=%f", core_period));
    cycle_budget = 12000000;
    void'($value$plusargs("cycles=%d", cycle_budget));
    case_samples = 0;
    void'($value$plusargs("case_samples=%d", case_samples));
    case_list = "";
    void'($value$plusargs("case_list=%s", case_list));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (8)
      void'(random_word());

    // clk_reg drifts against clk_core by 10 to 60 ps a period
    core_half_ps = 5 * int'(core_period * 100.0);
    drift_ps = 10 * random_between(1, 6) * (chance(50) ? 1 : -1);
    reg_half_ps = 20000 + drift_ps / 2;
    reg_start_ps = 5 * random_below(8000) + 2;
    access_limit = 4000;
    $display("lockstep seed %0d: clk_core %0.3f ns, clk_reg %0.3f ns", seed, 2 * core_half_ps / 1000.0,
             2 * reg_half_ps / 1000.0);

    // power on
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_i = 8'd0;
    smp_q = 8'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    bist_en = 1'b0;
    bist_sel = 4'd0;
    bist_addr = 8'd0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_wdata = 48'd0;
    bist_wmask = 48'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    stream_mode = QUIET;
    frame_samples = 12;
    stream_level = 100;
    mirror_core_reset();
    mirror_bist();
    fork
      run_core_clock();
      run_reg_clock();
      run_traffic();
    join_none
    #1.001;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (64)
      @(posedge clk_core);
    #(edge_offset());
    if (chance(50)) begin
      rst_core_n = 1'b1;
      wait_cycles(random_between(1, 30));
      #(edge_offset());
      rst_reg_n = 1'b1;
    end else begin
      rst_reg_n = 1'b1;
      wait_cycles(random_between(1, 30));
      #(edge_offset());
      rst_core_n = 1'b1;
    end
    read_register(ADDR_ID, data);
    $display("ID 0x%08h", data);

    sweep_map();
    $display("register map swept at clk_core cycle %0d", core_cycle);

    read_case_list();
    for (int k = cases.size() - 1; k > 0; k--) begin
      int    other;
      string held;
      other = random_below(k + 1);
      held = cases[k];
      cases[k] = cases[other];
      cases[other] = held;
    end
    foreach (cases[k])
      run_case(cases[k]);

    run_required();
    $display("required episodes run by clk_core cycle %0d", core_cycle);
    run_episodes();

    // drain
    traffic(0, 0);
    for (int a = 0; a < 16; a++)
      read_register(12'(a), data);
    stream_mode = QUIET;
    wait_cycles(200);
    $display("reads that found each bit set: %s", reached());
    if (missing() != "") begin
      $display("LOCKSTEP SHORT seed %0d, never reached: %s", seed, missing());
      $display("after %s", counts());
      $error("lockstep: episodes missing");
      $finish;
    end
    $display("LOCKSTEP PASS seed %0d: %s", seed, counts());
    $finish;
  end

endmodule
