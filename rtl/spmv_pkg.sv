package spmv_pkg;

  // engine size
  localparam int LANES = 3;
  localparam int BANKS = 8;
  localparam int WINDOW = 16;
  localparam int XWORDS = 256;

  // stream beat types on s_axis_tuser
  localparam logic [1:0] BEAT_X = 2'd0;
  localparam logic [1:0] BEAT_INDEX = 2'd1;
  localparam logic [1:0] BEAT_VALUE = 2'd2;

  // index entry fields
  localparam int COL_W = 11;
  localparam int ENTRY_END = 11;
  localparam int ENTRY_EMPTY = 12;

  // fixed-point field of the exact sum, LSB at 2^-48
  localparam int PROD_W = 81;
  localparam int FIELD_W = 93;

  // pipeline depths, in clk cycles
  localparam int LANE_LAT = 3;
  localparam int REDUCE_LAT = 2;
  localparam int ROUND_LAT = 4;

  // register block
  localparam logic [7:0] ID_REVISION = 8'h01;
  localparam int COUNT_W = 48;

endpackage
