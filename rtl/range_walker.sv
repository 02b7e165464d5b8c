// Range walker: four line cursors that clean or invalidate this slice's lines of an address range.
module range_walker
  import slc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // COMMAND
  input  logic                                  start,
  input  logic [1:0]                            command,
  input  logic [LINE_W-1:0]                     range_start,   // A[39:6]
  input  logic [LINE_W-1:0]                     range_end,     // A[39:6], exclusive
  input  logic [TLINE_W-1:0]                    slice_mask,
  input  logic [TLINE_W-1:0]                    slice_match,
  output logic                                  busy,
  output logic                                  done,          // one cycle

  // ROUTER
  output logic [NUM_BANKS-1:0]                  op_valid,
  output logic [NUM_BANKS-1:0][3:0]             op_code,
  output logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] op_line,
  input  logic [NUM_BANKS-1:0]                  op_grant,

  // MERGE BUFFER
  output logic [NUM_BANKS-1:0]                  snap,
  output logic [NUM_BANKS-1:0][TLINE_W-1:0]     snap_tline,
  input  logic [NUM_BANKS-1:0]                  drain_wait,

  // COMPLETION
  input  logic [NUM_BANKS-1:0]                  response,      // walker response from the bank
  input  logic [WB_INDEX_W:0]                   wb_occupied,   // write-back entries after this edge
  input  logic                                  wb_released    // B response of the oldest entry
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SETUP   = 3'd1,
    RUN     = 3'd2,
    FLUSH   = 3'd3,
    RELEASE = 3'd4
  } walk_state_t;

  typedef enum logic [1:0] {
    FINISHED = 2'd0,
    LINES    = 2'd1,
    TAG_LINE = 2'd2
  } cursor_state_t;

  localparam int OUT_W = 5;   // operations a bank can hold, with margin

  walk_state_t                            state;
  logic [1:0]                             walk_command;
  logic [LINE_W-1:0]                      first_line;
  logic [LINE_W-1:0]                      end_line;
  logic [BANK_LINE_W-1:0]                 end_minus_one;
  logic [TLINE_W-1:0]                     mask;
  logic [TLINE_W-1:0]                     match;

  // SETUP DATAPATH, SHARED BY THE BANKS
  logic [1:0]                             setup_bank;
  logic [1:0]                             setup_step;
  logic [BANK_LINE_W:0]                   work_first;    // first line of the bank, with carry
  logic [TLINE_W-1:0]                     work_above;    // bits above the highest mismatch
  logic                                   work_match;    // first tag line is in the slice
  logic                                   work_up;       // mismatch bit must rise
  logic [BANK_LINE_W-1:0]                 work_cursor;
  logic                                   work_ok;

  // CURSORS
  cursor_state_t [NUM_BANKS-1:0]          phase;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]  cursor;
  logic [NUM_BANKS-1:0]                   final_tline;
  logic [NUM_BANKS-1:0][TLINE_W-1:0]      next_tline;
  logic [NUM_BANKS-1:0]                   next_ok;
  logic [NUM_BANKS-1:0][OUT_W-1:0]        outstanding;
  logic [NUM_BANKS-1:0]                   bank_answered;
  logic [WB_INDEX_W:0]                    wb_left;       // entries of the walk still without B

  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]  last_line;
  logic [NUM_BANKS-1:0]                   no_line;
  logic [NUM_BANKS-1:0]                   at_last;
  logic                                   slice_empty;
  logic [3:0]                             line_code;
  logic [3:0]                             tline_code;

  // LAST LINE OF EACH BANK
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (2'(b) >= end_line[1:0]) begin
        last_line[b] = end_minus_one;
        no_line[b]   = end_line[LINE_W-1:2] == '0;
      end else begin
        last_line[b] = end_line[LINE_W-1:2];
        no_line[b]   = 1'b0;
      end
      at_last[b] = cursor[b] == last_line[b];
    end
  end

  assign slice_empty = |(match & ~mask);

  always_comb begin
    case (walk_command)
      WALK_CLEAN: begin
        line_code  = BOP_WALK_CLEAN;
        tline_code = BOP_TLINE_CLEAN;
      end
      WALK_INV: begin
        line_code  = BOP_WALK_INV;
        tline_code = BOP_TLINE_CLEAN_INV;
      end
      default: begin
        line_code  = BOP_WALK_CLEAN_INV;
        tline_code = BOP_TLINE_CLEAN_INV;
      end
    endcase
  end

  // WALK SEQUENCE
  // A bank answers a line operation that sent a clean only after its
  // completion, and a tag-line operation only after its last beat left for
  // the write-back buffer. Once every operation is answered, the walk waits
  // for the B responses of the entries that the buffer holds at that edge.
  // Later entries come from port traffic and would delay done without bound.
  logic [NUM_BANKS-1:0] all_finished;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      all_finished[b]  = phase[b] == FINISHED;
      bank_answered[b] = outstanding[b] == '0;
    end
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      setup_bank <= '0;
      setup_step <= '0;
      done       <= 1'b0;
      wb_left    <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= SETUP;
          setup_bank <= '0;
          setup_step <= '0;
        end
        SETUP: begin
          setup_step <= setup_step + 2'd1;
          if (setup_step == 2'd3) begin
            setup_bank <= setup_bank + 2'd1;
            if (setup_bank == 2'd3)
              state <= RUN;
          end
        end
        RUN: begin
          if (&all_finished)
            state <= FLUSH;
        end
        FLUSH: begin
          wb_left <= wb_occupied;
          if (&bank_answered)
            state <= RELEASE;
        end
        RELEASE: begin
          wb_left <= wb_left - (WB_INDEX_W+1)'(wb_released);
          if (wb_left == '0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      walk_command <= command;
      first_line   <= range_start;
      end_line     <= range_end;
      mask         <= slice_mask;
      match        <= slice_match;
    end
  end

  // SETUP
  // Step 0 finds the bank's first line at or after the start, step 1 the
  // highest tag-line bit that differs from the slice pattern, step 2 the
  // lowest slice tag line at or after it, and step 3 checks it against the end.
  logic [TLINE_W-1:0] first_tline;
  logic [TLINE_W-1:0] differ;
  logic [TLINE_W-1:0] above;
  logic [TLINE_W:0]   raised;
  logic [TLINE_W-1:0] aligned;
  logic               aligned_ok;

  assign first_tline = work_first[BANK_LINE_W-1:5];
  assign differ      = (first_tline ^ match) & mask;

  // Bits above the highest mismatch, where the pattern agrees already
  always_comb begin
    above[TLINE_W-1] = ~differ[TLINE_W-1];
    for (int i = TLINE_W - 2; i >= 0; i--)
      above[i] = above[i+1] & ~differ[i];
  end

  always_comb begin
    raised     = {1'b0, first_tline | mask | ~work_above} + (TLINE_W+1)'(1);
    aligned    = first_tline;
    aligned_ok = 1'b1;
    if (!work_match && work_up) begin
      aligned = (first_tline & ~mask & work_above) | match;
    end else if (!work_match) begin
      aligned    = (raised[TLINE_W-1:0] & ~mask & work_above) | match;
      aligned_ok = ~raised[TLINE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      case (setup_step)
        2'd0: begin
          work_first    <= {1'b0, first_line[LINE_W-1:2]} + (BANK_LINE_W+1)'(setup_bank < first_line[1:0]);
          end_minus_one <= end_line[LINE_W-1:2] - BANK_LINE_W'(1);
        end
        2'd1: begin
          work_above <= above;
          work_match <= differ == '0;
          work_up    <= |(differ & {1'b1, above[TLINE_W-1:1]} & match);
        end
        2'd2: begin
          work_cursor <= work_match ? work_first[BANK_LINE_W-1:0] : {aligned, 5'd0};
          work_ok     <= aligned_ok & ~work_first[BANK_LINE_W];
        end
        default: ;
      endcase
    end
  end

  // CURSORS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_cursor
    logic               setup_here;
    logic               empty;
    logic [TLINE_W:0]   stepped;

    assign setup_here = (state == SETUP) && (setup_step == 2'd3) && (setup_bank == 2'(b));
    assign empty      = ~work_ok | no_line[b] | slice_empty | (work_cursor > last_line[b]);

    // Masked increment: the carry runs through the fixed slice bits.
    assign stepped = {1'b0, cursor[b][BANK_LINE_W-1:5] | mask} + (TLINE_W+1)'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[b] <= FINISHED;
      end else if (setup_here) begin
        phase[b] <= empty ? FINISHED : LINES;
      end else if (op_grant[b]) begin
        if (phase[b] == LINES && (at_last[b] || cursor[b][4:0] == 5'd31))
          phase[b] <= TAG_LINE;
        else if (phase[b] == TAG_LINE && (final_tline[b] || !next_ok[b]))
          phase[b] <= FINISHED;
        else if (phase[b] == TAG_LINE)
          phase[b] <= LINES;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_here) begin
        cursor[b] <= work_cursor;
      end else if (op_grant[b]) begin
        if (phase[b] == LINES && !(at_last[b] || cursor[b][4:0] == 5'd31))
          cursor[b][4:0] <= cursor[b][4:0] + 5'd1;
        else if (phase[b] == TAG_LINE)
          cursor[b] <= {next_tline[b], 5'd0};
      end
      if (op_grant[b] && phase[b] == LINES)
        final_tline[b] <= at_last[b];
    end

    // The next tag line is ready two cycles after the cursor enters a tag
    // line, before the earliest tag-line operation can be granted.
    always_ff @(posedge clk) begin
      next_tline[b] <= (stepped[TLINE_W-1:0] & ~mask) | match;
      next_ok[b]    <= ~stepped[TLINE_W] & (((stepped[TLINE_W-1:0] & ~mask) | match) <= last_line[b][BANK_LINE_W-1:5]);
    end

    // Operations the bank has not answered yet
    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[b] <= '0;
      else
        outstanding[b] <= outstanding[b] + OUT_W'(op_grant[b]) - OUT_W'(response[b]);
    end

    assign op_valid[b]   = (phase[b] == LINES) | ((phase[b] == TAG_LINE) & ~drain_wait[b]);
    assign op_code[b]    = (phase[b] == TAG_LINE) ? tline_code : line_code;
    assign op_line[b]    = cursor[b];
    assign snap[b]       = op_grant[b] & (phase[b] == LINES) & (at_last[b] | (cursor[b][4:0] == 5'd31));
    assign snap_tline[b] = cursor[b][BANK_LINE_W-1:5];
  end

endmodule
