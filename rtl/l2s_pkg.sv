// ============================================================================
// l2s_pkg.sv          Slice encodings and field widths
// ============================================================================

package l2s_pkg;

  // ==========================================================================
  // Tag entry
  // ==========================================================================

  localparam int ENTRY_WIDTH   = 34;
  localparam int TAG_WIDTH     = 21;
  localparam int ENTRY_VALID   = 21;
  localparam int ENTRY_REPLICA = 22;
  localparam int ENTRY_HOME    = 23;
  localparam int ENTRY_VERSION = 26;

  // ==========================================================================
  // South port
  // ==========================================================================

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;

  localparam logic [1:0] STATUS_DATA  = 2'd0;
  localparam logic [1:0] STATUS_ACK   = 2'd1;
  localparam logic [1:0] STATUS_DONE  = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [3:0] CONFIG_OWN_CHIPLET = 4'd0;
  localparam logic [3:0] CONFIG_EPOCH       = 4'd1;
  localparam logic [3:0] CONFIG_SEEDS       = 4'd2;
  localparam logic [3:0] CONFIG_WAY_DISABLE = 4'd3;
  localparam logic [3:0] CONFIG_WALK_START  = 4'd4;
  localparam logic [3:0] CONFIG_FILTER_OFF  = 4'd5;

  // Request class, decoded when a request is taken in
  localparam int CLASS_READ        = 0;
  localparam int CLASS_WRITE       = 1;
  localparam int CLASS_CONFIG      = 2;
  localparam int CLASS_DEFERRED    = 3;
  localparam int CLASS_WAITS_WALK  = 4;
  localparam int CLASS_WAITS_CLEAR = 5;

  // Configuration payload fields in the write data
  localparam int CONFIG_VALUE_LSB = 8;
  localparam int CONFIG_SEEDS_LSB = 16;
  localparam int SEEDS_WIDTH      = 348;

  // ==========================================================================
  // North port
  // ==========================================================================

  localparam logic [1:0] FABRIC_READ  = 2'd0;
  localparam logic [1:0] FABRIC_WRITE = 2'd1;
  localparam logic [1:0] FABRIC_DATA  = 2'd2;
  localparam logic [1:0] FABRIC_FILL  = 2'd2;

  // ==========================================================================
  // Queue depths
  // ==========================================================================

  localparam int REQUEST_QUEUE_DEPTH  = 4;
  localparam int RESPONSE_VC_DEPTH    = 2;
  localparam int RESPONSE_QUEUE_DEPTH = 8;
  localparam int STATUS_QUEUE_DEPTH   = 12;
  localparam int MISS_ENTRIES         = 16;
  localparam int MISS_WAITERS         = 4;

endpackage
