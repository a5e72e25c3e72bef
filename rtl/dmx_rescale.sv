module dmx_rescale #(
  parameter int Z_BITS = 25,
  parameter int BASE = 0
) (
  input  logic                     clk,
  input  logic signed [Z_BITS-1:0] z_i,
  input  logic signed [Z_BITS-1:0] z_q,
  input  logic [3:0]               shift,
  output logic signed [7:0]        y_i,
  output logic signed [7:0]        y_q
);

  function automatic logic signed [7:0] round_saturate(
    input logic signed [Z_BITS-1:0] z,
    input logic [4:0] amount
  );
    logic signed [Z_BITS:0] scaled;
    logic signed [Z_BITS:0] short_shift;
    logic                   half;
    logic signed [Z_BITS:0] rounded;
    short_shift = (Z_BITS + 1)'(z) >>> (amount - 5'd1);
    scaled = (amount == 5'd0) ? (Z_BITS + 1)'(z) : short_shift >>> 1;
    half = (amount == 5'd0) ? 1'b0 : short_shift[0];
    rounded = scaled + (Z_BITS + 1)'(half);
    if (rounded > 127) begin
      return 8'sd127;
    end
    if (rounded < -128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  // round half up, saturate
  always_ff @(posedge clk) begin
    y_i <= round_saturate(z_i, 5'(BASE) + 5'(shift));
    y_q <= round_saturate(z_q, 5'(BASE) + 5'(shift));
  end

endmodule
