// Shared sizes and codes of the detector node.
package det_pkg;

  localparam int ELEM_BITS = 32;
  localparam int ROW_BITS = 256;
  localparam int BEAT_BITS = 64;
  localparam int ACC_BITS = 40;

  localparam int WINDOW_CYCLES = 8;
  localparam int FRAME_IN_BEATS = 81;
  localparam int FRAME_OUT_BEATS = 49;

  localparam logic [7:0] HEADER_CODE_IN = 8'hC3;
  localparam logic [7:0] HEADER_CODE_OUT = 8'h3C;

  // shift after the accumulate, by product type
  localparam int SHIFT_P = 13;
  localparam int SHIFT_X = 14;
  localparam int SHIFT_APPLY = 13;

  // register map
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_RB_COUNT = 4'h1;
  localparam logic [3:0] REG_RB_DONE = 4'h2;
  localparam logic [3:0] REG_SAT_COUNT = 4'h3;
  localparam logic [3:0] REG_STATUS = 4'h4;
  localparam logic [3:0] REG_ID = 4'h5;
  localparam logic [3:0] REG_ERR_COUNT = 4'h6;
  localparam logic [15:0] ID_UPPER = 16'h5A0D;
  localparam logic [7:0] ID_REVISION = 8'h04;

  localparam int CORE_CHAINS = 16;
  localparam int TILE_CHAINS = 4;

endpackage
