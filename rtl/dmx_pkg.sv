package dmx_pkg;

  // lanes per engine
  localparam int LANES = 4;

  // prototype lengths follow the lane count
  localparam int E1_TAPS = 18 * LANES;
  localparam int E4_TAPS = 6 * LANES;

  // rescale fields and wide nodes
  localparam int E1_SUM_BITS = 24;
  localparam int E1_Z_BITS = 37;
  localparam int E4_SUM_BITS = 23;
  localparam int E4_Z_BITS = 25;

  // register port identifier
  localparam logic [31:0] BLOCK_ID = 32'h4E44_0001;

endpackage
