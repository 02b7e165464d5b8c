// Tag-line store: two SRAMs (words 0 and 1, words 2 and 3) and the partial-write read-modify-write pipe they share.
module bank_tagstore
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // READ AT THE EDGE
  input  logic [1:0]                acc_valid,
  input  logic [TS_ADDR_W-1:0]      acc_addr,

  // FILL BEAT, WRITTEN AT THE NEXT EDGE
  input  logic                      fill_valid,
  input  logic                      fill_half,
  input  logic [TS_ADDR_W-1:0]      fill_addr,
  input  logic [WORD_W-1:0]         fill_data,

  // WORDS OF THE LAST READS
  output logic [1:0][WORD_W-1:0]    word,

  // PARTIAL WRITE OF THE WORD JUST READ
  input  logic [1:0]                merge_valid,
  input  logic [2:0]                merge_field,
  input  logic [TAGS_W-1:0]         merge_tags,
  input  logic [GMASK_W-1:0]        merge_gmask,
  output logic [1:0]                write_soon      // the merged word is written two edges on
);

  logic [1:0][WORD_W-1:0]     rdata;
  logic [1:0]                 sram_ce;
  logic [1:0]                 sram_we;
  logic [1:0][TS_ADDR_W-1:0]  sram_addr;
  logic [TS_ADDR_W-1:0]       read_addr;        // address at the last edge, of whichever SRAM read

  logic                       data_valid;       // read data register
  logic                       data_half;
  logic [TS_ADDR_W-1:0]       data_addr;
  logic [WORD_W-1:0]          data_word;
  logic [2:0]                 data_field;
  logic [TAGS_W-1:0]          data_tags;
  logic [GMASK_W-1:0]         data_gmask;
  logic [1:0]                 write_valid;      // write register, one bit for each SRAM
  logic [TS_ADDR_W-1:0]       write_addr;
  logic [WORD_W-1:0]          write_word;
  logic [WORD_W-1:0]          merged;

  // SRAMS
  // Every write, merged word or fill beat, comes from the write register and owns its slot; the issue
  // logic keeps every other access of that SRAM off it. One pipe serves both SRAMs, because the bank
  // starts at most one partial write a cycle.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign sram_ce[h]   = write_valid[h] | acc_valid[h];
    assign sram_we[h]   = write_valid[h];
    assign sram_addr[h] = write_valid[h] ? write_addr : acc_addr;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr[h]),
      .wdata (write_word),
      .rdata (rdata[h])
    );

    // FORWARDING FROM THE WRITE REGISTER
    // A read latched while the merged word waits for its slot gets that word instead of the SRAM's.
    assign word[h] = (write_valid[h] && (write_addr == read_addr)) ? write_word : rdata[h];
  end

  // READ DATA REGISTER
  // The pipe registers load at every edge; data_valid and write_valid say whether they hold a write.
  always_ff @(posedge clk) begin
    read_addr  <= acc_addr;
    data_half  <= merge_valid[1];
    data_addr  <= read_addr;
    data_word  <= word[merge_valid[1]];
    data_field <= merge_field;
    data_tags  <= merge_tags;
    data_gmask <= merge_gmask;
  end

  // MERGE UNDER THE GRANULE MASK
  always_comb begin
    merged = data_word;
    for (int f = 0; f < WORD_W / TAGS_W; f++) begin
      for (int g = 0; g < GMASK_W; g++) begin
        if (data_field == 3'(f) && data_gmask[g]) begin
          merged[TAGS_W * f + 4 * g +: 4] = data_tags[4 * g +: 4];
        end
      end
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      write_valid <= '0;
    end else begin
      data_valid  <= |merge_valid;
      write_valid <= {(data_valid & data_half) | (fill_valid & fill_half),
                      (data_valid & ~data_half) | (fill_valid & ~fill_half)};
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= fill_valid ? fill_addr : data_addr;
    write_word <= fill_valid ? fill_data : merged;
  end

  assign write_soon = {data_valid & data_half, data_valid & ~data_half};

endmodule
