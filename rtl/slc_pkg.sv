// Shared widths, operation codes and field positions of the tag engine.
package slc_pkg;

  // ADDRESS MAP
  localparam int ADDR_W       = 40;
  localparam int LINE_W       = 34;   // A[39:6]
  localparam int BANK_LINE_W  = 32;   // A[39:8], line inside one bank
  localparam int TLINE_W      = 27;   // A[39:13], tag-line number
  localparam int ADDR_TAG_W   = 24;   // A[39:16]
  localparam int SET_W        = 8;
  localparam int TSET_W       = 5;
  localparam int WAY_W        = 3;
  localparam int TWAY_W       = 2;
  localparam int ID_W         = 8;
  localparam int TAGS_W       = 16;
  localparam int GMASK_W      = 4;
  localparam int WORD_W       = 128;

  // TOP PARAMETERS
  localparam int NUM_BANKS     = 4;
  localparam int BANK_CHAINS   = 10;
  localparam int TOP_CHAINS    = 12;
  localparam int SCAN_CHAINS   = NUM_BANKS * BANK_CHAINS + TOP_CHAINS;
  localparam int FILL_SLOTS    = 4;
  localparam int CLEAN_IDS     = 16;
  localparam int CLEAN_ID_W    = 4;
  localparam int BANK_CLEAN_W  = 3;   // bank-local clean tag
  localparam int AXI_ID_W      = 4;

  // PORT OPERATIONS
  localparam logic [2:0] OP_LOOKUP       = 3'd0;
  localparam logic [2:0] OP_TAG_WRITE    = 3'd1;
  localparam logic [2:0] OP_ALLOC_SHARED = 3'd2;
  localparam logic [2:0] OP_ALLOC_UNIQUE = 3'd3;
  localparam logic [2:0] OP_SET_DIRTY    = 3'd4;
  localparam logic [2:0] OP_SET_SHARED   = 3'd5;
  localparam logic [2:0] OP_INVALIDATE   = 3'd6;
  localparam logic [2:0] OP_RESERVED     = 3'd7;

  // BANK OPERATIONS
  // Codes 0 to 7 are the port operations; the walker adds its own.
  localparam logic [3:0] BOP_WALK_CLEAN       = 4'd8;
  localparam logic [3:0] BOP_WALK_INV         = 4'd9;
  localparam logic [3:0] BOP_WALK_CLEAN_INV   = 4'd10;
  localparam logic [3:0] BOP_TLINE_CLEAN      = 4'd12;
  localparam logic [3:0] BOP_TLINE_CLEAN_INV  = 4'd13;

  // REQUEST SOURCES
  localparam logic [1:0] SRC_PORT0  = 2'd0;
  localparam logic [1:0] SRC_PORT1  = 2'd1;
  localparam logic [1:0] SRC_WALKER = 2'd2;
  localparam logic [1:0] SRC_DRAIN  = 2'd3;

  // LINE STATES
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED  = 2'd1;
  localparam logic [1:0] ST_UNIQUE  = 2'd2;
  localparam logic [1:0] ST_PENDING = 2'd3;

  // CLEAN COMMANDS
  localparam logic [1:0] CLN_CLEAN     = 2'd1;
  localparam logic [1:0] CLN_CLEAN_INV = 2'd3;

  // WALK COMMANDS
  localparam logic [1:0] WALK_CLEAN     = 2'd1;
  localparam logic [1:0] WALK_INV       = 2'd2;
  localparam logic [1:0] WALK_CLEAN_INV = 2'd3;

endpackage
