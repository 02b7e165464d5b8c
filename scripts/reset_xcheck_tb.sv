// Holds both resets from the first edge with every other input at 0, and checks that no control output is X or Z.
`timescale 1ns/10ps
module reset_xcheck_tb;
  import slc_pkg::*;

  localparam real CLK_PERIOD = 1.0;     // ns
  localparam real HCLK_PERIOD = 2.5;    // ns
  localparam int RESET_HCLK_CYCLES = 4;      // before the first check
  localparam int HELD_CLK_CYCLES = 20;       // checked while still in reset
  localparam int INIT_TIMEOUT = 2000;        // clk cycles for the banks to clear their directories
  localparam int AFTER_READY_CYCLES = 200;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // INPUTS
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic                    req0_valid = 1'b0;
  logic [ADDR_W-1:0]       req0_addr = '0;
  logic [2:0]              req0_op = '0;
  logic [TAGS_W-1:0]       req0_tags = '0;
  logic [GMASK_W-1:0]      req0_gmask = '0;
  logic [ID_W-1:0]         req0_id = '0;
  logic                    req1_valid = 1'b0;
  logic [ADDR_W-1:0]       req1_addr = '0;
  logic [2:0]              req1_op = '0;
  logic [TAGS_W-1:0]       req1_tags = '0;
  logic [GMASK_W-1:0]      req1_gmask = '0;
  logic [ID_W-1:0]         req1_id = '0;
  logic                    rsp0_ready = 1'b0;
  logic                    rsp1_ready = 1'b0;
  logic                    cln_cmd_ready = 1'b0;
  logic                    cln_cpl_valid = 1'b0;
  logic [CLEAN_ID_W-1:0]   cln_cpl_id = '0;
  logic                    axi_arready = 1'b0;
  logic                    axi_rvalid = 1'b0;
  logic [AXI_ID_W-1:0]     axi_rid = '0;
  logic [WORD_W-1:0]       axi_rdata = '0;
  logic [1:0]              axi_rresp = '0;
  logic                    axi_rlast = 1'b0;
  logic                    axi_awready = 1'b0;
  logic                    axi_wready = 1'b0;
  logic                    axi_bvalid = 1'b0;
  logic [AXI_ID_W-1:0]     axi_bid = '0;
  logic [1:0]              axi_bresp = '0;
  logic                    ahb_hsel = 1'b0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = '0;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready = 1'b0;

  // CONTROL OUTPUTS
  logic                    req0_ready;
  logic                    req1_ready;
  logic                    rsp0_valid;
  logic                    rsp1_valid;
  logic                    cln_cmd_valid;
  logic                    cln_cpl_ready;
  logic                    axi_arvalid;
  logic                    axi_rready;
  logic                    axi_awvalid;
  logic                    axi_wvalid;
  logic                    axi_bready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;

  // OTHER OUTPUTS
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic [ID_W-1:0]         rsp0_id;
  logic                    rsp0_hit;
  logic [WAY_W-1:0]        rsp0_way;
  logic [1:0]              rsp0_state;
  logic                    rsp0_dirty;
  logic [TAGS_W-1:0]       rsp0_tags;
  logic                    rsp0_err;
  logic [ID_W-1:0]         rsp1_id;
  logic                    rsp1_hit;
  logic [WAY_W-1:0]        rsp1_way;
  logic [1:0]              rsp1_state;
  logic                    rsp1_dirty;
  logic [TAGS_W-1:0]       rsp1_tags;
  logic                    rsp1_err;
  logic [LINE_W-1:0]       cln_cmd_line;
  logic [WAY_W-1:0]        cln_cmd_way;
  logic [1:0]              cln_cmd_op;
  logic [CLEAN_ID_W-1:0]   cln_cmd_id;
  logic [AXI_ID_W-1:0]     axi_arid;
  logic [ADDR_W-1:0]       axi_araddr;
  logic [7:0]              axi_arlen;
  logic [2:0]              axi_arsize;
  logic [1:0]              axi_arburst;
  logic [AXI_ID_W-1:0]     axi_awid;
  logic [ADDR_W-1:0]       axi_awaddr;
  logic [7:0]              axi_awlen;
  logic [2:0]              axi_awsize;
  logic [1:0]              axi_awburst;
  logic [WORD_W-1:0]       axi_wdata;
  logic [15:0]             axi_wstrb;
  logic                    axi_wlast;
  logic [31:0]             ahb_hrdata;

  slc_tag_engine dut (.*);

  // CHECKS
  localparam int CONTROLS = 13;
  localparam string CONTROL_NAMES = "req0_ready req1_ready rsp0_valid rsp1_valid cln_cmd_valid cln_cpl_ready axi_arvalid axi_rready axi_awvalid axi_wvalid axi_bready ahb_hreadyout ahb_hresp";
  wire [CONTROLS-1:0] controls = {
    ahb_hresp, ahb_hreadyout, axi_bready, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
    cln_cpl_ready, cln_cmd_valid, rsp1_valid, rsp0_valid, req1_ready, req0_ready};

  logic checking = 1'b0;
  int samples = 0;
  int errors = 0;

  function automatic string control_name(int index);
    string names;
    int field;
    int start;
    names = {CONTROL_NAMES, " "};
    field = 0;
    start = 0;
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] == " ") begin
        if (field == index)
          return names.substr(start, i - 1);
        field++;
        start = i + 1;
      end
    end
    return "?";
  endfunction

  task automatic sample(string clock_name);
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] === 1'bx || controls[i] === 1'bz) begin
          if (errors < 20)
            $display("X/Z: control %0d (%s) is %b at %0t (%s falling edge)", i, control_name(i), controls[i], $time, clock_name);
          errors++;
        end
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge hclk) sample("hclk");

  // SEQUENCE
  initial begin
    int ready_cycle;

    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    checking = 1'b1;
    repeat (HELD_CLK_CYCLES) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    ready_cycle = -1;
    for (int cycle = 0; cycle < INIT_TIMEOUT && ready_cycle < 0; cycle++) begin
      @(posedge clk);
      if (req0_ready === 1'b1 && req1_ready === 1'b1)
        ready_cycle = cycle;
    end
    repeat (AFTER_READY_CYCLES) @(posedge clk);

    $display("controls checked: %s", CONTROL_NAMES);
    if (ready_cycle < 0)
      $display("FAIL: the request ports were not ready %0d clk cycles after rst_n rose", INIT_TIMEOUT);
    else
      $display("request ports ready %0d clk cycles after rst_n rose", ready_cycle);
    if (errors != 0)
      $display("FAIL: %0d X or Z control values in %0d samples", errors, samples);
    if (ready_cycle < 0 || errors != 0)
      $fatal(1);
    $display("PASS: no X or Z on %0d control outputs in %0d samples through reset and initialization", CONTROLS, samples);
    $finish;
  end

endmodule
