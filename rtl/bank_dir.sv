// Data-line directory of 256 sets by 8 ways with its delayed write port and forwarding.
module bank_dir
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // INIT CLEAR
  input  logic                              init_active,
  input  logic [SET_W-1:0]                  init_set,

  // READ AT ISSUE
  input  logic                              rd_valid,
  input  logic [SET_W-1:0]                  rd_set,

  // READ STAGE
  input  logic [SET_W-1:0]                  s1_set,
  input  logic [ADDR_TAG_W-1:0]             s1_tag,
  input  logic                              ahead_same_set,  // against the operation in the decision stage
  input  logic                              ahead_same_tag,

  // DECISION STAGE
  input  logic [SET_W-1:0]                  s2_set,
  output logic [WAYS-1:0]                   hit,
  output logic [WAYS-1:0]                   hit_before,      // without the write of the operation ahead
  output logic [WAYS-1:0]                   parity_bad,
  output logic [WAYS-1:0][ADDR_TAG_W-1:0]   way_tag,
  output logic [WAYS-1:0][1:0]              way_state,
  output logic [WAYS-1:0]                   way_dirty,

  // WRITE FROM THE DECISION
  input  logic                              wr_valid,
  input  logic [WAY_W-1:0]                  wr_way,
  input  logic [ADDR_TAG_W-1:0]             wr_tag,
  input  logic [1:0]                        wr_state,
  input  logic                              wr_dirty,
  output logic                              wr_pending      // SRAM write at the next edge
);

  localparam int HALF_WAYS = WAYS / 2;

  logic [1:0][WORD_W-1:0]               rdata;
  logic [1:0]                           sram_ce;
  logic [1:0]                           sram_we;
  logic [SET_W-1:0]                     sram_addr;

  logic [WORD_W-1:0]                    wq_row;        // row of the write in h0
  logic                                 h0_valid;      // write now in the write register
  logic [1:0]                           h0_half;
  logic [SET_W-1:0]                     h0_set;
  logic [WAYS-1:0]                      h0_ways;       // the way, one-hot
  logic [DENTRY_W-1:0]                  h0_entry;      // also in the row; kept apart for forwarding
  logic [DENTRY_W-1:0]                  h1_entry;      // write performed at the last edge

  logic [WAYS-1:0][DENTRY_W-1:0]        raw_entry;
  logic [WAYS-1:0]                      raw_hit;
  logic [WAYS-1:0]                      raw_bad;
  logic [WAYS-1:0][DENTRY_W-1:0]        row_q;
  logic [WAYS-1:0]                      hit_q;
  logic [WAYS-1:0]                      bad_q;
  logic                                 h0_same_set;
  logic                                 h0_same_tag;
  logic [WAYS-1:0]                      h1_ways_match;
  logic                                 h1_same_tag;
  logic [WAYS-1:0][DENTRY_W-1:0]        eff_entry;
  logic [WAYS-1:0][PARITY_W-1:0]        raw_parity;

  logic [DENTRY_DATA_W-1:0]             new_data;
  logic [PARITY_W-1:0]                  new_parity;
  logic [DENTRY_W-1:0]                  new_entry;
  logic [WORD_W-1:0]                    new_row;

  // SRAM HALVES
  // The clear writes zero rows through the write register, so the address is a 2:1 choice of registers.
  assign sram_addr = h0_valid ? h0_set : rd_set;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign sram_we[h] = h0_valid & h0_half[h];
    assign sram_ce[h] = sram_we[h] | rd_valid;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr),
      .wdata (wq_row),
      .rdata (rdata[h])
    );
  end

  // WAY COMPARE AND PARITY
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign raw_entry[w] = rdata[w / HALF_WAYS][(w % HALF_WAYS) * DENTRY_W +: DENTRY_W];

    bank_parity #(.DATA_W(DENTRY_DATA_W)) u_check (
      .data   (raw_entry[w][DENTRY_DATA_W-1:0]),
      .parity (raw_parity[w])
    );

    assign raw_hit[w] = (raw_entry[w][DE_STATE +: 2] != ST_INVALID) & (raw_entry[w][ADDR_TAG_W-1:0] == s1_tag);
    assign raw_bad[w] = raw_parity[w] != raw_entry[w][DE_PARITY +: PARITY_W];
  end

  // The writes that the operation will have to forward are the one ahead of it, which lands in h0
  // at the next edge, and the one now in h0. Their set and tag are compared here, a cycle early.
  always_ff @(posedge clk) begin
    row_q         <= raw_entry;
    hit_q         <= raw_hit;
    bad_q         <= raw_bad;
    h0_same_set   <= ahead_same_set;
    h0_same_tag   <= ahead_same_tag;
    h1_ways_match <= (h0_valid && (h0_set == s1_set)) ? h0_ways : '0;
    h1_same_tag   <= h0_entry[ADDR_TAG_W-1:0] == s1_tag;
  end

  // FORWARDING OF THE TWO LATEST WRITES
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic h0_match;
      logic h1_match;
      h0_match = h0_valid && h0_same_set && h0_ways[w];
      h1_match = h1_ways_match[w];
      hit_before[w] = h1_match ? ((h1_entry[DE_STATE +: 2] != ST_INVALID) & h1_same_tag) : hit_q[w];
      if (h0_match) begin
        eff_entry[w]  = h0_entry;
        hit[w]        = (h0_entry[DE_STATE +: 2] != ST_INVALID) & h0_same_tag;
        parity_bad[w] = 1'b0;
      end else if (h1_match) begin
        eff_entry[w]  = h1_entry;
        hit[w]        = hit_before[w];
        parity_bad[w] = 1'b0;
      end else begin
        eff_entry[w]  = row_q[w];
        hit[w]        = hit_q[w];
        parity_bad[w] = bad_q[w];
      end
      way_tag[w]   = eff_entry[w][ADDR_TAG_W-1:0];
      way_state[w] = eff_entry[w][DE_STATE +: 2];
      way_dirty[w] = eff_entry[w][DE_DIRTY];
    end
  end

  // NEW ENTRY AND ROW
  assign new_data = {wr_dirty, wr_state, wr_tag};

  bank_parity #(.DATA_W(DENTRY_DATA_W)) u_generate (
    .data   (new_data),
    .parity (new_parity)
  );

  assign new_entry = {new_parity, new_data};

  always_comb begin
    for (int w = 0; w < HALF_WAYS; w++) begin
      if (w[1:0] == wr_way[1:0]) begin
        new_row[w * DENTRY_W +: DENTRY_W] = new_entry;
      end else begin
        new_row[w * DENTRY_W +: DENTRY_W] = eff_entry[{wr_way[2], w[1:0]}];
      end
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h0_valid <= 1'b0;
    end else begin
      h0_valid <= wr_valid | init_active;
    end
  end

  // The write register loads at every edge; h0_valid says whether it holds a write.
  always_ff @(posedge clk) begin
    if (init_active) begin
      wq_row   <= '0;
      h0_half  <= 2'b11;
      h0_set   <= init_set;
      h0_ways  <= '0;
      h0_entry <= '0;
    end else begin
      wq_row   <= new_row;
      h0_half  <= {wr_way[2], ~wr_way[2]};
      h0_set   <= s2_set;
      h0_ways  <= WAYS'(1) << wr_way;
      h0_entry <= new_entry;
    end
    h1_entry <= h0_entry;
  end

  assign wr_pending = h0_valid;

endmodule
