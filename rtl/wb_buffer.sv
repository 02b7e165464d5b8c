// Write-back buffer: holds evicted dirty tag lines in two 64x256 SRAMs until their AXI writes finish.
module wb_buffer
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // EVICTIONS: BANK 0, BANK 2, EASTERN BANKS
  input  logic [2:0]                    in_valid,
  output logic [2:0]                    in_ready,
  input  logic [2:0][1:0]               in_bank,
  input  logic [2:0][TLINE_W-1:0]       in_tline,
  input  logic [2:0][1:0]               in_beat,
  input  logic [2:0][WORD_W-1:0]        in_data,

  // FILL MATCH
  input  logic [TLINE_W-1:0]            match_tline,
  input  logic [1:0]                    match_bank,
  output logic                          match_hit,

  // WRITE ADDRESS
  output logic                          aw_valid,
  input  logic                          aw_ready,
  output logic [TLINE_W-1:0]            aw_tline,
  output logic [1:0]                    aw_bank,

  // AXI WRITE DATA
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [WORD_W-1:0]             axi_wdata,
  output logic [15:0]                   axi_wstrb,
  output logic                          axi_wlast,

  input  logic                          b_done,         // write response of the oldest entry
  output logic [WB_INDEX_W:0]           occupied        // entries after this edge, a line taking beats included
);

  localparam int COUNT_W = WB_INDEX_W + 1;

  // TABLE
  logic [WB_LINES-1:0]                  held;
  logic [WB_LINES-1:0]                  complete;
  logic [WB_LINES-1:0][TLINE_W-1:0]     table_tline;
  logic [WB_LINES-1:0][1:0]             table_bank;
  logic [WB_INDEX_W-1:0]                fill_index;    // entry taking beats
  logic [WB_INDEX_W-1:0]                send_index;    // entry being written to AXI
  logic [WB_INDEX_W-1:0]                free_index;    // entry waiting for B
  logic [COUNT_W-1:0]                   count;
  logic [COUNT_W-1:0]                   count_next;
  logic [COUNT_W-1:0]                   awaiting_b;    // addresses handed off, write response still due

  // INTAKE
  logic                                 owned;
  logic [1:0]                           owner;
  logic [2:0]                           take;
  logic                                 taken;
  logic                                 taken_last;
  logic [1:0]                           taken_source;
  logic                                 owned_next;
  logic [1:0]                           owner_next;
  logic [2:0]                           offer;
  logic [1:0]                           last_source;
  logic                                 beat_valid;
  logic [1:0]                           beat_number;
  logic [TLINE_W-1:0]                   beat_tline;
  logic [1:0]                           beat_bank;
  logic [WORD_W-1:0]                    beat_data;
  logic [WORD_W-1:0]                    first_half;
  logic                                 beat_clk;
  logic                                 half_clk;
  logic                                 allocate;
  logic                                 write_low;
  logic                                 write_high;

  // WRITE-DATA READ-OUT
  logic                                 aw_sent;
  logic [1:0]                           read_beat;
  logic                                 read;
  logic                                 read_high;
  logic                                 in_flight;
  logic                                 flight_high;
  logic                                 flight_upper;
  logic                                 flight_last;
  logic                                 skid_valid;
  logic [WORD_W-1:0]                    skid_data;
  logic                                 skid_last;
  logic [WORD_W-1:0]                    read_word;
  logic                                 w_take;
  logic [255:0]                         low_rdata;
  logic [255:0]                         high_rdata;

  // INTAKE SELECTION
  // One tag line at a time: the source that sent beat 0 keeps the intake
  // until its beat 3. A new line is offered only with a free entry.
  always_comb begin
    take         = in_valid & in_ready;
    taken        = |take;
    taken_source = take[2] ? 2'd2 : (take[1] ? 2'd1 : 2'd0);
    taken_last   = taken & (in_beat[taken_source] == 2'd3);
    owned_next   = (owned & ~taken_last) | (taken & ~taken_last);
    owner_next   = taken ? taken_source : owner;
    offer        = '0;
    if (owned_next) begin
      offer[owner_next] = 1'b1;
    end else if (int'(count_next) < WB_LINES) begin
      for (int k = 1; k <= 3; k++) begin
        if (offer == '0 && in_valid[(int'(last_source) + k) % 3] && !take[(int'(last_source) + k) % 3])
          offer[(int'(last_source) + k) % 3] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned       <= 1'b0;
      owner       <= '0;
      in_ready    <= '0;
      last_source <= 2'd2;
      beat_valid  <= 1'b0;
    end else begin
      owned      <= owned_next;
      owner      <= owner_next;
      in_ready   <= offer;
      beat_valid <= taken;
      if (taken_last)
        last_source <= taken_source;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_number <= in_beat[taken_source];
    beat_tline  <= in_tline[taken_source];
    beat_bank   <= in_bank[taken_source];
    beat_data   <= in_data[taken_source];
  end

  // BEATS INTO THE SRAMS
  // An SRAM row holds two beats and the macro has no write mask, so beats 0
  // and 2 wait in a register for their partner.
  assign allocate   = beat_valid & (beat_number == 2'd0);
  assign write_low  = beat_valid & (beat_number == 2'd1);
  assign write_high = beat_valid & (beat_number == 2'd3);

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (beat_valid & ~beat_number[0]),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk)
    first_half <= beat_data;

  // ENTRY POINTERS
  assign count_next = count + COUNT_W'(allocate) - COUNT_W'(b_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      complete   <= '0;
      fill_index <= '0;
      free_index <= '0;
      count      <= '0;
    end else begin
      count <= count_next;
      if (allocate)
        held[fill_index] <= 1'b1;
      if (write_high) begin
        complete[fill_index] <= 1'b1;
        fill_index           <= fill_index + 1'b1;
      end
      if (b_done) begin
        held[free_index]     <= 1'b0;
        complete[free_index] <= 1'b0;
        free_index           <= free_index + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WB_LINES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate & (fill_index == WB_INDEX_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [TLINE_W-1:0] stored_tline;
    logic [1:0]         stored_bank;

    always_ff @(posedge entry_clk) begin
      stored_tline <= beat_tline;
      stored_bank  <= beat_bank;
    end

    assign table_tline[i] = stored_tline;
    assign table_bank[i]  = stored_bank;
  end

  // FILL MATCH
  always_comb begin
    match_hit = 1'b0;
    for (int i = 0; i < WB_LINES; i++)
      match_hit = match_hit | (held[i] & (table_tline[i] == match_tline) & (table_bank[i] == match_bank));
  end

  assign occupied = count_next + COUNT_W'(taken & (in_beat[taken_source] == 2'd0));

  // WRITE ADDRESS
  // One address may run ahead of its data beats, never two. With every entry sent and waiting
  // for its B, send_index has come round to the oldest entry, which is still complete, so no
  // address is requested until a B frees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid   <= 1'b0;
      aw_sent    <= 1'b0;
      awaiting_b <= '0;
    end else begin
      awaiting_b <= awaiting_b + COUNT_W'(aw_valid & aw_ready) - COUNT_W'(b_done);
      if (aw_valid && aw_ready) begin
        aw_valid <= 1'b0;
        aw_sent  <= 1'b1;
      end else if (!aw_valid && !aw_sent && complete[send_index] && (int'(awaiting_b) < WB_LINES)) begin
        aw_valid <= 1'b1;
      end
      if (read && read_beat == 2'd3)
        aw_sent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!aw_valid) begin
      aw_tline <= table_tline[send_index];
      aw_bank  <= table_bank[send_index];
    end
  end

  // WRITE DATA
  // The SRAM output is not held, so a beat is read only when the output
  // register and its skid entry can take it without wready.
  assign w_take    = axi_wvalid & axi_wready;
  assign read_high = read_beat[1];
  assign read      = aw_sent & ~(read_high ? write_high : write_low)
                   & ((32'(axi_wvalid) + 32'(skid_valid) + 32'(in_flight)) < 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_index <= '0;
      read_beat  <= '0;
      in_flight  <= 1'b0;
      axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_flight <= read;
      if (read) begin
        read_beat <= read_beat + 2'd1;
        if (read_beat == 2'd3)
          send_index <= send_index + 1'b1;
      end
      if (!axi_wvalid || w_take)
        axi_wvalid <= skid_valid | in_flight;
      if (skid_valid)
        skid_valid <= ~w_take;
      else
        skid_valid <= in_flight & axi_wvalid & ~w_take;
    end
  end

  always_ff @(posedge clk) begin
    flight_high  <= read_high;
    flight_upper <= read_beat[0];
    flight_last  <= read_beat == 2'd3;
  end

  assign read_word = flight_high ? (flight_upper ? high_rdata[255:128] : high_rdata[127:0])
                                 : (flight_upper ? low_rdata[255:128] : low_rdata[127:0]);

  always_ff @(posedge clk) begin
    if (!axi_wvalid || w_take) begin
      if (skid_valid) begin
        axi_wdata <= skid_data;
        axi_wlast <= skid_last;
      end else begin
        axi_wdata <= read_word;
        axi_wlast <= flight_last;
      end
    end
    if (in_flight && axi_wvalid && !w_take) begin
      skid_data <= read_word;
      skid_last <= flight_last;
    end
  end

  assign axi_wstrb = '1;

  // SRAMS
  sram_64x256 u_sram_low (
    .clk   (clk),
    .ce    (write_low | (read & ~read_high)),
    .we    (write_low),
    .addr  (write_low ? fill_index : send_index),
    .wdata ({beat_data, first_half}),
    .rdata (low_rdata)
  );

  sram_64x256 u_sram_high (
    .clk   (clk),
    .ce    (write_high | (read & read_high)),
    .we    (write_high),
    .addr  (write_high ? fill_index : send_index),
    .wdata ({beat_data, first_half}),
    .rdata (high_rdata)
  );

endmodule
