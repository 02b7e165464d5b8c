// Clean commands toward the top's clean queue and the table of cleans still waiting for completion.
module bank_clean
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // QUERIES FOR THE DECISION
  input  logic [ADDR_TAG_W-1:0]         s1_tag,
  input  logic [SET_W-1:0]              s1_set,
  input  logic                          ahead_same_line,
  input  logic                          ahead_same_set,
  input  logic [WAYS-1:0]               hit_before,     // directory hits without the write of the operation ahead
  output logic                          line_pending,
  output logic [BANK_CLEAN_W-1:0]       line_tag,
  output logic [WAYS-1:0]               way_pending,

  // NEW CLEAN FROM THE DECISION
  input  logic                          push_valid,
  input  logic [ADDR_TAG_W-1:0]         push_addr,  // line A[39:16]; the set is the decision stage's
  input  logic [SET_W-1:0]              push_set,
  input  logic [WAY_W-1:0]              push_way,
  input  logic [1:0]                    push_op,
  input  logic                          push_victim,    // the line is the victim of an allocation
  output logic [BANK_CLEAN_W-1:0]       push_tag,

  // CLEAN PORT
  output logic                          cln_valid,
  input  logic                          cln_ready,
  output logic [BANK_LINE_W-1:0]        cln_line,
  output logic [WAY_W-1:0]              cln_way,
  output logic [1:0]                    cln_op,
  output logic [BANK_CLEAN_W-1:0]       cln_tag,
  input  logic                          cpl_valid,
  input  logic [BANK_CLEAN_W-1:0]       cpl_tag,

  // COMPLETION EVENT AND ROOM
  output logic                          done_valid,
  output logic [BANK_CLEAN_W-1:0]       done_tag,
  output logic [2:0]                    fifo_free,
  output logic [3:0]                    table_free,
  output logic                          any_pending
);

  localparam int N     = PENDING_CLEANS;
  localparam int DEPTH = CLEAN_FIFO_DEPTH - 1;   // the port register is the fourth entry

  // PENDING TABLE
  logic [N-1:0]                    pend_valid;
  logic [N-1:0][ADDR_TAG_W-1:0]    pend_tag;
  logic [N-1:0][SET_W-1:0]         pend_set;
  logic [N-1:0][WAY_W-1:0]         pend_way;
  logic [N-1:0]                    live;
  logic [N-1:0]                    line_same;
  logic [N-1:0]                    set_same;
  logic [N-1:0]                    set_same_now;
  logic [N-1:0]                    by_victim;
  logic [N-1:0]                    line_hits;

  // COMMAND FIFO
  // The line and way of a command are read from the table, which keeps them until the completion.
  logic [DEPTH-1:0][1:0]              fifo_op;
  logic [DEPTH-1:0][BANK_CLEAN_W-1:0] fifo_tag;
  logic [1:0]                         fifo_head;
  logic [1:0]                         fifo_tail;
  logic [1:0]                         fifo_count;
  logic                               fifo_pop;
  logic [BANK_CLEAN_W-1:0]            head_tag;
  logic                               cpl_seen;
  logic [BANK_CLEAN_W-1:0]            cpl_seen_tag;

  // COMPLETION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_seen <= 1'b0;
    end else begin
      cpl_seen <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_seen_tag <= cpl_tag;
  end

  // A stray completion frees nothing and wakes nobody.
  assign done_valid = cpl_seen & pend_valid[cpl_seen_tag];
  assign done_tag   = cpl_seen_tag;

  // QUERIES
  // Lines and sets are compared with the read stage. An entry pushed at the same edge holds the line
  // of the operation ahead, or its allocation victim, which is in the way the victim had in the
  // operation's own directory read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (push_valid && (push_tag == i[BANK_CLEAN_W-1:0])) begin
        line_same[i] <= ahead_same_line;
        set_same[i]  <= ahead_same_set;
        by_victim[i] <= push_victim;
      end else begin
        line_same[i] <= set_same_now[i] && (pend_tag[i] == s1_tag);
        set_same[i]  <= set_same_now[i];
        by_victim[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_set
    assign set_same_now[i] = pend_set[i] == s1_set;
  end

  // The entry that completes this cycle no longer counts, so nothing parks on a finished clean.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      live[i]      = pend_valid[i] & ~(cpl_seen & (cpl_seen_tag == i[BANK_CLEAN_W-1:0]));
      line_hits[i] = live[i] & (by_victim[i] ? (set_same[i] & hit_before[pend_way[i]]) : line_same[i]);
    end
  end

  always_comb begin
    line_tag    = '0;
    way_pending = '0;
    for (int i = 0; i < N; i++) begin
      if (line_hits[i]) begin
        line_tag = i[BANK_CLEAN_W-1:0];
      end
      if (live[i] && set_same[i]) begin
        way_pending[pend_way[i]] = 1'b1;
      end
    end
  end

  assign line_pending = |line_hits;

  always_comb begin
    push_tag = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!pend_valid[i]) begin
        push_tag = i[BANK_CLEAN_W-1:0];
      end
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (push_valid && (push_tag == i[BANK_CLEAN_W-1:0])) begin
          pend_valid[i] <= 1'b1;
        end else if (done_valid && (done_tag == i[BANK_CLEAN_W-1:0])) begin
          pend_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (push_valid && (push_tag == i[BANK_CLEAN_W-1:0])) begin
        pend_tag[i]  <= push_addr;
        pend_set[i]  <= push_set;
        pend_way[i]  <= push_way;
      end
    end
  end

  // FIFO
  assign fifo_pop = !cln_valid && (fifo_count != 2'd0);
  assign head_tag = fifo_tag[fifo_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (push_valid) begin
        fifo_tail <= (fifo_tail == 2'(DEPTH - 1)) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 2'(DEPTH - 1)) ? 2'd0 : fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, push_valid} - {1'b0, fifo_pop};
    end
  end

  // The entries' commands have a reset too: with none, synthesis ties their bit 0 to the 1 that
  // every queued code carries, and the port register's bit 0 takes a value that the RTL leaves
  // unknown (run P9, RTL comparison of cln_op[0]).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_op <= '0;
    end else if (push_valid) begin
      fifo_op[fifo_tail] <= push_op;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      fifo_tag[fifo_tail] <= push_tag;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cln_valid <= 1'b0;
    end else begin
      cln_valid <= fifo_pop | (cln_valid & ~cln_ready);
    end
  end

  // The command has a reset: only the codes 01 and 11 are queued, so synthesis would
  // otherwise tie its bit 0 to 1 against an unknown first value in the RTL.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cln_op <= '0;
    end else if (fifo_pop) begin
      cln_op <= fifo_op[fifo_head];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      cln_line <= {pend_tag[head_tag], pend_set[head_tag] ^ pend_tag[head_tag][7:0]};
      cln_way  <= pend_way[head_tag];
      cln_tag  <= head_tag;
    end
  end

  // ROOM
  always_comb begin
    table_free = 4'(N);
    for (int i = 0; i < N; i++) begin
      table_free = table_free - {3'b000, pend_valid[i]};
    end
  end

  assign fifo_free   = 3'(CLEAN_FIFO_DEPTH) - {1'b0, fifo_count} - {2'b00, cln_valid};
  assign any_pending = (|pend_valid) | cln_valid | (fifo_count != 2'd0);

endmodule
