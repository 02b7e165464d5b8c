// Fill slots: tag-line misses from victim choice to fill request, fill beats and install.
module bank_fill
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          init_done,

  // QUERIES FOR THE DECISION
  input  logic [TLINE_W-1:TSET_W]       s1_tline,        // above the set bits
  input  logic [TSET_W-1:0]             s1_tset,
  input  logic                          ahead_same_tline,
  input  logic                          ahead_same_tset,
  input  logic [TLINE_W-1:0]            s2_tline,
  output logic                          line_busy,       // a slot is fetching this tag line
  output logic [1:0]                    line_slot,
  output logic [TWAYS-1:0]              way_taken,       // a slot holds this way of the set
  output logic [TWAYS-1:0]              way_busy,        // the same, not yet installed
  output logic [TWAYS-1:0][1:0]         way_slot,
  output logic                          any_free,
  output logic [1:0]                    free_slot,

  // NEW MISS FROM THE DECISION
  input  logic                          alloc_valid,
  input  logic [TWAY_W-1:0]             alloc_tway,
  input  logic                          alloc_dirty,
  input  logic [TLINE_W-1:TSET_W]       alloc_victim,    // above the set bits, which are the slot's
  input  logic                          install_done,
  input  logic [1:0]                    install_done_slot,

  // EVICTION ENGINE
  output logic                          evict_wait,
  output logic [1:0]                    evict_slot,
  output logic [TLINE_W-1:0]            evict_tline,
  output logic [TSET_W-1:0]             evict_tset,
  output logic [TWAY_W-1:0]             evict_tway,
  input  logic                          evict_take,
  input  logic                          evict_done,
  input  logic [1:0]                    evict_done_slot,

  // WAITERS
  input  logic [FILL_SLOTS-1:0]         slot_ref,

  // FILL REQUEST PORT
  output logic                          fillreq_valid,
  input  logic                          fillreq_ready,
  output logic [TLINE_W-1:0]            fillreq_tline,
  output logic [1:0]                    fillreq_slot,

  // FILL DATA PORT
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [1:0]                    fill_slot,
  input  logic [1:0]                    fill_beat,
  input  logic [WORD_W-1:0]             fill_data,
  input  logic                          fill_err,

  // TAG-STORE WRITE OF A BEAT
  output logic                          write_req,
  output logic [TS_ADDR_W-1:0]          write_addr,
  output logic                          write_half,
  output logic [WORD_W-1:0]             write_data,
  input  logic                          write_take,

  // INSTALL
  output logic                          install_req,
  output logic [1:0]                    install_slot,
  output logic [TLINE_W-1:0]            install_tline,
  output logic [TWAY_W-1:0]             install_tway,
  output logic                          install_err,
  input  logic                          install_take,

  // STATUS
  output logic [FILL_SLOTS-1:0]         slot_done,
  output logic [FILL_SLOTS-1:0]         slot_free,
  output logic [FILL_SLOTS-1:0]         slot_err,
  output logic                          any_busy
);

  localparam int N = FILL_SLOTS;

  logic [N-1:0][2:0]              state;
  logic [N-1:0][TLINE_W-1:0]      tline;
  logic [N-1:0][TWAY_W-1:0]       tway;
  logic [N-1:0][TLINE_W-1:TSET_W] victim;
  logic [N-1:0]                   err;
  logic [N-1:0][TSET_W-1:0]       tset;
  logic [N-1:0]                   tline_same;
  logic [N-1:0]                   tset_same;

  logic                           beat_valid;      // fill data register
  logic                           beat_taken;
  logic [1:0]                     beat_slot;
  logic [1:0]                     beat_index;
  logic [WORD_W-1:0]              beat_data;
  logic                           beat_err;

  logic                           request_pick;
  logic [1:0]                     request_slot;
  logic                           install_pick;

  for (genvar s = 0; s < N; s++) begin : g_set
    assign tset[s] = tline[s][4:0] ^ tline[s][9:5];
  end

  // QUERIES
  // Tag lines and sets are compared with the read stage; a slot claimed at the same edge holds the
  // tag line of the operation ahead.
  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (alloc_valid && (state[s] == SLOT_FREE) && (free_slot == s[1:0])) begin
        tline_same[s] <= ahead_same_tline;
        tset_same[s]  <= ahead_same_tset;
      end else begin
        tline_same[s] <= (tset[s] == s1_tset) && (tline[s][TLINE_W-1:TSET_W] == s1_tline);
        tset_same[s]  <= tset[s] == s1_tset;
      end
    end
  end

  always_comb begin
    line_busy = 1'b0;
    line_slot = '0;
    way_taken = '0;
    way_busy  = '0;
    way_slot  = '0;
    any_free  = 1'b0;
    free_slot = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if ((state[s] != SLOT_FREE) && (state[s] != SLOT_DONE) && tline_same[s]) begin
        line_busy = 1'b1;
        line_slot = s[1:0];
      end
      if ((state[s] != SLOT_FREE) && tset_same[s]) begin
        way_taken[tway[s]] = 1'b1;
        if (state[s] != SLOT_DONE) begin
          way_busy[tway[s]] = 1'b1;
          way_slot[tway[s]] = s[1:0];
        end
      end
      if (state[s] == SLOT_FREE) begin
        any_free  = 1'b1;
        free_slot = s[1:0];
      end
    end
  end

  // PICKS
  always_comb begin
    evict_wait   = 1'b0;
    evict_slot   = '0;
    request_pick = 1'b0;
    request_slot = '0;
    install_pick = 1'b0;
    install_slot = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (state[s] == SLOT_EVICT_WAIT) begin
        evict_wait = 1'b1;
        evict_slot = s[1:0];
      end
      if (state[s] == SLOT_REQUEST) begin
        request_pick = 1'b1;
        request_slot = s[1:0];
      end
      if (state[s] == SLOT_INSTALL) begin
        install_pick = 1'b1;
        install_slot = s[1:0];
      end
    end
  end

  assign evict_tline = {victim[evict_slot], victim[evict_slot][9:5] ^ tset[evict_slot]};
  assign evict_tset  = tset[evict_slot];
  assign evict_tway  = tway[evict_slot];

  assign install_req   = install_pick;
  assign install_tline = tline[install_slot];
  assign install_tway  = tway[install_slot];
  assign install_err   = err[install_slot];

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        case (state[s])
          SLOT_FREE: begin
            if (alloc_valid && (free_slot == s[1:0])) begin
              state[s] <= alloc_dirty ? SLOT_EVICT_WAIT : SLOT_REQUEST;
            end
          end
          SLOT_EVICT_WAIT: begin
            if (evict_take && (evict_slot == s[1:0])) begin
              state[s] <= SLOT_EVICTING;
            end
          end
          SLOT_EVICTING: begin
            if (evict_done && (evict_done_slot == s[1:0])) begin
              state[s] <= SLOT_REQUEST;
            end
          end
          SLOT_REQUEST: begin
            if (!fillreq_valid && (request_slot == s[1:0])) begin
              state[s] <= SLOT_DATA;
            end
          end
          SLOT_DATA: begin
            if (write_take && (beat_slot == s[1:0]) && (beat_index == 2'd3)) begin
              state[s] <= SLOT_INSTALL;
            end
          end
          SLOT_INSTALL: begin
            if (install_take && (install_slot == s[1:0])) begin
              state[s] <= SLOT_INSTALLING;
            end
          end
          SLOT_INSTALLING: begin
            if (install_done && (install_done_slot == s[1:0])) begin
              state[s] <= SLOT_DONE;
            end
          end
          default: begin
            if (!slot_ref[s]) begin
              state[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (alloc_valid && (state[s] == SLOT_FREE) && (free_slot == s[1:0])) begin
        tline[s]  <= s2_tline;
        tway[s]   <= alloc_tway;
        victim[s] <= alloc_victim;
        err[s]    <= 1'b0;
      end else if (beat_valid && !beat_taken && (beat_slot == s[1:0]) && beat_err) begin
        err[s]    <= 1'b1;
      end
    end
  end

  // FILL REQUEST PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fillreq_valid <= 1'b0;
    end else begin
      fillreq_valid <= (!fillreq_valid & request_pick) | (fillreq_valid & ~fillreq_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!fillreq_valid && request_pick) begin
      fillreq_tline <= tline[request_slot];
      fillreq_slot  <= request_slot;
    end
  end

  // FILL DATA REGISTER
  // The beat stays one edge after its write is issued, because the tag store takes the data then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_taken <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      if (fill_valid && fill_ready) begin
        beat_valid <= 1'b1;
      end else if (beat_taken) begin
        beat_valid <= 1'b0;
      end
      beat_taken <= write_take;
      fill_ready <= init_done & ~fill_ready & (~beat_valid | beat_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready) begin
      beat_slot  <= fill_slot;
      beat_index <= fill_beat;
      beat_data  <= fill_data;
      beat_err   <= fill_err;
    end
  end

  assign write_req  = beat_valid & ~beat_taken;
  assign write_addr = {tset[beat_slot], tway[beat_slot], beat_index[0]};
  assign write_half = beat_index[1];
  assign write_data = beat_data;

  // STATUS
  for (genvar s = 0; s < N; s++) begin : g_status
    assign slot_done[s] = state[s] == SLOT_DONE;
    assign slot_free[s] = state[s] == SLOT_FREE;
    assign slot_err[s]  = err[s];
  end

  assign any_busy = (|(~slot_free)) | beat_valid | fillreq_valid;

endmodule
