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
  localparam int BANK_CHAINS   = 12;
  localparam int TOP_CHAINS    = 16;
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

  // BANK STRUCTURE
  localparam int WAYS             = 8;
  localparam int TWAYS            = 4;
  localparam int SETS             = 256;
  localparam int TSETS            = 32;
  localparam int PARITY_W         = 5;
  localparam int REPLAY_ENTRIES   = 8;
  localparam int REPLAY_W         = 3;
  localparam int CLEAN_FIFO_DEPTH = 4;
  localparam int PENDING_CLEANS   = 8;
  localparam int PLRU_GROUP       = 16;  // sets behind one clock gate
  localparam int TS_ADDR_W        = 8;   // {tag-line set, way, word[0]}

  // DATA-LINE DIRECTORY ENTRY
  localparam int DENTRY_W      = 32;
  localparam int DENTRY_DATA_W = 27;   // address tag, state, dirty
  localparam int DE_STATE      = 24;
  localparam int DE_DIRTY      = 26;
  localparam int DE_PARITY     = 27;

  // TAG-LINE DIRECTORY ENTRY
  localparam int TENTRY_W      = 46;
  localparam int TENTRY_DATA_W = 32;   // tag-line number, valid, word-dirty
  localparam int TENTRY_USED_W = 37;   // with parity; the rest is written zero
  localparam int TE_VALID      = 27;
  localparam int TE_WDIRTY     = 28;
  localparam int TE_PARITY     = 32;

  // PIPELINE OPERATION KINDS
  localparam logic [2:0] PK_REQUEST = 3'd0;
  localparam logic [2:0] PK_FILL    = 3'd1;   // tag-store write of one fill beat
  localparam logic [2:0] PK_EVICT   = 3'd2;   // tag-store read of one evict beat
  localparam logic [2:0] PK_INSTALL = 3'd3;
  localparam logic [2:0] PK_FINISH  = 3'd4;   // last step of a tag-line clean

  // REPLAY WAIT REASONS
  // WAIT_SLOT's index is the fill slot in bits 1:0; bit 2 marks a waiter whose tag line is the
  // slot's victim, which takes no error from that fill.
  localparam logic [2:0] WAIT_NONE     = 3'd0;
  localparam logic [2:0] WAIT_SLOT     = 3'd1;
  localparam logic [2:0] WAIT_ANY_SLOT = 3'd2;
  localparam logic [2:0] WAIT_CLEAN    = 3'd3;
  localparam logic [2:0] WAIT_ENGINE   = 3'd4;
  localparam logic [2:0] WAIT_WAY      = 3'd5;

  // FILL SLOT STATES
  localparam logic [2:0] SLOT_FREE       = 3'd0;
  localparam logic [2:0] SLOT_EVICT_WAIT = 3'd1;
  localparam logic [2:0] SLOT_EVICTING   = 3'd2;
  localparam logic [2:0] SLOT_REQUEST    = 3'd3;
  localparam logic [2:0] SLOT_DATA       = 3'd4;
  localparam logic [2:0] SLOT_INSTALL    = 3'd5;
  localparam logic [2:0] SLOT_INSTALLING = 3'd6;
  localparam logic [2:0] SLOT_DONE       = 3'd7;

  // TOP SIZES
  localparam int RSP_CREDITS   = 11;  // response FIFO entries per port, one over the credit loop
  localparam int RSP_W         = ID_W + 1 + WAY_W + 2 + 1 + TAGS_W + 1;
  localparam int WB_LINES      = 64;
  localparam int WB_INDEX_W    = 6;

  // CONFIGURATION CROSSING, HCLK TO CLK
  localparam int CFG_TAG_BASE    = 0;     // A[39:6], 34 bits
  localparam int CFG_SLICE_MASK  = 34;
  localparam int CFG_SLICE_MATCH = 61;
  localparam int CFG_WALK_START  = 88;    // A[39:6]
  localparam int CFG_WALK_END    = 122;   // A[39:6], exclusive
  localparam int CFG_COMMAND     = 156;   // 2 bits, 0 when none
  localparam int CFG_SEQUENCE    = 158;   // flips with every command
  localparam int CFG_CLEAR       = 159;   // ERR_STATUS bits to clear
  localparam int CONFIG_W        = 191;

  // STATUS CROSSING, CLK TO HCLK
  localparam int STS_BUSY        = 0;
  localparam int STS_DONE        = 1;
  localparam int STS_SEQUENCE    = 2;
  localparam int STS_ERRORS      = 3;     // ERR_STATUS image, 32 bits
  localparam int STS_READY       = 35;    // STATUS[0]
  localparam int STS_NEED_CONFIG = 36;    // clk side waits for the configuration
  localparam int STATUS_W        = 37;

endpackage
