// Shared sizes, record layout and item kinds of the cluster template generator.
package ctg_pkg;

  // STREAM GEOMETRY
  localparam int PIXELS_PER_BEAT = 4;
  localparam int STRIP_WIDTH = 1024;
  localparam int GROUPS_PER_ROW = STRIP_WIDTH / PIXELS_PER_BEAT;
  localparam int CYCLES = 5;
  localparam int CHANNELS = 4;
  localparam int VALUE_BITS = 10;
  localparam int PIXEL_BITS = CYCLES * CHANNELS * VALUE_BITS;
  localparam int BEAT_BITS = PIXELS_PER_BEAT * PIXEL_BITS;
  localparam int COLUMN_BITS = 10;
  localparam int ROW_BITS = 10;

  // PIXEL FEATURES
  localparam int SUM_BITS = 15;
  localparam int SIGNATURE_BITS = 2 * CYCLES;
  localparam int PURITY_BITS = 7;
  localparam int LANE_LATENCY = 6;

  // Line-buffer entry: {purity, signature, sum}
  localparam int ENTRY_BITS = 32;
  localparam int ENTRY_SUM_LSB = 0;
  localparam int ENTRY_SIGNATURE_LSB = 15;
  localparam int ENTRY_PURITY_LSB = 25;

  // THRESHOLDS
  localparam int RADIUS_BITS = 6;
  localparam int AGREE_BITS = 3;
  localparam int RADIUS_MAX = 32;
  localparam int AGREE_MAX = 5;

  // RECORD LAYOUT
  localparam int POSITION_BITS = 14;
  localparam int MERGES_BITS = 3;
  localparam int RECORD_BITS = 64;
  localparam int RECORD_X_LSB = 0;
  localparam int RECORD_Y_LSB = 14;
  localparam int RECORD_SUM_LSB = 28;
  localparam int RECORD_SIGNATURE_LSB = 43;
  localparam int RECORD_PURITY_LSB = 53;
  localparam int RECORD_MERGES_LSB = 60;
  localparam int RECORD_EDGE_BIT = 63;

  typedef struct packed {
    logic edge_flag;
    logic [MERGES_BITS-1:0] merges;
    logic [PURITY_BITS-1:0] purity;
    logic [SIGNATURE_BITS-1:0] signature;
    logic [SUM_BITS-1:0] sum;
    logic [POSITION_BITS-1:0] y;
    logic [POSITION_BITS-1:0] x;
  } record_t;

  // ITEM KINDS on the refined candidate stream
  typedef enum logic [1:0] {
    ITEM_CANDIDATE = 2'd0,
    ITEM_PROGRESS = 2'd1,
    ITEM_STRIP_START = 2'd2,
    ITEM_STRIP_END = 2'd3
  } item_kind_t;

endpackage
