// Replay queue of parked operations, reissued oldest first once their wait is over.
module bank_replay
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LINE MATCH FOR THE DECISION
  input  logic [BANK_LINE_W-1:0]        s1_line,
  input  logic                          ahead_same_line,
  input  logic                          ahead_same_tline,
  output logic [REPLAY_ENTRIES-1:0]     line_match,
  output logic [REPLAY_ENTRIES-1:0]     tline_match,

  // PARK AND FREE FROM THE DECISION
  input  logic                          park_valid,
  input  logic                          park_again,        // the operation came from this queue
  input  logic [REPLAY_W-1:0]           park_index,
  input  logic [3:0]                    park_op,
  input  logic [BANK_LINE_W-1:0]        park_line,
  input  logic [TAGS_W-1:0]             park_tags,
  input  logic [GMASK_W-1:0]            park_gmask,
  input  logic [1:0]                    park_src,
  input  logic [ID_W-1:0]               park_id,
  input  logic                          park_owner,
  input  logic                          park_fill_err,
  input  logic [2:0]                    park_wait,
  input  logic [2:0]                    park_wait_index,
  input  logic [REPLAY_ENTRIES-1:0]     park_after,        // older entries of the same line
  input  logic                          free_valid,
  input  logic [REPLAY_W-1:0]           free_index,

  // WAKE-UP EVENTS
  input  logic                          clean_done,
  input  logic [BANK_CLEAN_W-1:0]       clean_done_tag,
  input  logic [FILL_SLOTS-1:0]         slot_done,
  input  logic [FILL_SLOTS-1:0]         slot_free,
  input  logic [FILL_SLOTS-1:0]         slot_err,
  input  logic                          engine_idle,

  // REISSUE
  // The candidate is registered; its fields are read from the entry, which cannot change before it is taken.
  output logic                          cand_valid,
  output logic [REPLAY_W-1:0]           cand_index,
  output logic [3:0]                    cand_op,
  output logic [BANK_LINE_W-1:0]        cand_line,
  output logic [TAGS_W-1:0]             cand_tags,
  output logic [GMASK_W-1:0]            cand_gmask,
  output logic [1:0]                    cand_src,
  output logic [ID_W-1:0]               cand_id,
  output logic                          cand_owner,
  output logic                          cand_fill_err,
  input  logic                          take,

  // STATUS
  output logic [REPLAY_W:0]             used,
  output logic [FILL_SLOTS-1:0]         slot_ref,          // entries tied to each fill slot
  output logic                          any_valid
);

  localparam int N = REPLAY_ENTRIES;

  logic [N-1:0]                   valid;
  logic [N-1:0]                   in_flight;
  logic [N-1:0][2:0]              wait_kind;
  logic [N-1:0][2:0]              wait_index;
  logic [N-1:0][3:0]              op;
  logic [N-1:0][BANK_LINE_W-1:0]  line;
  logic [N-1:0][TAGS_W-1:0]       tags;
  logic [N-1:0][GMASK_W-1:0]      gmask;
  logic [N-1:0][1:0]              src;
  logic [N-1:0][ID_W-1:0]         id;
  logic [N-1:0]                   owner;
  logic [N-1:0]                   fill_err;
  logic [N-1:0][N-1:0]            older;          // older[i][j]: entry j arrived before entry i
  logic [N-1:0][N-1:0]            after;          // after[i][j]: entry i waits for entry j to leave

  logic [N-1:0]                   line_same;
  logic [N-1:0]                   tline_same;
  logic [N-1:0]                   tline_same_now;
  logic [N-1:0]                   ready;
  logic [N-1:0]                   ready_left;
  logic [N-1:0]                   pick;
  logic [REPLAY_W-1:0]            pick_index;
  logic [REPLAY_W-1:0]            new_index;
  logic [REPLAY_W-1:0]            write_index;
  logic                           way_wake;

  // MATCHES
  for (genvar i = 0; i < N; i++) begin : g_tline
    assign tline_same_now[i] = line[i][BANK_LINE_W-1:5] == s1_line[BANK_LINE_W-1:5];
  end

  // Lines are compared with the read stage; an entry parked at the same edge holds the line of
  // the operation ahead.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (park_valid && !park_again && (new_index == i[REPLAY_W-1:0])) begin
        line_same[i]  <= ahead_same_line;
        tline_same[i] <= ahead_same_tline;
      end else begin
        line_same[i]  <= tline_same_now[i] && (line[i][4:0] == s1_line[4:0]);
        tline_same[i] <= tline_same_now[i];
      end
    end
  end

  assign line_match  = valid & line_same;
  assign tline_match = valid & tline_same;

  // FREE ENTRY FOR A NEW PARK
  always_comb begin
    new_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        new_index = i[REPLAY_W-1:0];
      end
    end
  end

  assign write_index = park_again ? park_index : new_index;
  assign way_wake    = clean_done | free_valid;

  // READY
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic wait_over;
      case (wait_kind[i])
        WAIT_NONE:     wait_over = 1'b1;
        WAIT_SLOT:     wait_over = slot_done[wait_index[i][1:0]];
        WAIT_ANY_SLOT: wait_over = |slot_free;
        WAIT_ENGINE:   wait_over = engine_idle;
        default:       wait_over = 1'b0;
      endcase
      ready[i] = valid[i] & ~in_flight[i] & ~|(after[i] & valid) & wait_over;
    end
  end

  // OLDEST READY ENTRY
  // The entry taken at this edge is left out, since it is marked in flight only at the edge.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      ready_left[i] = ready[i] & ~(take & (cand_index == i[REPLAY_W-1:0]));
    end
    for (int i = 0; i < N; i++) begin
      pick[i] = ready_left[i] & ~|(ready_left & older[i]);
    end
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pick[i]) begin
        pick_index = i[REPLAY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= |ready_left;
    end
  end

  always_ff @(posedge clk) begin
    cand_index <= pick_index;
  end

  assign cand_op       = op[cand_index];
  assign cand_line     = line[cand_index];
  assign cand_tags     = tags[cand_index];
  assign cand_gmask    = gmask[cand_index];
  assign cand_src      = src[cand_index];
  assign cand_id       = id[cand_index];
  assign cand_owner    = owner[cand_index];
  assign cand_fill_err = fill_err[cand_index] | ((wait_kind[cand_index] == WAIT_SLOT) & ~wait_index[cand_index][2]
                                                 & slot_err[wait_index[cand_index][1:0]]);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (park_valid && (write_index == i[REPLAY_W-1:0])) begin
          valid[i]     <= 1'b1;
          in_flight[i] <= 1'b0;
        end else if (free_valid && (free_index == i[REPLAY_W-1:0])) begin
          valid[i]     <= 1'b0;
          in_flight[i] <= 1'b0;
        end else if (take && (cand_index == i[REPLAY_W-1:0])) begin
          in_flight[i] <= 1'b1;
        end
      end
    end
  end

  // WAIT REASONS
  // Completions and freed ways are events, so a waiter is released on the event itself and a
  // reused clean tag cannot hold it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (park_valid && (write_index == i[REPLAY_W-1:0])) begin
        wait_kind[i]  <= park_wait;
        wait_index[i] <= park_wait_index;
      end else if (clean_done && (wait_kind[i] == WAIT_CLEAN) && (wait_index[i] == clean_done_tag)) begin
        wait_kind[i]  <= WAIT_NONE;
      end else if (way_wake && (wait_kind[i] == WAIT_WAY)) begin
        wait_kind[i]  <= WAIT_NONE;
      end
    end
  end

  // OPERATION FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (park_valid && (write_index == i[REPLAY_W-1:0])) begin
        op[i]       <= park_op;
        line[i]     <= park_line;
        tags[i]     <= park_tags;
        gmask[i]    <= park_gmask;
        src[i]      <= park_src;
        id[i]       <= park_id;
        owner[i]    <= park_owner;
        fill_err[i] <= park_fill_err;
      end
    end
  end

  // AGE AND SAME-LINE ORDER
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (park_valid && !park_again && (new_index == i[REPLAY_W-1:0])) begin
          older[i][j] <= valid[j];
          after[i][j] <= park_after[j];
        end else begin
          if (park_valid && !park_again && (new_index == j[REPLAY_W-1:0])) begin
            older[i][j] <= 1'b0;
          end
          if (free_valid && (free_index == j[REPLAY_W-1:0])) begin
            after[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // STATUS
  always_comb begin
    used = '0;
    for (int i = 0; i < N; i++) begin
      used = used + {{REPLAY_W{1'b0}}, valid[i]};
    end
  end

  for (genvar s = 0; s < FILL_SLOTS; s++) begin : g_slot_ref
    logic [N-1:0] tied;
    for (genvar i = 0; i < N; i++) begin : g_entry
      assign tied[i] = valid[i] & (wait_kind[i] == WAIT_SLOT) & (wait_index[i][1:0] == s[1:0]);
    end
    assign slot_ref[s] = |tied;
  end

  assign any_valid = |valid;

endmodule
