package dim_pkg;

  // Sizes
  localparam int CHANNELS = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int SNAPSHOT_BITS = 256;
  localparam int POS_BITS = 10;
  localparam int PTR_BITS = 11;
  localparam int SLOT_ID_BITS = 6;
  localparam int ACC_BITS = 42;
  localparam int CFG_BITS = 37;
  localparam int DELAY_SLOTS = 896;
  localparam int CHIRP_QUEUE_DEPTH = 16;
  localparam int SEGMENT_POSITIONS = 512;
  localparam int MERGE_GAP = 64;

  // Configuration word fields, as in the configuration beat
  localparam int CFG_THR_ENV_LSB = 0;
  localparam int CFG_THR_SLOPE_LSB = 8;
  localparam int CFG_K_LSB = 16;
  localparam int CFG_D_PRE_LSB = 20;
  localparam int CFG_D_POST_LSB = 26;
  localparam int CFG_TAU_LSB = 32;
  localparam int CFG_BYPASS_BIT = 36;
  localparam logic [CFG_BITS-1:0] CFG_RESET = 37'h0_6208_3_4040;

  // Descriptor modes
  localparam logic [1:0] MODE_OWN = 2'd0;
  localparam logic [1:0] MODE_REUSE = 2'd1;
  localparam logic [1:0] MODE_UNREPAIRED = 2'd2;

  function automatic int slot_cycles(input int lanes);
    return (54 + lanes - 1) / lanes;
  endfunction

endpackage
