// AXI4 manager: tag-line fills by AR/R and write-backs by AW/B for the write-back buffer.
module axi_manager
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_ready,
  input  logic [LINE_W-1:0]                 tag_base,        // TAG_BASE[39:6]

  // FILL REQUESTS
  input  logic [NUM_BANKS-1:0]              fillreq_valid,
  output logic [NUM_BANKS-1:0]              fillreq_ready,
  input  logic [NUM_BANKS-1:0][TLINE_W-1:0] fillreq_tline,
  input  logic [NUM_BANKS-1:0][1:0]         fillreq_slot,

  // FILL DATA, ONE BUS TO ALL BANKS
  output logic [NUM_BANKS-1:0]              fill_valid,
  input  logic [NUM_BANKS-1:0]              fill_ready,
  output logic [1:0]                        fill_slot,
  output logic [1:0]                        fill_beat,
  output logic [WORD_W-1:0]                 fill_data,
  output logic                              fill_err,

  // WRITE-BACK BUFFER
  output logic [TLINE_W-1:0]                match_tline,
  output logic [1:0]                        match_bank,
  input  logic                              match_hit,
  input  logic                              aw_req_valid,
  output logic                              aw_req_ready,
  input  logic [TLINE_W-1:0]                aw_req_tline,
  input  logic [1:0]                        aw_req_bank,
  output logic                              b_done,

  // AXI READ ADDRESS
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_ID_W-1:0]               axi_arid,
  output logic [ADDR_W-1:0]                 axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,

  // AXI READ DATA
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [AXI_ID_W-1:0]               axi_rid,
  input  logic [WORD_W-1:0]                 axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // AXI WRITE ADDRESS
  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [AXI_ID_W-1:0]               axi_awid,
  output logic [ADDR_W-1:0]                 axi_awaddr,
  output logic [7:0]                        axi_awlen,
  output logic [2:0]                        axi_awsize,
  output logic [1:0]                        axi_awburst,

  // AXI WRITE RESPONSE
  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [1:0]                        axi_bresp,

  // ERRORS
  output logic                              read_error,     // one per failed burst
  output logic                              write_error
);

  localparam logic [1:0] BURST_INCR = 2'b01;

  // FILL REQUEST STAGE
  logic                              request_valid;
  logic                              request_checked;   // match and address are current
  logic [1:0]                        request_bank;
  logic [1:0]                        request_slot;
  logic [TLINE_W-1:0]                request_tline;
  logic                              request_blocked;
  logic [LINE_W-1:0]                 request_address;
  logic [NUM_BANKS-1:0]              take;
  logic                              taken;
  logic [1:0]                        taken_bank;
  logic                              issue;
  logic                              request_valid_next;
  logic [NUM_BANKS-1:0]              offer;
  logic [1:0]                        last_bank;

  always_comb begin
    take       = fillreq_valid & fillreq_ready;
    taken      = |take;
    taken_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (take[b])
        taken_bank = 2'(b);
    end
  end

  assign issue              = request_valid & request_checked & ~request_blocked & (~axi_arvalid | axi_arready);
  assign request_valid_next = (request_valid & ~issue) | taken;

  always_comb begin
    offer = '0;
    if (!request_valid_next) begin
      for (int k = 1; k <= NUM_BANKS; k++) begin
        if (offer == '0 && fillreq_valid[(int'(last_bank) + k) % NUM_BANKS])
          offer[(int'(last_bank) + k) % NUM_BANKS] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_checked <= 1'b0;
      fillreq_ready   <= '0;
      last_bank       <= 2'd3;
    end else begin
      request_valid   <= request_valid_next;
      request_checked <= request_valid & ~taken;
      fillreq_ready   <= core_ready ? offer : '0;
      if (taken)
        last_bank <= taken_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      request_bank  <= taken_bank;
      request_slot  <= fillreq_slot[taken_bank];
      request_tline <= fillreq_tline[taken_bank];
    end
  end

  // A fill of a tag line still in the write-back buffer waits for its B.
  assign match_tline = request_tline;
  assign match_bank  = request_bank;

  always_ff @(posedge clk) begin
    request_blocked <= match_hit;
    request_address <= tag_base + LINE_W'({request_tline, request_bank});
  end

  // READ ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (issue)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_araddr <= {request_address, 6'd0};
      axi_arid   <= {request_bank, request_slot};
    end
  end

  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = BURST_INCR;

  // READ DATA TO THE BANKS
  // Beats are numbered per ID, so bursts of different IDs may interleave.
  // A beat is registered at the pins before it is counted and steered, since the
  // 550 ps outside budget leaves no room for the per-ID count behind the pin.
  logic                              r_take;
  logic                              r_held;
  logic                              r_move;
  logic [AXI_ID_W-1:0]               r_id;
  logic [WORD_W-1:0]                 r_data;
  logic                              r_failed;
  logic                              r_last;
  logic                              fill_held;
  logic [(1 << AXI_ID_W)-1:0][1:0]   beat_count;
  logic [(1 << AXI_ID_W)-1:0]        burst_failed;

  assign r_take    = axi_rvalid & axi_rready;
  assign fill_held = |(fill_valid & ~fill_ready);
  assign r_move    = r_held & ~fill_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_held       <= 1'b0;
      fill_valid   <= '0;
      axi_rready   <= 1'b0;
      beat_count   <= '0;
      burst_failed <= '0;
      read_error   <= 1'b0;
    end else begin
      if (r_take)
        r_held <= 1'b1;
      else if (r_move)
        r_held <= 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (r_move)
          fill_valid[b] <= r_id[AXI_ID_W-1:2] == 2'(b);
        else if (fill_ready[b])
          fill_valid[b] <= 1'b0;
      end
      axi_rready <= core_ready & ~r_take & ~(r_held & ~r_move);
      read_error <= 1'b0;
      if (r_move) begin
        beat_count[r_id] <= r_last ? 2'd0 : beat_count[r_id] + 2'd1;
        burst_failed[r_id] <= ~r_last & (burst_failed[r_id] | r_failed);
        read_error <= r_last & (burst_failed[r_id] | r_failed);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      r_id     <= axi_rid;
      r_data   <= axi_rdata;
      r_failed <= axi_rresp[1];
      r_last   <= axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (r_move) begin
      fill_slot <= r_id[1:0];
      fill_beat <= beat_count[r_id];
      fill_data <= r_data;
      fill_err  <= r_failed;
    end
  end

  // WRITE ADDRESS
  assign aw_req_ready = ~axi_awvalid | axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_awvalid <= 1'b0;
    else if (aw_req_valid && aw_req_ready)
      axi_awvalid <= 1'b1;
    else if (axi_awready)
      axi_awvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (aw_req_valid && aw_req_ready)
      axi_awaddr <= {tag_base + LINE_W'({aw_req_tline, aw_req_bank}), 6'd0};
  end

  assign axi_awid    = '0;
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = BURST_INCR;

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready  <= 1'b0;
      b_done      <= 1'b0;
      write_error <= 1'b0;
    end else begin
      axi_bready  <= core_ready;
      b_done      <= axi_bvalid & axi_bready;
      write_error <= axi_bvalid & axi_bready & axi_bresp[1];
    end
  end

endmodule
