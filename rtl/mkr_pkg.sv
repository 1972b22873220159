// =============================================================================
// mkr_pkg.sv  Key resolver field widths, codes and records
// =============================================================================

package mkr_pkg;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------

  localparam int KEY_W     = 32;
  localparam int OFFSET_W  = 64;
  localparam int LENGTH_W  = 32;
  localparam int TAG_W     = 10;
  localparam int RIGHTS_W  = 4;
  localparam int PD_W      = 16;
  localparam int STATUS_W  = 4;
  localparam int LEVEL_W   = 3;
  localparam int ADDR_W    = 40;
  localparam int LINE_W    = 33;
  localparam int COUNT_W   = 16;
  localparam int WALKS     = 16;
  localparam int WALK_W    = 4;
  localparam int MAX_LEVEL = 4;

  // ---------------------------------------------------------------------------
  // Request kinds and configuration operations
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_RESOLVE  = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] KIND_CONTINUE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [3:0] OP_CONTEXT_WRITE    = 4'd0;
  localparam logic [3:0] OP_INVALIDATE_KEY   = 4'd1;
  localparam logic [3:0] OP_INVALIDATE_KEYS  = 4'd2;
  localparam logic [3:0] OP_INVALIDATE_RANGE = 4'd3;
  localparam logic [3:0] OP_INVALIDATE_LINES = 4'd4;
  localparam logic [3:0] OP_ENABLE           = 4'd5;

  // ---------------------------------------------------------------------------
  // Segment status codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_CONFIG_DONE = 4'd1;
  localparam logic [3:0] ST_KEY_INVALID = 4'd2;
  localparam logic [3:0] ST_RIGHTS      = 4'd3;
  localparam logic [3:0] ST_PD          = 4'd4;
  localparam logic [3:0] ST_BOUNDS      = 4'd5;
  localparam logic [3:0] ST_DEPTH       = 4'd6;
  localparam logic [3:0] ST_FETCH_ERROR = 4'd7;
  localparam logic [3:0] ST_BAD_KIND    = 4'd8;
  localparam logic [3:0] ST_DISABLED    = 4'd9;
  localparam logic [3:0] ST_BAD_CONFIG  = 4'd10;

  // ---------------------------------------------------------------------------
  // Segment as it leaves on seg_data
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [PD_W-1:0]     pd;
    logic [STATUS_W-1:0] status;
    logic                last;
    logic                first;
    logic [TAG_W-1:0]    tag;
    logic [LENGTH_W-1:0] length;
    logic [OFFSET_W-1:0] offset;
    logic [KEY_W-1:0]    key;
  } segment_t;

  // ---------------------------------------------------------------------------
  // Lookup request on the key-context port
  // ---------------------------------------------------------------------------

  // The offset is the sum of offset and offset_add, so the walker can hand
  // over the entry offset before its in-entry part has been added. wrapped
  // marks a sum that passed 2^64, which fails the bounds check.
  typedef struct packed {
    logic                from_walker;
    logic [WALK_W-1:0]   walk;
    logic [LEVEL_W-1:0]  level;
    logic                preset;
    logic [STATUS_W-1:0] preset_status;
    logic [TAG_W-1:0]    tag;
    logic [RIGHTS_W-1:0] rights;
    logic [PD_W-1:0]     pd;
    logic [KEY_W-1:0]    key;
    logic [OFFSET_W-1:0] offset;
    logic [LENGTH_W-1:0] offset_add;
    logic                wrapped;
    logic [LENGTH_W-1:0] length;
  } lookup_t;

  // ---------------------------------------------------------------------------
  // Lookup result after the checks
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                from_walker;
    logic [WALK_W-1:0]   walk;
    logic [LEVEL_W-1:0]  level;
    logic                preset;
    logic                hit;
    logic                indirect;
    logic                descend;
    logic [STATUS_W-1:0] status;
    logic [TAG_W-1:0]    tag;
    logic [RIGHTS_W-1:0] rights;
    logic [PD_W-1:0]     pd;
    logic [KEY_W-1:0]    key;
    logic [OFFSET_W-1:0] offset;
    logic                wrapped;
    logic [LENGTH_W-1:0] length;
    logic [OFFSET_W-1:0] relative;
    logic [LINE_W-1:0]   list_line;
    logic [COUNT_W-1:0]  count;
  } result_t;

  // ---------------------------------------------------------------------------
  // Position of a walk in its list
  // ---------------------------------------------------------------------------

  // skip is the part of the range still to be passed before the entry at pos
  typedef struct packed {
    logic [LINE_W-1:0]   line;
    logic [2:0]          pos;
    logic [COUNT_W-1:0]  entries_left;
    logic [OFFSET_W-1:0] skip;
    logic [LENGTH_W-1:0] length;
  } list_state_t;

  // ---------------------------------------------------------------------------
  // Walk admission entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                indirect;
    logic [TAG_W-1:0]    tag;
    logic [RIGHTS_W-1:0] rights;
    logic [PD_W-1:0]     pd;
    logic [KEY_W-1:0]    key;
    logic [OFFSET_W-1:0] offset;
    logic [LENGTH_W-1:0] length;
    logic [OFFSET_W-1:0] relative;
    logic [LINE_W-1:0]   list_line;
    logic [COUNT_W-1:0]  count;
  } admission_t;

  // ---------------------------------------------------------------------------
  // Walk stack record (one 128-bit level, resumed at an entry boundary)
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [8:0]          spare;
    logic [LEVEL_W-1:0]  level;
    logic [KEY_W-1:0]    list_key;
    logic [LINE_W-1:0]   line;
    logic [2:0]          pos;
    logic [COUNT_W-1:0]  entries_left;
    logic [LENGTH_W-1:0] length;
  } stack_record_t;

  // ---------------------------------------------------------------------------
  // Maintenance operations of the two caches
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CTX_FILL           = 2'd0;
  localparam logic [1:0] CTX_INVALIDATE_KEY = 2'd1;
  localparam logic [1:0] CTX_INVALIDATE_ALL = 2'd2;

endpackage
