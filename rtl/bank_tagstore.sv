// One tag-store SRAM (two words of each tag line) with its partial-write read-modify-write pipe.
module bank_tagstore
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ACCESS AT THE EDGE
  input  logic                   acc_valid,
  input  logic                   acc_write,      // fill beat
  input  logic [TS_ADDR_W-1:0]   acc_addr,
  input  logic [WORD_W-1:0]      acc_wdata,

  // WORD OF THE LAST READ
  output logic [WORD_W-1:0]      word,

  // PARTIAL WRITE OF THE WORD JUST READ
  input  logic                   merge_valid,
  input  logic [2:0]             merge_field,
  input  logic [TAGS_W-1:0]      merge_tags,
  input  logic [GMASK_W-1:0]     merge_gmask,
  output logic                   write_soon      // the merged word is written two edges on
);

  logic [WORD_W-1:0]     rdata;
  logic                  sram_ce;
  logic                  sram_we;
  logic [TS_ADDR_W-1:0]  sram_addr;
  logic [WORD_W-1:0]     sram_wdata;

  logic [TS_ADDR_W-1:0]  read_addr;
  logic                  data_valid;       // read data register
  logic [TS_ADDR_W-1:0]  data_addr;
  logic [WORD_W-1:0]     data_word;
  logic [2:0]            data_field;
  logic [TAGS_W-1:0]     data_tags;
  logic [GMASK_W-1:0]    data_gmask;
  logic                  write_valid;      // merged word register
  logic [TS_ADDR_W-1:0]  write_addr;
  logic [WORD_W-1:0]     write_word;
  logic [WORD_W-1:0]     merged;

  // SRAM
  // The merged word owns its slot; the issue logic keeps every other access off it.
  assign sram_ce    = write_valid | acc_valid;
  assign sram_we    = write_valid | acc_write;
  assign sram_addr  = write_valid ? write_addr : acc_addr;
  assign sram_wdata = write_valid ? write_word : acc_wdata;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_addr <= acc_addr;
    end
  end

  // FORWARDING FROM THE WRITE REGISTER
  // A read latched while the merged word waits for its slot gets that word instead of the SRAM's.
  assign word = (write_valid && (write_addr == read_addr)) ? write_word : rdata;

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      data_addr  <= read_addr;
      data_word  <= word;
      data_field <= merge_field;
      data_tags  <= merge_tags;
      data_gmask <= merge_gmask;
    end
  end

  // MERGE UNDER THE GRANULE MASK
  always_comb begin
    merged = data_word;
    for (int g = 0; g < GMASK_W; g++) begin
      if (data_gmask[g]) begin
        merged[{data_field, 4'b0000} + 7'(4 * g) +: 4] = data_tags[4 * g +: 4];
      end
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      data_valid  <= merge_valid;
      write_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      write_addr <= data_addr;
      write_word <= merged;
    end
  end

  assign write_soon = data_valid;

endmodule
