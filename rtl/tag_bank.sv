// One tag bank: data-line directory, tag-line directory and tag-line store with their pipeline.
module tag_bank
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,        // synchronous, from the top's synchronizer
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,
  output logic                    init_done,

  // REQUEST
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [3:0]              req_op,
  input  logic [BANK_LINE_W-1:0]  req_line,     // A[39:8]
  input  logic [TAGS_W-1:0]       req_tags,
  input  logic [GMASK_W-1:0]      req_gmask,
  input  logic [1:0]              req_src,
  input  logic [ID_W-1:0]         req_id,

  // RESPONSE
  output logic                    rsp_valid,
  output logic [1:0]              rsp_src,
  output logic [ID_W-1:0]         rsp_id,
  output logic                    rsp_hit,
  output logic [WAY_W-1:0]        rsp_way,
  output logic [1:0]              rsp_state,
  output logic                    rsp_dirty,
  output logic [TAGS_W-1:0]       rsp_tags,
  output logic                    rsp_err,

  // CLEAN COMMANDS TO THE CLEAN QUEUE
  output logic                    cln_valid,
  input  logic                    cln_ready,
  output logic [BANK_LINE_W-1:0]  cln_line,
  output logic [WAY_W-1:0]        cln_way,
  output logic [1:0]              cln_op,
  output logic [BANK_CLEAN_W-1:0] cln_tag,
  input  logic                    cpl_valid,
  input  logic [BANK_CLEAN_W-1:0] cpl_tag,

  // TAG-LINE FILL REQUESTS
  output logic                    fillreq_valid,
  input  logic                    fillreq_ready,
  output logic [TLINE_W-1:0]      fillreq_tline,
  output logic [1:0]              fillreq_slot,

  // TAG-LINE FILL DATA
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [1:0]              fill_slot,
  input  logic [1:0]              fill_beat,
  input  logic [WORD_W-1:0]       fill_data,
  input  logic                    fill_err,

  // TAG-LINE EVICTION
  output logic                    evict_valid,
  input  logic                    evict_ready,
  output logic [TLINE_W-1:0]      evict_tline,
  output logic [1:0]              evict_beat,
  output logic [WORD_W-1:0]       evict_data,

  // STATUS
  output logic                    parity_err,   // one-cycle pulse
  output logic                    busy          // operations in flight, parked or cleans pending
);

  // PIPELINE
  logic                              init_active;
  logic [SET_W-1:0]                  init_set;
  logic                              rd_valid;
  logic [SET_W-1:0]                  rd_set;
  logic [TSET_W-1:0]                 rd_tset;
  logic [BANK_LINE_W-1:0]            s1_line;
  logic [SET_W-1:0]                  s1_set;
  logic [TSET_W-1:0]                 s1_tset;
  logic [TWAYS-1:0]                  s1_thit;
  logic                              ahead_same_line;
  logic                              ahead_same_tline;
  logic                              ahead_same_tag;
  logic                              ahead_same_set;
  logic                              ahead_same_tset;
  logic [1:0]                        ts_valid;
  logic [TS_ADDR_W-1:0]              ts_addr;
  logic                              s2_valid;
  logic [2:0]                        s2_kind;
  logic [3:0]                        s2_op;
  logic [BANK_LINE_W-1:0]            s2_line;
  logic [TAGS_W-1:0]                 s2_tags;
  logic [GMASK_W-1:0]                s2_gmask;
  logic [1:0]                        s2_src;
  logic [ID_W-1:0]                   s2_id;
  logic                              s2_replay;
  logic [REPLAY_W-1:0]               s2_index;
  logic                              s2_owner;
  logic                              s2_fill_err;
  logic [1:0]                        s2_slot;
  logic [TWAY_W-1:0]                 s2_tway;
  logic                              s2_ts_read;
  logic [TWAY_W-1:0]                 s2_ts_way;
  logic                              s2_ts_half;
  logic [SET_W-1:0]                  s2_set;
  logic [TSET_W-1:0]                 s2_tset;
  logic                              front_busy;
  logic                              result_busy;

  // DIRECTORIES
  logic [WAYS-1:0]                   dir_hit;
  logic [WAYS-1:0]                   dir_hit_before;
  logic [WAYS-1:0]                   dir_parity_bad;
  logic [WAYS-1:0][ADDR_TAG_W-1:0]   dir_tag;
  logic [WAYS-1:0][1:0]              dir_state;
  logic [WAYS-1:0]                   dir_dirty;
  logic                              dir_wr_valid;
  logic [WAY_W-1:0]                  dir_wr_way;
  logic [1:0]                        dir_wr_state;
  logic                              dir_wr_dirty;
  logic                              dir_wr_pending;
  logic [TWAYS-1:0]                  tdir_hit;
  logic [TWAYS-1:0]                  tdir_parity_bad;
  logic [TWAYS-1:0]                  tdir_valid;
  logic [TWAYS-1:0][TLINE_W-1:TSET_W] tdir_tline;
  logic [TWAYS-1:0][3:0]             tdir_wdirty;
  logic                              tdir_wr_valid;
  logic [TWAY_W-1:0]                 tdir_wr_way;
  logic [TLINE_W-1:0]                tdir_wr_tline;
  logic                              tdir_wr_line_valid;
  logic [3:0]                        tdir_wr_wdirty;
  logic                              tdir_wr_pending;

  // REPLACEMENT
  logic [WAYS-2:0]                   plru_bits;
  logic                              plru_wr_valid;
  logic [WAYS-2:0]                   plru_wr_bits;
  logic [TWAYS-2:0]                  tplru_bits;
  logic                              tplru_wr_valid;
  logic [TWAYS-2:0]                  tplru_wr_bits;

  // TAG STORE
  logic [1:0][WORD_W-1:0]            ts_word;
  logic [1:0]                        merge_valid;
  logic [2:0]                        merge_field;
  logic [TAGS_W-1:0]                 merge_tags;
  logic [GMASK_W-1:0]                merge_gmask;
  logic [1:0]                        ts_write_soon;

  // REPLAY QUEUE
  logic [REPLAY_ENTRIES-1:0]         replay_line_match;
  logic [REPLAY_ENTRIES-1:0]         replay_tline_match;
  logic                              park_valid;
  logic                              park_new;
  logic                              park_owner;
  logic [2:0]                        park_wait;
  logic [2:0]                        park_wait_index;
  logic [REPLAY_ENTRIES-1:0]         park_after;
  logic                              free_valid;
  logic                              replay_valid;
  logic [REPLAY_W-1:0]               replay_index;
  logic [3:0]                        replay_op;
  logic [BANK_LINE_W-1:0]            replay_line;
  logic [TAGS_W-1:0]                 replay_tags;
  logic [GMASK_W-1:0]                replay_gmask;
  logic [1:0]                        replay_src;
  logic [ID_W-1:0]                   replay_id;
  logic                              replay_owner;
  logic                              replay_fill_err;
  logic                              replay_take;
  logic [REPLAY_W:0]                 replay_used;
  logic [FILL_SLOTS-1:0]             slot_ref;
  logic                              replay_busy;

  // CLEANS
  logic                              clean_line_pending;
  logic [BANK_CLEAN_W-1:0]           clean_line_tag;
  logic [WAYS-1:0]                   clean_way_pending;
  logic [BANK_CLEAN_W-1:0]           clean_push_tag;
  logic                              clean_push;
  logic [ADDR_TAG_W-1:0]             clean_push_addr;
  logic [WAY_W-1:0]                  clean_push_way;
  logic [1:0]                        clean_push_op;
  logic                              clean_push_victim;
  logic                              clean_done;
  logic [BANK_CLEAN_W-1:0]           clean_done_tag;
  logic [2:0]                        clean_fifo_free;
  logic [3:0]                        clean_table_free;
  logic                              clean_busy;

  // FILL SLOTS
  logic                              fill_line_busy;
  logic [1:0]                        fill_line_slot;
  logic [TWAYS-1:0]                  fill_way_taken;
  logic [TWAYS-1:0]                  fill_way_busy;
  logic [TWAYS-1:0][1:0]             fill_way_slot;
  logic                              fill_any_free;
  logic [1:0]                        fill_free_slot;
  logic                              fill_alloc;
  logic [TWAY_W-1:0]                 fill_alloc_tway;
  logic                              fill_alloc_dirty;
  logic [TLINE_W-1:TSET_W]           fill_alloc_victim;
  logic                              install_done;
  logic                              fill_write_req;
  logic [TS_ADDR_W-1:0]              fill_write_addr;
  logic                              fill_write_half;
  logic [WORD_W-1:0]                 fill_write_data;
  logic                              fill_write_take;
  logic                              install_req;
  logic [1:0]                        install_slot;
  logic [TLINE_W-1:0]                install_tline;
  logic [TWAY_W-1:0]                 install_tway;
  logic                              install_err;
  logic                              install_take;
  logic [FILL_SLOTS-1:0]             slot_done;
  logic [FILL_SLOTS-1:0]             slot_free;
  logic [FILL_SLOTS-1:0]             slot_err;
  logic                              fill_busy;

  // EVICTION ENGINE
  logic                              slot_evict_wait;
  logic [1:0]                        slot_evict_index;
  logic [TLINE_W-1:0]                slot_evict_tline;
  logic [TSET_W-1:0]                 slot_evict_tset;
  logic [TWAY_W-1:0]                 slot_evict_tway;
  logic                              slot_evict_take;
  logic                              slot_evict_done;
  logic [1:0]                        slot_evict_done_index;
  logic                              engine_start;
  logic                              engine_load;
  logic                              engine_load_half;
  logic [WORD_W-1:0]                 engine_data;
  logic                              evict_read_req;
  logic [TS_ADDR_W-1:0]              evict_read_addr;
  logic                              evict_read_half;
  logic                              evict_read_take;
  logic                              finish_req;
  logic [TLINE_W-1:0]                finish_tline;
  logic [TWAY_W-1:0]                 finish_tway;
  logic                              finish_inv;
  logic [1:0]                        finish_src;
  logic [ID_W-1:0]                   finish_id;
  logic                              finish_take;
  logic                              finish_done;
  logic                              engine_busy;
  logic                              engine_same_tline;
  logic [TSET_W-1:0]                 engine_tset;
  logic [TWAY_W-1:0]                 engine_tway;

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // ISSUE AND READ STAGES
  bank_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_line          (req_line),
    .req_tags          (req_tags),
    .req_gmask         (req_gmask),
    .req_src           (req_src),
    .req_id            (req_id),
    .init_active       (init_active),
    .init_set          (init_set),
    .init_done         (init_done),
    .replay_valid      (replay_valid),
    .replay_index      (replay_index),
    .replay_op         (replay_op),
    .replay_line       (replay_line),
    .replay_tags       (replay_tags),
    .replay_gmask      (replay_gmask),
    .replay_src        (replay_src),
    .replay_id         (replay_id),
    .replay_owner      (replay_owner),
    .replay_fill_err   (replay_fill_err),
    .replay_take       (replay_take),
    .fill_write_req    (fill_write_req),
    .fill_write_take   (fill_write_take),
    .evict_read_req    (evict_read_req),
    .evict_read_addr   (evict_read_addr),
    .evict_read_half   (evict_read_half),
    .evict_read_take   (evict_read_take),
    .evict_load        (engine_load),
    .evict_load_half   (engine_load_half),
    .install_req       (install_req),
    .install_slot      (install_slot),
    .install_tline     (install_tline),
    .install_tway      (install_tway),
    .install_err       (install_err),
    .install_take      (install_take),
    .finish_req        (finish_req),
    .finish_tline      (finish_tline),
    .finish_tway       (finish_tway),
    .finish_inv        (finish_inv),
    .finish_src        (finish_src),
    .finish_id         (finish_id),
    .finish_take       (finish_take),
    .dir_write_pending (dir_wr_pending | tdir_wr_pending),
    .ts_write_soon     (ts_write_soon),
    .ts_write_later    (merge_valid),
    .replay_used       (replay_used),
    .replay_park_new   (park_new),
    .clean_fifo_free   (clean_fifo_free),
    .clean_table_free  (clean_table_free),
    .clean_push        (clean_push),
    .rd_valid          (rd_valid),
    .rd_set            (rd_set),
    .rd_tset           (rd_tset),
    .s1_line           (s1_line),
    .s1_set            (s1_set),
    .s1_tset           (s1_tset),
    .s1_thit           (s1_thit),
    .ahead_same_line   (ahead_same_line),
    .ahead_same_tline  (ahead_same_tline),
    .ahead_same_tag    (ahead_same_tag),
    .ahead_same_set    (ahead_same_set),
    .ahead_same_tset   (ahead_same_tset),
    .ts_valid          (ts_valid),
    .ts_addr           (ts_addr),
    .s2_valid          (s2_valid),
    .s2_kind           (s2_kind),
    .s2_op             (s2_op),
    .s2_line           (s2_line),
    .s2_tags           (s2_tags),
    .s2_gmask          (s2_gmask),
    .s2_src            (s2_src),
    .s2_id             (s2_id),
    .s2_replay         (s2_replay),
    .s2_index          (s2_index),
    .s2_owner          (s2_owner),
    .s2_fill_err       (s2_fill_err),
    .s2_slot           (s2_slot),
    .s2_tway           (s2_tway),
    .s2_ts_read        (s2_ts_read),
    .s2_ts_way         (s2_ts_way),
    .s2_ts_half        (s2_ts_half),
    .s2_set            (s2_set),
    .s2_tset           (s2_tset),
    .front_busy        (front_busy)
  );

  // DATA-LINE DIRECTORY
  bank_dir u_dir (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_active    (init_active),
    .init_set       (init_set),
    .rd_valid       (rd_valid),
    .rd_set         (rd_set),
    .s1_set         (s1_set),
    .s1_tag         (s1_line[BANK_LINE_W-1:8]),
    .ahead_same_set (ahead_same_set),
    .ahead_same_tag (ahead_same_tag),
    .s2_set         (s2_set),
    .hit            (dir_hit),
    .hit_before     (dir_hit_before),
    .parity_bad     (dir_parity_bad),
    .way_tag        (dir_tag),
    .way_state      (dir_state),
    .way_dirty      (dir_dirty),
    .wr_valid       (dir_wr_valid),
    .wr_way         (dir_wr_way),
    .wr_tag         (s2_line[BANK_LINE_W-1:8]),
    .wr_state       (dir_wr_state),
    .wr_dirty       (dir_wr_dirty),
    .wr_pending     (dir_wr_pending)
  );

  // TAG-LINE DIRECTORY
  bank_tdir u_tdir (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_active      (init_active),
    .init_set         (init_set),
    .rd_valid         (rd_valid),
    .rd_tset          (rd_tset),
    .s1_tset          (s1_tset),
    .s1_tline         (s1_line[BANK_LINE_W-1:5+TSET_W]),
    .ahead_same_tset  (ahead_same_tset),
    .ahead_same_tline (ahead_same_tline),
    .s1_hit           (s1_thit),
    .s2_tset          (s2_tset),
    .hit              (tdir_hit),
    .parity_bad       (tdir_parity_bad),
    .way_valid        (tdir_valid),
    .way_tline        (tdir_tline),
    .way_wdirty       (tdir_wdirty),
    .wr_valid         (tdir_wr_valid),
    .wr_way           (tdir_wr_way),
    .wr_tline         (tdir_wr_tline),
    .wr_line_valid    (tdir_wr_line_valid),
    .wr_wdirty        (tdir_wr_wdirty),
    .wr_pending       (tdir_wr_pending)
  );

  // REPLACEMENT STATE
  bank_plru #(.NUM_SETS(SETS), .BITS(WAYS - 1), .GROUP_SETS(PLRU_GROUP)) u_plru (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_set    (init_set),
    .s1_set      (s1_set),
    .s2_set      (s2_set),
    .bits        (plru_bits),
    .wr_valid    (plru_wr_valid),
    .wr_bits     (plru_wr_bits)
  );

  bank_plru #(.NUM_SETS(TSETS), .BITS(TWAYS - 1)) u_tplru (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_set    (init_set[TSET_W-1:0]),
    .s1_set      (s1_tset),
    .s2_set      (s2_tset),
    .bits        (tplru_bits),
    .wr_valid    (tplru_wr_valid),
    .wr_bits     (tplru_wr_bits)
  );

  // TAG-LINE STORE
  bank_tagstore u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .acc_valid   (ts_valid),
    .acc_addr    (ts_addr),
    .fill_valid  (fill_write_take),
    .fill_half   (fill_write_half),
    .fill_addr   (fill_write_addr),
    .fill_data   (fill_write_data),
    .word        (ts_word),
    .merge_valid (merge_valid),
    .merge_field (merge_field),
    .merge_tags  (merge_tags),
    .merge_gmask (merge_gmask),
    .write_soon  (ts_write_soon)
  );

  // EVICT READ DATA
  assign engine_data = ts_word[engine_load_half];

  // DECISION
  bank_exec u_exec (
    .clk                (clk),
    .rst_n              (rst_n),
    .s2_valid           (s2_valid),
    .s2_kind            (s2_kind),
    .s2_op              (s2_op),
    .s2_line            (s2_line),
    .s2_tags            (s2_tags),
    .s2_gmask           (s2_gmask),
    .s2_src             (s2_src),
    .s2_id              (s2_id),
    .s2_replay          (s2_replay),
    .s2_owner           (s2_owner),
    .s2_fill_err        (s2_fill_err),
    .s2_tway            (s2_tway),
    .s2_ts_read         (s2_ts_read),
    .s2_ts_way          (s2_ts_way),
    .s2_ts_half         (s2_ts_half),
    .s2_tset            (s2_tset),
    .dir_hit            (dir_hit),
    .dir_parity_bad     (dir_parity_bad),
    .dir_tag            (dir_tag),
    .dir_state          (dir_state),
    .dir_dirty          (dir_dirty),
    .plru_bits          (plru_bits),
    .dir_wr_valid       (dir_wr_valid),
    .dir_wr_way         (dir_wr_way),
    .dir_wr_state       (dir_wr_state),
    .dir_wr_dirty       (dir_wr_dirty),
    .plru_wr_valid      (plru_wr_valid),
    .plru_wr_bits       (plru_wr_bits),
    .tdir_hit           (tdir_hit),
    .tdir_parity_bad    (tdir_parity_bad),
    .tdir_valid         (tdir_valid),
    .tdir_tline         (tdir_tline),
    .tdir_wdirty        (tdir_wdirty),
    .tplru_bits         (tplru_bits),
    .ts_word            (ts_word),
    .tdir_wr_valid      (tdir_wr_valid),
    .tdir_wr_way        (tdir_wr_way),
    .tdir_wr_tline      (tdir_wr_tline),
    .tdir_wr_line_valid (tdir_wr_line_valid),
    .tdir_wr_wdirty     (tdir_wr_wdirty),
    .tplru_wr_valid     (tplru_wr_valid),
    .tplru_wr_bits      (tplru_wr_bits),
    .merge_valid        (merge_valid),
    .merge_field        (merge_field),
    .merge_tags         (merge_tags),
    .merge_gmask        (merge_gmask),
    .replay_line_match  (replay_line_match),
    .replay_tline_match (replay_tline_match),
    .park_valid         (park_valid),
    .park_new           (park_new),
    .park_owner         (park_owner),
    .park_wait          (park_wait),
    .park_wait_index    (park_wait_index),
    .park_after         (park_after),
    .free_valid         (free_valid),
    .clean_line_pending (clean_line_pending),
    .clean_line_tag     (clean_line_tag),
    .clean_way_pending  (clean_way_pending),
    .clean_push_tag     (clean_push_tag),
    .clean_push         (clean_push),
    .clean_push_addr    (clean_push_addr),
    .clean_push_way     (clean_push_way),
    .clean_push_op      (clean_push_op),
    .clean_push_victim  (clean_push_victim),
    .fill_line_busy     (fill_line_busy),
    .fill_line_slot     (fill_line_slot),
    .fill_way_taken     (fill_way_taken),
    .fill_way_busy      (fill_way_busy),
    .fill_way_slot      (fill_way_slot),
    .fill_any_free      (fill_any_free),
    .fill_free_slot     (fill_free_slot),
    .fill_alloc         (fill_alloc),
    .fill_alloc_tway    (fill_alloc_tway),
    .fill_alloc_dirty   (fill_alloc_dirty),
    .fill_alloc_victim  (fill_alloc_victim),
    .install_done       (install_done),
    .engine_busy        (engine_busy),
    .engine_same_tline  (engine_same_tline),
    .engine_tset        (engine_tset),
    .engine_tway        (engine_tway),
    .engine_start       (engine_start),
    .finish_done        (finish_done),
    .rsp_valid          (rsp_valid),
    .rsp_src            (rsp_src),
    .rsp_id             (rsp_id),
    .rsp_hit            (rsp_hit),
    .rsp_way            (rsp_way),
    .rsp_state          (rsp_state),
    .rsp_dirty          (rsp_dirty),
    .rsp_tags           (rsp_tags),
    .rsp_err            (rsp_err),
    .parity_err         (parity_err),
    .result_busy        (result_busy)
  );

  // REPLAY QUEUE
  bank_replay u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .s1_line          (s1_line),
    .ahead_same_line  (ahead_same_line),
    .ahead_same_tline (ahead_same_tline),
    .line_match       (replay_line_match),
    .tline_match      (replay_tline_match),
    .park_valid       (park_valid),
    .park_again       (s2_replay),
    .park_index       (s2_index),
    .park_op          (s2_op),
    .park_line        (s2_line),
    .park_tags        (s2_tags),
    .park_gmask       (s2_gmask),
    .park_src         (s2_src),
    .park_id          (s2_id),
    .park_owner       (park_owner),
    .park_fill_err    (s2_fill_err),
    .park_wait        (park_wait),
    .park_wait_index  (park_wait_index),
    .park_after       (park_after),
    .free_valid       (free_valid),
    .free_index       (s2_index),
    .clean_done       (clean_done),
    .clean_done_tag   (clean_done_tag),
    .slot_done        (slot_done),
    .slot_free        (slot_free),
    .slot_err         (slot_err),
    .engine_idle      (!engine_busy),
    .cand_valid       (replay_valid),
    .cand_index       (replay_index),
    .cand_op          (replay_op),
    .cand_line        (replay_line),
    .cand_tags        (replay_tags),
    .cand_gmask       (replay_gmask),
    .cand_src         (replay_src),
    .cand_id          (replay_id),
    .cand_owner       (replay_owner),
    .cand_fill_err    (replay_fill_err),
    .take             (replay_take),
    .used             (replay_used),
    .slot_ref         (slot_ref),
    .any_valid        (replay_busy)
  );

  // CLEAN COMMANDS
  bank_clean u_clean (
    .clk             (clk),
    .rst_n           (rst_n),
    .s1_tag          (s1_line[BANK_LINE_W-1:8]),
    .s1_set          (s1_set),
    .ahead_same_line (ahead_same_line),
    .ahead_same_set  (ahead_same_set),
    .hit_before      (dir_hit_before),
    .line_pending    (clean_line_pending),
    .line_tag        (clean_line_tag),
    .way_pending     (clean_way_pending),
    .push_valid      (clean_push),
    .push_addr       (clean_push_addr),
    .push_set        (s2_set),
    .push_way        (clean_push_way),
    .push_op         (clean_push_op),
    .push_victim     (clean_push_victim),
    .push_tag        (clean_push_tag),
    .cln_valid       (cln_valid),
    .cln_ready       (cln_ready),
    .cln_line        (cln_line),
    .cln_way         (cln_way),
    .cln_op          (cln_op),
    .cln_tag         (cln_tag),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .done_valid      (clean_done),
    .done_tag        (clean_done_tag),
    .fifo_free       (clean_fifo_free),
    .table_free      (clean_table_free),
    .any_pending     (clean_busy)
  );

  // FILL SLOTS
  bank_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .s1_tline          (s1_line[BANK_LINE_W-1:5+TSET_W]),
    .s1_tset           (s1_tset),
    .ahead_same_tline  (ahead_same_tline),
    .ahead_same_tset   (ahead_same_tset),
    .s2_tline          (s2_line[BANK_LINE_W-1:5]),
    .line_busy         (fill_line_busy),
    .line_slot         (fill_line_slot),
    .way_taken         (fill_way_taken),
    .way_busy          (fill_way_busy),
    .way_slot          (fill_way_slot),
    .any_free          (fill_any_free),
    .free_slot         (fill_free_slot),
    .alloc_valid       (fill_alloc),
    .alloc_tway        (fill_alloc_tway),
    .alloc_dirty       (fill_alloc_dirty),
    .alloc_victim      (fill_alloc_victim),
    .install_done      (install_done),
    .install_done_slot (s2_slot),
    .evict_wait        (slot_evict_wait),
    .evict_slot        (slot_evict_index),
    .evict_tline       (slot_evict_tline),
    .evict_tset        (slot_evict_tset),
    .evict_tway        (slot_evict_tway),
    .evict_take        (slot_evict_take),
    .evict_done        (slot_evict_done),
    .evict_done_slot   (slot_evict_done_index),
    .slot_ref          (slot_ref),
    .fillreq_valid     (fillreq_valid),
    .fillreq_ready     (fillreq_ready),
    .fillreq_tline     (fillreq_tline),
    .fillreq_slot      (fillreq_slot),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_err          (fill_err),
    .write_req         (fill_write_req),
    .write_addr        (fill_write_addr),
    .write_half        (fill_write_half),
    .write_data        (fill_write_data),
    .write_take        (fill_write_take),
    .install_req       (install_req),
    .install_slot      (install_slot),
    .install_tline     (install_tline),
    .install_tway      (install_tway),
    .install_err       (install_err),
    .install_take      (install_take),
    .slot_done         (slot_done),
    .slot_free         (slot_free),
    .slot_err          (slot_err),
    .any_busy          (fill_busy)
  );

  // EVICTION ENGINE
  bank_evict u_evict (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_clean      (engine_start),
    .start_tline      (s2_line[BANK_LINE_W-1:5]),
    .start_tset       (s2_tset),
    .start_tway       (s2_ts_way),
    .start_inv        (s2_op == BOP_TLINE_CLEAN_INV),
    .start_src        (s2_src),
    .start_id         (s2_id),
    .slot_wait        (slot_evict_wait),
    .slot_index       (slot_evict_index),
    .slot_tline       (slot_evict_tline),
    .slot_tset        (slot_evict_tset),
    .slot_tway        (slot_evict_tway),
    .slot_take        (slot_evict_take),
    .slot_done        (slot_evict_done),
    .slot_done_index  (slot_evict_done_index),
    .read_req         (evict_read_req),
    .read_addr        (evict_read_addr),
    .read_half        (evict_read_half),
    .read_take        (evict_read_take),
    .load_valid       (engine_load),
    .load_data        (engine_data),
    .finish_req       (finish_req),
    .finish_tline     (finish_tline),
    .finish_tway      (finish_tway),
    .finish_inv       (finish_inv),
    .finish_src       (finish_src),
    .finish_id        (finish_id),
    .finish_take      (finish_take),
    .finish_done      (finish_done),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_tline      (evict_tline),
    .evict_beat       (evict_beat),
    .evict_data       (evict_data),
    .s1_tline         (s1_line[BANK_LINE_W-1:5]),
    .ahead_same_tline (ahead_same_tline),
    .busy_same_tline  (engine_same_tline),
    .busy             (engine_busy),
    .busy_tset        (engine_tset),
    .busy_tway        (engine_tway)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= front_busy | result_busy | replay_busy | clean_busy | fill_busy | engine_busy | rsp_valid;
    end
  end

endmodule
