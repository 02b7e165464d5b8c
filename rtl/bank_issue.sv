// Front of the bank pipeline: directory clear, input queue, reservations, issue choice and read stages.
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
  input  logic                          fill_write_req,
  input  logic [TS_ADDR_W-1:0]          fill_write_addr,
  input  logic                          fill_write_half,
  output logic                          fill_write_take,
  input  logic                          evict_read_req,
  input  logic [TS_ADDR_W-1:0]          evict_read_addr,
  input  logic                          evict_read_half,
  output logic                          evict_read_take,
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

  // SLOTS TAKEN BY WRITES
  input  logic                          dir_write_pending,
  input  logic [1:0]                    ts_write_soon,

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
  output logic                          s1_read,
  output logic [ADDR_TAG_W-1:0]         s1_tag,
  output logic [TLINE_W-1:0]            s1_tline,
  output logic [SET_W-1:0]              s1_set,
  output logic [TSET_W-1:0]             s1_tset,
  input  logic [TWAYS-1:0]              s1_thit,

  // TAG-STORE ACCESS
  output logic [1:0]                    ts_valid,
  output logic                          ts_write,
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
  logic [3:0]                     head_op;
  logic [BANK_LINE_W-1:0]         head_line;
  logic                           accept;
  logic                           pop;

  // READ STAGE REGISTERS
  logic                           s1_valid;
  logic [2:0]                     s1_kind;
  logic [3:0]                     s1_op;
  logic [BANK_LINE_W-1:0]         s1_line;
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
  logic [TS_ADDR_W-1:0]           s1_ts_addr;
  logic                           s1_ts_half;
  logic                           s1_tags_needed;
  logic                           s1_ts_read;
  logic [TWAY_W-1:0]              s1_ts_way;

  // ISSUE CHOICE
  logic                           dir_free;
  logic                           s1_tag_write;
  logic [TSET_W+1:0]              s1_word_key;
  logic                           fill_ok;
  logic                           evict_ok;
  logic                           replay_ok;
  logic                           input_ok;
  logic                           take_fill;
  logic                           take_evict;
  logic                           take_install;
  logic                           take_finish;
  logic                           take_replay;
  logic                           take_input;
  logic                           issue;
  logic [2:0]                     next_kind;
  logic [3:0]                     next_op;
  logic [BANK_LINE_W-1:0]         next_line;

  // RESERVATIONS
  logic [2:0]                     clean_free;
  logic [2:0]                     iq_count;
  logic [2:0]                     iq_clean;
  logic [2:0]                     inflight_clean;
  logic [3:0]                     clean_slack;
  logic [2:0]                     iq_count_next;
  logic [2:0]                     iq_clean_next;
  logic [3:0]                     ext_next;
  logic [3:0]                     clean_next;
  logic [4:0]                     replay_free_next;
  logic [4:0]                     replay_slack_next;
  logic [4:0]                     clean_slack_next;
  logic                           ready_next;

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
  assign accept     = req_valid & req_ready;
  assign head_valid = iq_valid[iq_rd];
  assign head_op    = iq_op[iq_rd];
  assign head_line  = iq_line[iq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_valid <= '0;
      iq_wr    <= 1'b0;
      iq_rd    <= 1'b0;
    end else begin
      if (accept) begin
        iq_wr <= ~iq_wr;
      end
      if (pop) begin
        iq_rd <= ~iq_rd;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && (iq_wr == i[0])) begin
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
  // Every operation reads all directory ways, so a directory write takes the whole slot. A tag-store
  // read is kept off the edge on which a merged word is written, and a read one slot behind a
  // partial write of the same word waits one cycle so that it can take the merged word.
  assign dir_free     = !dir_write_pending && !init_active;
  assign s1_tag_write = s1_valid && (s1_kind == PK_REQUEST) && (s1_op == {1'b0, OP_TAG_WRITE}) && !s1_fill_err;
  assign s1_word_key  = {s1_tset, s1_line[4:3]};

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

  function automatic logic line_op_ok(input logic [3:0] op, input logic [14:3] line,
                                      input logic [1:0] write_soon, input logic tag_write,
                                      input logic [TSET_W+1:0] word_key);
    logic blocked;
    blocked = reads_tags(op) &&
              (write_soon[line[4]] || (tag_write && ({tset_of(line[14:5]), line[4:3]} == word_key)));
    return !blocked;
  endfunction

  assign fill_ok   = fill_write_req && !ts_write_soon[fill_write_half];
  assign evict_ok  = evict_read_req && !ts_write_soon[evict_read_half] &&
                     !(s1_tag_write && ({evict_read_addr[7:3], evict_read_half, evict_read_addr[0]} == s1_word_key));
  assign replay_ok = replay_valid && dir_free &&
                     line_op_ok(replay_op, replay_line[14:3], ts_write_soon, s1_tag_write, s1_word_key) &&
                     (!needs_clean(replay_op) || ({1'b0, clean_slack} > {1'b0, 3'b000, req_ready}));
  assign input_ok  = head_valid && dir_free &&
                     line_op_ok(head_op, head_line[14:3], ts_write_soon, s1_tag_write, s1_word_key);

  // ISSUE CHOICE
  // Internal steps go first because they release waiting operations; replays are older than
  // anything in the input queue.
  assign take_fill    = fill_ok;
  assign take_evict   = !take_fill && evict_ok;
  assign take_install = !take_fill && !take_evict && install_req && dir_free;
  assign take_finish  = !take_fill && !take_evict && !take_install && finish_req && dir_free;
  assign take_replay  = !take_fill && !take_evict && !take_install && !take_finish && replay_ok;
  assign take_input   = !take_fill && !take_evict && !take_install && !take_finish && !take_replay && input_ok;
  assign issue        = take_fill | take_evict | take_install | take_finish | take_replay | take_input;
  assign pop          = take_input;

  assign fill_write_take = take_fill;
  assign evict_read_take = take_evict;
  assign install_take    = take_install;
  assign finish_take     = take_finish;
  assign replay_take     = take_replay;

  always_comb begin
    next_kind = PK_REQUEST;
    next_op   = head_op;
    next_line = head_line;
    if (take_fill) begin
      next_kind = PK_FILL;
    end else if (take_evict) begin
      next_kind = PK_EVICT;
    end else if (take_install) begin
      next_kind = PK_INSTALL;
      next_line = {install_tline, 5'b00000};
    end else if (take_finish) begin
      next_kind = PK_FINISH;
      next_op   = finish_inv ? BOP_TLINE_CLEAN_INV : BOP_TLINE_CLEAN;
      next_line = {finish_tline, 5'b00000};
    end else if (take_replay) begin
      next_op   = replay_op;
      next_line = replay_line;
    end
  end

  // DIRECTORY READ
  assign rd_valid = take_install | take_finish | take_replay | take_input;
  assign rd_set   = set_of(next_line[15:0]);
  assign rd_tset  = tset_of(next_line[14:5]);

  // READ STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_kind     <= next_kind;
      s1_op       <= next_op;
      s1_line     <= next_line;
      s1_tags     <= take_replay ? replay_tags : iq_tags[iq_rd];
      s1_gmask    <= take_replay ? replay_gmask : iq_gmask[iq_rd];
      s1_src      <= take_finish ? finish_src : (take_replay ? replay_src : iq_src[iq_rd]);
      s1_id       <= take_finish ? finish_id : (take_replay ? replay_id : iq_id[iq_rd]);
      s1_replay   <= take_replay;
      s1_index    <= replay_index;
      s1_owner    <= take_replay & replay_owner;
      s1_fill_err <= take_install ? install_err : (take_replay & replay_fill_err);
      s1_slot     <= install_slot;
      s1_tway     <= take_install ? install_tway : finish_tway;
      s1_ts_addr  <= take_fill ? fill_write_addr : evict_read_addr;
      s1_ts_half  <= take_fill ? fill_write_half : evict_read_half;
    end
  end

  assign s1_read  = s1_valid && ((s1_kind == PK_REQUEST) || (s1_kind == PK_INSTALL) || (s1_kind == PK_FINISH));
  assign s1_tag   = s1_line[BANK_LINE_W-1:8];
  assign s1_tline = s1_line[BANK_LINE_W-1:5];
  assign s1_set   = set_of(s1_line[15:0]);
  assign s1_tset  = tset_of(s1_line[14:5]);

  // TAG-STORE ACCESS
  // The way comes straight from the tag-line compare, the one step allowed after the directory read.
  assign s1_tags_needed = s1_valid && (s1_kind == PK_REQUEST) && reads_tags(s1_op) && !s1_fill_err;
  assign s1_ts_read     = s1_tags_needed && (|s1_thit);

  always_comb begin
    s1_ts_way = '0;
    for (int w = 0; w < TWAYS; w++) begin
      if (s1_thit[w]) begin
        s1_ts_way = w[TWAY_W-1:0];
      end
    end
  end

  always_comb begin
    ts_valid = '0;
    ts_write = 1'b0;
    ts_addr  = {s1_tset, s1_ts_way, s1_line[3]};
    if (s1_valid && ((s1_kind == PK_FILL) || (s1_kind == PK_EVICT))) begin
      ts_valid[s1_ts_half] = 1'b1;
      ts_write             = s1_kind == PK_FILL;
      ts_addr              = s1_ts_addr;
    end else if (s1_ts_read) begin
      ts_valid[s1_line[4]] = 1'b1;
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
    if (s1_valid) begin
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
      s2_ts_half  <= ((s1_kind == PK_FILL) || (s1_kind == PK_EVICT)) ? s1_ts_half : s1_line[4];
      s2_set      <= s1_set;
      s2_tset     <= s1_tset;
    end
  end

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

  assign inflight_clean = iq_clean +
                          {2'b00, s1_valid & (s1_kind == PK_REQUEST) & needs_clean(s1_op)} +
                          {2'b00, s2_valid & (s2_kind == PK_REQUEST) & needs_clean(s2_op)};
  assign clean_slack    = {1'b0, clean_free} - {1'b0, inflight_clean};

  assign iq_count_next = iq_count - {2'b00, pop} + {2'b00, req_ready};
  assign iq_clean_next = iq_clean - {2'b00, pop & needs_clean(head_op)} + {2'b00, req_ready};
  assign ext_next      = {1'b0, iq_count_next} +
                         {3'b000, take_input} +
                         {3'b000, s1_valid & (s1_kind == PK_REQUEST) & ~s1_replay};
  assign clean_next    = {1'b0, iq_clean_next} +
                         {3'b000, (take_input | take_replay) & needs_clean(next_op)} +
                         {3'b000, s1_valid & (s1_kind == PK_REQUEST) & needs_clean(s1_op)};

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

  assign front_busy = (|iq_valid) | s1_valid | s2_valid;

endmodule
