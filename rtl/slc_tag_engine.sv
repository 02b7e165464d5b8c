// Tag engine of one system-cache slice: four tag banks, router, walker and memory-side buffers.
module slc_tag_engine
  import slc_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                    clk,
  input  logic                    hclk,
  input  logic                    rst_n,
  input  logic                    hresetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // REQUEST PORT 0
  input  logic                    req0_valid,
  output logic                    req0_ready,
  input  logic [ADDR_W-1:0]       req0_addr,
  input  logic [2:0]              req0_op,
  input  logic [TAGS_W-1:0]       req0_tags,
  input  logic [GMASK_W-1:0]      req0_gmask,
  input  logic [ID_W-1:0]         req0_id,

  // REQUEST PORT 1
  input  logic                    req1_valid,
  output logic                    req1_ready,
  input  logic [ADDR_W-1:0]       req1_addr,
  input  logic [2:0]              req1_op,
  input  logic [TAGS_W-1:0]       req1_tags,
  input  logic [GMASK_W-1:0]      req1_gmask,
  input  logic [ID_W-1:0]         req1_id,

  // RESPONSE PORT 0
  output logic                    rsp0_valid,
  input  logic                    rsp0_ready,
  output logic [ID_W-1:0]         rsp0_id,
  output logic                    rsp0_hit,
  output logic [WAY_W-1:0]        rsp0_way,
  output logic [1:0]              rsp0_state,
  output logic                    rsp0_dirty,
  output logic [TAGS_W-1:0]       rsp0_tags,
  output logic                    rsp0_err,

  // RESPONSE PORT 1
  output logic                    rsp1_valid,
  input  logic                    rsp1_ready,
  output logic [ID_W-1:0]         rsp1_id,
  output logic                    rsp1_hit,
  output logic [WAY_W-1:0]        rsp1_way,
  output logic [1:0]              rsp1_state,
  output logic                    rsp1_dirty,
  output logic [TAGS_W-1:0]       rsp1_tags,
  output logic                    rsp1_err,

  // CLEAN COMMAND AND COMPLETION
  output logic                    cln_cmd_valid,
  input  logic                    cln_cmd_ready,
  output logic [LINE_W-1:0]       cln_cmd_line,
  output logic [WAY_W-1:0]        cln_cmd_way,
  output logic [1:0]              cln_cmd_op,
  output logic [CLEAN_ID_W-1:0]   cln_cmd_id,
  input  logic                    cln_cpl_valid,
  output logic                    cln_cpl_ready,
  input  logic [CLEAN_ID_W-1:0]   cln_cpl_id,

  // AXI4 MANAGER: READ ADDRESS
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [AXI_ID_W-1:0]     axi_arid,
  output logic [ADDR_W-1:0]       axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,

  // AXI4 MANAGER: READ DATA
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [AXI_ID_W-1:0]     axi_rid,
  input  logic [WORD_W-1:0]       axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,

  // AXI4 MANAGER: WRITE ADDRESS
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [AXI_ID_W-1:0]     axi_awid,
  output logic [ADDR_W-1:0]       axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,

  // AXI4 MANAGER: WRITE DATA
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [WORD_W-1:0]       axi_wdata,
  output logic [15:0]             axi_wstrb,
  output logic                    axi_wlast,

  // AXI4 MANAGER: WRITE RESPONSE
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [AXI_ID_W-1:0]     axi_bid,
  input  logic [1:0]              axi_bresp,

  // AHB-LITE SUBORDINATE ON HCLK
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp
);

  // RESETS
  logic rst_core_n;          // clk domain
  logic rst_fabric_n;        // hclk domain
  logic fabric_link;         // hclk crossing ends out of reset
  logic fabric_up;           // the same, seen on clk
  logic fabric_down_seen;    // hclk ends seen in reset since the last clk reset
  logic banks_ready;         // clk domain out of reset, banks initialized
  logic banks_ready_fabric;  // the same, seen on hclk
  logic core_ready;          // banks ready and the configuration received
  logic link_core_n;         // crossing ends on clk
  logic link_fabric_n;       // crossing ends on hclk

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_fabric_n)
  );

  // This level is not cleared by hresetn, so that after an hclk reset alone the
  // crossings open, and the first status word arrives, as soon as the domain
  // leaves reset. It settles during the reset because hclk runs then.
  sync_2ff u_banks_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (banks_ready),
    .q     (banks_ready_fabric)
  );

  assign link_fabric_n = rst_fabric_n & banks_ready_fabric;

  always_ff @(posedge hclk) begin
    if (!rst_fabric_n)
      fabric_link <= 1'b0;
    else
      fabric_link <= banks_ready_fabric;
  end

  // A reset of the clk domain alone reaches the hclk ends only through banks_ready, some hclk
  // edges later, so the clk ends stay in reset until the hclk ends have been seen in reset and
  // out of it again. Otherwise a clk end could take a toggle that the hclk end still holds from
  // before the reset as a new transfer. banks_ready stays low until then, so that the hclk
  // side always sees it fall, at any ratio of the clocks.
  sync_2ff u_fabric_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_link),
    .q     (fabric_up)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      fabric_down_seen <= 1'b0;
    else if (!fabric_up)
      fabric_down_seen <= 1'b1;
  end

  assign link_core_n = rst_core_n & fabric_down_seen & fabric_up;

  // BANK SIGNALS
  logic [NUM_BANKS-1:0]                     init_done;
  logic [NUM_BANKS-1:0]                     bank_req_valid;
  logic [NUM_BANKS-1:0]                     bank_req_ready;
  logic [NUM_BANKS-1:0][3:0]                bank_req_op;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]    bank_req_line;
  logic [NUM_BANKS-1:0][TAGS_W-1:0]         bank_req_tags;
  logic [NUM_BANKS-1:0][GMASK_W-1:0]        bank_req_gmask;
  logic [NUM_BANKS-1:0][1:0]                bank_req_src;
  logic [NUM_BANKS-1:0][ID_W-1:0]           bank_req_id;
  logic [NUM_BANKS-1:0]                     bank_rsp_valid;
  logic [NUM_BANKS-1:0][1:0]                bank_rsp_src;
  logic [NUM_BANKS-1:0][ID_W-1:0]           bank_rsp_id;
  logic [NUM_BANKS-1:0]                     bank_rsp_hit;
  logic [NUM_BANKS-1:0][WAY_W-1:0]          bank_rsp_way;
  logic [NUM_BANKS-1:0][1:0]                bank_rsp_state;
  logic [NUM_BANKS-1:0]                     bank_rsp_dirty;
  logic [NUM_BANKS-1:0][TAGS_W-1:0]         bank_rsp_tags;
  logic [NUM_BANKS-1:0]                     bank_rsp_err;
  logic [NUM_BANKS-1:0][RSP_W-1:0]          bank_rsp_data;
  logic [NUM_BANKS-1:0]                     bank_cln_valid;
  logic [NUM_BANKS-1:0]                     bank_cln_ready;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]    bank_cln_line;
  logic [NUM_BANKS-1:0][WAY_W-1:0]          bank_cln_way;
  logic [NUM_BANKS-1:0][1:0]                bank_cln_op;
  logic [NUM_BANKS-1:0][BANK_CLEAN_W-1:0]   bank_cln_tag;
  logic [NUM_BANKS-1:0]                     bank_cpl_valid;
  logic [NUM_BANKS-1:0][BANK_CLEAN_W-1:0]   bank_cpl_tag;
  logic [NUM_BANKS-1:0]                     bank_fillreq_valid;
  logic [NUM_BANKS-1:0]                     bank_fillreq_ready;
  logic [NUM_BANKS-1:0][TLINE_W-1:0]        bank_fillreq_tline;
  logic [NUM_BANKS-1:0][1:0]                bank_fillreq_slot;
  logic [NUM_BANKS-1:0]                     bank_fill_valid;
  logic [NUM_BANKS-1:0]                     bank_fill_ready;
  logic [1:0]                               fill_slot;
  logic [1:0]                               fill_beat;
  logic [WORD_W-1:0]                        fill_data;
  logic                                     fill_err;
  logic [NUM_BANKS-1:0]                     bank_evict_valid;
  logic [NUM_BANKS-1:0]                     bank_evict_ready;
  logic [NUM_BANKS-1:0][TLINE_W-1:0]        bank_evict_tline;
  logic [NUM_BANKS-1:0][1:0]                bank_evict_beat;
  logic [NUM_BANKS-1:0][WORD_W-1:0]         bank_evict_data;
  logic [NUM_BANKS-1:0]                     bank_parity_err;
  logic [NUM_BANKS-1:0]                     bank_busy;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      banks_ready <= 1'b0;
    else
      banks_ready <= &init_done & fabric_down_seen;
  end

  // TAG BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_rsp
    assign bank_rsp_data[b] = {bank_rsp_id[b], bank_rsp_hit[b], bank_rsp_way[b], bank_rsp_state[b],
                               bank_rsp_dirty[b], bank_rsp_tags[b], bank_rsp_err[b]};
  end

  tag_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .init_done     (init_done[0]),
    .req_valid     (bank_req_valid[0]),
    .req_ready     (bank_req_ready[0]),
    .req_op        (bank_req_op[0]),
    .req_line      (bank_req_line[0]),
    .req_tags      (bank_req_tags[0]),
    .req_gmask     (bank_req_gmask[0]),
    .req_src       (bank_req_src[0]),
    .req_id        (bank_req_id[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_src       (bank_rsp_src[0]),
    .rsp_id        (bank_rsp_id[0]),
    .rsp_hit       (bank_rsp_hit[0]),
    .rsp_way       (bank_rsp_way[0]),
    .rsp_state     (bank_rsp_state[0]),
    .rsp_dirty     (bank_rsp_dirty[0]),
    .rsp_tags      (bank_rsp_tags[0]),
    .rsp_err       (bank_rsp_err[0]),
    .cln_valid     (bank_cln_valid[0]),
    .cln_ready     (bank_cln_ready[0]),
    .cln_line      (bank_cln_line[0]),
    .cln_way       (bank_cln_way[0]),
    .cln_op        (bank_cln_op[0]),
    .cln_tag       (bank_cln_tag[0]),
    .cpl_valid     (bank_cpl_valid[0]),
    .cpl_tag       (bank_cpl_tag[0]),
    .fillreq_valid (bank_fillreq_valid[0]),
    .fillreq_ready (bank_fillreq_ready[0]),
    .fillreq_tline (bank_fillreq_tline[0]),
    .fillreq_slot  (bank_fillreq_slot[0]),
    .fill_valid    (bank_fill_valid[0]),
    .fill_ready    (bank_fill_ready[0]),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .evict_valid   (bank_evict_valid[0]),
    .evict_ready   (bank_evict_ready[0]),
    .evict_tline   (bank_evict_tline[0]),
    .evict_beat    (bank_evict_beat[0]),
    .evict_data    (bank_evict_data[0]),
    .parity_err    (bank_parity_err[0]),
    .busy          (bank_busy[0])
  );

  tag_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .init_done     (init_done[1]),
    .req_valid     (bank_req_valid[1]),
    .req_ready     (bank_req_ready[1]),
    .req_op        (bank_req_op[1]),
    .req_line      (bank_req_line[1]),
    .req_tags      (bank_req_tags[1]),
    .req_gmask     (bank_req_gmask[1]),
    .req_src       (bank_req_src[1]),
    .req_id        (bank_req_id[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_src       (bank_rsp_src[1]),
    .rsp_id        (bank_rsp_id[1]),
    .rsp_hit       (bank_rsp_hit[1]),
    .rsp_way       (bank_rsp_way[1]),
    .rsp_state     (bank_rsp_state[1]),
    .rsp_dirty     (bank_rsp_dirty[1]),
    .rsp_tags      (bank_rsp_tags[1]),
    .rsp_err       (bank_rsp_err[1]),
    .cln_valid     (bank_cln_valid[1]),
    .cln_ready     (bank_cln_ready[1]),
    .cln_line      (bank_cln_line[1]),
    .cln_way       (bank_cln_way[1]),
    .cln_op        (bank_cln_op[1]),
    .cln_tag       (bank_cln_tag[1]),
    .cpl_valid     (bank_cpl_valid[1]),
    .cpl_tag       (bank_cpl_tag[1]),
    .fillreq_valid (bank_fillreq_valid[1]),
    .fillreq_ready (bank_fillreq_ready[1]),
    .fillreq_tline (bank_fillreq_tline[1]),
    .fillreq_slot  (bank_fillreq_slot[1]),
    .fill_valid    (bank_fill_valid[1]),
    .fill_ready    (bank_fill_ready[1]),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .evict_valid   (bank_evict_valid[1]),
    .evict_ready   (bank_evict_ready[1]),
    .evict_tline   (bank_evict_tline[1]),
    .evict_beat    (bank_evict_beat[1]),
    .evict_data    (bank_evict_data[1]),
    .parity_err    (bank_parity_err[1]),
    .busy          (bank_busy[1])
  );

  tag_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .init_done     (init_done[2]),
    .req_valid     (bank_req_valid[2]),
    .req_ready     (bank_req_ready[2]),
    .req_op        (bank_req_op[2]),
    .req_line      (bank_req_line[2]),
    .req_tags      (bank_req_tags[2]),
    .req_gmask     (bank_req_gmask[2]),
    .req_src       (bank_req_src[2]),
    .req_id        (bank_req_id[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_src       (bank_rsp_src[2]),
    .rsp_id        (bank_rsp_id[2]),
    .rsp_hit       (bank_rsp_hit[2]),
    .rsp_way       (bank_rsp_way[2]),
    .rsp_state     (bank_rsp_state[2]),
    .rsp_dirty     (bank_rsp_dirty[2]),
    .rsp_tags      (bank_rsp_tags[2]),
    .rsp_err       (bank_rsp_err[2]),
    .cln_valid     (bank_cln_valid[2]),
    .cln_ready     (bank_cln_ready[2]),
    .cln_line      (bank_cln_line[2]),
    .cln_way       (bank_cln_way[2]),
    .cln_op        (bank_cln_op[2]),
    .cln_tag       (bank_cln_tag[2]),
    .cpl_valid     (bank_cpl_valid[2]),
    .cpl_tag       (bank_cpl_tag[2]),
    .fillreq_valid (bank_fillreq_valid[2]),
    .fillreq_ready (bank_fillreq_ready[2]),
    .fillreq_tline (bank_fillreq_tline[2]),
    .fillreq_slot  (bank_fillreq_slot[2]),
    .fill_valid    (bank_fill_valid[2]),
    .fill_ready    (bank_fill_ready[2]),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .evict_valid   (bank_evict_valid[2]),
    .evict_ready   (bank_evict_ready[2]),
    .evict_tline   (bank_evict_tline[2]),
    .evict_beat    (bank_evict_beat[2]),
    .evict_data    (bank_evict_data[2]),
    .parity_err    (bank_parity_err[2]),
    .busy          (bank_busy[2])
  );

  tag_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .init_done     (init_done[3]),
    .req_valid     (bank_req_valid[3]),
    .req_ready     (bank_req_ready[3]),
    .req_op        (bank_req_op[3]),
    .req_line      (bank_req_line[3]),
    .req_tags      (bank_req_tags[3]),
    .req_gmask     (bank_req_gmask[3]),
    .req_src       (bank_req_src[3]),
    .req_id        (bank_req_id[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_src       (bank_rsp_src[3]),
    .rsp_id        (bank_rsp_id[3]),
    .rsp_hit       (bank_rsp_hit[3]),
    .rsp_way       (bank_rsp_way[3]),
    .rsp_state     (bank_rsp_state[3]),
    .rsp_dirty     (bank_rsp_dirty[3]),
    .rsp_tags      (bank_rsp_tags[3]),
    .rsp_err       (bank_rsp_err[3]),
    .cln_valid     (bank_cln_valid[3]),
    .cln_ready     (bank_cln_ready[3]),
    .cln_line      (bank_cln_line[3]),
    .cln_way       (bank_cln_way[3]),
    .cln_op        (bank_cln_op[3]),
    .cln_tag       (bank_cln_tag[3]),
    .cpl_valid     (bank_cpl_valid[3]),
    .cpl_tag       (bank_cpl_tag[3]),
    .fillreq_valid (bank_fillreq_valid[3]),
    .fillreq_ready (bank_fillreq_ready[3]),
    .fillreq_tline (bank_fillreq_tline[3]),
    .fillreq_slot  (bank_fillreq_slot[3]),
    .fill_valid    (bank_fill_valid[3]),
    .fill_ready    (bank_fill_ready[3]),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .evict_valid   (bank_evict_valid[3]),
    .evict_ready   (bank_evict_ready[3]),
    .evict_tline   (bank_evict_tline[3]),
    .evict_beat    (bank_evict_beat[3]),
    .evict_data    (bank_evict_data[3]),
    .parity_err    (bank_parity_err[3]),
    .busy          (bank_busy[3])
  );

  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // CONFIGURATION AND STATUS
  logic                  config_send;
  logic [CONFIG_W-1:0]   config_hclk;
  logic                  config_busy;
  logic                  config_valid;
  logic [CONFIG_W-1:0]   config_clk;
  logic                  status_send;
  logic [STATUS_W-1:0]   status_clk;
  logic                  status_busy;
  logic                  status_valid;
  logic [STATUS_W-1:0]   status_hclk;
  logic [LINE_W-1:0]     tag_base;
  logic [TLINE_W-1:0]    slice_mask;
  logic [TLINE_W-1:0]    slice_match;
  logic [LINE_W-1:0]     walk_start;
  logic [LINE_W-1:0]     walk_end;
  logic                  walk_go;
  logic [1:0]            walk_command;
  logic                  walk_busy;
  logic                  walk_done;
  logic                  read_error;
  logic                  write_error;
  logic                  stray_completion;

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .rst_n         (rst_fabric_n),
    .link_rst_n    (link_fabric_n),
    .config_rst_n  (rst_fabric_n | banks_ready_fabric),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .config_send   (config_send),
    .config_data   (config_hclk),
    .config_busy   (config_busy),
    .status_valid  (status_valid),
    .status_data   (status_hclk)
  );

  cdc_handshake #(
    .WIDTH (CONFIG_W)
  ) u_config_cdc (
    .src_clk     (hclk),
    .src_rst_n   (link_fabric_n),
    .src_scan_en (scan_en),
    .src_send    (config_send),
    .src_data    (config_hclk),
    .src_busy    (config_busy),
    .dst_clk     (clk),
    .dst_rst_n   (link_core_n),
    .dst_valid   (config_valid),
    .dst_data    (config_clk)
  );

  cdc_handshake #(
    .WIDTH (STATUS_W)
  ) u_status_cdc (
    .src_clk     (clk),
    .src_rst_n   (link_core_n),
    .src_scan_en (scan_en),
    .src_send    (status_send),
    .src_data    (status_clk),
    .src_busy    (status_busy),
    .dst_clk     (hclk),
    .dst_rst_n   (link_fabric_n),
    .dst_valid   (status_valid),
    .dst_data    (status_hclk)
  );

  core_regs u_core_regs (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .link_rst_n       (link_core_n),
    .scan_en          (scan_en),
    .banks_ready      (banks_ready),
    .core_ready       (core_ready),
    .config_valid     (config_valid),
    .config_data      (config_clk),
    .status_send      (status_send),
    .status_data      (status_clk),
    .status_busy      (status_busy),
    .tag_base         (tag_base),
    .slice_mask       (slice_mask),
    .slice_match      (slice_match),
    .walk_start       (walk_start),
    .walk_end         (walk_end),
    .walk_go          (walk_go),
    .walk_command     (walk_command),
    .walk_busy        (walk_busy),
    .walk_done        (walk_done),
    .read_error       (read_error),
    .write_error      (write_error),
    .parity_error     (bank_parity_err),
    .stray_completion (stray_completion)
  );

  // REQUEST PORTS
  logic [1:0]                 head_valid;
  logic [1:0][LINE_W-1:0]     head_line;
  logic [1:0][2:0]            head_op;
  logic [1:0][TAGS_W-1:0]     head_tags;
  logic [1:0][GMASK_W-1:0]    head_gmask;
  logic [1:0][ID_W-1:0]       head_id;
  logic [1:0]                 route_take;
  logic [1:0]                 merge_accept;
  logic [1:0]                 merge_blocked;
  logic [1:0]                 credit_return;

  req_port u_req_port0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_ready    (core_ready),
    .req_valid     (req0_valid),
    .req_ready     (req0_ready),
    .req_addr      (req0_addr),
    .req_op        (req0_op),
    .req_tags      (req0_tags),
    .req_gmask     (req0_gmask),
    .req_id        (req0_id),
    .head_valid    (head_valid[0]),
    .head_line     (head_line[0]),
    .head_op       (head_op[0]),
    .head_tags     (head_tags[0]),
    .head_gmask    (head_gmask[0]),
    .head_id       (head_id[0]),
    .head_take     (route_take[0] | merge_accept[0]),
    .credit_return (credit_return[0])
  );

  req_port u_req_port1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_ready    (core_ready),
    .req_valid     (req1_valid),
    .req_ready     (req1_ready),
    .req_addr      (req1_addr),
    .req_op        (req1_op),
    .req_tags      (req1_tags),
    .req_gmask     (req1_gmask),
    .req_id        (req1_id),
    .head_valid    (head_valid[1]),
    .head_line     (head_line[1]),
    .head_op       (head_op[1]),
    .head_tags     (head_tags[1]),
    .head_gmask    (head_gmask[1]),
    .head_id       (head_id[1]),
    .head_take     (route_take[1] | merge_accept[1]),
    .credit_return (credit_return[1])
  );

  // MERGE BUFFER AND ROUTER
  logic [1:0]                               ack_valid;
  logic [1:0][ID_W-1:0]                     ack_id;
  logic [NUM_BANKS-1:0]                     drain_valid;
  logic [NUM_BANKS-1:0]                     drain_first;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]    drain_line;
  logic [NUM_BANKS-1:0][TAGS_W-1:0]         drain_tags;
  logic [NUM_BANKS-1:0][GMASK_W-1:0]        drain_gmask;
  logic [NUM_BANKS-1:0]                     drain_grant;
  logic [NUM_BANKS-1:0]                     walk_valid;
  logic [NUM_BANKS-1:0][3:0]                walk_op;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]    walk_line;
  logic [NUM_BANKS-1:0]                     walk_grant;
  logic [NUM_BANKS-1:0]                     walk_snap;
  logic [NUM_BANKS-1:0][TLINE_W-1:0]        walk_tline;
  logic [NUM_BANKS-1:0]                     walk_wait;
  logic [NUM_BANKS-1:0]                     walk_response;
  logic [WB_INDEX_W:0]                      wb_occupied;
  logic                                     b_done;
  logic                                     evict_east_valid;

  merge_buffer u_merge_buffer (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .port_valid   (head_valid),
    .port_line    (head_line),
    .port_op      (head_op),
    .port_tags    (head_tags),
    .port_gmask   (head_gmask),
    .port_id      (head_id),
    .port_accept  (merge_accept),
    .port_blocked (merge_blocked),
    .ack_valid    (ack_valid),
    .ack_id       (ack_id),
    .drain_valid  (drain_valid),
    .drain_first  (drain_first),
    .drain_line   (drain_line),
    .drain_tags   (drain_tags),
    .drain_gmask  (drain_gmask),
    .drain_grant  (drain_grant),
    .walk_snap    (walk_snap),
    .walk_tline   (walk_tline),
    .walk_wait    (walk_wait)
  );

  router u_router (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .port_valid   (head_valid),
    .port_line    (head_line),
    .port_op      (head_op),
    .port_tags    (head_tags),
    .port_gmask   (head_gmask),
    .port_id      (head_id),
    .port_blocked (merge_blocked),
    .port_take    (route_take),
    .walk_valid   (walk_valid),
    .walk_op      (walk_op),
    .walk_line    (walk_line),
    .walk_grant   (walk_grant),
    .drain_valid  (drain_valid),
    .drain_first  (drain_first),
    .drain_line   (drain_line),
    .drain_tags   (drain_tags),
    .drain_gmask  (drain_gmask),
    .drain_grant  (drain_grant),
    .bank_valid   (bank_req_valid),
    .bank_ready   (bank_req_ready),
    .bank_op      (bank_req_op),
    .bank_line    (bank_req_line),
    .bank_tags    (bank_req_tags),
    .bank_gmask   (bank_req_gmask),
    .bank_src     (bank_req_src),
    .bank_id      (bank_req_id)
  );

  // RANGE WALKER
  range_walker u_range_walker (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .start       (walk_go),
    .command     (walk_command),
    .range_start (walk_start),
    .range_end   (walk_end),
    .slice_mask  (slice_mask),
    .slice_match (slice_match),
    .busy        (walk_busy),
    .done        (walk_done),
    .op_valid    (walk_valid),
    .op_code     (walk_op),
    .op_line     (walk_line),
    .op_grant    (walk_grant),
    .snap        (walk_snap),
    .snap_tline  (walk_tline),
    .drain_wait  (walk_wait),
    .response    (walk_response),
    .wb_occupied (wb_occupied),
    .wb_released (b_done)
  );

  // RESPONSES
  logic [1:0]               rsp_valid;
  logic [1:0]               rsp_ready;
  logic [1:0][RSP_W-1:0]    rsp_data;

  rsp_xbar u_rsp_xbar (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .bank_valid    (bank_rsp_valid),
    .bank_src      (bank_rsp_src),
    .bank_data     (bank_rsp_data),
    .ack_valid     (ack_valid),
    .ack_id        (ack_id),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .credit_return (credit_return),
    .walk_response (walk_response)
  );

  assign rsp_ready  = {rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign {rsp0_id, rsp0_hit, rsp0_way, rsp0_state, rsp0_dirty, rsp0_tags, rsp0_err} = rsp_data[0];
  assign {rsp1_id, rsp1_hit, rsp1_way, rsp1_state, rsp1_dirty, rsp1_tags, rsp1_err} = rsp_data[1];

  // CLEAN QUEUE
  // Banks 1 and 3 are joined east of the keep-out to halve the wires across it.
  localparam int CLEAN_W = BANK_LINE_W + WAY_W + 2 + BANK_CLEAN_W;

  logic                   clean_east_valid;
  logic                   clean_east_ready;
  logic                   clean_east_source;
  logic [CLEAN_W-1:0]     clean_east_data;
  logic [2:0]             clean_in_valid;
  logic [2:0]             clean_in_ready;
  logic [2:0][1:0]        clean_in_bank;
  logic [2:0][CLEAN_W-1:0] clean_in_data;
  logic [2:0][BANK_LINE_W-1:0]  clean_in_line;
  logic [2:0][WAY_W-1:0]        clean_in_way;
  logic [2:0][1:0]              clean_in_op;
  logic [2:0][BANK_CLEAN_W-1:0] clean_in_tag;

  east_merge #(
    .WIDTH   (CLEAN_W),
    .PACKETS (1'b0)
  ) u_clean_merge_east (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   ({bank_cln_valid[3], bank_cln_valid[1]}),
    .in_ready   ({bank_cln_ready[3], bank_cln_ready[1]}),
    .in_data    ({{bank_cln_line[3], bank_cln_way[3], bank_cln_op[3], bank_cln_tag[3]},
                  {bank_cln_line[1], bank_cln_way[1], bank_cln_op[1], bank_cln_tag[1]}}),
    .in_last    (2'b11),
    .out_valid  (clean_east_valid),
    .out_ready  (clean_east_ready),
    .out_source (clean_east_source),
    .out_data   (clean_east_data)
  );

  assign clean_in_valid    = {clean_east_valid, bank_cln_valid[2], bank_cln_valid[0]};
  assign bank_cln_ready[0] = clean_in_ready[0];
  assign bank_cln_ready[2] = clean_in_ready[1];
  assign clean_east_ready  = clean_in_ready[2];
  assign clean_in_bank     = {{clean_east_source, 1'b1}, 2'd2, 2'd0};
  assign clean_in_data     = {clean_east_data,
                              {bank_cln_line[2], bank_cln_way[2], bank_cln_op[2], bank_cln_tag[2]},
                              {bank_cln_line[0], bank_cln_way[0], bank_cln_op[0], bank_cln_tag[0]}};

  for (genvar s = 0; s < 3; s++) begin : g_clean_in
    assign {clean_in_line[s], clean_in_way[s], clean_in_op[s], clean_in_tag[s]} = clean_in_data[s];
  end

  clean_queue u_clean_queue (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_ready    (core_ready),
    .in_valid      (clean_in_valid),
    .in_ready      (clean_in_ready),
    .in_bank       (clean_in_bank),
    .in_line       (clean_in_line),
    .in_way        (clean_in_way),
    .in_op         (clean_in_op),
    .in_tag        (clean_in_tag),
    .cln_cmd_valid (cln_cmd_valid),
    .cln_cmd_ready (cln_cmd_ready),
    .cln_cmd_line  (cln_cmd_line),
    .cln_cmd_way   (cln_cmd_way),
    .cln_cmd_op    (cln_cmd_op),
    .cln_cmd_id    (cln_cmd_id),
    .cln_cpl_valid (cln_cpl_valid),
    .cln_cpl_ready (cln_cpl_ready),
    .cln_cpl_id    (cln_cpl_id),
    .cpl_valid     (bank_cpl_valid),
    .cpl_tag       (bank_cpl_tag),
    .stray         (stray_completion)
  );

  // WRITE-BACK BUFFER
  localparam int EVICT_W = TLINE_W + 2 + WORD_W;

  logic                     evict_east_ready;
  logic                     evict_east_source;
  logic [EVICT_W-1:0]       evict_east_data;
  logic [2:0]               evict_in_valid;
  logic [2:0]               evict_in_ready;
  logic [2:0][1:0]          evict_in_bank;
  logic [2:0][TLINE_W-1:0]  evict_in_tline;
  logic [2:0][1:0]          evict_in_beat;
  logic [2:0][WORD_W-1:0]   evict_in_data;
  logic [TLINE_W-1:0]       match_tline;
  logic [1:0]               match_bank;
  logic                     match_hit;
  logic                     aw_req_valid;
  logic                     aw_req_ready;
  logic [TLINE_W-1:0]       aw_req_tline;
  logic [1:0]               aw_req_bank;

  east_merge #(
    .WIDTH   (EVICT_W),
    .PACKETS (1'b1)
  ) u_evict_merge_east (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   ({bank_evict_valid[3], bank_evict_valid[1]}),
    .in_ready   ({bank_evict_ready[3], bank_evict_ready[1]}),
    .in_data    ({{bank_evict_tline[3], bank_evict_beat[3], bank_evict_data[3]},
                  {bank_evict_tline[1], bank_evict_beat[1], bank_evict_data[1]}}),
    .in_last    ({bank_evict_beat[3] == 2'd3, bank_evict_beat[1] == 2'd3}),
    .out_valid  (evict_east_valid),
    .out_ready  (evict_east_ready),
    .out_source (evict_east_source),
    .out_data   (evict_east_data)
  );

  assign evict_in_valid      = {evict_east_valid, bank_evict_valid[2], bank_evict_valid[0]};
  assign bank_evict_ready[0] = evict_in_ready[0];
  assign bank_evict_ready[2] = evict_in_ready[1];
  assign evict_east_ready    = evict_in_ready[2];
  assign evict_in_bank       = {{evict_east_source, 1'b1}, 2'd2, 2'd0};
  assign evict_in_tline      = {evict_east_data[EVICT_W-1 -: TLINE_W], bank_evict_tline[2], bank_evict_tline[0]};
  assign evict_in_beat       = {evict_east_data[WORD_W +: 2], bank_evict_beat[2], bank_evict_beat[0]};
  assign evict_in_data       = {evict_east_data[WORD_W-1:0], bank_evict_data[2], bank_evict_data[0]};

  wb_buffer u_wb_buffer (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .in_valid    (evict_in_valid),
    .in_ready    (evict_in_ready),
    .in_bank     (evict_in_bank),
    .in_tline    (evict_in_tline),
    .in_beat     (evict_in_beat),
    .in_data     (evict_in_data),
    .match_tline (match_tline),
    .match_bank  (match_bank),
    .match_hit   (match_hit),
    .aw_valid    (aw_req_valid),
    .aw_ready    (aw_req_ready),
    .aw_tline    (aw_req_tline),
    .aw_bank     (aw_req_bank),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .b_done      (b_done),
    .occupied    (wb_occupied)
  );

  // AXI MANAGER
  axi_manager u_axi_manager (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_ready    (core_ready),
    .tag_base      (tag_base),
    .fillreq_valid (bank_fillreq_valid),
    .fillreq_ready (bank_fillreq_ready),
    .fillreq_tline (bank_fillreq_tline),
    .fillreq_slot  (bank_fillreq_slot),
    .fill_valid    (bank_fill_valid),
    .fill_ready    (bank_fill_ready),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_err      (fill_err),
    .match_tline   (match_tline),
    .match_bank    (match_bank),
    .match_hit     (match_hit),
    .aw_req_valid  (aw_req_valid),
    .aw_req_ready  (aw_req_ready),
    .aw_req_tline  (aw_req_tline),
    .aw_req_bank   (aw_req_bank),
    .b_done        (b_done),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .read_error    (read_error),
    .write_error   (write_error)
  );

endmodule
