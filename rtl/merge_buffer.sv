// Tag-write merge buffer: posts partial tag writes by line and drains them to their banks.
module merge_buffer
  import slc_pkg::*;
#(
  parameter int MERGE_ENTRIES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // PORT HEADS
  input  logic [1:0]                            port_valid,
  input  logic [1:0][LINE_W-1:0]                port_line,
  input  logic [1:0][2:0]                       port_op,
  input  logic [1:0][TAGS_W-1:0]                port_tags,
  input  logic [1:0][GMASK_W-1:0]               port_gmask,
  input  logic [1:0][ID_W-1:0]                  port_id,
  output logic [1:0]                            port_accept,   // tag write taken
  output logic [1:0]                            port_blocked,  // other op meets a held line

  // ACKNOWLEDGES
  output logic [1:0]                            ack_valid,
  output logic [1:0][ID_W-1:0]                  ack_id,

  // DRAIN, ONE CANDIDATE PER BANK
  output logic [NUM_BANKS-1:0]                  drain_valid,
  output logic [NUM_BANKS-1:0]                  drain_first,
  output logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] drain_line,
  output logic [NUM_BANKS-1:0][TAGS_W-1:0]      drain_tags,
  output logic [NUM_BANKS-1:0][GMASK_W-1:0]     drain_gmask,
  input  logic [NUM_BANKS-1:0]                  drain_grant,

  // WALKER
  input  logic [NUM_BANKS-1:0]                  walk_snap,     // cursor reached the end of its tag line
  input  logic [NUM_BANKS-1:0][TLINE_W-1:0]     walk_tline,
  output logic [NUM_BANKS-1:0]                  walk_wait
);

  localparam int N       = MERGE_ENTRIES;
  localparam int COUNT_W = $clog2(N + 1);

  logic [N-1:0]                 valid;
  logic [N-1:0][LINE_W-1:0]     line;
  logic [N-1:0][TAGS_W-1:0]     tags;
  logic [N-1:0][GMASK_W-1:0]    gmask;
  logic [N-1:0]                 blocking;      // a port op waits on this entry
  logic [NUM_BANKS-1:0][N-1:0]  wait_mask;
  logic                         over_limit;    // more than three quarters full
  logic                         write_priority;

  logic [1:0]                   is_write;
  logic [1:0]                   is_other;
  logic [1:0][N-1:0]            hit;
  logic                         same_line;
  logic [N-1:0]                 free;
  logic [N-1:0]                 free_first;
  logic [N-1:0]                 free_second;
  logic                         free_one;
  logic                         free_two;
  logic                         first_port;
  logic                         second_port;
  logic                         accept_first;
  logic                         accept_second;
  logic [N-1:0]                 draining;
  logic [1:0]                   merging;
  logic [1:0][N-1:0]            reserve;
  logic [1:0][N-1:0]            allocate;
  logic [N-1:0]                 urgent;
  logic [NUM_BANKS-1:0][N-1:0]  in_bank;
  logic [NUM_BANKS-1:0][N-1:0]  select;
  logic [N-1:0]                 valid_next;
  logic [COUNT_W-1:0]           count_next;

  // LINE COMPARE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      is_write[p] = port_valid[p] & (port_op[p] == OP_TAG_WRITE);
      is_other[p] = port_valid[p] & (port_op[p] != OP_TAG_WRITE);
      for (int e = 0; e < N; e++)
        hit[p][e] = valid[e] & (line[e] == port_line[p]);
      port_blocked[p] = is_other[p] & |hit[p];
    end
    same_line = port_line[0] == port_line[1];
  end

  // FREE ENTRIES
  always_comb begin
    free        = ~valid;
    free_first  = '0;
    free_second = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_second = free_first;
        free_first  = '0;
        free_first[e] = 1'b1;
      end
    end
    free_one = |free_first;
    free_two = |free_second;
  end

  // ACCEPTANCE
  // Every accepted write holds a free entry even when it merges, so that a
  // merge into an entry leaving this cycle can fall back to a new entry. Two
  // writes to one line in one cycle take turns. The port that is served first
  // reserves the first free entry, the other the next.
  assign first_port    = write_priority;
  assign second_port   = ~write_priority;
  assign accept_first  = is_write[first_port] & free_one;
  assign accept_second = is_write[second_port] & ~(is_write[first_port] & same_line)
                       & (accept_first ? free_two : free_one);

  always_comb begin
    port_accept              = 2'b00;
    port_accept[first_port]  = accept_first;
    port_accept[second_port] = accept_second;
  end

  // DRAIN CANDIDATES
  always_comb begin
    draining = '0;
    for (int e = 0; e < N; e++)
      urgent[e] = blocking[e];
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < N; e++) begin
        in_bank[b][e] = valid[e] & (line[e][1:0] == 2'(b));
        urgent[e]     = urgent[e] | wait_mask[b][e];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      select[b] = '0;
      for (int e = N - 1; e >= 0; e--) begin
        if (in_bank[b][e])
          select[b] = N'(1) << e;
      end
      for (int e = N - 1; e >= 0; e--) begin
        if (in_bank[b][e] && urgent[e])
          select[b] = N'(1) << e;
      end
      drain_valid[b] = |in_bank[b];
      drain_first[b] = |(in_bank[b] & urgent) | over_limit;
      drain_line[b]  = '0;
      drain_tags[b]  = '0;
      drain_gmask[b] = '0;
      for (int e = 0; e < N; e++) begin
        if (select[b][e]) begin
          drain_line[b]  = drain_line[b] | line[e][LINE_W-1:2];
          drain_tags[b]  = drain_tags[b] | tags[e];
          drain_gmask[b] = drain_gmask[b] | gmask[e];
        end
      end
      if (drain_grant[b])
        draining = draining | select[b];
    end
  end

  // MERGE OR ALLOCATE
  // An accepted write goes both into the entry that holds its line, if any, and
  // into its reserved entry. The drain grant, which comes late from the banks'
  // ready, then decides only which of the two is valid after the edge: the held
  // entry, unless it leaves in this cycle, in which case the reserved entry takes
  // its place. The entries' data and write enables do not depend on the grant.
  always_comb begin
    reserve                = '0;
    reserve[first_port]    = accept_first ? free_first : '0;
    reserve[second_port]   = accept_second ? (accept_first ? free_second : free_first) : '0;
    for (int p = 0; p < 2; p++) begin
      merging[p]  = |(hit[p] & ~draining);
      allocate[p] = merging[p] ? '0 : reserve[p];
    end
    valid_next = (valid & ~draining) | allocate[0] | allocate[1];
    count_next = '0;
    for (int e = 0; e < N; e++)
      count_next = count_next + COUNT_W'(valid_next[e]);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= '0;
      blocking       <= '0;
      wait_mask      <= '0;
      over_limit     <= 1'b0;
      write_priority <= 1'b0;
      ack_valid      <= 2'b00;
    end else begin
      valid      <= valid_next;
      blocking   <= ((is_other[0] ? hit[0] : '0) | (is_other[1] ? hit[1] : '0)) & ~draining;
      over_limit <= 4 * int'(count_next) > 3 * N;
      if (is_write[0] && is_write[1])
        write_priority <= ~write_priority;
      ack_valid  <= port_accept;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (walk_snap[b]) begin
          for (int e = 0; e < N; e++)
            wait_mask[b][e] <= in_bank[b][e] & (line[e][LINE_W-1:7] == walk_tline[b]) & ~draining[e];
        end else begin
          wait_mask[b] <= wait_mask[b] & ~draining;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_accept[p])
        ack_id[p] <= port_id[p];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wait
    assign walk_wait[b] = |wait_mask[b];
  end

  // ENTRIES
  // An entry's clock opens for any accepted write that hits it or may allocate it.
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic                entry_clk;
    logic                candidate;
    logic                write;
    logic                from_port1;
    logic                fresh;
    logic [GMASK_W-1:0]  new_gmask;
    logic [TAGS_W-1:0]   new_tags;

    // A reserved entry is free, a held one valid, so an entry is one or the other.
    assign from_port1 = reserve[1][e] | (port_accept[1] & hit[1][e]);
    assign fresh      = reserve[0][e] | reserve[1][e];
    assign write      = fresh | (port_accept[0] & hit[0][e]) | (port_accept[1] & hit[1][e]);
    assign new_gmask  = from_port1 ? port_gmask[1] : port_gmask[0];
    assign new_tags   = from_port1 ? port_tags[1] : port_tags[0];
    assign candidate  = (port_accept[0] & (hit[0][e] | free_first[e] | free_second[e])) |
                        (port_accept[1] & (hit[1][e] | free_first[e] | free_second[e]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [LINE_W-1:0]   stored_line;
    logic [TAGS_W-1:0]   stored_tags;
    logic [GMASK_W-1:0]  stored_gmask;

    // Granules named by the new mask take the new tags, the rest keep theirs.
    always_ff @(posedge entry_clk) begin
      if (write) begin
        stored_line  <= from_port1 ? port_line[1] : port_line[0];
        stored_gmask <= new_gmask | (fresh ? '0 : stored_gmask);
        for (int g = 0; g < GMASK_W; g++)
          stored_tags[4*g +: 4] <= new_gmask[g] ? new_tags[4*g +: 4] : stored_tags[4*g +: 4];
      end
    end

    assign line[e]  = stored_line;
    assign tags[e]  = stored_tags;
    assign gmask[e] = stored_gmask;
  end

endmodule
