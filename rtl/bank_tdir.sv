// Tag-line directory of 32 sets by 4 ways, one SRAM a way, with its delayed write port and forwarding.
module bank_tdir
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // INIT CLEAR
  input  logic                              init_active,
  input  logic [SET_W-1:0]                  init_set,

  // READ AT ISSUE
  input  logic                              rd_valid,
  input  logic [TSET_W-1:0]                 rd_tset,

  // READ STAGE
  input  logic [TSET_W-1:0]                 s1_tset,
  input  logic [TLINE_W-1:TSET_W]           s1_tline,        // above the set bits
  input  logic                              ahead_same_tset, // against the operation in the decision stage
  input  logic                              ahead_same_tline,
  output logic [TWAYS-1:0]                  s1_hit,          // raw compare, addresses the tag store

  // DECISION STAGE
  input  logic [TSET_W-1:0]                 s2_tset,
  output logic [TWAYS-1:0]                  hit,
  output logic [TWAYS-1:0]                  parity_bad,
  output logic [TWAYS-1:0]                  way_valid,
  output logic [TWAYS-1:0][TLINE_W-1:TSET_W] way_tline,      // above the set bits
  output logic [TWAYS-1:0][3:0]             way_wdirty,

  // WRITE FROM THE DECISION
  input  logic                              wr_valid,
  input  logic [TWAY_W-1:0]                 wr_way,
  input  logic [TLINE_W-1:0]                wr_tline,
  input  logic                              wr_line_valid,
  input  logic [3:0]                        wr_wdirty,
  output logic                              wr_pending       // SRAM write at the next edge
);

  logic [TWAYS-1:0][TENTRY_W-1:0]        rdata;
  logic [TWAYS-1:0]                      sram_ce;
  logic [TWAYS-1:0]                      sram_we;
  logic [TSET_W-1:0]                     sram_addr;
  logic [TENTRY_W-1:0]                   sram_wdata;
  logic                                  init_write;

  logic                                  h0_valid;        // write now in the write register
  logic [TWAYS-1:0]                      h0_ways;         // SRAMs it writes
  logic [TSET_W-1:0]                     h0_set;
  logic [TENTRY_USED_W-1:0]              h0_entry;
  logic [TENTRY_USED_W-1:0]              h1_entry;        // write performed at the last edge

  logic [TWAYS-1:0][PARITY_W-1:0]        raw_parity;
  logic [TWAYS-1:0]                      raw_bad;
  logic [TWAYS-1:0][TENTRY_USED_W-1:0]   entry_q;
  logic [TWAYS-1:0]                      hit_q;
  logic [TWAYS-1:0]                      bad_q;
  logic                                  h0_same_set;
  logic                                  h0_same_tline;
  logic [TWAYS-1:0]                      h1_ways_match;
  logic                                  h1_same_tline;
  logic [TWAYS-1:0][TENTRY_USED_W-1:0]   eff_entry;

  logic [TENTRY_DATA_W-1:0]              new_data;
  logic [PARITY_W-1:0]                   new_parity;

  // SRAM WAYS
  // The clear writes zero entries through the write register.
  assign init_write = init_active & (init_set[SET_W-1:TSET_W] == '0);
  assign sram_addr  = h0_valid ? h0_set : rd_tset;
  assign sram_wdata = {{(TENTRY_W - TENTRY_USED_W){1'b0}}, h0_entry};

  for (genvar w = 0; w < TWAYS; w++) begin : g_way
    assign sram_we[w] = h0_valid & h0_ways[w];
    assign sram_ce[w] = sram_we[w] | rd_valid;

    sram_32x46 u_sram (
      .clk   (clk),
      .ce    (sram_ce[w]),
      .we    (sram_we[w]),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (rdata[w])
    );

    bank_parity #(.DATA_W(TENTRY_DATA_W)) u_check (
      .data   (rdata[w][TENTRY_DATA_W-1:0]),
      .parity (raw_parity[w])
    );

    // The row fixes the set, and with it the five low bits of a matching tag line.
    assign s1_hit[w]  = rdata[w][TE_VALID] & (rdata[w][TLINE_W-1:TSET_W] == s1_tline);
    assign raw_bad[w] = raw_parity[w] != rdata[w][TE_PARITY +: PARITY_W];
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < TWAYS; w++) begin
      entry_q[w] <= rdata[w][TENTRY_USED_W-1:0];
    end
    hit_q         <= s1_hit;
    bad_q         <= raw_bad;
    h0_same_set   <= ahead_same_tset;
    h0_same_tline <= ahead_same_tline;
    h1_ways_match <= (h0_valid && (h0_set == s1_tset)) ? h0_ways : '0;
    h1_same_tline <= h0_entry[TLINE_W-1:TSET_W] == s1_tline;
  end

  // FORWARDING OF THE TWO LATEST WRITES
  always_comb begin
    for (int w = 0; w < TWAYS; w++) begin
      if (h0_valid && h0_same_set && h0_ways[w]) begin
        eff_entry[w]  = h0_entry;
        hit[w]        = h0_entry[TE_VALID] & h0_same_tline;
        parity_bad[w] = 1'b0;
      end else if (h1_ways_match[w]) begin
        eff_entry[w]  = h1_entry;
        hit[w]        = h1_entry[TE_VALID] & h1_same_tline;
        parity_bad[w] = 1'b0;
      end else begin
        eff_entry[w]  = entry_q[w];
        hit[w]        = hit_q[w];
        parity_bad[w] = bad_q[w];
      end
      way_valid[w]  = eff_entry[w][TE_VALID];
      way_tline[w]  = eff_entry[w][TLINE_W-1:TSET_W];
      way_wdirty[w] = eff_entry[w][TE_WDIRTY +: 4];
    end
  end

  // NEW ENTRY
  assign new_data = {wr_wdirty, wr_line_valid, wr_tline};

  bank_parity #(.DATA_W(TENTRY_DATA_W)) u_generate (
    .data   (new_data),
    .parity (new_parity)
  );

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h0_valid <= 1'b0;
    end else begin
      h0_valid <= wr_valid | init_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      h0_ways  <= '1;
      h0_set   <= init_set[TSET_W-1:0];
      h0_entry <= '0;
    end else begin
      h0_ways  <= TWAYS'(1) << wr_way;
      h0_set   <= s2_tset;
      h0_entry <= {new_parity, new_data};
    end
    h1_entry <= h0_entry;
  end

  assign wr_pending = h0_valid;

endmodule
