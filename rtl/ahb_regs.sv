// AHB-Lite register file on hclk, with the sending end of the configuration crossing.
module ahb_regs
  import slc_pkg::*;
(
  input  logic                  hclk,
  input  logic                  rst_n,           // hclk domain
  input  logic                  link_rst_n,      // also low while the clk domain is down
  input  logic                  config_rst_n,    // low only while both domains are down
  input  logic                  scan_en,

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // CONFIGURATION CROSSING
  output logic                  config_send,
  output logic [CONFIG_W-1:0]   config_data,
  input  logic                  config_busy,

  // STATUS CROSSING
  input  logic                  status_valid,
  input  logic [STATUS_W-1:0]   status_data
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4301;

  // Word offsets
  localparam logic [3:0] R_ID          = 4'h0;
  localparam logic [3:0] R_STATUS      = 4'h1;
  localparam logic [3:0] R_TAG_BASE_LO = 4'h2;
  localparam logic [3:0] R_TAG_BASE_HI = 4'h3;
  localparam logic [3:0] R_SLICE_MASK  = 4'h4;
  localparam logic [3:0] R_SLICE_MATCH = 4'h5;
  localparam logic [3:0] R_START_LO    = 4'h6;
  localparam logic [3:0] R_START_HI    = 4'h7;
  localparam logic [3:0] R_END_LO      = 4'h8;
  localparam logic [3:0] R_END_HI      = 4'h9;
  localparam logic [3:0] R_WALK_CMD    = 4'hA;
  localparam logic [3:0] R_ERR_STATUS  = 4'hB;

  // REGISTERS
  logic [LINE_W-1:0]    tag_base;
  logic [TLINE_W-1:0]   slice_mask;
  logic [TLINE_W-1:0]   slice_match;
  logic [LINE_W-1:0]    walk_start;
  logic [LINE_W-1:0]    walk_end;
  logic [1:0]           command;          // waiting to be sent
  logic                 sequence_bit;     // flips with every command
  logic [31:0]          clear_bits;       // ERR_STATUS bits waiting to be sent
  logic                 config_pending;
  logic [STATUS_W-1:0]  status;
  logic                 core_ready;
  logic                 need_rise;

  // ADDRESS PHASE
  logic                 transfer;
  logic                 in_window;
  logic [3:0]           index;
  logic                 needs_core;
  logic                 command_write;
  logic                 walker_busy;
  logic                 command_data_phase;
  logic                 refuse;

  // DATA PHASE
  logic                 write_valid;
  logic [3:0]           write_index;
  logic                 register_clk;
  logic                 register_write;

  logic [LINE_W-1:0]    tag_base_next;
  logic [TLINE_W-1:0]   slice_mask_next;
  logic [TLINE_W-1:0]   slice_match_next;
  logic [LINE_W-1:0]    walk_start_next;
  logic [LINE_W-1:0]    walk_end_next;
  logic [31:0]          read_value;
  logic                 walk_done;

  assign transfer      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign in_window     = ahb_haddr[11:6] == '0;
  assign index         = ahb_haddr[5:2];
  assign needs_core    = ahb_hwrite & in_window & (index >= R_TAG_BASE_LO) & (index <= R_WALK_CMD);
  assign command_write = ahb_hwrite & in_window & (index == R_WALK_CMD);

  // Ready travels in the status word with busy and done, so STATUS never
  // shows one of them ahead of the others.
  assign core_ready = status[STS_READY];

  // A command is outstanding from its write until the clk side reports its
  // sequence bit back; a command write still in its data phase counts too.
  assign command_data_phase = write_valid & (write_index == R_WALK_CMD);
  assign walker_busy        = (status[STS_SEQUENCE] != sequence_bit) | status[STS_BUSY] | command_data_phase;
  assign walk_done          = status[STS_DONE] & (status[STS_SEQUENCE] == sequence_bit) & ~command_data_phase;

  // The decision is made in the address phase, before the write data is
  // seen, so a command write while busy is refused even when it holds 0.
  assign refuse = (ahb_hsize != 3'b010) | (needs_core & ~core_ready) | (command_write & walker_busy);

  // RESPONSE
  // A transfer seen while the reset synchronizer still holds this domain gets
  // the two-cycle ERROR, so the response flops have no reset and answer during
  // it. The manager resets with hresetn and starts no transfer while hresetn is
  // low, so they settle to ready and OKAY there.
  always_ff @(posedge hclk) begin
    if (transfer && (refuse || !rst_n)) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= transfer & ~refuse & ahb_hwrite & in_window;
      write_index <= index;
    end
  end

  // WRITES
  always_comb begin
    tag_base_next    = tag_base;
    slice_mask_next  = slice_mask;
    slice_match_next = slice_match;
    walk_start_next  = walk_start;
    walk_end_next    = walk_end;
    if (write_valid) begin
      case (write_index)
        R_TAG_BASE_LO: tag_base_next[25:0]    = ahb_hwdata[31:6];
        R_TAG_BASE_HI: tag_base_next[33:26]   = ahb_hwdata[7:0];
        R_SLICE_MASK:  slice_mask_next        = ahb_hwdata[26:0];
        R_SLICE_MATCH: slice_match_next       = ahb_hwdata[26:0];
        R_START_LO:    walk_start_next[25:0]  = ahb_hwdata[31:6];
        R_START_HI:    walk_start_next[33:26] = ahb_hwdata[7:0];
        R_END_LO:      walk_end_next[25:0]    = ahb_hwdata[31:6];
        R_END_HI:      walk_end_next[33:26]   = ahb_hwdata[7:0];
        default: ;
      endcase
    end
  end

  assign register_write = write_valid & (write_index >= R_TAG_BASE_LO) & (write_index <= R_END_HI);

  // The clk side keeps its copies through hresetn alone and every command, clear or
  // configuration write sends this whole image, so these registers keep their values too
  // and reset only when the clk domain is down as well.
  clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (register_write | ~config_rst_n),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!config_rst_n) begin
      tag_base    <= '0;
      slice_mask  <= '0;
      slice_match <= '0;
      walk_start  <= '0;
      walk_end    <= '0;
    end else begin
      tag_base    <= tag_base_next;
      slice_mask  <= slice_mask_next;
      slice_match <= slice_match_next;
      walk_start  <= walk_start_next;
      walk_end    <= walk_end_next;
    end
  end

  // CROSSING TO CLK
  // The whole configuration travels with every command or clear, so the clk
  // side never runs a command against a stale range. After the clk domain
  // has been reset it asks for the configuration in its status word, and the
  // configuration is sent again without a write.
  assign config_send = link_rst_n & ~config_busy & (config_pending | (command != '0) | (clear_bits != '0));
  assign config_data = {clear_bits, sequence_bit, command, walk_end, walk_start, slice_match, slice_mask, tag_base};
  assign need_rise   = status_valid & status_data[STS_NEED_CONFIG] & ~status[STS_NEED_CONFIG];

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else begin
      if (register_write || need_rise)
        config_pending <= 1'b1;
      else if (config_send)
        config_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!link_rst_n) begin
      command      <= '0;
      sequence_bit <= 1'b0;
      clear_bits   <= '0;
      status       <= '0;
    end else begin
      if (write_valid && write_index == R_WALK_CMD && ahb_hwdata[1:0] != 2'b00) begin
        command      <= ahb_hwdata[1:0];
        sequence_bit <= ~sequence_bit;
      end else if (config_send) begin
        command <= '0;
      end
      if (write_valid && write_index == R_ERR_STATUS)
        clear_bits <= (config_send ? '0 : clear_bits) | ahb_hwdata;
      else if (config_send)
        clear_bits <= '0;
      if (status_valid)
        status <= status_data;
    end
  end

  // READS
  // Read data come from the next register values, so that a read right
  // behind a write of the same register returns the new value.
  always_comb begin
    read_value = '0;
    if (in_window) begin
      case (index)
        R_ID:          read_value = ID_VALUE;
        R_STATUS:      read_value = {29'd0, walk_done, walker_busy, core_ready};
        R_TAG_BASE_LO: read_value = {tag_base_next[25:0], 6'd0};
        R_TAG_BASE_HI: read_value = {24'd0, tag_base_next[33:26]};
        R_SLICE_MASK:  read_value = {5'd0, slice_mask_next};
        R_SLICE_MATCH: read_value = {5'd0, slice_match_next};
        R_START_LO:    read_value = {walk_start_next[25:0], 6'd0};
        R_START_HI:    read_value = {24'd0, walk_start_next[33:26]};
        R_END_LO:      read_value = {walk_end_next[25:0], 6'd0};
        R_END_HI:      read_value = {24'd0, walk_end_next[33:26]};
        R_ERR_STATUS:  read_value = status[STS_ERRORS +: 32];
        default:       read_value = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n)
      ahb_hrdata <= '0;
    else if (transfer && !ahb_hwrite && !refuse)
      ahb_hrdata <= read_value;
    else
      ahb_hrdata <= '0;
  end

endmodule
