`timescale 1ns/1ps

module slc_tb;
  import slc_pkg::*;
  import slc_ref_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  real    hclk_half_ns = 1.25;
  logic   clk = 0;
  logic   hclk = 0;
  logic   rst_n = 0;
  logic   hresetn = 0;

  always #(period_ns / 2.0) clk = ~clk;
  always #(hclk_half_ns) hclk = ~hclk;

  // DUT SIGNALS
  logic                   req0_valid, req0_ready, req1_valid, req1_ready;
  logic [39:0]            req0_addr, req1_addr;
  logic [2:0]             req0_op, req1_op;
  logic [15:0]            req0_tags, req1_tags;
  logic [3:0]             req0_gmask, req1_gmask;
  logic [7:0]             req0_id, req1_id;
  logic                   rsp0_valid, rsp0_ready, rsp1_valid, rsp1_ready;
  logic [7:0]             rsp0_id, rsp1_id;
  logic                   rsp0_hit, rsp1_hit;
  logic [2:0]             rsp0_way, rsp1_way;
  logic [1:0]             rsp0_state, rsp1_state;
  logic                   rsp0_dirty, rsp1_dirty;
  logic [15:0]            rsp0_tags, rsp1_tags;
  logic                   rsp0_err, rsp1_err;
  logic                   cln_cmd_valid, cln_cmd_ready;
  logic [33:0]            cln_cmd_line;
  logic [2:0]             cln_cmd_way;
  logic [1:0]             cln_cmd_op;
  logic [3:0]             cln_cmd_id;
  logic                   cln_cpl_valid, cln_cpl_ready;
  logic [3:0]             cln_cpl_id;
  logic                   axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic [3:0]             axi_arid, axi_rid, axi_awid, axi_bid;
  logic [39:0]            axi_araddr, axi_awaddr;
  logic [7:0]             axi_arlen, axi_awlen;
  logic [2:0]             axi_arsize, axi_awsize;
  logic [1:0]             axi_arburst, axi_awburst, axi_rresp, axi_bresp;
  logic [127:0]           axi_rdata, axi_wdata;
  logic                   axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast;
  logic [15:0]            axi_wstrb;
  logic                   axi_bvalid, axi_bready;
  logic                   ahb_hsel, ahb_hwrite, ahb_hreadyout, ahb_hresp;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata, ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  slc_tag_engine dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_addr      (req0_addr),
    .req0_op        (req0_op),
    .req0_tags      (req0_tags),
    .req0_gmask     (req0_gmask),
    .req0_id        (req0_id),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_addr      (req1_addr),
    .req1_op        (req1_op),
    .req1_tags      (req1_tags),
    .req1_gmask     (req1_gmask),
    .req1_id        (req1_id),
    .rsp0_valid     (rsp0_valid),
    .rsp0_ready     (rsp0_ready),
    .rsp0_id        (rsp0_id),
    .rsp0_hit       (rsp0_hit),
    .rsp0_way       (rsp0_way),
    .rsp0_state     (rsp0_state),
    .rsp0_dirty     (rsp0_dirty),
    .rsp0_tags      (rsp0_tags),
    .rsp0_err       (rsp0_err),
    .rsp1_valid     (rsp1_valid),
    .rsp1_ready     (rsp1_ready),
    .rsp1_id        (rsp1_id),
    .rsp1_hit       (rsp1_hit),
    .rsp1_way       (rsp1_way),
    .rsp1_state     (rsp1_state),
    .rsp1_dirty     (rsp1_dirty),
    .rsp1_tags      (rsp1_tags),
    .rsp1_err       (rsp1_err),
    .cln_cmd_valid  (cln_cmd_valid),
    .cln_cmd_ready  (cln_cmd_ready),
    .cln_cmd_line   (cln_cmd_line),
    .cln_cmd_way    (cln_cmd_way),
    .cln_cmd_op     (cln_cmd_op),
    .cln_cmd_id     (cln_cmd_id),
    .cln_cpl_valid  (cln_cpl_valid),
    .cln_cpl_ready  (cln_cpl_ready),
    .cln_cpl_id     (cln_cpl_id),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // AGENTS
  req_driver u_req0 (
    .port_index(1'b0), .clk(clk), .rst_n(rst_n), .valid(req0_valid), .ready(req0_ready), .addr(req0_addr),
    .op(req0_op), .tags(req0_tags), .gmask(req0_gmask), .id(req0_id));
  req_driver u_req1 (
    .port_index(1'b1), .clk(clk), .rst_n(rst_n), .valid(req1_valid), .ready(req1_ready), .addr(req1_addr),
    .op(req1_op), .tags(req1_tags), .gmask(req1_gmask), .id(req1_id));
  rsp_monitor u_rsp0 (
    .port_index(1'b0), .clk(clk), .rst_n(rst_n), .valid(rsp0_valid), .ready(rsp0_ready), .id(rsp0_id), .hit(rsp0_hit),
    .way(rsp0_way), .state(rsp0_state), .dirty(rsp0_dirty), .tags(rsp0_tags), .err(rsp0_err));
  rsp_monitor u_rsp1 (
    .port_index(1'b1), .clk(clk), .rst_n(rst_n), .valid(rsp1_valid), .ready(rsp1_ready), .id(rsp1_id), .hit(rsp1_hit),
    .way(rsp1_way), .state(rsp1_state), .dirty(rsp1_dirty), .tags(rsp1_tags), .err(rsp1_err));
  clean_responder u_cln (
    .clk(clk), .rst_n(rst_n), .cmd_valid(cln_cmd_valid), .cmd_ready(cln_cmd_ready), .cmd_line(cln_cmd_line),
    .cmd_way(cln_cmd_way), .cmd_op(cln_cmd_op), .cmd_id(cln_cmd_id), .cpl_valid(cln_cpl_valid),
    .cpl_ready(cln_cpl_ready), .cpl_id(cln_cpl_id));
  axi_memory u_axi (
    .clk(clk), .rst_n(rst_n),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .arsize(axi_arsize), .arburst(axi_arburst), .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid),
    .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast), .awvalid(axi_awvalid), .awready(axi_awready),
    .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen), .awsize(axi_awsize), .awburst(axi_awburst),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast),
    .bvalid(axi_bvalid), .bready(axi_bready), .bid(axi_bid), .bresp(axi_bresp));
  ahb_manager u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans),
    .hwrite(ahb_hwrite), .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout), .hresp(ahb_hresp));

  // REGISTER OFFSETS
  localparam logic [11:0] R_ID          = 12'h000;
  localparam logic [11:0] R_STATUS      = 12'h004;
  localparam logic [11:0] R_TAG_BASE_LO = 12'h008;
  localparam logic [11:0] R_TAG_BASE_HI = 12'h00C;
  localparam logic [11:0] R_SLICE_MASK  = 12'h010;
  localparam logic [11:0] R_SLICE_MATCH = 12'h014;
  localparam logic [11:0] R_START_LO    = 12'h018;
  localparam logic [11:0] R_START_HI    = 12'h01C;
  localparam logic [11:0] R_END_LO      = 12'h020;
  localparam logic [11:0] R_END_HI      = 12'h024;
  localparam logic [11:0] R_WALK_CMD    = 12'h028;
  localparam logic [11:0] R_ERR_STATUS  = 12'h02C;

  // Traffic lives in one 2 MB window, with A[23:16] = {3'b010, k}.
  localparam logic [39:0] REGION        = 40'h00_1240_0000;
  localparam logic [39:0] REGION_END    = REGION + 40'h20_0000;
  localparam logic [39:0] BASE_A        = 40'h40_0000_0000;
  localparam logic [39:0] BASE_B        = 40'h60_0000_0000;

  // BENCH STATE
  slc_ref_model model;
  string        test_name;
  string        case_names [$];
  int           seed;
  int           errors;
  longint       cycle;
  bit           walk_active;
  request_t     expect_map [2][256];
  bit           expect_valid [2][256];
  int           cmd_seen;
  longint       walk_cmd_at [16];   // acceptance cycle of each walker clean command by ID
  int           cpl_seen;
  int           responses;
  int           latency_max;
  bit           latency_on;
  bit           checks_on;
  int           background;
  bit           pair_mode;
  bit           trace;
  request_t     pair_requests [$];
  response_t    pair_responses [$];
  longint       pair_cycles [$];
  bit           pair_errors [$];
  logic [31:0]  hregs [logic [11:0]];
  longint       answered [logic [33:0]];   // cycle of the last response taken for each line

  function automatic void fail(string msg);
    errors++;
    $error("cycle %0d: %s", cycle, msg);
    if (errors == 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET BEHAVIOUR AT THE PORTS
  // Nothing may be accepted or offered while rst_n is low and for the 256
  // directory-clear cycles after it, judged only once reset has acted.
  logic   rst_sampled;
  bit     reset_acted;
  int     high_edges;
  bit     ready_seen;

  always @(posedge clk) begin
    if (reset_acted && (!rst_sampled || high_edges < 256)) begin
      if (req0_ready || req1_ready || cln_cpl_ready || axi_rready || axi_bready)
        fail($sformatf("a ready is high in reset or initialization (req %b%b cpl %b r %b b %b)",
                       req0_ready, req1_ready, cln_cpl_ready, axi_rready, axi_bready));
      if (rsp0_valid || rsp1_valid || cln_cmd_valid || axi_arvalid || axi_awvalid || axi_wvalid)
        fail($sformatf("a valid is high in reset or initialization (rsp %b%b cln %b ar %b aw %b w %b)",
                       rsp0_valid, rsp1_valid, cln_cmd_valid, axi_arvalid, axi_awvalid, axi_wvalid));
    end
    // Ready must come up within 300 cycles of the release.
    if (reset_acted && rst_sampled && !ready_seen && high_edges >= 300)
      fail($sformatf("no request port ready %0d cycles after rst_n rose", high_edges));
    if (!rst_n || !rst_sampled)
      ready_seen <= 0;
    else if (req0_ready || req1_ready || high_edges >= 300)
      ready_seen <= 1;
    if (!rst_n)
      reset_acted <= 1;
    rst_sampled <= rst_n;
    high_edges <= rst_n ? ((high_edges < 100000) ? high_edges + 1 : high_edges) : 0;
  end

  // SCOREBOARD
  // Runs on the falling edge, after every agent has logged the rising edge.
  always @(negedge clk) begin
    if (checks_on)
      score();
  end

  function automatic void score();
    // clean commands and completions
    while (cmd_seen < u_cln.commands.size()) begin
      clean_t c;
      string msg;
      c = u_cln.commands[cmd_seen];
      cmd_seen++;
      msg = "";
      if (walk_active) begin
        msg = model.walk_command(c);
        walk_cmd_at[c.id] = c.cycle;
      end else begin
        model.victim_command(c, msg);
      end
      if (msg != "")
        fail(msg);
    end
    while (cpl_seen < u_cln.completions.size()) begin
      model.clean_completed(u_cln.completions[cpl_seen], u_cln.completion_cycle[cpl_seen]);
      cpl_seen++;
    end

    // accepted requests, oldest first across the two ports
    while (u_req0.accepted.size() > 0 || u_req1.accepted.size() > 0) begin
      request_t r;
      if (u_req1.accepted.size() == 0 ||
          (u_req0.accepted.size() > 0 && u_req0.accepted[0].accept_cycle <= u_req1.accepted[0].accept_cycle))
        r = u_req0.accepted.pop_front();
      else
        r = u_req1.accepted.pop_front();
      r.expected_tags = model.tags(r.addr[39:6]);
      if (r.op == OP_TAG_WRITE)
        model.tag_write(r.addr[39:6], r.tags, r.gmask);
      expect_map[r.port][r.id] = r;
      expect_valid[r.port][r.id] = 1;
      model.accept(r);
      if (trace)
        $display("accept %0d: port %0d id %0d op %0d addr %h tags %h mask %b -> expect tags %h",
                 r.accept_cycle, r.port, r.id, r.op, r.addr, r.tags, r.gmask, r.expected_tags);
    end

    model.horizon = oldest_accept();

    // responses
    for (int p = 0; p < 2; p++) begin
      while ((p == 0 ? u_rsp0.received.size() : u_rsp1.received.size()) > 0) begin
        response_t got;
        longint    at;
        request_t  r;
        bit        fill_error;
        string     msg;
        if (p == 0) begin
          got = u_rsp0.received.pop_front();
          at = u_rsp0.received_cycle.pop_front();
        end else begin
          got = u_rsp1.received.pop_front();
          at = u_rsp1.received_cycle.pop_front();
        end
        if (!expect_valid[p][got.id]) begin
          fail($sformatf("port %0d: response with ID %0d at cycle %0d, no such request outstanding", p, got.id, at));
          continue;
        end
        r = expect_map[p][got.id];
        if (r.op != OP_TAG_WRITE && r.op != OP_RESERVED)
          check_port_order(p, r, at);
        expect_valid[p][got.id] = 0;
        if (p == 0)
          u_req0.release_id(got.id);
        else
          u_req1.release_id(got.id);
        responses++;
        answered[r.addr[39:6]] = at;
        fill_error = 0;
        if (r.op != OP_RESERVED && r.op != OP_TAG_WRITE) begin
          logic [39:0] taddr;
          taddr = model.tag_base + ({13'd0, r.addr[39:13], r.addr[7:6]} << 6);
          if (u_axi.r_error_cycle.exists(taddr) && u_axi.r_error_cycle[taddr] >= r.accept_cycle)
            fill_error = 1;
        end
        if (trace)
          $display("respond %0d: port %0d id %0d hit %0d way %0d state %0d dirty %0d tags %h err %0d", at, p,
                   got.id, got.hit, got.way, got.state, got.dirty, got.tags, got.err);
        if (pair_mode) begin
          pair_requests.push_back(r);
          pair_responses.push_back(got);
          pair_cycles.push_back(at);
          pair_errors.push_back(fill_error);
          continue;
        end
        msg = model.check_response(r, got, at, fill_error);
        if (msg != "")
          fail(msg);
        // The response register loads one edge before the monitor first
        // samples valid high, and the figure counts to that load.
        if (latency_on && r.op == OP_LOOKUP) begin
          int l;
          l = int'(at - r.accept_cycle) - 1;
          if (l > latency_max)
            latency_max = l;
        end
      end
    end
  endfunction

  // No touch of the replacement state still to come was made before the
  // oldest request that is outstanding.
  function automatic longint oldest_accept();
    longint oldest;
    oldest = cycle;
    foreach (model.open_requests[key])
      if (model.open_requests[key].accept_cycle < oldest)
        oldest = model.open_requests[key].accept_cycle;
    return oldest;
  endfunction

  // Requests of one port to one line answer in request order. Tag-write
  // acknowledgements and reserved codes carry no line state and are left out.
  function automatic void check_port_order(int p, request_t r, longint at);
    for (int i = 0; i < 256; i++) begin
      if (!expect_valid[p][i] || 8'(i) == r.id)
        continue;
      if (expect_map[p][i].addr[39:6] != r.addr[39:6] || expect_map[p][i].accept_cycle >= r.accept_cycle)
        continue;
      if (expect_map[p][i].op == OP_TAG_WRITE || expect_map[p][i].op == OP_RESERVED)
        continue;
      fail($sformatf("port %0d: response to id %0d (op %0d, line %h, accepted %0d) at cycle %0d overtook id %0d (op %0d, accepted %0d)",
                     p, r.id, r.op, r.addr[39:6], r.accept_cycle, at, i, expect_map[p][i].op, expect_map[p][i].accept_cycle));
    end
  endfunction

  // Two requests that met on one line in the same cycle may take effect in
  // either order. The pair and a lookup behind it pass when one order
  // explains every response.
  function automatic void check_pair();
    string first;
    string second;
    if (pair_requests.size() < 2) begin
      fail($sformatf("order check expected at least 2 responses, got %0d", pair_requests.size()));
    end else begin
      model.save();
      first = "";
      foreach (pair_requests[i])
        first = {first, model.check_response(pair_requests[i], pair_responses[i], pair_cycles[i], pair_errors[i])};
      if (first != "") begin
        model.restore();
        second = {model.check_response(pair_requests[1], pair_responses[1], pair_cycles[1], pair_errors[1]),
                  model.check_response(pair_requests[0], pair_responses[0], pair_cycles[0], pair_errors[0])};
        for (int i = 2; i < pair_requests.size(); i++)
          second = {second, model.check_response(pair_requests[i], pair_responses[i], pair_cycles[i], pair_errors[i])};
        if (second != "")
          fail($sformatf("no order explains the pair: %s / %s", first, second));
      end
    end
    pair_requests.delete();
    pair_responses.delete();
    pair_cycles.delete();
    pair_errors.delete();
  endfunction

  // HELPERS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic logic [39:0] line_addr(int bank, int set, int k);
    /*verilator no_inline_task*/
    logic [39:0] a;
    a = REGION;
    a[23:16] = {REGION[23:21], 5'(k)};
    a[15:8] = 8'(set) ^ a[23:16];
    a[7:6] = 2'(bank);
    a[5:0] = 6'($urandom);
    return a;
  endfunction

  // Requests are built outside the caller and queued directly, because the
  // driver's own push, inlined at every call site, made the bench too large
  // to compile.
  function automatic request_t new_request(int port, logic [2:0] op, logic [39:0] addr, logic [15:0] tags,
                                           logic [3:0] gmask, int gap);
    /*verilator no_inline_task*/
    request_t r;
    r.gap = gap;
    r.port = port;
    r.id = '0;
    r.op = op;
    r.addr = addr;
    r.tags = tags;
    r.gmask = gmask;
    r.expected_tags = '0;
    r.accept_cycle = -1;
    return r;
  endfunction

  function automatic void issue(int port, logic [2:0] op, logic [39:0] addr, logic [15:0] tags = 16'($urandom),
                                logic [3:0] gmask = 4'($urandom), int gap = 0);
    if (port == 0)
      u_req0.pending.push_back(new_request(0, op, addr, tags, gmask, gap));
    else
      u_req1.pending.push_back(new_request(1, op, addr, tags, gmask, gap));
  endfunction

  function automatic bit idle_ports();
    return u_req0.pending.size() == 0 && u_req1.pending.size() == 0 &&
           u_req0.outstanding_count() == 0 && u_req1.outstanding_count() == 0 &&
           !req0_valid && !req1_valid;
  endfunction

  task automatic quiesce_steps(int limit);
    int waited;
    waited = 0;
    while (!(idle_ports() && u_cln.open_count() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiescence after %0d cycles: pending %0d/%0d outstanding %0d/%0d open cleans %0d",
                       limit, u_req0.pending.size(), u_req1.pending.size(), u_req0.outstanding_count(),
                       u_req1.outstanding_count(), u_cln.open_count()));
        return;
      end
    end
    cycles(4);
  endtask

  // REGISTER ACCESS
  localparam int REG_WRITE  = 0;
  localparam int REG_READ   = 1;
  localparam int REG_EXPECT = 2;

  task automatic register_steps(int kind, logic [11:0] a, logic [31:0] d, bit expect_error,
                                output logic [31:0] result);
    logic resp;
    if (kind == REG_WRITE) begin
      u_ahb.write(a, d, resp);
      if (resp != expect_error)
        fail($sformatf("AHB write %h = %h: response %s, expected %s", a, d, resp ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      if (!resp && u_ahb.wait_states != 0)
        fail($sformatf("AHB write %h took %0d wait states", a, u_ahb.wait_states));
      if (!resp && a >= R_TAG_BASE_LO && a <= R_END_HI)
        hregs[a] = d;
      return;
    end
    u_ahb.read(a, result, resp);
    if (resp)
      fail($sformatf("AHB read %h answered ERROR", a));
    if (u_ahb.wait_states != 0)
      fail($sformatf("AHB read %h took %0d wait states", a, u_ahb.wait_states));
    if (kind == REG_EXPECT && result !== d)
      fail($sformatf("AHB read %h = %h, expected %h", a, result, d));
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] a);
    case (a)
      R_TAG_BASE_LO, R_START_LO, R_END_LO: return 32'hffff_ffc0;
      R_TAG_BASE_HI, R_START_HI, R_END_HI: return 32'h0000_00ff;
      R_SLICE_MASK, R_SLICE_MATCH:         return 32'h07ff_ffff;
      default:                             return 32'h0;
    endcase
  endfunction

  task automatic wait_core_ready(int limit_hclk = 2000);
    logic [31:0] d;
    for (int i = 0; i < limit_hclk; i++) begin
      reg_read(R_STATUS, d);
      if (d[0])
        return;
    end
    fail("STATUS.core_ready never rose");
  endtask

  // The clk side takes configuration through the posted crossing, so the
  // model follows once the write has had time to arrive.
  task automatic configure(logic [39:0] tag_base, logic [26:0] mask, logic [26:0] match);
    reg_write(R_TAG_BASE_LO, {tag_base[31:6], 6'd0});
    reg_write(R_TAG_BASE_HI, {24'd0, tag_base[39:32]});
    reg_write(R_SLICE_MASK, {5'd0, mask});
    reg_write(R_SLICE_MATCH, {5'd0, match});
    cycles(40);
    model.tag_base = tag_base;
    model.slice_mask = mask;
    model.slice_match = match;
    u_axi.tag_base = tag_base;
  endtask

  // WALKS
  // Returns the clk cycles between the first STATUS read that shows busy and
  // the first that shows done, or -1 when the walk misses its bound.
  task automatic walk_steps(logic [1:0] command, logic [39:0] first, logic [39:0] last_excl, int bound,
                            output int length);
    real         busy_time;
    real         done_time;
    bit          both;
    reg_write(R_START_LO, {first[31:6], 6'd0});
    reg_write(R_START_HI, {24'd0, first[39:32]});
    reg_write(R_END_LO, {last_excl[31:6], 6'd0});
    reg_write(R_END_HI, {24'd0, last_excl[39:32]});
    cycles(20);
    model.start_walk(first[39:6], last_excl[39:6], command);
    walk_active = 1;
    reg_write(R_WALK_CMD, {30'd0, command});
    u_ahb.poll_walk(R_STATUS, int'(real'(bound) * period_ns / 2.5) + 20, 12, busy_time, done_time, both);
    if (both)
      fail("STATUS shows busy and done together");
    if (done_time < 0.0) begin
      fail($sformatf("walk %0d over [%h, %h) not done within %0d cycles", command, first, last_excl, bound));
      length = -1;
    end else begin
      length = int'((done_time - busy_time) / period_ns + 0.5);
      for (int i = 0; i < 16; i++)
        if (u_cln.is_open[i] && u_cln.open[i].cycle == walk_cmd_at[i])
          fail($sformatf("walk done with its clean command %0d (line %h) not completed", i, u_cln.open[i].line));
      check_walk_memory(first[39:6], last_excl[39:6]);
      if (model.walk_expected.size() != 0)
        fail($sformatf("walk done, %0d expected clean commands missing (first line %h way %0d)",
                       model.walk_expected.size(), model.walk_expected[0].line, model.walk_expected[0].way));
    end
    cycles(4);
    walk_active = 0;
    model.history_on = 0;
    model.retire_cleans(cycle);
  endtask

  // At done, memory answered with B responses holds the tags of every tag
  // line that the walk touched, as of the walk's start or later.
  function automatic bit walk_touches(logic [33:0] first, logic [33:0] last_excl, logic [33:0] line);
    logic [33:0] lowest;
    logic [33:0] highest;
    if (!model.in_slice(line))
      return 0;
    lowest = {line[33:7], 5'd0, line[1:0]};
    highest = {line[33:7], 5'd31, line[1:0]};
    if (highest < first || lowest >= last_excl)
      return 0;
    for (int i = 0; i < 32; i++) begin
      logic [33:0] other;
      other = {line[33:7], 5'(i), line[1:0]};
      if (other >= first && other < last_excl)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_walk_memory(logic [33:0] first, logic [33:0] last_excl);
    int wrong;
    wrong = 0;
    foreach (model.line_tags[line]) begin
      logic [127:0] w;
      logic [15:0]  t;
      if (!walk_touches(first, last_excl, line))
        continue;
      w = u_axi.acked_word(tag_word_of(model.tag_base, line));
      t = w[16*field_of(line) +: 16];
      if (!model.tags_since_walk(line, t)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("walk done, but memory holds tags %h for line %h, expected %h", t, line, model.tags(line)));
      end
    end
  endfunction

  // FINAL DRAM IMAGE
  // Flushes the window with a clean walk and compares every tag of the window
  // that the memory holds or that the model has seen with the model.
  task automatic final_check_steps();
    int length;
    int checked;
    quiesce();
    foreach (model.victims[i])
      fail($sformatf("victim clean of line %h way %0d answered by no allocation", model.victims[i].line, model.victims[i].way));
    walk(WALK_CLEAN, REGION, REGION_END, 40000, length);
    checked = 0;
    foreach (model.line_tags[line]) begin
      logic [39:0] a;
      logic [127:0] w;
      a = {line, 6'd0};
      if (a < REGION || a >= REGION_END)
        continue;
      w = u_axi.word(tag_word_of(model.tag_base, line));
      if (w[16*field_of(line) +: 16] !== model.line_tags[line])
        fail($sformatf("DRAM tags of line %h: %h, expected %h", line, w[16*field_of(line) +: 16], model.line_tags[line]));
      checked++;
    end
    foreach (u_axi.mem[word_addr]) begin
      logic [39:0] offset;
      offset = {word_addr, 4'd0} - model.tag_base;
      if (offset[39:35] != 0)
        continue;
      for (int f = 0; f < 8; f++) begin
        logic [33:0] line;
        logic [39:0] a;
        line = {offset[34:8], offset[5:4], 3'(f), offset[7:6]};
        a = {line, 6'd0};
        if (a < REGION || a >= REGION_END)
          continue;
        if (u_axi.mem[word_addr][16*f +: 16] !== model.tags(line))
          fail($sformatf("DRAM word %h field %0d (line %h): %h, expected %h", {word_addr, 4'd0}, f, line,
                         u_axi.mem[word_addr][16*f +: 16], model.tags(line)));
      end
    end
    $display("final DRAM check: %0d lines compared, %0d words written, %0d fills, %0d responses",
             checked, u_axi.mem.size(), u_axi.reads, responses);
  endtask

  // SHARED PROCEDURES
  // Each of these runs in one process of its own, and the task that a case
  // calls only hands over its arguments and waits. Verilator inlines a task
  // at every call site, and these bodies inlined into every case made the
  // bench too large to compile. The request flag is a level, so a request is
  // seen whichever process runs first. The flags are set where they are
  // declared, because gate-level runs fill the bench's other variables.
  bit          register_request = 0;
  int          register_kind;
  logic [11:0] register_address;
  logic [31:0] register_data;
  bit          register_expect_error;
  logic [31:0] register_result;

  initial forever begin
    wait (register_request);
    register_steps(register_kind, register_address, register_data, register_expect_error, register_result);
    register_request = 0;
  end

  task automatic register_access(int kind, logic [11:0] a, logic [31:0] d, bit expect_error,
                                 output logic [31:0] result);
    wait (!register_request);
    register_kind = kind;
    register_address = a;
    register_data = d;
    register_expect_error = expect_error;
    register_request = 1;
    wait (!register_request);
    result = register_result;
  endtask

  task automatic reg_write(logic [11:0] a, logic [31:0] d, bit expect_error = 0);
    logic [31:0] unused;
    register_access(REG_WRITE, a, d, expect_error, unused);
  endtask

  task automatic reg_read(logic [11:0] a, output logic [31:0] d);
    register_access(REG_READ, a, 32'd0, 0, d);
  endtask

  task automatic reg_expect(logic [11:0] a, logic [31:0] expected);
    logic [31:0] unused;
    register_access(REG_EXPECT, a, expected, 0, unused);
  endtask

  bit          quiesce_request = 0;
  int          quiesce_limit;

  initial forever begin
    wait (quiesce_request);
    quiesce_steps(quiesce_limit);
    quiesce_request = 0;
  end

  task automatic quiesce(int limit = 20000);
    wait (!quiesce_request);
    quiesce_limit = limit;
    quiesce_request = 1;
    wait (!quiesce_request);
  endtask

  bit          walk_request = 0;
  logic [1:0]  walk_command;
  logic [39:0] walk_first;
  logic [39:0] walk_last_excl;
  int          walk_bound;
  int          walk_length;

  initial forever begin
    wait (walk_request);
    walk_steps(walk_command, walk_first, walk_last_excl, walk_bound, walk_length);
    walk_request = 0;
  end

  task automatic walk(logic [1:0] command, logic [39:0] first, logic [39:0] last_excl, int bound,
                      output int length);
    wait (!walk_request);
    walk_command = command;
    walk_first = first;
    walk_last_excl = last_excl;
    walk_bound = bound;
    walk_request = 1;
    wait (!walk_request);
    length = walk_length;
  endtask

  bit          final_check_request = 0;

  initial forever begin
    wait (final_check_request);
    final_check_steps();
    final_check_request = 0;
  end

  task automatic final_check();
    wait (!final_check_request);
    final_check_request = 1;
    wait (!final_check_request);
  endtask

  // RESETS
  event rst_released;

  // Everything in flight on the clk side is lost with rst_n.
  function automatic void forget_core_state();
    u_req0.flush();
    u_req1.flush();
    foreach (expect_valid[p, i])
      expect_valid[p][i] = 0;
    u_req0.accepted.delete();
    u_req1.accepted.delete();
    u_rsp0.received.delete();
    u_rsp0.received_cycle.delete();
    u_rsp1.received.delete();
    u_rsp1.received_cycle.delete();
    model.clear_directory();
  endfunction

  // Tags the cache held are lost, so the memory is now the reference.
  function automatic void tags_from_memory();
    foreach (model.line_tags[line]) begin
      logic [127:0] w;
      w = u_axi.word(tag_word_of(model.tag_base, line));
      model.set_tags(line, w[16*field_of(line) +: 16]);
    end
  endfunction

  task automatic core_reset(int hold_cycles, bit take_hclk_config = 0);
    @(negedge clk);
    #(period_ns * 0.1 * $urandom_range(4));
    rst_n = 0;
    $display("rst_n asserted at cycle %0d", cycle);
    forget_core_state();
    if (take_hclk_config) begin
      model.tag_base = {hregs.exists(R_TAG_BASE_HI) ? hregs[R_TAG_BASE_HI][7:0] : 8'd0,
                        hregs.exists(R_TAG_BASE_LO) ? hregs[R_TAG_BASE_LO][31:6] : 26'd0, 6'd0};
      u_axi.tag_base = model.tag_base;
    end
    cycles(hold_cycles);
    #(period_ns * 0.1 * $urandom_range(8));
    rst_n = 1;
    -> rst_released;
    $display("rst_n released at cycle %0d", cycle);
    cycles(2);
    tags_from_memory();
  endtask

  task automatic start_up();
    rst_n = 0;
    hresetn = 0;
    cycles(6);
    #0.3;
    hresetn = 1;
    cycles(3);
    #0.2;
    rst_n = 1;
    checks_on = 1;
    wait_core_ready();
    configure(BASE_A, 27'd0, 27'd0);
  endtask

  // RANDOM TRAFFIC
  // Each port owns the sets of one parity in every bank, so the order in which
  // the two ports reach a set never matters.
  task automatic random_traffic(int count, int set_pool, int k_span, int op_mix);
    int sets [2][4][];
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < 4; b++) begin
        sets[p][b] = new[set_pool];
        foreach (sets[p][b][i])
          sets[p][b][i] = ($urandom_range(127) * 2) + p;
      end
    for (int n = 0; n < count; n++) begin
      int p;
      int b;
      int k;
      int r;
      logic [2:0] op;
      p = $urandom_range(1);
      b = $urandom_range(3);
      k = $urandom_range(k_span - 1);
      r = $urandom_range(99);
      if (op_mix == 1)
        op = (r < 50) ? OP_LOOKUP : (r < 80) ? OP_TAG_WRITE : OP_ALLOC_SHARED;
      else
        op = (r < 28) ? OP_LOOKUP : (r < 48) ? OP_TAG_WRITE : (r < 60) ? OP_ALLOC_SHARED :
             (r < 68) ? OP_ALLOC_UNIQUE : (r < 80) ? OP_SET_DIRTY : (r < 87) ? OP_SET_SHARED :
             (r < 96) ? OP_INVALIDATE : OP_RESERVED;
      issue(p, op, line_addr(b, sets[p][b][$urandom_range(set_pool - 1)], k));
      while (u_req0.pending.size() > 16 || u_req1.pending.size() > 16)
        @(posedge clk);
    end
  endtask

  task automatic randomize_agents(bit calm);
    u_rsp0.ready_percent = calm ? 100 : $urandom_range(100, 40);
    u_rsp1.ready_percent = calm ? 100 : $urandom_range(100, 40);
    u_req0.idle_percent = calm ? 0 : $urandom_range(50);
    u_req1.idle_percent = calm ? 0 : $urandom_range(50);
    u_axi.ar_ready_percent = calm ? 100 : $urandom_range(100, 30);
    u_axi.aw_ready_percent = calm ? 100 : $urandom_range(100, 30);
    u_axi.w_ready_percent = calm ? 100 : $urandom_range(100, 30);
    u_axi.r_delay_min = calm ? 20 : $urandom_range(40, 5);
    u_axi.r_delay_max = u_axi.r_delay_min + (calm ? 10 : $urandom_range(80));
    u_axi.b_delay_min = calm ? 10 : $urandom_range(40, 2);
    u_axi.b_delay_max = u_axi.b_delay_min + (calm ? 10 : $urandom_range(80));
    u_cln.ready_percent = calm ? 100 : $urandom_range(100, 30);
    u_cln.delay_min = calm ? 2 : $urandom_range(20, 1);
    u_cln.delay_max = u_cln.delay_min + (calm ? 20 : $urandom_range(100));
  endtask

  `include "slc_tb_tests.svh"

  // CASE PROCESSES
  // Each case runs in a process of its own, which Verilator emits as a
  // function of its own. All cases inlined into the main process gave one
  // function too large to compile.
  typedef enum {
    NO_CASE,
    CASE_WORKLOAD,
    CASE_FORWARDING,
    CASE_EVICTION,
    CASE_ERRORS,
    CASE_ORDERING,
    CASE_WALKER,
    CASE_RESERVATION,
    CASE_CORE_RESET,
    CASE_FABRIC_RESET,
    CASE_BOUNDARY,
    CASE_STRESS,
    CASE_IDS,
    CASE_WB_BACKPRESSURE,
    CASE_FILL_ERROR_VICTIM,
    CASE_CORE_RESET_SHORT,
    CASE_FABRIC_RESET_RESTORE,
    CASE_STATUS_WALK_END,
    CASE_FABRIC_QUARTER_RATE
  } case_t;

  case_t running_case = NO_CASE;

  initial forever begin
    wait (running_case == CASE_WORKLOAD);
    test_workload();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_FORWARDING);
    test_forwarding();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_EVICTION);
    test_eviction();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_ERRORS);
    test_errors();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_ORDERING);
    test_ordering();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_WALKER);
    test_walker();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_RESERVATION);
    test_reservation();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_CORE_RESET);
    test_core_reset();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_FABRIC_RESET);
    test_fabric_reset();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_BOUNDARY);
    test_boundary();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_STRESS);
    test_stress();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_IDS);
    test_ids();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_WB_BACKPRESSURE);
    test_wb_backpressure();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_FILL_ERROR_VICTIM);
    test_fill_error_victim();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_CORE_RESET_SHORT);
    test_core_reset_short();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_FABRIC_RESET_RESTORE);
    test_fabric_reset_restore();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_STATUS_WALK_END);
    test_status_walk_end();
    running_case = NO_CASE;
  end

  initial forever begin
    wait (running_case == CASE_FABRIC_QUARTER_RATE);
    test_fabric_quarter_rate();
    running_case = NO_CASE;
  end

  // RUN SELECTION
  initial begin
    int run_limit;
    errors = 0;
    cycle = 0;
    walk_active = 0;
    cmd_seen = 0;
    cpl_seen = 0;
    responses = 0;
    latency_max = 0;
    latency_on = 0;
    checks_on = 0;
    pair_mode = 0;
    background = 0;
    reset_acted = 0;
    ready_seen = 0;
    rst_sampled = 0;
    high_edges = 0;
    foreach (expect_valid[p, i])
      expect_valid[p][i] = 0;
    foreach (walk_cmd_at[i])
      walk_cmd_at[i] = -1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          case_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new(32'(seed) * 32'h2545_f491 + 32'd7);
    u_axi.seed = model.seed;
    run_limit = 400000;

    fork
      begin
        #(period_ns * run_limit);
        $display("watchdog: run %s passed %0d cycles", test_name, run_limit);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // A run may name several cases, separated by commas. They follow one
    // another in one simulation, each starting from where the last one left
    // the design, which keeps the sign-off bench within its count of runs.
    start_up();
    foreach (case_names[i]) begin
      if (case_names.size() > 1)
        $display("case %s at cycle %0d", case_names[i], cycle);
      case (case_names[i])
        "workload":             running_case = CASE_WORKLOAD;
        "forwarding":           running_case = CASE_FORWARDING;
        "eviction":             running_case = CASE_EVICTION;
        "errors":               running_case = CASE_ERRORS;
        "ordering":             running_case = CASE_ORDERING;
        "walker":               running_case = CASE_WALKER;
        "reservation":          running_case = CASE_RESERVATION;
        "core_reset":           running_case = CASE_CORE_RESET;
        "fabric_reset":         running_case = CASE_FABRIC_RESET;
        "boundary":             running_case = CASE_BOUNDARY;
        "stress":               running_case = CASE_STRESS;
        "ids":                  running_case = CASE_IDS;
        "wb_backpressure":      running_case = CASE_WB_BACKPRESSURE;
        "fill_error_victim":    running_case = CASE_FILL_ERROR_VICTIM;
        "core_reset_short":     running_case = CASE_CORE_RESET_SHORT;
        "fabric_reset_restore": running_case = CASE_FABRIC_RESET_RESTORE;
        "status_walk_end":      running_case = CASE_STATUS_WALK_END;
        "fabric_quarter_rate":  running_case = CASE_FABRIC_QUARTER_RATE;
        default:                fail($sformatf("unknown test %s", case_names[i]));
      endcase
      wait (running_case == NO_CASE);
    end

    cycles(20);
    if (errors == 0 && u_req0.outstanding_count() == 0 && u_req1.outstanding_count() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
