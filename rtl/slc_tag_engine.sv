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

endmodule
