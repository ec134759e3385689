// ============================================================================
// mju_pkg.sv : Nueces-MJU common sizes and field positions
// ============================================================================

package mju_pkg;

  // Row and key sizes
  localparam int COLUMNS      = 6;
  localparam int KEY_AREA     = 40;
  localparam int KEY_BYTES    = 48;
  localparam int PREFIX_BITS  = 128;
  localparam int TAIL_BITS    = 256;
  localparam int ROW_ID_BITS  = 32;
  localparam int BEAT_BITS    = 359;

  // Input beat fields
  localparam int BEAT_KEY_LSB   = 32;
  localparam int BEAT_NULL_LSB  = 352;
  localparam int BEAT_END_BIT   = 358;

  // Column types
  localparam logic [2:0] TYPE_UNSIGNED = 3'd0;
  localparam logic [2:0] TYPE_SIGNED   = 3'd1;
  localparam logic [2:0] TYPE_FLOAT    = 3'd2;
  localparam logic [2:0] TYPE_DATE     = 3'd3;
  localparam logic [2:0] TYPE_STRING   = 3'd4;

  // Staging entry flags
  localparam int FLAG_BITS        = 5;
  localparam int FLAG_SAME_KEY    = 0;
  localparam int FLAG_HAS_NULL    = 1;
  localparam int FLAG_ORDER_ERROR = 2;
  localparam int FLAG_LAST        = 3;
  localparam int FLAG_END         = 4;

  // Staging depth and macro words
  localparam int STAGING_ENTRIES = 128;
  localparam int STAGING_WORDS   = 7;

  // Configuration set, as loaded into the normalizers
  localparam int CONFIG_COLUMN_BITS = 21;
  localparam int CONFIG_BITS        = 4 + COLUMNS * CONFIG_COLUMN_BITS;
  localparam int CONFIG_ENABLE      = 0;
  localparam int CONFIG_COUNT_LSB   = 1;
  localparam int CONFIG_COLUMN_LSB  = 4;
  localparam int COLUMN_TYPE_LSB    = 0;
  localparam int COLUMN_WIDTH_LSB   = 3;
  localparam int COLUMN_DESCENDING  = 7;
  localparam int COLUMN_NULLS_LAST  = 8;
  localparam int COLUMN_LEFT_LSB    = 9;
  localparam int COLUMN_RIGHT_LSB   = 15;

  // Run buffer and pair FIFO
  localparam int GROUP_ENTRIES  = 512;
  localparam int PAIR_CAPACITY  = 512;
  localparam int END_CAPACITY   = 4;

  // Counter snapshot
  localparam int COUNTERS       = 7;
  localparam int SNAPSHOT_BITS  = COUNTERS * 32 + 16;

endpackage
