// Decision stage of the bank pipeline: hit, park or complete, directory updates, tag-store result and the response register.
module bank_exec
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // OPERATION
  input  logic                              s2_valid,
  input  logic [2:0]                        s2_kind,
  input  logic [3:0]                        s2_op,
  input  logic [BANK_LINE_W-1:0]            s2_line,
  input  logic [TAGS_W-1:0]                 s2_tags,
  input  logic [GMASK_W-1:0]                s2_gmask,
  input  logic [1:0]                        s2_src,
  input  logic [ID_W-1:0]                   s2_id,
  input  logic                              s2_replay,
  input  logic                              s2_owner,
  input  logic                              s2_fill_err,
  input  logic [TWAY_W-1:0]                 s2_tway,
  input  logic                              s2_ts_read,
  input  logic [TWAY_W-1:0]                 s2_ts_way,
  input  logic                              s2_ts_half,
  input  logic [TSET_W-1:0]                 s2_tset,

  // DATA-LINE DIRECTORY
  input  logic [WAYS-1:0]                   dir_hit,
  input  logic [WAYS-1:0]                   dir_parity_bad,
  input  logic [WAYS-1:0][ADDR_TAG_W-1:0]   dir_tag,
  input  logic [WAYS-1:0][1:0]              dir_state,
  input  logic [WAYS-1:0]                   dir_dirty,
  input  logic [WAYS-2:0]                   plru_bits,
  output logic                              dir_wr_valid,
  output logic [WAY_W-1:0]                  dir_wr_way,
  output logic [1:0]                        dir_wr_state,
  output logic                              dir_wr_dirty,
  output logic                              plru_wr_valid,
  output logic [WAYS-2:0]                   plru_wr_bits,

  // TAG-LINE DIRECTORY AND STORE
  input  logic [TWAYS-1:0]                  tdir_hit,
  input  logic [TWAYS-1:0]                  tdir_parity_bad,
  input  logic [TWAYS-1:0]                  tdir_valid,
  input  logic [TWAYS-1:0][TLINE_W-1:TSET_W] tdir_tline,
  input  logic [TWAYS-1:0][3:0]             tdir_wdirty,
  input  logic [TWAYS-2:0]                  tplru_bits,
  input  logic [1:0][WORD_W-1:0]            ts_word,
  output logic                              tdir_wr_valid,
  output logic [TWAY_W-1:0]                 tdir_wr_way,
  output logic [TLINE_W-1:0]                tdir_wr_tline,
  output logic                              tdir_wr_line_valid,
  output logic [3:0]                        tdir_wr_wdirty,
  output logic                              tplru_wr_valid,
  output logic [TWAYS-2:0]                  tplru_wr_bits,
  output logic [1:0]                        merge_valid,      // registered: the tag store reads the word now
  output logic [2:0]                        merge_field,
  output logic [TAGS_W-1:0]                 merge_tags,
  output logic [GMASK_W-1:0]                merge_gmask,

  // REPLAY QUEUE
  input  logic [REPLAY_ENTRIES-1:0]         replay_line_match,
  input  logic [REPLAY_ENTRIES-1:0]         replay_tline_match,
  output logic                              park_valid,
  output logic                              park_new,
  output logic                              park_owner,
  output logic [2:0]                        park_wait,
  output logic [2:0]                        park_wait_index,
  output logic [REPLAY_ENTRIES-1:0]         park_after,
  output logic                              free_valid,

  // CLEANS
  input  logic                              clean_line_pending,
  input  logic [BANK_CLEAN_W-1:0]           clean_line_tag,
  input  logic [WAYS-1:0]                   clean_way_pending,
  input  logic [BANK_CLEAN_W-1:0]           clean_push_tag,
  output logic                              clean_push,
  output logic [ADDR_TAG_W-1:0]             clean_push_addr,
  output logic [WAY_W-1:0]                  clean_push_way,
  output logic [1:0]                        clean_push_op,
  output logic                              clean_push_victim,

  // FILL SLOTS
  input  logic                              fill_line_busy,
  input  logic [1:0]                        fill_line_slot,
  input  logic [TWAYS-1:0]                  fill_way_taken,
  input  logic [TWAYS-1:0]                  fill_way_busy,
  input  logic [TWAYS-1:0][1:0]             fill_way_slot,
  input  logic                              fill_any_free,
  input  logic [1:0]                        fill_free_slot,
  output logic                              fill_alloc,
  output logic [TWAY_W-1:0]                 fill_alloc_tway,
  output logic                              fill_alloc_dirty,
  output logic [TLINE_W-1:TSET_W]           fill_alloc_victim,   // above the set bits
  output logic                              install_done,

  // EVICTION ENGINE
  input  logic                              engine_busy,
  input  logic                              engine_same_tline,
  input  logic [TSET_W-1:0]                 engine_tset,
  input  logic [TWAY_W-1:0]                 engine_tway,
  output logic                              engine_start,
  output logic                              finish_done,

  // RESPONSE PINS
  output logic                              rsp_valid,
  output logic [1:0]                        rsp_src,
  output logic [ID_W-1:0]                   rsp_id,
  output logic                              rsp_hit,
  output logic [WAY_W-1:0]                  rsp_way,
  output logic [1:0]                        rsp_state,
  output logic                              rsp_dirty,
  output logic [TAGS_W-1:0]                 rsp_tags,
  output logic                              rsp_err,
  output logic                              parity_err,
  output logic                              result_busy     // a response waits for its tags
);

  // OPERATION CLASS
  logic                       is_request;
  logic                       op_reserved;
  logic                       line_op;
  logic                       tline_op;
  logic                       uses_dir;
  logic                       uses_tags;
  logic                       port_op;
  logic [1:0]                 alloc_state;
  logic [TLINE_W-1:0]         s2_tline;
  logic [1:0]                 word_index;

  // DATA-LINE RESULT
  logic                       hit;
  logic [WAY_W-1:0]           hit_way;
  logic [1:0]                 hit_state;
  logic                       hit_dirty;
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0]            way_pending;
  logic [WAYS-1:0]            way_free;
  logic [WAYS-1:0]            way_empty;
  logic [WAY_W-1:0]           victim;
  logic                       victim_dirty;
  logic                       dir_bad;

  // TAG-LINE RESULT
  logic                       thit;
  logic [TWAY_W-1:0]          thit_way;
  logic                       tags_ready;
  logic                       tdir_bad;
  logic                       engine_on_line;
  logic [TWAYS-1:0]           engine_way;
  logic [TWAYS-1:0]           tway_free;
  logic [TWAYS-1:0]           tway_empty;
  logic [TWAY_W-1:0]          tvictim;

  // TAG PATH OUTCOME
  logic                       tag_wait;
  logic [2:0]                 tag_wait_kind;
  logic [2:0]                 tag_wait_index;
  logic                       tag_alloc;

  // RESPONSE
  logic [1:0]                 merge;
  logic                       respond;
  logic                       rsp_full;
  logic                       rsp_tags_on;
  logic                       rsp_hit_d;
  logic [WAY_W-1:0]           rsp_way_d;
  logic [1:0]                 rsp_state_d;
  logic                       rsp_dirty_d;
  logic                       rsp_err_d;
  logic                       bad_seen;
  logic                       park;
  logic                       plru_touch;
  logic [WAY_W-1:0]           plru_way;
  logic                       tplru_touch;
  logic [TWAY_W-1:0]          tplru_way;

  // TAG-STORE RESULT STAGE
  logic                       s3_respond;
  logic [1:0]                 s3_src;
  logic [ID_W-1:0]            s3_id;
  logic                       s3_hit;
  logic [WAY_W-1:0]           s3_way;
  logic [1:0]                 s3_state;
  logic                       s3_dirty;
  logic                       s3_err;
  logic                       s3_tags_on;
  logic                       s3_half;
  logic [2:0]                 s3_field;
  logic [WORD_W-1:0]          s3_word;

  // TREE PLRU
  // A node bit of 0 points the victim to the lower half; a touch points every node on its path away.
  function automatic logic [2:0] plru8_victim(input logic [6:0] bits, input logic [7:0] avail);
    logic       upper;
    logic       middle;
    logic       lower;
    logic [3:0] quad;
    logic [1:0] pair;
    upper  = bits[0] ? (|avail[7:4]) : !(|avail[3:0]);
    quad   = upper ? avail[7:4] : avail[3:0];
    middle = (upper ? bits[2] : bits[1]) ? (|quad[3:2]) : !(|quad[1:0]);
    pair   = middle ? quad[3:2] : quad[1:0];
    lower  = bits[{1'b0, upper, middle} + 3'd3] ? pair[1] : !pair[0];
    return {upper, middle, lower};
  endfunction

  function automatic logic [6:0] plru8_touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] next;
    next    = bits;
    next[0] = !way[2];
    if (way[2]) begin
      next[2] = !way[1];
    end else begin
      next[1] = !way[1];
    end
    next[{1'b0, way[2:1]} + 3'd3] = !way[0];
    return next;
  endfunction

  function automatic logic [1:0] plru4_victim(input logic [2:0] bits, input logic [3:0] avail);
    logic       upper;
    logic [1:0] pair;
    upper = bits[0] ? (|avail[3:2]) : !(|avail[1:0]);
    pair  = upper ? avail[3:2] : avail[1:0];
    return {upper, (upper ? bits[2] : bits[1]) ? pair[1] : !pair[0]};
  endfunction

  function automatic logic [2:0] plru4_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next    = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  // OPERATION CLASS
  assign is_request  = s2_valid && (s2_kind == PK_REQUEST);
  assign op_reserved = (s2_op == {1'b0, OP_RESERVED}) || (s2_op == 4'd11) || (s2_op >= 4'd14);
  assign line_op     = !op_reserved && (s2_op <= BOP_WALK_CLEAN_INV);
  assign tline_op    = (s2_op == BOP_TLINE_CLEAN) || (s2_op == BOP_TLINE_CLEAN_INV);
  assign uses_dir    = line_op && (s2_op != {1'b0, OP_TAG_WRITE});
  assign port_op     = s2_op[3] == 1'b0;
  assign uses_tags   = port_op && !op_reserved && !s2_fill_err;
  assign alloc_state = (s2_op == {1'b0, OP_ALLOC_UNIQUE}) ? ST_UNIQUE : ST_SHARED;
  assign s2_tline    = s2_line[BANK_LINE_W-1:5];
  assign word_index  = s2_line[4:3];

  // DATA-LINE HIT AND VICTIM
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (dir_hit[w]) begin
        hit_way = w[WAY_W-1:0];
      end
      way_valid[w]   = dir_state[w] != ST_INVALID;
      way_pending[w] = dir_state[w] == ST_PENDING;
    end
  end

  assign hit       = |dir_hit;
  assign hit_state = dir_state[hit_way];
  assign hit_dirty = dir_dirty[hit_way];
  assign dir_bad   = |dir_parity_bad;

  // Ways with a clean pending or an allocation pending are never chosen.
  assign way_free  = ~clean_way_pending & ~way_pending;
  assign way_empty = way_free & ~way_valid;

  always_comb begin
    victim = plru8_victim(plru_bits, way_free);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_empty[w]) begin
        victim = w[WAY_W-1:0];
      end
    end
  end

  assign victim_dirty = way_valid[victim] & dir_dirty[victim];

  // TAG-LINE HIT AND VICTIM
  always_comb begin
    thit_way = '0;
    for (int w = 0; w < TWAYS; w++) begin
      if (tdir_hit[w]) begin
        thit_way = w[TWAY_W-1:0];
      end
    end
  end

  assign thit           = |tdir_hit;
  assign tags_ready     = s2_ts_read && tdir_hit[s2_ts_way];
  assign tdir_bad       = |tdir_parity_bad;
  assign engine_on_line = engine_busy && engine_same_tline;

  always_comb begin
    engine_way = '0;
    if (engine_busy && (engine_tset == s2_tset)) begin
      engine_way[engine_tway] = 1'b1;
    end
  end

  assign tway_free  = ~fill_way_taken & ~engine_way;
  assign tway_empty = tway_free & ~tdir_valid;

  always_comb begin
    tvictim = plru4_victim(tplru_bits, tway_free);
    for (int w = TWAYS - 1; w >= 0; w--) begin
      if (tway_empty[w]) begin
        tvictim = w[TWAY_W-1:0];
      end
    end
  end

  // TAG PATH
  // A line being filled or evicted parks its users on the slot; a hit that the tag store could
  // not read (the line was installed after this read) retries at once. A tag line that sits in
  // the way a fill has taken parks on that slot with index bit 2 set: it is the fill's victim, not
  // its line, so the fill's error is not its own.
  always_comb begin
    tag_wait       = 1'b0;
    tag_wait_kind  = WAIT_NONE;
    tag_wait_index = '0;
    tag_alloc      = 1'b0;
    if (engine_on_line) begin
      tag_wait      = 1'b1;
      tag_wait_kind = WAIT_ENGINE;
    end else if (fill_line_busy) begin
      tag_wait       = 1'b1;
      tag_wait_kind  = WAIT_SLOT;
      tag_wait_index = {1'b0, fill_line_slot};
    end else if (thit && fill_way_busy[thit_way]) begin
      tag_wait       = 1'b1;
      tag_wait_kind  = WAIT_SLOT;
      tag_wait_index = {1'b1, fill_way_slot[thit_way]};
    end else if (thit && !tags_ready) begin
      tag_wait      = 1'b1;
      tag_wait_kind = WAIT_NONE;
    end else if (!thit) begin
      tag_wait = 1'b1;
      if (fill_any_free && (|tway_free)) begin
        tag_alloc      = 1'b1;
        tag_wait_kind  = WAIT_SLOT;
        tag_wait_index = {1'b0, fill_free_slot};
      end else begin
        tag_wait_kind = WAIT_ANY_SLOT;
      end
    end
  end

  // DECISION
  always_comb begin
    respond            = 1'b0;
    rsp_full           = 1'b0;
    rsp_tags_on        = 1'b0;
    rsp_hit_d          = 1'b0;
    rsp_way_d          = '0;
    rsp_state_d        = ST_INVALID;
    rsp_dirty_d        = 1'b0;
    rsp_err_d          = 1'b0;
    bad_seen           = 1'b0;
    park               = 1'b0;
    park_owner         = s2_owner;
    park_wait          = WAIT_NONE;
    park_wait_index    = '0;
    park_after         = '0;
    dir_wr_valid       = 1'b0;
    dir_wr_way         = hit_way;
    dir_wr_state       = hit_state;
    dir_wr_dirty       = hit_dirty;
    plru_touch         = 1'b0;
    plru_way           = hit_way;
    tdir_wr_valid      = 1'b0;
    tdir_wr_way        = thit_way;
    tdir_wr_tline      = s2_tline;
    tdir_wr_line_valid = 1'b1;
    tdir_wr_wdirty     = tdir_wdirty[thit_way];
    tplru_touch        = 1'b0;
    tplru_way          = thit_way;
    merge              = '0;
    fill_alloc         = 1'b0;
    install_done       = 1'b0;
    clean_push         = 1'b0;
    clean_push_addr    = s2_line[BANK_LINE_W-1:8];
    clean_push_way     = hit_way;
    clean_push_op      = CLN_CLEAN;
    clean_push_victim  = 1'b0;
    engine_start       = 1'b0;
    finish_done        = 1'b0;

    if (s2_valid) begin
      case (s2_kind)

        // FILLED TAG LINE ENTERS THE DIRECTORY
        // A fill with an error leaves the way invalid, so the line is fetched again on next use.
        PK_INSTALL: begin
          tdir_wr_valid      = 1'b1;
          tdir_wr_way        = s2_tway;
          tdir_wr_line_valid = !s2_fill_err;
          tdir_wr_wdirty     = '0;
          install_done       = 1'b1;
        end

        // TAG-LINE CLEAN WRITTEN BACK
        PK_FINISH: begin
          tdir_wr_valid      = 1'b1;
          tdir_wr_way        = s2_tway;
          tdir_wr_line_valid = s2_op != BOP_TLINE_CLEAN_INV;
          tdir_wr_wdirty     = '0;
          finish_done        = 1'b1;
          respond            = 1'b1;
        end

        PK_REQUEST: begin
          if (op_reserved) begin
            respond   = 1'b1;
            rsp_full  = 1'b1;
            rsp_err_d = 1'b1;
          end else if (line_op) begin

            // ORDER BEHIND PARKED OPERATIONS OF THE SAME LINE
            if (!s2_replay && (|replay_line_match)) begin
              park       = 1'b1;
              park_after = replay_line_match;
            end else if ((uses_dir && dir_bad) || (uses_tags && tdir_bad)) begin
              respond   = 1'b1;
              rsp_full  = port_op;
              rsp_err_d = port_op;
              bad_seen  = 1'b1;
            end else if (clean_line_pending) begin
              park            = 1'b1;
              park_wait       = WAIT_CLEAN;
              park_wait_index = clean_line_tag;
            end else if (uses_dir && hit && (hit_state == ST_PENDING) && !s2_owner) begin
              park = 1'b1;
            end else if (uses_tags && tag_wait) begin
              park            = 1'b1;
              park_wait       = tag_wait_kind;
              park_wait_index = tag_wait_index;
              if (tag_alloc) begin
                fill_alloc  = 1'b1;
                tplru_touch = 1'b1;
                tplru_way   = tvictim;
              end
            end else begin
              respond     = 1'b1;
              rsp_full    = port_op;
              rsp_tags_on = port_op;
              rsp_err_d   = s2_fill_err;
              tplru_touch = uses_tags;
              rsp_hit_d   = hit;
              rsp_way_d   = hit ? hit_way : '0;
              rsp_state_d = hit ? hit_state : ST_INVALID;
              rsp_dirty_d = hit & hit_dirty;
              plru_touch  = hit & port_op;

              case (s2_op)
                {1'b0, OP_TAG_WRITE}: begin
                  rsp_full    = 1'b0;
                  rsp_tags_on = 1'b0;
                  rsp_err_d   = 1'b0;
                  plru_touch  = 1'b0;
                  if (!s2_fill_err) begin
                    merge[s2_ts_half] = 1'b1;
                    if (!tdir_wdirty[thit_way][word_index]) begin
                      tdir_wr_valid              = 1'b1;
                      tdir_wr_wdirty[word_index] = 1'b1;
                    end
                  end
                end

                {1'b0, OP_ALLOC_SHARED},
                {1'b0, OP_ALLOC_UNIQUE}: begin
                  if (hit && (hit_state == ST_PENDING)) begin
                    // Owner back after the victim's clean: the line becomes usable.
                    dir_wr_valid = 1'b1;
                    dir_wr_state = alloc_state;
                    dir_wr_dirty = 1'b0;
                    rsp_hit_d    = 1'b0;
                    rsp_state_d  = alloc_state;
                    rsp_dirty_d  = 1'b0;
                    plru_touch   = 1'b0;
                  end else if (hit) begin
                    dir_wr_valid = hit_state != alloc_state;
                    dir_wr_state = alloc_state;
                    rsp_state_d  = alloc_state;
                  end else if (!(|way_free)) begin
                    respond     = 1'b0;
                    park        = 1'b1;
                    park_wait   = WAIT_WAY;
                    tplru_touch = 1'b0;
                  end else begin
                    dir_wr_valid = 1'b1;
                    dir_wr_way   = victim;
                    dir_wr_dirty = 1'b0;
                    plru_touch   = 1'b1;
                    plru_way     = victim;
                    rsp_way_d    = victim;
                    if (victim_dirty) begin
                      dir_wr_state      = ST_PENDING;
                      clean_push        = 1'b1;
                      clean_push_addr   = dir_tag[victim];
                      clean_push_way    = victim;
                      clean_push_op     = CLN_CLEAN_INV;
                      clean_push_victim = 1'b1;
                      respond           = 1'b0;
                      park              = 1'b1;
                      park_owner        = 1'b1;
                      park_wait         = WAIT_CLEAN;
                      park_wait_index   = clean_push_tag;
                    end else begin
                      dir_wr_state = alloc_state;
                      rsp_state_d  = alloc_state;
                    end
                  end
                end

                {1'b0, OP_SET_DIRTY}: begin
                  dir_wr_valid = hit & !hit_dirty;
                  dir_wr_dirty = 1'b1;
                  rsp_dirty_d  = hit;
                end

                {1'b0, OP_SET_SHARED}: begin
                  dir_wr_valid = hit & (hit_state != ST_SHARED);
                  dir_wr_state = ST_SHARED;
                  rsp_state_d  = hit ? ST_SHARED : ST_INVALID;
                end

                {1'b0, OP_INVALIDATE}: begin
                  dir_wr_valid = hit;
                  dir_wr_state = ST_INVALID;
                  dir_wr_dirty = 1'b0;
                end

                // A walker clean answers after its completion: it parks on the
                // clean and finds the line clean, or gone, when it comes back.
                BOP_WALK_CLEAN: begin
                  dir_wr_valid    = hit & hit_dirty;
                  dir_wr_dirty    = 1'b0;
                  clean_push      = hit & hit_dirty;
                  clean_push_op   = CLN_CLEAN;
                  respond         = !(hit & hit_dirty);
                  park            = hit & hit_dirty;
                  park_wait       = WAIT_CLEAN;
                  park_wait_index = clean_push_tag;
                end

                BOP_WALK_INV: begin
                  dir_wr_valid = hit;
                  dir_wr_state = ST_INVALID;
                  dir_wr_dirty = 1'b0;
                end

                BOP_WALK_CLEAN_INV: begin
                  dir_wr_valid    = hit;
                  dir_wr_state    = ST_INVALID;
                  dir_wr_dirty    = 1'b0;
                  clean_push      = hit & hit_dirty;
                  clean_push_op   = CLN_CLEAN_INV;
                  respond         = !(hit & hit_dirty);
                  park            = hit & hit_dirty;
                  park_wait       = WAIT_CLEAN;
                  park_wait_index = clean_push_tag;
                end

                default: begin
                end
              endcase
            end

          end else if (tline_op) begin

            // TAG-LINE CLEAN
            if (!s2_replay && (|replay_tline_match)) begin
              park       = 1'b1;
              park_after = replay_tline_match;
            end else if (tdir_bad) begin
              respond  = 1'b1;
              bad_seen = 1'b1;
            end else if (fill_line_busy) begin
              park            = 1'b1;
              park_wait       = WAIT_SLOT;
              park_wait_index = {1'b0, fill_line_slot};
            end else if (thit && fill_way_busy[thit_way]) begin
              park            = 1'b1;
              park_wait       = WAIT_SLOT;
              park_wait_index = {1'b1, fill_way_slot[thit_way]};
            end else if (!thit) begin
              respond = 1'b1;
            end else if (tdir_wdirty[thit_way] == 4'b0000) begin
              respond            = 1'b1;
              tdir_wr_valid      = s2_op == BOP_TLINE_CLEAN_INV;
              tdir_wr_line_valid = 1'b0;
            end else if (!engine_busy) begin
              engine_start = 1'b1;
            end else begin
              park      = 1'b1;
              park_wait = WAIT_ENGINE;
            end

          end
        end

        default: begin
        end
      endcase
    end
  end

  // REPLAY QUEUE
  assign park_valid = park;
  assign park_new   = park & ~s2_replay;
  assign free_valid = is_request && s2_replay && !park;

  // REPLACEMENT UPDATES
  assign plru_wr_valid  = plru_touch;
  assign plru_wr_bits   = plru8_touch(plru_bits, plru_way);
  assign tplru_wr_valid = tplru_touch;
  assign tplru_wr_bits  = plru4_touch(tplru_bits, tplru_way);

  // FILL SLOT
  assign fill_alloc_tway   = tvictim;
  assign fill_alloc_dirty  = tdir_valid[tvictim] && (tdir_wdirty[tvictim] != 4'b0000);
  assign fill_alloc_victim = tdir_tline[tvictim];

  // TAG-STORE RESULT REGISTER
  // The tag store reads the operation's word at this edge; the response waits for it one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_respond  <= 1'b0;
      merge_valid <= '0;
      parity_err  <= 1'b0;
    end else begin
      s3_respond  <= respond;
      merge_valid <= merge;
      parity_err  <= bad_seen;
    end
  end

  always_ff @(posedge clk) begin
    s3_src      <= s2_src;
    s3_id       <= s2_id;
    s3_hit      <= rsp_full & rsp_hit_d;
    s3_way      <= rsp_full ? rsp_way_d : '0;
    s3_state    <= rsp_full ? rsp_state_d : ST_INVALID;
    s3_dirty    <= rsp_full & rsp_dirty_d;
    s3_err      <= rsp_err_d;
    s3_tags_on  <= rsp_tags_on & tags_ready;
    s3_half     <= s2_ts_half;
    s3_field    <= s2_line[2:0];
    merge_tags  <= s2_tags;
    merge_gmask <= s2_gmask;
  end

  assign merge_field = s3_field;
  assign result_busy = s3_respond;
  assign s3_word     = ts_word[s3_half];

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s3_respond;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_respond) begin
      rsp_src   <= s3_src;
      rsp_id    <= s3_id;
      rsp_hit   <= s3_hit;
      rsp_way   <= s3_way;
      rsp_state <= s3_state;
      rsp_dirty <= s3_dirty;
      rsp_tags  <= s3_tags_on ? s3_word[{s3_field, 4'b0000} +: TAGS_W] : '0;
      rsp_err   <= s3_err;
    end
  end

endmodule
