package wge_pkg;

  // array size
  localparam int TILE_COLUMNS = 6;
  localparam int TILE_ROWS = 4;
  localparam int TILES = 4;
  localparam int LANES = 2;
  localparam int BLOCK_OUT = 32;
  localparam int BLOCK_IN = 2 * TILE_COLUMNS;
  localparam int KRANGE = 64;

  // partials per chunk and tile
  localparam int CHUNK_PARTIALS = TILE_ROWS * TILE_COLUMNS;

  // operand stream codes (op_tuser)
  localparam logic [1:0] OP_ACT = 2'd0;
  localparam logic [1:0] OP_ERR = 2'd1;
  localparam logic [1:0] OP_SCALE = 2'd2;
  localparam logic [1:0] OP_HEADER = 2'd3;

  // gradient stream codes (grad_tuser)
  localparam logic [1:0] GRAD_VALUE = 2'd0;
  localparam logic [1:0] GRAD_FIRST = 2'd1;
  localparam logic [1:0] GRAD_SCALE = 2'd2;

  // beats of one full K-range, and of the scale packet after the header
  localparam int ERR_BEATS_PER_TILE = 16;
  localparam int ACT_BEATS = 32;
  localparam int KRANGE_BEATS = 96;
  localparam int SCALE_BEATS = 6;

  // FP32 pipeline depths, shared by the dequantize-accumulate lanes and the statistics
  localparam int FP_MUL_LATENCY = 3;
  localparam int FP_ADD_LATENCY = 4;
  localparam int INT_TO_FP_LATENCY = 3;

  // next scale factor, the FP32 value nearest 1/127
  localparam logic [31:0] NEXT_SCALE_FACTOR = 32'h3C01_0204;

  // ring
  localparam logic [31:0] ENGINE_ID = 32'h5747_4501;

endpackage
