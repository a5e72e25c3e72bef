module dmx_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [47:0]  bist_wdata,
  input  logic [47:0]  bist_wmask,
  output logic [47:0]  bist_rdata,
  output logic         bist_mode,
  output logic         func_hold,
  output logic         macro_bist_en,
  output logic [5:0]   hist_wr,
  output logic [5:0]   hist_rd,
  output logic [7:0]   hist_addr,
  output logic [31:0]  hist_data,
  output logic [31:0]  hist_mask,
  output logic [5:0]   coef_wr,
  output logic [5:0]   coef_rd,
  output logic [7:0]   coef_addr,
  output logic [47:0]  coef_data,
  output logic [47:0]  coef_mask,
  input  logic [191:0] hist_q,
  input  logic [287:0] coef_q
);

  // port registers
  logic        mode;
  logic [3:0]  sel_in;
  logic        we_in;
  logic        re_in;
  logic [7:0]  addr_in;
  logic [47:0] wdata_in;
  logic [47:0] wmask_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      sel_in <= 4'd0;
      we_in <= 1'b0;
      re_in <= 1'b0;
    end else begin
      mode <= bist_en;
      sel_in <= bist_sel;
      we_in <= bist_we;
      re_in <= bist_re;
    end
  end

  always_ff @(posedge clk) begin
    addr_in <= bist_addr;
    wdata_in <= bist_wdata;
    wmask_in <= bist_wmask;
  end

  // mode sequence
  logic mode_delayed;
  logic access_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delayed <= 1'b0;
    end else begin
      mode_delayed <= mode;
    end
  end

  // flops at macro pins have no asynchronous reset, so that a core reset moves the pins only at a clock edge
  always_ff @(posedge clk) begin
    macro_bist_en <= access_open;
  end

  // functional hold
  // Its copy of the mode sequence has no reset either, so that a core reset cannot release a functional
  // access, such as a refused COEF write in flight, beside a BIST_EN that is high or has just fallen.
  logic hold_mode;
  logic hold_delayed;

  always_ff @(posedge clk) begin
    hold_mode <= bist_en;
    hold_delayed <= hold_mode;
  end

  // accesses pass only where BIST_EN will be high at the macro pins with them
  assign access_open = mode & mode_delayed;
  assign bist_mode = mode;
  assign func_hold = hold_mode | hold_delayed;

  // access decode
  logic        write;
  logic        read;
  logic [11:0] write_select;
  logic [11:0] read_select;

  assign write = we_in & access_open;
  assign read = re_in & ~we_in & access_open;

  always_comb begin
    write_select = 12'd0;
    read_select = 12'd0;
    if (sel_in < 4'd12) begin
      write_select[sel_in] = write;
      read_select[sel_in] = read;
    end
  end

  // band N, history macros
  always_ff @(posedge clk) begin
    hist_wr <= write_select[5:0];
    hist_rd <= read_select[5:0];
  end

  always_ff @(posedge clk) begin
    hist_addr <= addr_in;
    hist_data <= wdata_in[31:0];
    hist_mask <= wmask_in[31:0];
  end

  // band S, coefficient macros
  always_ff @(posedge clk) begin
    coef_wr <= write_select[11:6];
    coef_rd <= read_select[11:6];
  end

  always_ff @(posedge clk) begin
    coef_addr <= addr_in;
    coef_data <= wdata_in;
    coef_mask <= wmask_in;
  end

  // read select follows the read to the capture registers
  logic [2:0] read_pipe;
  logic [3:0] sel_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      sel_pipe[0] <= 4'd0;
      sel_pipe[1] <= 4'd0;
      sel_pipe[2] <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], read};
      sel_pipe[0] <= sel_in;
      sel_pipe[1] <= sel_pipe[0];
      sel_pipe[2] <= sel_pipe[1];
    end
  end

  // read multiplexer
  logic [47:0] read_word;
  logic [47:0] read_word_held;

  always_comb begin
    read_word = 48'd0;
    for (int i = 0; i < 6; i++) begin
      if (sel_pipe[2] == 4'(i)) begin
        read_word = {16'd0, hist_q[32*i +: 32]};
      end
      if (sel_pipe[2] == 4'(i + 6)) begin
        read_word = coef_q[48*i +: 48];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_held <= 48'd0;
      bist_rdata <= 48'd0;
    end else begin
      if (read_pipe[2]) begin
        read_word_held <= read_word;
      end
      bist_rdata <= read_word_held;
    end
  end

  // strobes reach the macros only with BIST_EN, one macro at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    (|{hist_wr, hist_rd, coef_wr, coef_rd}) |-> macro_bist_en);
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({hist_wr, hist_rd, coef_wr, coef_rd}));

endmodule
