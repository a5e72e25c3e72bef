module dmx_shift (
  input  logic              clk,
  input  logic              clear,
  input  logic [2:0]        phase,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  output logic signed [7:0] out_i,
  output logic signed [7:0] out_q
);

  // quarter turns by j^(phase div 2), exact in 9 bits
  logic signed [8:0] turned_i;
  logic signed [8:0] turned_q;

  always_comb begin
    case (phase[2:1])
      2'd0: begin
        turned_i = 9'(in_i);
        turned_q = 9'(in_q);
      end
      2'd1: begin
        turned_i = -9'(in_q);
        turned_q = 9'(in_i);
      end
      2'd2: begin
        turned_i = -9'(in_i);
        turned_q = -9'(in_q);
      end
      default: begin
        turned_i = 9'(in_q);
        turned_q = -9'(in_i);
      end
    endcase
  end

  // eighth turn, 181/256 for 1/sqrt(2), round half up
  logic signed [9:0]  diagonal_i;
  logic signed [9:0]  diagonal_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign diagonal_i = 10'(turned_i) - 10'(turned_q);
  assign diagonal_q = 10'(turned_i) + 10'(turned_q);
  assign scaled_i = (18'(diagonal_i) * 18'sd181 + 18'sd128) >>> 8;
  assign scaled_q = (18'(diagonal_q) * 18'sd181 + 18'sd128) >>> 8;

  function automatic logic signed [7:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd127) begin
      return 8'sd127;
    end
    if (value < -18'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // the sweep writes zeros through the same register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_i <= 8'sd0;
      out_q <= 8'sd0;
    end else if (phase[0]) begin
      out_i <= saturate(scaled_i);
      out_q <= saturate(scaled_q);
    end else begin
      out_i <= saturate(18'(turned_i));
      out_q <= saturate(18'(turned_q));
    end
  end

endmodule
