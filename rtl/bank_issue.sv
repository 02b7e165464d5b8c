// Front of the bank pipeline: directory clear, input queue, issue register, reservations, read stages and tag-store port.
module bank_issue
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUEST PINS
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [3:0]                    req_op,
  input  logic [BANK_LINE_W-1:0]        req_line,
  input  logic [TAGS_W-1:0]             req_tags,
  input  logic [GMASK_W-1:0]            req_gmask,
  input  logic [1:0]                    req_src,
  input  logic [ID_W-1:0]               req_id,

  // DIRECTORY CLEAR
  output logic                          init_active,
  output logic [SET_W-1:0]              init_set,
  output logic                          init_done,

  // REPLAY CANDIDATE
  input  logic                          replay_valid,
  input  logic [REPLAY_W-1:0]           replay_index,
  input  logic [3:0]                    replay_op,
  input  logic [BANK_LINE_W-1:0]        replay_line,
  input  logic [TAGS_W-1:0]             replay_tags,
  input  logic [GMASK_W-1:0]            replay_gmask,
  input  logic [1:0]                    replay_src,
  input  logic [ID_W-1:0]               replay_id,
  input  logic                          replay_owner,
  input  logic                          replay_fill_err,
  output logic                          replay_take,

  // INTERNAL OPERATIONS
  input  logic                          install_req,
  input  logic [1:0]                    install_slot,
  input  logic [TLINE_W-1:0]            install_tline,
  input  logic [TWAY_W-1:0]             install_tway,
  input  logic                          install_err,
  output logic                          install_take,
  input  logic                          finish_req,
  input  logic [TLINE_W-1:0]            finish_tline,
  input  logic [TWAY_W-1:0]             finish_tway,
  input  logic                          finish_inv,
  input  logic [1:0]                    finish_src,
  input  logic [ID_W-1:0]               finish_id,
  output logic                          finish_take,

  // FILL BEATS AND EVICT READS
  input  logic                          fill_write_req,
  output logic                          fill_write_take,
  input  logic                          evict_read_req,
  input  logic [TS_ADDR_W-1:0]          evict_read_addr,
  input  logic                          evict_read_half,
  output logic                          evict_read_take,
  output logic                          evict_load,        // evict read data on the tag-store outputs
  output logic                          evict_load_half,

  // SLOTS TAKEN BY WRITES
  input  logic                          dir_write_pending,
  input  logic [1:0]                    ts_write_soon,     // merged word written two edges on
  input  logic [1:0]                    ts_write_later,    // three edges on

  // RESERVATIONS
  input  logic [REPLAY_W:0]             replay_used,
  input  logic                          replay_park_new,
  input  logic [2:0]                    clean_fifo_free,
  input  logic [3:0]                    clean_table_free,
  input  logic                          clean_push,

  // DIRECTORY READ
  output logic                          rd_valid,
  output logic [SET_W-1:0]              rd_set,
  output logic [TSET_W-1:0]             rd_tset,

  // READ STAGE
  output logic [BANK_LINE_W-1:0]        s1_line,
  output logic [SET_W-1:0]              s1_set,
  output logic [TSET_W-1:0]             s1_tset,
  input  logic [TWAYS-1:0]              s1_thit,
  output logic                          ahead_same_line,   // read stage against the decision stage
  output logic                          ahead_same_tline,
  output logic                          ahead_same_tag,
  output logic                          ahead_same_set,
  output logic                          ahead_same_tset,

  // TAG-STORE ACCESS
  output logic [1:0]                    ts_valid,
  output logic [TS_ADDR_W-1:0]          ts_addr,

  // DECISION STAGE
  output logic                          s2_valid,
  output logic [2:0]                    s2_kind,
  output logic [3:0]                    s2_op,
  output logic [BANK_LINE_W-1:0]        s2_line,
  output logic [TAGS_W-1:0]             s2_tags,
  output logic [GMASK_W-1:0]            s2_gmask,
  output logic [1:0]                    s2_src,
  output logic [ID_W-1:0]               s2_id,
  output logic                          s2_replay,
  output logic [REPLAY_W-1:0]           s2_index,
  output logic                          s2_owner,
  output logic                          s2_fill_err,
  output logic [1:0]                    s2_slot,
  output logic [TWAY_W-1:0]             s2_tway,
  output logic                          s2_ts_read,
  output logic [TWAY_W-1:0]             s2_ts_way,
  output logic                          s2_ts_half,
  output logic [SET_W-1:0]              s2_set,
  output logic [TSET_W-1:0]             s2_tset,

  output logic                          front_busy
);

  // INPUT QUEUE
  logic [1:0]                     iq_valid;
  logic [1:0][3:0]                iq_op;
  logic [1:0][BANK_LINE_W-1:0]    iq_line;
  logic [1:0][TAGS_W-1:0]         iq_tags;
  logic [1:0][GMASK_W-1:0]        iq_gmask;
  logic [1:0][1:0]                iq_src;
  logic [1:0][ID_W-1:0]           iq_id;
  logic                           iq_wr;
  logic                           iq_rd;
  logic                           head_valid;
  logic                           accept;
  logic                           pop;
  logic                           bypass;

  // ISSUE REGISTER
  logic                           ir_valid;
  logic [2:0]                     ir_kind;
  logic [3:0]                     ir_op;
  logic [BANK_LINE_W-1:0]         ir_line;
  logic [TAGS_W-1:0]              ir_tags;
  logic [GMASK_W-1:0]             ir_gmask;
  logic [1:0]                     ir_src;
  logic [ID_W-1:0]                ir_id;
  logic                           ir_replay;
  logic [REPLAY_W-1:0]            ir_index;
  logic                           ir_owner;
  logic                           ir_fill_err;
  logic [1:0]                     ir_slot;
  logic [TWAY_W-1:0]              ir_tway;
  logic                           ir_tag_reader;
  logic                           ir_hold;
  logic                           ir_free;
  logic                           issue;
  logic                           load;

  // NEXT ISSUE REGISTER
  logic                           take_install;
  logic                           take_finish;
  logic                           take_replay;
  logic                           take_queue;
  logic [2:0]                     next_kind;
  logic [3:0]                     next_op;
  logic [BANK_LINE_W-1:0]         next_line;
  logic [TAGS_W-1:0]              next_tags;
  logic [GMASK_W-1:0]             next_gmask;
  logic [1:0]                     next_src;
  logic [ID_W-1:0]                next_id;

  // READ STAGE REGISTERS
  logic                           s1_valid;
  logic [2:0]                     s1_kind;
  logic [3:0]                     s1_op;
  logic [TAGS_W-1:0]              s1_tags;
  logic [GMASK_W-1:0]             s1_gmask;
  logic [1:0]                     s1_src;
  logic [ID_W-1:0]                s1_id;
  logic                           s1_replay;
  logic [REPLAY_W-1:0]            s1_index;
  logic                           s1_owner;
  logic                           s1_fill_err;
  logic [1:0]                     s1_slot;
  logic [TWAY_W-1:0]              s1_tway;
  logic                           s1_tag_reader;
  logic                           s1_tag_write;
  logic                           s1_ts_read;
  logic [TWAY_W-1:0]              s1_ts_way;

  // TAG-STORE PORT
  logic                           fill_go;
  logic                           evict_go;
  logic                           evict_after_read;
  logic                           ts_evict;

  // RESERVATIONS
  logic [2:0]                     clean_free;
  logic [2:0]                     iq_count;
  logic [2:0]                     iq_clean;
  logic                           ir_ext;
  logic                           ir_clean;
  logic                           s1_ext;
  logic                           s1_clean;
  logic                           s2_clean;
  logic [2:0]                     inflight_clean;
  logic [3:0]                     clean_slack;
  logic                           replay_clean_ok;
  logic [2:0]                     iq_count_next;
  logic [3:0]                     ext_next;
  logic [3:0]                     clean_next;
  logic [4:0]                     replay_free_next;
  logic [4:0]                     replay_slack_next;
  logic [4:0]                     clean_slack_next;
  logic                           ready_next;

  function automatic logic [TSET_W-1:0] tset_of(input logic [14:5] line);
    return line[9:5] ^ line[14:10];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [15:0] line);
    return line[7:0] ^ line[15:8];
  endfunction

  function automatic logic reads_tags(input logic [3:0] op);
    return (op[3] == 1'b0) && (op[2:0] != OP_RESERVED);
  endfunction

  function automatic logic needs_clean(input logic [3:0] op);
    return (op == {1'b0, OP_ALLOC_SHARED}) || (op == {1'b0, OP_ALLOC_UNIQUE}) ||
           (op == BOP_WALK_CLEAN) || (op == BOP_WALK_CLEAN_INV);
  endfunction

  // INIT CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'(SETS - 1)) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // INPUT QUEUE
  // A request goes straight to the issue register when nothing waits ahead of it.
  assign accept     = req_valid & req_ready;
  assign head_valid = iq_valid[iq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_valid <= '0;
      iq_wr    <= 1'b0;
      iq_rd    <= 1'b0;
    end else begin
      if (accept && !bypass) begin
        iq_wr <= ~iq_wr;
      end
      if (pop) begin
        iq_rd <= ~iq_rd;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && !bypass && (iq_wr == i[0])) begin
          iq_valid[i] <= 1'b1;
        end else if (pop && (iq_rd == i[0])) begin
          iq_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (req_ready && (iq_wr == i[0])) begin
        iq_op[i]    <= req_op;
        iq_line[i]  <= req_line;
        iq_tags[i]  <= req_tags;
        iq_gmask[i] <= req_gmask;
        iq_src[i]   <= req_src;
        iq_id[i]    <= req_id;
      end
    end
  end

  // ISSUE RULES
  // The issue register drives the directory addresses, so every rule below looks only at registers.
  // A directory write takes the whole slot. An operation that reads the tag store two edges after
  // issue waits while a merged word will be written at that edge, while a partial write of the same
  // word is one slot ahead (it could take neither the SRAM's word nor the write register), and while
  // a fill beat or an evict read waits for a tag-store slot.
  assign ir_tag_reader = (ir_kind == PK_REQUEST) && reads_tags(ir_op) && !ir_fill_err;
  assign s1_tag_reader = s1_valid && (s1_kind == PK_REQUEST) && reads_tags(s1_op) && !s1_fill_err;
  assign s1_tag_write  = s1_tag_reader && (s1_op == {1'b0, OP_TAG_WRITE});

  assign ir_hold = init_active || dir_write_pending ||
                   (ir_tag_reader && (ts_write_later[ir_line[4]] || fill_write_req || evict_read_req ||
                                      (s1_tag_write && (s1_tset == rd_tset) && (s1_line[4:3] == ir_line[4:3]))));
  assign issue   = ir_valid && !ir_hold;
  assign ir_free = !ir_valid || issue;

  // ISSUE REGISTER CHOICE
  // Internal steps go first because they release waiting operations; replays are older than
  // anything in the input queue.
  assign take_install = ir_free && install_req;
  assign take_finish  = ir_free && !install_req && finish_req;
  assign take_replay  = ir_free && !install_req && !finish_req && replay_valid && replay_clean_ok;
  assign take_queue   = ir_free && !take_install && !take_finish && !take_replay && head_valid;
  assign bypass       = ir_free && !take_install && !take_finish && !take_replay && !head_valid;
  assign load         = take_install | take_finish | take_replay | take_queue | (bypass & accept);
  assign pop          = take_queue;

  assign install_take = take_install;
  assign finish_take  = take_finish;
  assign replay_take  = take_replay;

  always_comb begin
    next_kind  = PK_REQUEST;
    next_op    = req_op;
    next_line  = req_line;
    next_tags  = req_tags;
    next_gmask = req_gmask;
    next_src   = req_src;
    next_id    = req_id;
    if (take_install) begin
      next_kind = PK_INSTALL;
      next_line = {install_tline, 5'b00000};
    end else if (take_finish) begin
      next_kind = PK_FINISH;
      next_op   = finish_inv ? BOP_TLINE_CLEAN_INV : BOP_TLINE_CLEAN;
      next_line = {finish_tline, 5'b00000};
      next_src  = finish_src;
      next_id   = finish_id;
    end else if (take_replay) begin
      next_op    = replay_op;
      next_line  = replay_line;
      next_tags  = replay_tags;
      next_gmask = replay_gmask;
      next_src   = replay_src;
      next_id    = replay_id;
    end else if (head_valid) begin
      next_op    = iq_op[iq_rd];
      next_line  = iq_line[iq_rd];
      next_tags  = iq_tags[iq_rd];
      next_gmask = iq_gmask[iq_rd];
      next_src   = iq_src[iq_rd];
      next_id    = iq_id[iq_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= load | (ir_valid & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    if (ir_free) begin
      ir_kind     <= next_kind;
      ir_op       <= next_op;
      ir_line     <= next_line;
      ir_tags     <= next_tags;
      ir_gmask    <= next_gmask;
      ir_src      <= next_src;
      ir_id       <= next_id;
      ir_replay   <= take_replay;
      ir_index    <= replay_index;
      ir_owner    <= take_replay & replay_owner;
      ir_fill_err <= take_install ? install_err : (take_replay & replay_fill_err);
      ir_slot     <= install_slot;
      ir_tway     <= take_install ? install_tway : finish_tway;
      rd_set      <= set_of(next_line[15:0]);
      rd_tset     <= tset_of(next_line[14:5]);
    end
  end

  // DIRECTORY READ
  // A held operation reads again at the next edge; the data are dropped.
  assign rd_valid = ir_valid;

  // READ STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  // Stage registers load at every edge; their valid bits say whether they hold an operation.
  always_ff @(posedge clk) begin
    s1_kind     <= ir_kind;
    s1_op       <= ir_op;
    s1_line     <= ir_line;
    s1_tags     <= ir_tags;
    s1_gmask    <= ir_gmask;
    s1_src      <= ir_src;
    s1_id       <= ir_id;
    s1_replay   <= ir_replay;
    s1_index    <= ir_index;
    s1_owner    <= ir_owner;
    s1_fill_err <= ir_fill_err;
    s1_slot     <= ir_slot;
    s1_tway     <= ir_tway;
  end

  assign s1_set  = set_of(s1_line[15:0]);
  assign s1_tset = tset_of(s1_line[14:5]);

  // SAME LINE AS THE DECISION STAGE
  // Tables that the decision changes compare against the read stage one cycle early; these flags
  // stand in for entries that the operation ahead writes at the same edge.
  assign ahead_same_tline = s1_line[BANK_LINE_W-1:5] == s2_line[BANK_LINE_W-1:5];
  assign ahead_same_line  = ahead_same_tline && (s1_line[4:0] == s2_line[4:0]);
  assign ahead_same_tag   = s1_line[BANK_LINE_W-1:8] == s2_line[BANK_LINE_W-1:8];
  assign ahead_same_set   = s1_set == s2_set;
  assign ahead_same_tset  = s1_tset == s2_tset;

  // TAG-STORE ACCESS REGISTER
  // The tag store reads two edges after issue, from the registered tag-line compare. Fill beats and
  // evict reads take an edge that no read of the read stage and no merged word needs; a fill beat
  // goes through the write register, so it also waits while a merged word heads for that register.
  // An evict read right behind a read of the same word waits, since that read may be a partial write.
  assign s1_ts_read = s1_tag_reader && (|s1_thit);

  always_comb begin
    s1_ts_way = '0;
    for (int w = 0; w < TWAYS; w++) begin
      if (s1_thit[w]) begin
        s1_ts_way = w[TWAY_W-1:0];
      end
    end
  end

  assign evict_after_read = ts_valid[evict_read_half] && (ts_addr == evict_read_addr);
  assign fill_go          = fill_write_req && !s1_tag_reader && !(|ts_write_soon);
  assign evict_go         = !fill_go && evict_read_req && !s1_tag_reader && !ts_write_soon[evict_read_half] &&
                            !evict_after_read;

  assign fill_write_take = fill_go;
  assign evict_read_take = evict_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid   <= '0;
      ts_evict   <= 1'b0;
      evict_load <= 1'b0;
    end else begin
      ts_valid <= '0;
      if (s1_ts_read) begin
        ts_valid[s1_line[4]] <= 1'b1;
      end else if (evict_go) begin
        ts_valid[evict_read_half] <= 1'b1;
      end
      ts_evict   <= evict_go;
      evict_load <= ts_evict;
    end
  end

  always_ff @(posedge clk) begin
    evict_load_half <= ts_valid[1];
  end

  always_ff @(posedge clk) begin
    if (s1_tag_reader) begin
      ts_addr <= {s1_tset, s1_ts_way, s1_line[3]};
    end else if (evict_go) begin
      ts_addr <= evict_read_addr;
    end
  end

  // DECISION STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind     <= s1_kind;
    s2_op       <= s1_op;
    s2_line     <= s1_line;
    s2_tags     <= s1_tags;
    s2_gmask    <= s1_gmask;
    s2_src      <= s1_src;
    s2_id       <= s1_id;
    s2_replay   <= s1_replay;
    s2_index    <= s1_index;
    s2_owner    <= s1_owner;
    s2_fill_err <= s1_fill_err;
    s2_slot     <= s1_slot;
    s2_tway     <= s1_tway;
    s2_ts_read  <= s1_ts_read;
    s2_ts_way   <= s1_ts_way;
  end

  assign s2_ts_half = s2_line[4];
  assign s2_set     = set_of(s2_line[15:0]);
  assign s2_tset    = tset_of(s2_line[14:5]);

  // RESERVATIONS
  // Every operation between the input queue and the decision may still need a replay entry (if it
  // came from the pins) and a clean entry (allocations and walker cleans). req_ready is raised only
  // when both stay covered after one more accept; an accept is assumed whenever ready is high.
  assign clean_free = ({1'b0, clean_fifo_free} < clean_table_free) ? clean_fifo_free : clean_table_free[2:0];

  always_comb begin
    iq_count = '0;
    iq_clean = '0;
    for (int i = 0; i < 2; i++) begin
      iq_count = iq_count + {2'b00, iq_valid[i]};
      iq_clean = iq_clean + {2'b00, iq_valid[i] & needs_clean(iq_op[i])};
    end
  end

  assign ir_ext   = ir_valid & (ir_kind == PK_REQUEST) & ~ir_replay;
  assign ir_clean = ir_valid & (ir_kind == PK_REQUEST) & needs_clean(ir_op);
  assign s1_ext   = s1_valid & (s1_kind == PK_REQUEST) & ~s1_replay;
  assign s1_clean = s1_valid & (s1_kind == PK_REQUEST) & needs_clean(s1_op);
  assign s2_clean = s2_valid & (s2_kind == PK_REQUEST) & needs_clean(s2_op);

  assign inflight_clean  = iq_clean + {2'b00, ir_clean} + {2'b00, s1_clean} + {2'b00, s2_clean};
  assign clean_slack     = {1'b0, clean_free} - {1'b0, inflight_clean};
  assign replay_clean_ok = !needs_clean(replay_op) || (clean_slack > {3'b000, req_ready});

  assign iq_count_next = iq_count - {2'b00, pop} + {2'b00, req_ready};
  assign ext_next      = {1'b0, iq_count} + {3'b000, req_ready} + {3'b000, ir_ext} + {3'b000, s1_ext};
  assign clean_next    = {1'b0, iq_clean} + {3'b000, req_ready} + {3'b000, ir_clean} + {3'b000, s1_clean} +
                         {3'b000, take_replay & needs_clean(replay_op)};

  assign replay_free_next  = 5'(REPLAY_ENTRIES) - {1'b0, replay_used};
  assign replay_slack_next = replay_free_next - {1'b0, ext_next};
  assign clean_slack_next  = {2'b00, clean_free} - {1'b0, clean_next};

  // The decision's own use is added last so that its late result passes few gates.
  assign ready_next = init_done && (iq_count_next <= 3'd1) &&
                      ((!replay_slack_next[4] && (replay_slack_next >= 5'd2)) ||
                       ((replay_slack_next == 5'd1) && !replay_park_new)) &&
                      ((!clean_slack_next[4] && (clean_slack_next >= 5'd2)) ||
                       ((clean_slack_next == 5'd1) && !clean_push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  assign front_busy = (|iq_valid) | ir_valid | s1_valid | s2_valid | (|ts_valid);

endmodule
