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
  input  logic                              s1_read,
  input  logic [TLINE_W-1:0]                s1_tline,
  output logic [TWAYS-1:0]                  s1_hit,          // raw compare, addresses the tag store

  // DECISION STAGE
  input  logic [TSET_W-1:0]                 s2_tset,
  input  logic [TLINE_W-1:0]                s2_tline,
  output logic [TWAYS-1:0]                  hit,
  output logic [TWAYS-1:0]                  parity_bad,
  output logic [TWAYS-1:0]                  way_valid,
  output logic [TWAYS-1:0][TLINE_W-1:0]     way_tline,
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
  logic [TSET_W-1:0]                     h0_set;
  logic [TWAY_W-1:0]                     h0_way;
  logic [TENTRY_USED_W-1:0]              h0_entry;
  logic                                  h1_valid;        // write performed at the last edge
  logic [TSET_W-1:0]                     h1_set;
  logic [TWAY_W-1:0]                     h1_way;
  logic [TENTRY_USED_W-1:0]              h1_entry;

  logic [TWAYS-1:0][PARITY_W-1:0]        raw_parity;
  logic [TWAYS-1:0]                      raw_bad;
  logic [TWAYS-1:0][TENTRY_USED_W-1:0]   entry_q;
  logic [TWAYS-1:0]                      hit_q;
  logic [TWAYS-1:0]                      bad_q;
  logic [TWAYS-1:0][TENTRY_USED_W-1:0]   eff_entry;

  logic                                  h0_same_tline;
  logic                                  h1_same_tline;
  logic [TENTRY_DATA_W-1:0]              new_data;
  logic [PARITY_W-1:0]                   new_parity;

  // SRAM WAYS
  assign init_write = init_active & (init_set[SET_W-1:TSET_W] == '0);
  assign sram_addr  = init_active ? init_set[TSET_W-1:0] : (h0_valid ? h0_set : rd_tset);
  assign sram_wdata = init_active ? '0 : {{(TENTRY_W - TENTRY_USED_W){1'b0}}, h0_entry};

  for (genvar w = 0; w < TWAYS; w++) begin : g_way
    assign sram_we[w] = init_write | (h0_valid & (h0_way == w[TWAY_W-1:0]));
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

    assign s1_hit[w]  = rdata[w][TE_VALID] & (rdata[w][TLINE_W-1:0] == s1_tline);
    assign raw_bad[w] = raw_parity[w] != rdata[w][TE_PARITY +: PARITY_W];
  end

  always_ff @(posedge clk) begin
    if (s1_read) begin
      for (int w = 0; w < TWAYS; w++) begin
        entry_q[w] <= rdata[w][TENTRY_USED_W-1:0];
      end
      hit_q <= s1_hit;
      bad_q <= raw_bad;
    end
  end

  // FORWARDING OF THE TWO LATEST WRITES
  assign h0_same_tline = h0_entry[TLINE_W-1:0] == s2_tline;
  assign h1_same_tline = h1_entry[TLINE_W-1:0] == s2_tline;

  always_comb begin
    for (int w = 0; w < TWAYS; w++) begin
      if (h0_valid && (h0_set == s2_tset) && (h0_way == w[TWAY_W-1:0])) begin
        eff_entry[w]  = h0_entry;
        hit[w]        = h0_entry[TE_VALID] & h0_same_tline;
        parity_bad[w] = 1'b0;
      end else if (h1_valid && (h1_set == s2_tset) && (h1_way == w[TWAY_W-1:0])) begin
        eff_entry[w]  = h1_entry;
        hit[w]        = h1_entry[TE_VALID] & h1_same_tline;
        parity_bad[w] = 1'b0;
      end else begin
        eff_entry[w]  = entry_q[w];
        hit[w]        = hit_q[w];
        parity_bad[w] = bad_q[w];
      end
      way_valid[w]  = eff_entry[w][TE_VALID];
      way_tline[w]  = eff_entry[w][TLINE_W-1:0];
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
      h1_valid <= 1'b0;
    end else begin
      h0_valid <= wr_valid;
      h1_valid <= h0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      h0_set   <= s2_tset;
      h0_way   <= wr_way;
      h0_entry <= {new_parity, new_data};
    end
    h1_set   <= h0_set;
    h1_way   <= h0_way;
    h1_entry <= h0_entry;
  end

  assign wr_pending = h0_valid;

endmodule
