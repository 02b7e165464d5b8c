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
  input  logic                              s1_read,
  input  logic [ADDR_TAG_W-1:0]             s1_tag,

  // DECISION STAGE
  input  logic [SET_W-1:0]                  s2_set,
  input  logic [ADDR_TAG_W-1:0]             s2_tag,
  output logic [WAYS-1:0]                   hit,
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
  logic [WORD_W-1:0]                    sram_wdata;

  logic [WORD_W-1:0]                    wq_row;        // row of the write in h0
  logic                                 h0_valid;      // write now in the write register
  logic [SET_W-1:0]                     h0_set;
  logic [WAY_W-1:0]                     h0_way;
  logic [DENTRY_W-1:0]                  h0_entry;
  logic                                 h1_valid;      // write performed at the last edge
  logic [SET_W-1:0]                     h1_set;
  logic [WAY_W-1:0]                     h1_way;
  logic [DENTRY_W-1:0]                  h1_entry;

  logic [WAYS-1:0][DENTRY_W-1:0]        raw_entry;
  logic [WAYS-1:0]                      raw_hit;
  logic [WAYS-1:0]                      raw_bad;
  logic [WAYS-1:0][DENTRY_W-1:0]        row_q;
  logic [WAYS-1:0]                      hit_q;
  logic [WAYS-1:0]                      bad_q;
  logic [WAYS-1:0][DENTRY_W-1:0]        eff_entry;
  logic [WAYS-1:0][PARITY_W-1:0]        raw_parity;

  logic                                 h0_same_tag;
  logic                                 h1_same_tag;
  logic [DENTRY_DATA_W-1:0]             new_data;
  logic [PARITY_W-1:0]                  new_parity;
  logic [DENTRY_W-1:0]                  new_entry;
  logic [WORD_W-1:0]                    new_row;

  // SRAM HALVES
  assign sram_addr  = init_active ? init_set : (h0_valid ? h0_set : rd_set);
  assign sram_wdata = init_active ? '0 : wq_row;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign sram_we[h] = init_active | (h0_valid & (h0_way[2] == h[0]));
    assign sram_ce[h] = sram_we[h] | rd_valid;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr),
      .wdata (sram_wdata),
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

  always_ff @(posedge clk) begin
    if (s1_read) begin
      row_q <= raw_entry;
      hit_q <= raw_hit;
      bad_q <= raw_bad;
    end
  end

  // FORWARDING OF THE TWO LATEST WRITES
  // An operation reads two edges before its decision, so the writes registered in those two
  // edges are not yet in the SRAM data it holds.
  assign h0_same_tag = h0_entry[ADDR_TAG_W-1:0] == s2_tag;
  assign h1_same_tag = h1_entry[ADDR_TAG_W-1:0] == s2_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (h0_valid && (h0_set == s2_set) && (h0_way == w[WAY_W-1:0])) begin
        eff_entry[w]  = h0_entry;
        hit[w]        = (h0_entry[DE_STATE +: 2] != ST_INVALID) & h0_same_tag;
        parity_bad[w] = 1'b0;
      end else if (h1_valid && (h1_set == s2_set) && (h1_way == w[WAY_W-1:0])) begin
        eff_entry[w]  = h1_entry;
        hit[w]        = (h1_entry[DE_STATE +: 2] != ST_INVALID) & h1_same_tag;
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
      h1_valid <= 1'b0;
    end else begin
      h0_valid <= wr_valid;
      h1_valid <= h0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wq_row   <= new_row;
      h0_set   <= s2_set;
      h0_way   <= wr_way;
      h0_entry <= new_entry;
    end
    h1_set   <= h0_set;
    h1_way   <= h0_way;
    h1_entry <= h0_entry;
  end

  assign wr_pending = h0_valid;

endmodule
