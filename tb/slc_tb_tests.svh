  // ADDRESS HELPERS FOR DIRECTED CASES
  // Tag line j of tag-line set ts in one bank, inside the window.
  function automatic logic [39:0] tline_addr(int bank, int ts, int j, int line_in_tline);
    /*verilator no_inline_task*/
    logic [39:0] a;
    a = REGION;
    a[22:18] = {REGION[22:21], 3'(j)};
    a[17:13] = 5'(ts) ^ a[22:18];
    a[12:8] = 5'(line_in_tline);
    a[7:6] = 2'(bank);
    a[5:0] = 6'($urandom);
    return a;
  endfunction

  function automatic logic [39:0] tline_base(logic [39:0] a);
    return model.tag_base + ({13'd0, a[39:13], a[7:6]} << 6);
  endfunction

  function automatic logic [3:0] some_mask();
    /*verilator no_inline_task*/
    logic [3:0] m;
    m = 4'($urandom);
    return (m == 0) ? 4'b0101 : m;
  endfunction

  task automatic wait_accepted();
    while (u_req0.pending.size() != 0 || u_req1.pending.size() != 0 || req0_valid || req1_valid)
      @(posedge clk);
  endtask

  task automatic check_figure(string name, real value, real bound);
    if (value > bound)
      fail($sformatf("%s is %0.3f, above the bound %0.3f", name, value, bound));
  endtask

  // Waits for every response, whatever the clean channel does.
  task automatic wait_responses(int limit = 20000);
    int waited;
    waited = 0;
    while (!idle_ports() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle_ports())
      fail($sformatf("requests still open after %0d cycles", limit));
  endtask

  task automatic wait_commands(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (u_cln.commands.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_cln.commands.size() < count)
      fail($sformatf("%0d clean commands after %0d cycles, expected %0d", u_cln.commands.size(), limit, count));
  endtask

  // Eight lines of one set, allocated and, if asked, made dirty. Lines in the
  // tag line of avoid are skipped.
  task automatic fill_set(int bank, int set, int first_k, logic [39:0] avoid, bit dirty);
    int k;
    k = first_k;
    for (int n = 0; n < 8; n++) begin
      while (line_addr(bank, set, k) >> 13 == avoid >> 13)
        k++;
      issue(bank % 2, OP_ALLOC_UNIQUE, line_addr(bank, set, k));
      if (dirty)
        issue(bank % 2, OP_SET_DIRTY, line_addr(bank, set, k));
      k++;
    end
  endtask

  // TAG-LINE TREE PLRU
  // Node 0 chooses between ways 0-1 and 2-3, nodes 1 and 2 between the ways of
  // each pair, and a node of 0 points to the lower side.
  function automatic int tree4_victim(logic [2:0] tree);
    return tree[0] ? (tree[2] ? 3 : 2) : (tree[1] ? 1 : 0);
  endfunction

  function automatic logic [2:0] tree4_touch(logic [2:0] tree, int way);
    tree[0] = (way < 2);
    if (way < 2)
      tree[1] = (way == 0);
    else
      tree[2] = (way == 2);
    return tree;
  endfunction

  // Where a node points to a pair with no way that can be chosen, the other
  // pair is taken.
  function automatic int tree4_victim_avail(logic [2:0] tree, logic [3:0] avail);
    bit upper;
    upper = tree[0] ? (avail[3:2] != 0) : (avail[1:0] == 0);
    if (upper)
      return (tree[2] ? avail[3] : !avail[2]) ? 3 : 2;
    return (tree[1] ? avail[1] : !avail[0]) ? 1 : 0;
  endfunction

  // Waits for the response to the next request of a line after a given
  // cycle. Returns 0 when none comes within the limit.
  task automatic wait_answer(logic [39:0] a, longint after, int limit, output bit answered_in_time);
    int waited;
    waited = 0;
    while (!(answered.exists(a[39:6]) && answered[a[39:6]] > after) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    answered_in_time = answered.exists(a[39:6]) && answered[a[39:6]] > after;
  endtask

  // WORKLOAD: THROUGHPUT FIGURES AND SUSTAINED TRAFFIC
  task automatic test_workload();
    int           length;
    longint       accepts [$];
    real          interval;

    // latency of isolated hitting lookups
    randomize_agents(1);
    for (int i = 0; i < 16; i++)
      issue(i % 2, OP_ALLOC_SHARED, line_addr(i % 4, 2 * i + (i % 2), 5));
    quiesce();
    latency_max = 0;
    latency_on = 1;
    for (int i = 0; i < 16; i++) begin
      issue(i % 2, OP_LOOKUP, line_addr(i % 4, 2 * i + (i % 2), 5));
      quiesce();
    end
    latency_on = 0;
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    check_figure("lookup_latency_cycles", latency_max, 8);

    // one port streams 256 hitting lookups to bank 0
    for (int s = 0; s < 256; s++)
      issue(0, OP_ALLOC_SHARED, line_addr(0, s, 3));
    quiesce();
    u_req0.accept_log.delete();
    for (int s = 0; s < 256; s++)
      issue(0, OP_LOOKUP, line_addr(0, s, 3));
    quiesce();
    interval = real'(u_req0.accept_log[255] - u_req0.accept_log[0]) / 255.0;
    $display("FIGURE lookup_interval_cycles %0.3f", interval);
    check_figure("lookup_interval_cycles", interval, 1.0);

    // both ports stream 2,048 partial tag writes over resident tag lines
    for (int b = 0; b < 4; b++)
      for (int t = 0; t < 16; t++)
        issue(b % 2, OP_LOOKUP, REGION | (40'(t * 32) << 8) | (40'(b) << 6));
    quiesce();
    u_req0.accept_log.delete();
    u_req1.accept_log.delete();
    for (int i = 0; i < 1024; i++)
      for (int p = 0; p < 2; p++)
        issue(p, OP_TAG_WRITE, REGION | (40'((i / 4) * 2 + p) << 8) | (40'(i % 4) << 6), 16'($urandom), some_mask());
    quiesce();
    accepts = {u_req0.accept_log, u_req1.accept_log};
    accepts.sort();
    interval = 4.0 * real'(accepts[2047] - accepts[1023]) / 1024.0;
    $display("FIGURE tag_write_interval_cycles %0.3f", interval);
    check_figure("tag_write_interval_cycles", interval, 2.0);

    // clean of 1 MB of this slice's lines, all clean
    configure(BASE_A, 27'h7, 27'h5);
    walk(WALK_CLEAN, 40'h00_2000_0000, 40'h00_2080_0000, 20000, length);
    $display("FIGURE clean_1mb_cycles %0d", length);
    check_figure("clean_1mb_cycles", length, 4400);
    configure(BASE_A, 27'd0, 27'd0);

    // sustained mixed traffic
    randomize_agents(0);
    u_rsp0.ready_percent = 95;
    u_rsp1.ready_percent = 95;
    u_req0.idle_percent = 0;
    u_req1.idle_percent = 0;
    for (int round = 0; round < 3; round++) begin
      random_traffic(2000, 12, 32, 0);
      quiesce();
      walk(2'(round + 1), REGION + (40'(round) << 19), REGION + (40'(round + 1) << 19), 30000, length);
    end
    final_check();
  endtask

  // FORWARDING: A WRITE AND A LATER OPERATION AT EVERY DISTANCE FROM 1 TO 4
  task automatic test_forwarding();
    logic [39:0] a;
    logic [39:0] b;
    randomize_agents(1);
    for (int pass = 0; pass < 2; pass++)
      for (int d = 0; d < 4; d++) begin
        int ts;
        ts = 4 * pass + d;

        // tag write then lookup of the same line
        a = tline_addr(d, ts, pass, 2 * d);
        issue(0, OP_TAG_WRITE, a, 16'($urandom), some_mask());
        issue(0, OP_LOOKUP, a, 0, 0, d);

        // two writes into one tag word, then both read back
        a = tline_addr(d, ts, pass, 8 + 2 * d);
        b = a ^ 40'h100;
        issue(0, OP_TAG_WRITE, a, 16'($urandom), some_mask());
        issue(0, OP_TAG_WRITE, b, 16'($urandom), some_mask(), d);
        issue(0, OP_LOOKUP, a, 0, 0, d);
        issue(0, OP_LOOKUP, b, 0, 0, d);

        // a write on one port, a read of the same word on the other
        a = tline_addr((d + 1) % 4, ts, pass, 16 + 2 * d);
        b = a ^ 40'h100;
        issue(a[8] ^ a[16], OP_TAG_WRITE, a, 16'($urandom), some_mask());
        issue(b[8] ^ b[16], OP_LOOKUP, b, 0, 0, d);

        // directory: allocations into one set, dirty then lookup, invalidate then allocate
        issue(0, OP_ALLOC_UNIQUE, line_addr(d, 100 + ts, 1));
        issue(0, OP_ALLOC_SHARED, line_addr(d, 100 + ts, 2), 0, 0, d);
        issue(0, OP_SET_DIRTY, line_addr(d, 100 + ts, 1), 0, 0, d);
        issue(0, OP_LOOKUP, line_addr(d, 100 + ts, 1), 0, 0, d);
        issue(0, OP_INVALIDATE, line_addr(d, 100 + ts, 2), 0, 0, d);
        issue(0, OP_ALLOC_SHARED, line_addr(d, 100 + ts, 2), 0, 0, d);
        issue(0, OP_LOOKUP, line_addr(d, 100 + ts, 2), 0, 0, d);
        quiesce();
      end

    // back-to-back writes and reads over a whole tag line, from both ports
    for (int f = 0; f < 32; f++) begin
      a = tline_addr(1, 3, 0, f);
      issue(a[8] ^ a[16], OP_TAG_WRITE, a, 16'($urandom), some_mask());
      issue(a[8] ^ a[16], OP_LOOKUP, a);
    end
    quiesce();

    // evictions right behind writes: six tag lines in one tag-line set
    for (int round = 0; round < 8; round++)
      for (int j = 0; j < 6; j++) begin
        issue(0, OP_TAG_WRITE, tline_addr(2, 9, j, 2 * round), 16'($urandom), some_mask());
        issue(0, OP_LOOKUP, tline_addr(2, 9, (j + 4) % 6, 2 * round + 1), 0, 0, round % 4);
      end
    quiesce();
    for (int j = 0; j < 6; j++)
      for (int round = 0; round < 8; round++)
        issue(1, OP_LOOKUP, tline_addr(2, 9, j, 2 * round));
    quiesce();

    // tag-line cleans of the walker right behind writes into the same words
    for (int round = 0; round < 4; round++) begin
      int length;
      background = 1;
      fork
        begin
          cycles(20 + 7 * round);
          for (int i = 0; i < 160; i++)
            issue(0, OP_TAG_WRITE, REGION + 40'h0E_0000 + (40'(i % 4) << 11) + (40'(i % 8) << 8) + (40'(i % 4) << 6),
                  16'($urandom), some_mask());
          background--;
        end
      join_none
      walk(WALK_CLEAN, REGION + 40'h0E_0000, REGION + 40'h0E_2000, 20000, length);
      wait (background == 0);
      quiesce();
    end

    randomize_agents(0);
    random_traffic(1500, 4, 8, 1);
    quiesce();
    final_check();
  endtask

  // EVICTION: DIRTY VICTIMS AND TAG-LINE WRITE-BACKS
  task automatic test_eviction();
    logic [39:0] x;
    logic [39:0] v;
    logic [39:0] t0;
    int          w;
    longint      mark;
    logic [39:0] m1 [5];
    logic [2:0]  m1_tree;
    int          m1_aw;
    bit          in_time;
    int          wb_sets [8] = '{1, 3, 5, 7, 9, 11, 15, 19};
    logic [39:0] wb_lookups [$];

    randomize_agents(1);

    // TAG-LINE REPLACEMENT
    // Every bank takes one tag-line set, empty after reset, through a fixed
    // sequence of tag lines, each of them written. Every miss past the fourth
    // writes back exactly the tag line that the tree PLRU names.
    begin
      int         order [15] = '{0, 1, 2, 3, 1, 4, 0, 2, 5, 3, 1, 6, 4, 0, 5};
      int         resident [4][4];
      logic [2:0] tree [4];
      foreach (resident[b, w])
        resident[b][w] = -1;
      foreach (tree[b])
        tree[b] = '0;
      foreach (order[i]) begin
        logic [39:0] expected [$];
        logic [39:0] seen [$];
        int          first;
        first = u_axi.aw_log.size();
        for (int b = 0; b < 4; b++) begin
          logic [39:0] t;
          int          way;
          t = tline_addr(b, 13, order[i], i);
          issue(b % 2, OP_TAG_WRITE, t, 16'($urandom), some_mask());
          issue(b % 2, OP_LOOKUP, t);
          way = -1;
          for (int w = 0; w < 4; w++)
            if (resident[b][w] == order[i])
              way = w;
          if (way < 0) begin
            for (int w = 3; w >= 0; w--)
              if (resident[b][w] < 0)
                way = w;
            if (way < 0) begin
              way = tree4_victim(tree[b]);
              expected.push_back(tline_base(tline_addr(b, 13, resident[b][way], 0)));
            end
            resident[b][way] = order[i];
          end
          tree[b] = tree4_touch(tree[b], way);
        end
        quiesce();
        cycles(40);
        for (int k = first; k < u_axi.aw_log.size(); k++)
          seen.push_back(u_axi.aw_log[k]);
        expected.sort();
        seen.sort();
        if (seen != expected)
          fail($sformatf("tag-line step %0d (tag line %0d): write-backs %p, expected %p", i, order[i], seen, expected));
      end

      // A last miss while every fill slot of the bank serves a held fill of
      // another tag-line set. It waits for a slot without touching the tree,
      // and then evicts the way that the tree names.
      begin
        logic [39:0] expected [$];
        logic [39:0] seen [$];
        int          first;
        first = u_axi.aw_log.size();
        for (int s = 0; s < FILL_SLOTS; s++)
          for (int b = 0; b < 4; b++) begin
            u_axi.r_hold_line[tline_base(tline_addr(b, 28 + s, 6, 0))] = 1;
            issue(b % 2, OP_LOOKUP, tline_addr(b, 28 + s, 6, s));
          end
        cycles(80);
        for (int b = 0; b < 4; b++) begin
          logic [39:0] t;
          int          way;
          if (u_axi.bank_reads[b] != FILL_SLOTS)
            fail($sformatf("tag-line step with held fills: bank %0d has %0d fills outstanding, expected %0d",
                           b, u_axi.bank_reads[b], FILL_SLOTS));
          t = tline_addr(b, 13, 7, 15);
          issue(b % 2, OP_TAG_WRITE, t, 16'($urandom), some_mask());
          issue(b % 2, OP_LOOKUP, t);
          way = tree4_victim(tree[b]);
          expected.push_back(tline_base(tline_addr(b, 13, resident[b][way], 0)));
          resident[b][way] = 7;
          tree[b] = tree4_touch(tree[b], way);
        end
        cycles(80);
        u_axi.r_hold_line.delete();
        quiesce();
        cycles(40);
        for (int k = first; k < u_axi.aw_log.size(); k++)
          seen.push_back(u_axi.aw_log[k]);
        expected.sort();
        seen.sort();
        if (seen != expected)
          fail($sformatf("tag-line step with every fill slot held: write-backs %p, expected %p", seen, expected));
      end
    end

    // WRITE-BACK ENTRIES
    // In each bank three tag lines of a set are touched before every access
    // to a fourth way, so that way alternates between two written tag lines.
    // Each miss reads again the tag line that the bank's miss before wrote
    // back, whose write response is held until the fill has had time to go
    // out. The banks take turns, so that one fill at a time waits, and every
    // entry of the write-back buffer in turn must hold it back.
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        issue(b % 2, OP_TAG_WRITE, tline_addr(b, 22, j, j), 16'($urandom), some_mask());
        issue(b % 2, OP_LOOKUP, tline_addr(b, 22, j, j));
      end
      quiesce();
    end
    for (int turn = 0; turn < 68; turn++) begin
      int          b;
      logic [39:0] y;
      b = turn % 4;
      y = tline_addr(b, 22, 4 - (turn / 4) % 2, turn % 32);
      for (int j = 3; j < 5; j++)
        u_axi.b_hold_line[tline_base(tline_addr(b, 22, j, 0))] = 1;
      issue(b % 2, OP_LOOKUP, tline_addr(b, 22, 2, turn % 32));
      issue(b % 2, OP_LOOKUP, tline_addr(b, 22, 0, turn % 32));
      issue(b % 2, OP_LOOKUP, tline_addr(b, 22, 1, turn % 32));
      cycles(20);
      issue(b % 2, OP_TAG_WRITE, y, 16'($urandom), some_mask());
      issue(b % 2, OP_LOOKUP, y);
      cycles(60);
      u_axi.b_hold_line.delete(tline_base(y));
      cycles(30);
    end
    u_axi.b_hold_line.delete();
    quiesce();
    randomize_agents(1);

    // R2: dirty eviction with the clean channel stalled
    for (int k = 0; k < 8; k++)
      issue(0, OP_ALLOC_UNIQUE, line_addr(0, 40, k));
    for (int k = 0; k < 8; k++)
      issue(0, OP_SET_DIRTY, line_addr(0, 40, k));
    quiesce();
    u_cln.cmd_hold = 1;
    cycles(4);
    x = line_addr(0, 40, 8);
    issue(0, OP_ALLOC_SHARED, x);
    mark = cycle;
    while (!cln_cmd_valid && cycle - mark < 1000)
      @(posedge clk);
    if (!cln_cmd_valid)
      fail("R2: no clean command for the dirty victim");
    v = {cln_cmd_line, 6'd0};
    w = int'(cln_cmd_way);
    issue(1, OP_LOOKUP, v);
    issue(1, OP_LOOKUP, x);
    cycles(60);
    if (u_req0.outstanding_count() != 1 || u_req1.outstanding_count() != 2)
      fail($sformatf("R2: with the victim clean stalled, %0d/%0d requests still open, expected 1/2",
                     u_req0.outstanding_count(), u_req1.outstanding_count()));
    u_cln.cmd_hold = 0;
    quiesce();
    $display("R2: victim %h way %0d", v, w);

    // several dirty victims in flight, clean channel slow
    for (int s = 0; s < 6; s++)
      for (int k = 0; k < 8; k++) begin
        issue(0, OP_ALLOC_UNIQUE, line_addr(s % 4, 2 * (50 + s), k));
        issue(0, OP_SET_DIRTY, line_addr(s % 4, 2 * (50 + s), k));
      end
    quiesce();
    u_cln.delay_min = 100;
    u_cln.delay_max = 300;
    u_cln.ready_percent = 40;
    for (int s = 0; s < 6; s++)
      for (int k = 8; k < 12; k++) begin
        issue(0, OP_ALLOC_SHARED, line_addr(s % 4, 2 * (50 + s), k));
        issue(0, OP_LOOKUP, line_addr(s % 4, 2 * (50 + s), k - 8));
      end
    quiesce();
    randomize_agents(1);

    // refill of a tag line behind its own write-back
    for (int f = 0; f < 32; f += 3)
      issue(0, OP_TAG_WRITE, tline_addr(1, 17, 0, f), 16'($urandom), some_mask());
    quiesce();
    cycles(100);
    t0 = tline_base(tline_addr(1, 17, 0, 0));
    u_axi.aw_hold = 1;
    for (int j = 1; j < 7; j++)
      issue(0, OP_LOOKUP, tline_addr(1, 17, j, 1));
    cycles(300);
    mark = cycle;
    issue(1, OP_LOOKUP, tline_addr(1, 17, 0, 3));
    issue(1, OP_LOOKUP, tline_addr(1, 17, 0, 6));
    cycles(200);
    if (u_axi.ar_cycle.exists(t0) && u_axi.ar_cycle[t0] >= mark)
      fail("refill of a tag line issued while its write-back has no B response");
    u_axi.aw_hold = 0;
    quiesce();
    if (!u_axi.b_cycle.exists(t0))
      fail("the dirty tag line was never written back");
    else if (!u_axi.ar_cycle.exists(t0) || u_axi.ar_cycle[t0] <= u_axi.b_cycle[t0])
      fail("the refill of the written-back tag line did not follow its B response");

    // M1 SET-UP
    // Bank 0 takes four tag lines into its empty tag-line set 6, ways 0 to 3
    // in order, the first of them written. The tree PLRU then names way 0.
    for (int j = 0; j < 5; j++)
      m1[j] = tline_addr(0, 6, j, 0);
    m1_tree = '0;
    issue(1, OP_TAG_WRITE, m1[0], 16'($urandom), 4'b1111);
    quiesce();
    m1_tree = tree4_touch(m1_tree, 0);
    for (int j = 1; j < 4; j++) begin
      issue(1, OP_LOOKUP, m1[j]);
      quiesce();
      m1_tree = tree4_touch(m1_tree, j);
    end
    cycles(100);

    // write-back buffer full: 96 dirty tag lines of banks 1 to 3 evicted with
    // the write channel held. The tag-line sets are ones that this run has not
    // written before, so that no eviction is of a tag line whose fill is still
    // to come, and no fill waits for a write response. The buffer holds 64,
    // so lookups must stay open behind the evictions that it cannot take.
    u_axi.aw_hold = 1;
    foreach (wb_sets[k])
      for (int b = 1; b < 4; b++)
        for (int j = 0; j < 4; j++)
          issue(b % 2, OP_TAG_WRITE, tline_addr(b, wb_sets[k], j, k), 16'($urandom), some_mask());
    cycles(400);
    mark = cycle;
    foreach (wb_sets[k])
      for (int b = 1; b < 4; b++)
        for (int j = 4; j < 8; j++) begin
          x = tline_addr(b, wb_sets[k], j, 1);
          wb_lookups.push_back(x);
          issue(0, OP_LOOKUP, x);
        end

    // The buffer takes about one eviction every 12 cycles in this traffic, so
    // no fixed wait is sure to find it full. A lookup is answered once its
    // victim, if dirty, has been taken whole. Its victim may also be a clean
    // tag line that another of these lookups installed, since the tree PLRU
    // can name a recently filled way, so at least 64 are answered before the
    // answers stop for 200 cycles.
    begin
      int taken;
      int quiet;
      int waited;
      int answers_before;
      int first_aw;
      int held;
      bit written [logic [39:0]];
      taken = 0;
      quiet = 0;
      waited = 0;
      while ((taken < WB_LINES || quiet < 200) && waited < 8000) begin
        int now;
        @(posedge clk);
        waited++;
        now = 0;
        foreach (wb_lookups[i])
          if (answered.exists(wb_lookups[i][39:6]) && answered[wb_lookups[i][39:6]] > mark)
            now++;
        quiet = (now == taken) ? quiet + 1 : 0;
        taken = now;
      end
      $display("write-back buffer full at cycle %0d: %0d lookups answered, %0d open", cycle - quiet, taken,
               wb_lookups.size() - taken);
      if (taken < WB_LINES)
        fail($sformatf("write-back buffer full: %0d lookups answered with the write channel held, expected at least %0d",
                       taken, WB_LINES));

      // BUFFER ENTRIES
      // With every write response held no entry can free, so once AW opens
      // the buffer sends exactly the write-backs that it holds. Each must be
      // a dirty tag line of these sets, and no open lookup may be answered.
      answers_before = 0;
      foreach (wb_lookups[i])
        if (answered.exists(wb_lookups[i][39:6]) && answered[wb_lookups[i][39:6]] > mark)
          answers_before++;
      first_aw = u_axi.aw_log.size();
      u_axi.b_hold = 1;
      u_axi.aw_hold = 0;
      quiet = 0;
      waited = 0;
      held = 0;
      while (quiet < 200 && waited < 3000) begin
        @(posedge clk);
        waited++;
        quiet = (u_axi.aw_log.size() - first_aw == held) ? quiet + 1 : 0;
        held = u_axi.aw_log.size() - first_aw;
      end
      u_axi.aw_hold = 1;
      if (held != WB_LINES)
        fail($sformatf("write-back buffer full: %0d write-backs held with the write channel held, expected %0d",
                       held, WB_LINES));
      foreach (wb_sets[k])
        for (int b = 1; b < 4; b++)
          for (int j = 0; j < 4; j++)
            written[tline_base(tline_addr(b, wb_sets[k], j, 0))] = 0;
      for (int i = first_aw; i < u_axi.aw_log.size(); i++) begin
        logic [39:0] t;
        t = u_axi.aw_log[i];
        if (!written.exists(t))
          fail($sformatf("write-back buffer full: write-back of %h, not a dirty tag line of the evicting sets", t));
        else if (written[t])
          fail($sformatf("write-back buffer full: tag line %h held twice", t));
        else
          written[t] = 1;
      end

      // Each write-back held answers one lookup of its tag-line set.
      foreach (wb_sets[k])
        for (int b = 1; b < 4; b++) begin
          int evicted;
          int answers;
          evicted = 0;
          answers = 0;
          for (int j = 0; j < 4; j++)
            if (written[tline_base(tline_addr(b, wb_sets[k], j, 0))])
              evicted++;
          for (int j = 4; j < 8; j++) begin
            x = tline_addr(b, wb_sets[k], j, 1);
            if (answered.exists(x[39:6]) && answered[x[39:6]] > mark)
              answers++;
          end
          if (answers < evicted)
            fail($sformatf("write-back buffer full: bank %0d tag-line set %0d has %0d write-backs held and %0d lookups answered",
                           b, wb_sets[k], evicted, answers));
        end
      taken = 0;
      foreach (wb_lookups[i])
        if (answered.exists(wb_lookups[i][39:6]) && answered[wb_lookups[i][39:6]] > mark)
          taken++;
      if (taken != answers_before)
        fail($sformatf("write-back buffer full: %0d more lookups answered while no entry could free", taken - answers_before));
    end
    if (u_req0.outstanding_count() == 0)
      fail("write-back buffer full: every eviction was taken with the write channel held");

    // M1: TAG LINE REPLACED DURING ITS CLEAN READ-OUT
    // A clean walk reads out m1[0] while the write-back buffer has no free
    // entry, so the read-out cannot pass beat 0. A miss in the same set must
    // take the way that the tree names among ways 1 to 3. That way holds a
    // clean tag line, so its fill goes out and the miss is answered while the
    // read-out still waits. Port 0 waits behind the stalled banks, so bank 0
    // is reached on port 1.
    mark = cycle;
    m1_aw = u_axi.aw_log.size();
    fork
      begin
        int l;
        walk(WALK_CLEAN, {m1[0][39:13], 13'd0}, {m1[0][39:13], 13'd0} + 40'h2000, 30000, l);
      end
    join_none
    cycles(300);
    w = tree4_victim_avail(m1_tree, 4'b1110);
    issue(1, OP_LOOKUP, m1[4]);
    wait_answer(m1[4], mark, 300, in_time);
    if (!in_time)
      fail($sformatf("M1: miss of tag line %h not answered within 300 cycles while tag line %h of its set is read out",
                     tline_base(m1[4]), tline_base(m1[0])));
    m1_tree = tree4_touch(m1_tree, w);
    $display("M1: miss answered while the read-out waits, way %0d (tag line %h) replaced", w, tline_base(m1[w]));

    // Lookups of m1[0] wait for its read-out. Lookups of the other resident
    // tag lines of bank 0 must still be answered at the usual pace.
    for (int f = 0; f < 6; f++)
      issue(1, OP_LOOKUP, tline_addr(0, 6, 0, 10 + f));
    cycles(40);
    for (int n = 0; n < 12; n++) begin
      int j;
      j = (n % 3) + 1;
      if (j == w)
        j = 4;
      x = tline_addr(0, 6, j, 16 + n);
      issue(1, OP_LOOKUP, x);
      wait_answer(x, cycle, 40, in_time);
      if (!in_time)
        fail($sformatf("M1: lookup %0d of a resident tag line of bank 0 took over 40 cycles while another read-out waits", n));
    end

    // refills of every buffered tag line, each waiting for its own B
    foreach (wb_sets[k])
      for (int b = 1; b < 4; b++)
        for (int j = 0; j < 4; j++)
          issue(1, OP_LOOKUP, tline_addr(b, wb_sets[k], j, k));
    cycles(300);
    u_axi.aw_hold = 0;
    u_axi.b_hold = 0;
    wait (walk_active == 0);
    quiesce(40000);

    // m1[0] kept its way through the read-out and was written back once
    begin
      int writes;
      writes = 0;
      for (int k = m1_aw; k < u_axi.aw_log.size(); k++)
        if (u_axi.aw_log[k] == tline_base(m1[0]))
          writes++;
      if (writes != 1)
        fail($sformatf("M1: tag line %h written back %0d times after its clean, expected once", tline_base(m1[0]), writes));
    end
    issue(1, OP_LOOKUP, tline_addr(0, 6, 0, 30));
    quiesce();
    if (u_axi.ar_cycle[tline_base(m1[0])] > mark)
      fail($sformatf("M1: tag line %h was replaced during or after its clean read-out and filled again at cycle %0d",
                     tline_base(m1[0]), u_axi.ar_cycle[tline_base(m1[0])]));

    // DATA-LINE REPLACEMENT
    // Every set of every bank takes ten more lines and some hits, and the
    // model checks each victim against the tree PLRU.
    // The second pass comes after every other set of the same clock-gate
    // group has been written.
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 256; s++) begin
        for (int b = 0; b < 4; b++) begin
          if (pass == 0)
            for (int k = 0; k < 8; k++)
              issue(s % 2, OP_ALLOC_SHARED, line_addr(b, s, 20 + k));
          for (int t = 0; t < 2; t++)
            issue(s % 2, $urandom_range(1) ? OP_LOOKUP : OP_SET_SHARED, line_addr(b, s, 20 + $urandom_range(7)));
          issue(s % 2, pass ? OP_ALLOC_SHARED : OP_ALLOC_UNIQUE, line_addr(b, s, 28 + pass));
        end
        while (u_req0.pending.size() > 32 || u_req1.pending.size() > 32)
          @(posedge clk);
      end
      quiesce();
    end

    randomize_agents(0);
    random_traffic(1500, 3, 32, 0);
    quiesce();
    final_check();
  endtask

  // ERRORS: AXI, RESERVED OPERATION, STRAY COMPLETIONS, AHB
  task automatic test_errors();
    logic [39:0] a;
    logic [31:0] d;
    longint      mark;

    randomize_agents(1);

    // reserved op and acknowledgement fields
    issue(0, OP_RESERVED, line_addr(0, 10, 1));
    issue(1, OP_RESERVED, line_addr(1, 11, 1));
    issue(0, OP_TAG_WRITE, line_addr(2, 12, 1), 16'hbeef, 4'hf);
    quiesce();

    // fill read error
    a = tline_addr(2, 25, 3, 9);
    u_axi.r_error_once[tline_base(a)] = 1;
    issue(0, OP_ALLOC_SHARED, a);
    quiesce();
    if (!u_axi.r_error_cycle.exists(tline_base(a)))
      fail("the fill with the injected read error was never issued");
    issue(0, OP_LOOKUP, a);
    quiesce();
    cycles(40);
    reg_read(R_ERR_STATUS, d);
    if (d[7:0] != 8'd1)
      fail($sformatf("ERR_STATUS read errors %0d, expected 1", d[7:0]));
    reg_write(R_ERR_STATUS, 32'h0000_00ff);
    cycles(60);
    reg_read(R_ERR_STATUS, d);
    if (d[7:0] != 8'd0)
      fail($sformatf("ERR_STATUS read errors %0d after clearing", d[7:0]));

    // write-back error loses the tag line
    a = tline_addr(0, 27, 0, 4);
    issue(0, OP_TAG_WRITE, a, 16'h1234, 4'b1111);
    quiesce();
    cycles(50);
    u_axi.b_error_once[tline_base(a)] = 1;
    for (int j = 1; j < 7; j++)
      issue(0, OP_LOOKUP, tline_addr(0, 27, j, 1));
    quiesce();
    mark = cycle;
    while (u_axi.write_errors == 0 && cycle - mark < 2000)
      @(posedge clk);
    if (u_axi.write_errors == 0)
      fail("the write-back with the injected error was never sent");
    foreach (model.line_tags[line])
      if ({line[33:7], line[1:0]} == {a[39:13], a[7:6]}) begin
        logic [127:0] wd;
        wd = u_axi.word(tag_word_of(model.tag_base, line));
        model.set_tags(line, wd[16*field_of(line) +: 16]);
      end
    issue(1, OP_LOOKUP, a);
    quiesce();
    cycles(40);
    reg_read(R_ERR_STATUS, d);
    if (d[15:8] != 8'd1)
      fail($sformatf("ERR_STATUS write errors %0d, expected 1", d[15:8]));

    // stray completion
    u_cln.stray_request = 1;
    cycles(60);
    reg_read(R_ERR_STATUS, d);
    if (d[31:24] != 8'd1)
      fail($sformatf("ERR_STATUS stray completions %0d, expected 1", d[31:24]));
    reg_write(R_ERR_STATUS, 32'hffff_ffff);
    cycles(60);
    reg_expect(R_ERR_STATUS, 32'd0);

    // registers
    reg_expect(R_ID, 32'h534C_4301);
    for (logic [11:0] r = R_SLICE_MASK; r <= R_END_HI; r += 4) begin
      logic [31:0] value;
      value = $urandom;
      reg_write(r, value);
      reg_expect(r, value & register_mask(r));
    end
    reg_expect(R_TAG_BASE_LO, {BASE_A[31:6], 6'd0});
    reg_expect(R_TAG_BASE_HI, {24'd0, BASE_A[39:32]});
    reg_expect(12'h100, 32'd0);
    reg_write(12'h100, 32'hdead_beef);
    reg_expect(12'h100, 32'd0);
    begin
      logic [31:0] unused;
      logic resp;
      u_ahb.transfer(1, R_SLICE_MATCH, 32'h1, 3'd0, unused, resp);
      if (!resp)
        fail("byte write answered OKAY, expected ERROR");
      u_ahb.transfer(0, R_ID, 32'h0, 3'd1, unused, resp);
      if (!resp)
        fail("halfword read answered OKAY, expected ERROR");
    end
    configure(BASE_A, 27'd0, 27'd0);
    reg_write(R_WALK_CMD, 32'd0);
    cycles(40);
    reg_read(R_STATUS, d);
    if (d[1])
      fail("WALK_CMD 0 started a walk");

    // a command while busy is refused
    reg_write(R_START_LO, 32'h2000_0000);
    reg_write(R_START_HI, 32'd0);
    reg_write(R_END_LO, 32'h2010_0000);
    reg_write(R_END_HI, 32'd0);
    cycles(20);
    walk_active = 1;
    model.walk_expected.delete();
    reg_write(R_WALK_CMD, WALK_CLEAN);
    cycles(100);
    reg_write(R_WALK_CMD, WALK_INV, 1);
    mark = cycle;
    do begin
      reg_read(R_STATUS, d);
    end while (!d[2] && cycle - mark < 30000);
    if (!d[2])
      fail("walk over 1 MB never finished");
    walk_active = 0;

    randomize_agents(0);
    random_traffic(800, 6, 16, 0);
    quiesce();
    final_check();
  endtask

  // ORDERING: REQUESTS THAT MEET ON ONE LINE, TAG LINE, BANK SLOT OR BUFFER ENTRY
  task automatic test_ordering();
    logic [39:0] a;
    logic [3:0]  m;
    randomize_agents(1);

    // a lookup must not pass an acknowledged tag write waiting for its fill
    u_axi.r_delay_min = 300;
    u_axi.r_delay_max = 320;
    for (int i = 0; i < 4; i++) begin
      a = tline_addr(i, 21, 5, 7 + i);
      issue(0, OP_TAG_WRITE, a, 16'($urandom), 4'b1111);
      while (u_req0.pending.size() != 0 || req0_valid || u_req0.outstanding_count() != 0)
        @(posedge clk);
      cycles(10 * i);
      issue(1, OP_LOOKUP, a);
      issue(0, OP_LOOKUP, a);
    end
    quiesce();
    u_axi.r_delay_min = 20;
    u_axi.r_delay_max = 30;

    // C2: a tag write parked behind six lookups of its tag line, and a lookup
    // of its line timed against the fill so that it meets the replays. The
    // replays start about 22 cycles after the read data are released.
    for (int d = 12; d < 32; d++) begin
      logic [39:0] x;
      x = tline_addr(d % 4, d, 7, 20);
      u_axi.r_hold = 1;
      for (int f = 0; f < 6; f++)
        issue(0, OP_LOOKUP, tline_addr(d % 4, d, 7, f));
      issue(0, OP_TAG_WRITE, x, 16'($urandom), 4'b1111);
      wait_accepted();
      cycles(60);
      u_axi.r_hold = 0;
      cycles(d);
      issue(d % 2, OP_LOOKUP, x);
      quiesce();
    end

    // M4: an allocation parked for its fill, then a set-dirty and a lookup of
    // its line from the same port timed against the fill's install
    for (int d = 12; d < 28; d++) begin
      a = tline_addr(d % 4, d, 4, 9);
      u_axi.r_hold = 1;
      issue(0, OP_ALLOC_UNIQUE, a);
      wait_accepted();
      cycles(40);
      u_axi.r_hold = 0;
      cycles(d);
      issue(0, OP_SET_DIRTY, a);
      issue(0, OP_LOOKUP, a);
      quiesce();
    end

    // Replay order: two lookups wait for one fill in bank 0's replay queue,
    // the younger in a lower entry than the older. They reissue oldest first,
    // so they answer in the order in which they were accepted.
    begin
      logic [39:0] q [2];
      logic [39:0] r [2];
      for (int i = 0; i < 2; i++) begin
        q[i] = tline_addr(0, 30, 3, 4 + i);
        r[i] = tline_addr(0, 31, 3, 8 + i);
      end
      u_axi.r_hold_line[tline_base(q[0])] = 1;
      u_axi.r_hold_line[tline_base(r[0])] = 1;
      issue(0, OP_LOOKUP, q[0]);
      issue(0, OP_LOOKUP, q[1]);
      wait_accepted();
      cycles(30);
      issue(0, OP_LOOKUP, r[0]);
      wait_accepted();
      cycles(30);
      u_axi.r_hold_line.delete(tline_base(q[0]));
      while (u_req0.outstanding_count() > 1)
        @(posedge clk);
      issue(0, OP_LOOKUP, r[1]);
      wait_accepted();
      cycles(30);
      u_axi.r_hold_line.delete(tline_base(r[0]));
      quiesce();
      if (!answered.exists(r[0][39:6]) || !answered.exists(r[1][39:6]) || answered[r[1][39:6]] <= answered[r[0][39:6]])
        fail("lookups parked on one fill did not answer in the order of acceptance");
    end

    // Replay age when the last entry is reused. Seven lookups of tag line A
    // take a bank's first seven entries and one of tag line B its last. A's
    // fill frees the seven, which seven lookups of tag line C take, so they
    // are younger than B's. B's fill frees the last entry, which an eighth
    // lookup of C takes. C's fill then makes all eight ready together, and
    // they must answer in the order of acceptance. Two banks at a time, one
    // on each port, to stay within the port's credits.
    for (int pair = 0; pair < 2; pair++) begin
      logic [39:0] c [2][8];
      for (int p = 0; p < 2; p++) begin
        int b;
        b = 2 * pair + p;
        foreach (c[p][f])
          c[p][f] = tline_addr(b, 6, 2, f);
        u_axi.r_hold_line[tline_base(tline_addr(b, 4, 2, 0))] = 1;
        u_axi.r_hold_line[tline_base(tline_addr(b, 5, 2, 0))] = 1;
        u_axi.r_hold_line[tline_base(c[p][0])] = 1;
        for (int f = 0; f < 7; f++)
          issue(p, OP_LOOKUP, tline_addr(b, 4, 2, f));
        issue(p, OP_LOOKUP, tline_addr(b, 5, 2, 0), 0, 0, 4);
      end
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(tline_addr(2 * pair + p, 4, 2, 0)));
      while (u_req0.outstanding_count() > 1 || u_req1.outstanding_count() > 1)
        @(posedge clk);
      for (int p = 0; p < 2; p++)
        for (int f = 0; f < 7; f++)
          issue(p, OP_LOOKUP, c[p][f]);
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(tline_addr(2 * pair + p, 5, 2, 0)));
      while (u_req0.outstanding_count() > 7 || u_req1.outstanding_count() > 7)
        @(posedge clk);
      for (int p = 0; p < 2; p++)
        issue(p, OP_LOOKUP, c[p][7]);
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(c[p][0]));
      quiesce();
      for (int p = 0; p < 2; p++)
        for (int f = 1; f < 8; f++)
          if (!answered.exists(c[p][f][39:6]) || !answered.exists(c[p][f-1][39:6]) ||
              answered[c[p][f][39:6]] <= answered[c[p][f-1][39:6]])
            fail($sformatf("bank %0d: lookups %0d and %0d parked on one fill did not answer in the order of acceptance",
                           2 * pair + p, f - 1, f));
    end

    // Replay age when an entry in the middle and then the last are reused.
    // Seven lookups of tag line A take entries 0 to 6 and one of B entry 7.
    // A's fill frees the seven. Three lookups of C take entries 0 to 2, one of
    // D entry 3 and three more of C entries 4 to 6. D's fill frees entry 3,
    // which a seventh lookup of C takes, the last to park while B's lookup
    // still waits. B's fill frees entry 7, which an eighth lookup of C takes,
    // so entry 3 is older than entry 7 although it parked against B's lookup
    // there. All eight lookups of C must answer in the order of acceptance.
    for (int pair = 0; pair < 2; pair++) begin
      logic [39:0] c [2][8];
      for (int p = 0; p < 2; p++) begin
        int b;
        b = 2 * pair + p;
        foreach (c[p][f])
          c[p][f] = tline_addr(b, 6, 3, f);
        u_axi.r_hold_line[tline_base(tline_addr(b, 4, 3, 0))] = 1;
        u_axi.r_hold_line[tline_base(tline_addr(b, 5, 3, 0))] = 1;
        u_axi.r_hold_line[tline_base(tline_addr(b, 7, 3, 0))] = 1;
        u_axi.r_hold_line[tline_base(c[p][0])] = 1;
        for (int f = 0; f < 7; f++)
          issue(p, OP_LOOKUP, tline_addr(b, 4, 3, f));
        issue(p, OP_LOOKUP, tline_addr(b, 5, 3, 0), 0, 0, 4);
      end
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(tline_addr(2 * pair + p, 4, 3, 0)));
      while (u_req0.outstanding_count() > 1 || u_req1.outstanding_count() > 1)
        @(posedge clk);
      for (int p = 0; p < 2; p++) begin
        for (int f = 0; f < 3; f++)
          issue(p, OP_LOOKUP, c[p][f]);
        issue(p, OP_LOOKUP, tline_addr(2 * pair + p, 7, 3, 0), 0, 0, 4);
        for (int f = 3; f < 6; f++)
          issue(p, OP_LOOKUP, c[p][f], 0, 0, (f == 3) ? 4 : 0);
      end
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(tline_addr(2 * pair + p, 7, 3, 0)));
      while (u_req0.outstanding_count() > 7 || u_req1.outstanding_count() > 7)
        @(posedge clk);
      for (int p = 0; p < 2; p++)
        issue(p, OP_LOOKUP, c[p][6]);
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(tline_addr(2 * pair + p, 5, 3, 0)));
      while (u_req0.outstanding_count() > 7 || u_req1.outstanding_count() > 7)
        @(posedge clk);
      for (int p = 0; p < 2; p++)
        issue(p, OP_LOOKUP, c[p][7]);
      wait_accepted();
      cycles(40);
      for (int p = 0; p < 2; p++)
        u_axi.r_hold_line.delete(tline_base(c[p][0]));
      quiesce();
      for (int p = 0; p < 2; p++)
        for (int f = 1; f < 8; f++)
          if (!answered.exists(c[p][f][39:6]) || !answered.exists(c[p][f-1][39:6]) ||
              answered[c[p][f][39:6]] <= answered[c[p][f-1][39:6]])
            fail($sformatf("bank %0d: lookups %0d and %0d parked on one fill, two of them in reused entries, did not answer in the order of acceptance",
                           2 * pair + p, f - 1, f));
    end

    // one line from both ports in the same cycle, either order
    for (int i = 0; i < 24; i++) begin
      logic [2:0] op0;
      logic [2:0] op1;
      a = line_addr(i % 4, 150 + i, 3);
      issue(0, OP_ALLOC_UNIQUE, a);
      quiesce();
      op0 = 3'($urandom_range(6));
      op1 = 3'($urandom_range(6));
      if (op0 == OP_TAG_WRITE)
        op0 = OP_SET_DIRTY;
      if (op1 == OP_TAG_WRITE)
        op1 = OP_INVALIDATE;
      pair_mode = 1;
      u_req0.push(op0, a, 16'($urandom), 4'($urandom));
      u_req1.push(op1, a, 16'($urandom), 4'($urandom));
      quiesce();
      issue(0, OP_LOOKUP, a);
      quiesce();
      pair_mode = 0;
      check_pair();
    end

    // one buffer entry: tag writes to one line from both ports, disjoint granules
    for (int i = 0; i < 16; i++) begin
      a = line_addr(i % 4, 180 + i, 4);
      m = some_mask();
      u_req0.push(OP_TAG_WRITE, a, 16'($urandom), m);
      u_req1.push(OP_TAG_WRITE, a, 16'($urandom), ~m);
    end
    quiesce();
    for (int i = 0; i < 16; i++)
      issue(i % 2, OP_LOOKUP, line_addr(i % 4, 180 + i, 4));
    quiesce();

    // one tag line, both ports, all parking on one fill
    for (int f = 0; f < 32; f++) begin
      a = tline_addr(3, 28, 6, f);
      issue(a[8] ^ a[16], f % 3 == 0 ? OP_TAG_WRITE : OP_LOOKUP, a, 16'($urandom), some_mask());
    end
    quiesce();

    // one bank slot: both ports to one bank every cycle
    for (int i = 0; i < 200; i++) begin
      issue(0, OP_LOOKUP, line_addr(2, 2 * (i % 40), 3));
      issue(1, OP_LOOKUP, line_addr(2, 2 * (i % 40) + 1, 3));
    end
    quiesce();

    randomize_agents(0);
    random_traffic(1500, 4, 8, 0);
    quiesce();
    final_check();
  endtask

  // WALKER CASES
  task automatic test_walker();
    logic [39:0] a;
    int          length;
    logic [31:0] d;

    randomize_agents(1);

    // R3: two walker cleans pending in one set, in the first two entries of
    // the bank's clean table. Their ways stay out of reach of allocations
    // until the completions, which are held.
    for (int k = 0; k < 8; k++) begin
      issue(1, OP_ALLOC_SHARED, line_addr(3, 71, k));
      quiesce();
    end
    issue(1, OP_SET_DIRTY, line_addr(3, 71, 0));
    issue(1, OP_SET_DIRTY, line_addr(3, 71, 1));
    quiesce();
    u_cln.cpl_hold = 1;
    begin
      int first;
      first = u_cln.commands.size();
      fork
        begin
          int l;
          walk(WALK_CLEAN_INV, REGION, REGION + 40'h2_0000, 20000, l);
        end
      join_none
      wait_commands(first + 2);
      issue(1, OP_ALLOC_SHARED, line_addr(3, 71, 8));
      issue(1, OP_ALLOC_SHARED, line_addr(3, 71, 9));
      wait_responses();
      cycles(20);
      u_cln.cpl_hold = 0;
      wait (walk_active == 0);
      quiesce();
    end

    // range invalidate covering a tag line in part
    for (int f = 0; f < 32; f++)
      issue(f % 2, OP_TAG_WRITE, tline_addr(2, 6, 1, f), 16'($urandom), some_mask());
    for (int f = 0; f < 32; f += 4) begin
      issue(0, OP_ALLOC_UNIQUE, tline_addr(2, 6, 1, f));
      issue(0, OP_SET_DIRTY, tline_addr(2, 6, 1, f));
    end
    quiesce();
    a = tline_addr(2, 6, 1, 0);
    walk(WALK_INV, {a[39:13], 5'd9, 8'd0}, {a[39:13], 5'd20, 8'd0}, 20000, length);
    for (int f = 0; f < 32; f++)
      issue(f % 2, OP_LOOKUP, tline_addr(2, 6, 1, f));
    quiesce();

    // done waits for completions and for buffered write-backs
    for (int i = 0; i < 12; i++) begin
      issue(0, OP_ALLOC_SHARED, line_addr(3, 2 * i, 12));
      issue(0, OP_SET_DIRTY, line_addr(3, 2 * i, 12));
    end
    issue(1, OP_TAG_WRITE, tline_addr(0, 30, 0, 2), 16'h7777, 4'b1111);
    quiesce();
    cycles(40);
    u_axi.b_hold = 1;
    for (int j = 1; j < 7; j++)
      issue(1, OP_LOOKUP, tline_addr(0, 30, j, 2));
    quiesce();
    cycles(100);
    if (u_axi.outstanding_writes == 0)
      fail("no write-back waiting for its B response before the walk");
    u_cln.delay_min = 400;
    u_cln.delay_max = 500;
    fork
      begin
        cycles(900);
        u_axi.b_hold = 0;
      end
    join_none
    walk(WALK_CLEAN, REGION + 40'h0C_0000, REGION + 40'h0E_0000, 20000, length);
    if (length < 0)
      fail("walk with delayed completions did not finish");
    u_cln.delay_min = 2;
    u_cln.delay_max = 30;
    u_axi.b_hold = 0;

    // M3: an invalidate walk meets a tag write parked for its tag line's fill
    u_axi.r_delay_min = 500;
    u_axi.r_delay_max = 520;
    a = tline_addr(1, 11, 5, 14);
    issue(0, OP_TAG_WRITE, a, 16'($urandom), 4'b1111);
    issue(1, OP_LOOKUP, tline_addr(1, 11, 5, 15));
    wait_accepted();
    cycles(30);
    walk(WALK_INV, {a[39:13], 13'd0}, {a[39:13], 13'd0} + 40'h2000, 20000, length);
    u_axi.r_delay_min = 20;
    u_axi.r_delay_max = 30;
    quiesce();
    issue(1, OP_LOOKUP, a);
    quiesce();

    // R3: allocation into walked sets while the clean channel is stalled. The
    // first pass holds the commands, the second holds only the completions, so
    // allocations can issue while the cleans are pending.
    for (int pass = 0; pass < 2; pass++) begin
      int s;
      s = 60 + 2 * pass;
      for (int k = 0; k < 8; k++)
        issue(0, OP_ALLOC_SHARED, line_addr(1, s, k));
      for (int k = 0; k < 8; k += 2)
        issue(0, OP_SET_DIRTY, line_addr(1, s, k));
      quiesce();
      u_cln.cmd_hold = (pass == 0);
      u_cln.cpl_hold = (pass == 1);
      fork
        begin
          int l;
          walk(pass == 0 ? WALK_CLEAN_INV : WALK_CLEAN, REGION, REGION + 40'h08_0000, 30000, l);
        end
      join_none
      cycles(3200);
      for (int k = 8; k < 13; k++)
        issue(0, OP_ALLOC_SHARED, line_addr(1, s, k));
      cycles(150);
      u_cln.cmd_hold = 0;
      u_cln.cpl_hold = 0;
      wait (walk_active == 0);
      quiesce();
      for (int k = 0; k < 13; k++)
        issue(0, OP_LOOKUP, line_addr(1, s, k));
      quiesce();
    end

    // R4: walk while port 0 streams to its bank and port 1 writes into the walked tag lines.
    // Round-robin gives the walker at least one slot in three of bank 0, so its
    // 264 operations need at most about 800 cycles. The bound of 2,000 adds the
    // tag-line drains and write-backs with margin, and port 0 streams far longer.
    for (int s = 0; s < 64; s++)
      issue(0, OP_ALLOC_SHARED, line_addr(0, 2 * s, 20));
    quiesce();
    background = 2;
    fork
      begin
        for (int i = 0; i < 5000; i++) begin
          issue(0, OP_LOOKUP, line_addr(0, 2 * (i % 64), 20));
          while (u_req0.pending.size() > 8)
            @(posedge clk);
        end
        background--;
      end
      begin
        for (int i = 0; i < 1500; i++) begin
          issue(1, OP_TAG_WRITE, REGION + 40'h10_0000 + (40'($urandom_range(255)) << 8), 16'($urandom), some_mask());
          while (u_req1.pending.size() > 8)
            @(posedge clk);
        end
        background--;
      end
    join_none
    cycles(200);
    walk(WALK_CLEAN, REGION + 40'h10_0000, REGION + 40'h11_0000, 2000, length);
    $display("R4: walk of 64 KB under port traffic took %0d cycles", length);
    wait (background == 0);
    quiesce();

    // slice selection skips other 8 KB regions
    for (int i = 0; i < 16; i++) begin
      a = REGION + 40'h14_0000 + (40'(i) << 13) + (40'(i % 4) << 6);
      issue(0, OP_ALLOC_UNIQUE, a);
      issue(0, OP_SET_DIRTY, a);
    end
    quiesce();
    configure(BASE_A, 27'h3, 27'h1);
    walk(WALK_CLEAN_INV, REGION + 40'h14_0000, REGION + 40'h16_0000, 20000, length);

    // Starts outside the slice pattern. The walk from region 0xBA (A[14:13]
    // = 2) must begin at region 0xBD, past the carry, and leave 0xB9 alone.
    // The walk from region 0xC0 (A[14:13] = 0) must begin at 0xC1. Each
    // follows a walk whose start needed the other kind of alignment.
    begin
      int regions [4] = '{'hB9, 'hBD, 'hC0, 'hC1};
      foreach (regions[r])
        for (int b = 0; b < 4; b++) begin
          a = REGION + (40'(regions[r]) << 13) + (40'(3 * b + r) << 8) + (40'(b) << 6);
          issue(b % 2, OP_ALLOC_UNIQUE, a);
          issue(b % 2, OP_SET_DIRTY, a);
        end
    end
    quiesce();
    walk(WALK_CLEAN, REGION + (40'hBA << 13), REGION + (40'hBE << 13), 20000, length);
    walk(WALK_CLEAN, REGION + (40'hC0 << 13), REGION + (40'hC2 << 13), 20000, length);
    configure(BASE_A, 27'd0, 27'd0);
    for (int i = 0; i < 16; i++)
      issue(1, OP_LOOKUP, REGION + 40'h14_0000 + (40'(i) << 13) + (40'(i % 4) << 6));
    quiesce();

    randomize_agents(0);
    random_traffic(1000, 6, 16, 0);
    quiesce();
    final_check();
  endtask

  // QUEUES: REPLAY QUEUE, FILL SLOTS, CLEAN BACK-PRESSURE
  task automatic test_reservation();
    int length;

    randomize_agents(1);

    // R9: two ALLOC_UNIQUE wait for one tag-line fill, each over a set of
    // dirty lines, while bank 0 has room for one more clean command. Bank 2's
    // commands fill the clean queue's send register and skid entry first, so
    // bank 0's commands stay in its own FIFO. The first allocation takes the
    // room, and the second must wait in the replay queue until the east side
    // takes commands again.
    begin
      logic [39:0] x [2];
      logic [39:0] n [3];
      logic [39:0] m [2];
      x[0] = tline_addr(0, 20, 2, 5);
      x[1] = tline_addr(0, 20, 2, 9);
      for (int i = 0; i < 2; i++)
        fill_set(0, set_of(x[i][39:6]), 20, x[i], 1);
      for (int i = 0; i < 3; i++) begin
        n[i] = line_addr(0, 200 + 2 * i, 30);
        fill_set(0, 200 + 2 * i, 20, x[0], 1);
      end
      for (int i = 0; i < 2; i++) begin
        m[i] = line_addr(2, 210 + 2 * i, 30);
        fill_set(2, 210 + 2 * i, 20, x[0], 1);
      end
      quiesce();
      for (int i = 0; i < 3; i++)
        issue(0, OP_LOOKUP, n[i]);
      for (int i = 0; i < 2; i++)
        issue(0, OP_LOOKUP, m[i]);
      quiesce();
      u_cln.cmd_hold = 1;
      for (int i = 0; i < 2; i++)
        issue(0, OP_ALLOC_SHARED, m[i]);
      cycles(60);
      u_axi.r_hold = 1;
      for (int i = 0; i < 2; i++)
        issue(0, OP_ALLOC_UNIQUE, x[i]);
      cycles(60);
      for (int i = 0; i < 3; i++)
        issue(0, OP_ALLOC_SHARED, n[i]);
      cycles(60);
      u_axi.r_hold = 0;
      cycles(200);
      u_cln.cmd_hold = 0;
      quiesce();
    end

    u_axi.r_delay_min = 400;
    u_axi.r_delay_max = 420;
    for (int j = 0; j < 24; j++) begin
      issue(0, OP_LOOKUP, tline_addr(0, j % 32, j / 32 + 4 * (j % 2), 3));
      if (j % 6 == 0)
        issue(0, OP_TAG_WRITE, tline_addr(0, j % 32, j / 32 + 4 * (j % 2), 4), 16'($urandom), 4'b1111);
    end
    for (int j = 0; j < 6; j++)
      issue(0, OP_LOOKUP, tline_addr(0, 0, 0, 10 + j));
    for (int j = 0; j < 40; j++)
      issue(1, OP_LOOKUP, tline_addr(1 + j % 3, j % 8, 6, j % 32));
    quiesce(40000);

    // every bank again, so that each slot must come back free after its first use
    foreach (u_axi.most_reads[b])
      u_axi.most_reads[b] = 0;
    u_axi.r_delay_min = 200;
    u_axi.r_delay_max = 220;
    for (int ts = 0; ts < 8; ts++)
      for (int b = 0; b < 4; b++)
        issue(b % 2, OP_LOOKUP, tline_addr(b, ts, 3, 1));
    quiesce(40000);
    u_axi.r_delay_min = 20;
    u_axi.r_delay_max = 40;
    foreach (u_axi.most_reads[b])
      if (u_axi.most_reads[b] != FILL_SLOTS)
        fail($sformatf("fill slots of bank %0d never exhausted: at most %0d fills outstanding", b, u_axi.most_reads[b]));

    // read data held back altogether
    u_axi.r_hold = 1;
    for (int j = 0; j < 20; j++)
      issue(j % 2, OP_ALLOC_SHARED, tline_addr(j % 4, 12 + j, 7, j));
    cycles(600);
    u_axi.r_hold = 0;
    quiesce(40000);

    // dirty walk with the clean channel held
    for (int i = 0; i < 96; i++) begin
      logic [39:0] a;
      a = line_addr(i % 4, (i * 7) % 256, 24 + (i % 8));
      issue(0, OP_ALLOC_UNIQUE, a);
      issue(0, OP_SET_DIRTY, a);
    end
    quiesce();
    u_cln.cmd_hold = 1;
    u_cln.delay_min = 300;
    u_cln.delay_max = 400;
    fork
      begin
        cycles(3000);
        u_cln.cmd_hold = 0;
      end
    join_none
    walk(WALK_CLEAN, REGION + 40'h18_0000, REGION + 40'h20_0000, 40000, length);
    u_cln.delay_min = 2;
    u_cln.delay_max = 20;
    for (int i = 0; i < 96; i++)
      issue(1, OP_LOOKUP, line_addr(i % 4, (i * 7) % 256, 24 + (i % 8)));
    quiesce();

    randomize_agents(0);
    random_traffic(1000, 4, 32, 0);
    quiesce();
    final_check();
  endtask

  // R6: TAG-WRITE STREAM ACROSS TAG-LINE BOUNDARIES
  task automatic test_boundary();
    longint accepts [$];
    real    interval;
    randomize_agents(1);
    for (int b = 0; b < 4; b++)
      issue(b % 2, OP_LOOKUP, REGION + 40'h08_0000 + (40'(b) << 6));
    quiesce();
    u_req0.accept_log.delete();
    u_req1.accept_log.delete();
    for (int s = 0; s < 2048; s++)
      issue((s / 4) % 2, OP_TAG_WRITE, REGION + 40'h08_0000 + (40'(s) << 6), 16'($urandom), some_mask());
    quiesce(60000);
    accepts = {u_req0.accept_log, u_req1.accept_log};
    accepts.sort();
    interval = 4.0 * real'(accepts[2047] - accepts[1023]) / 1024.0;
    $display("FIGURE tag_write_boundary_interval_cycles %0.3f", interval);
    final_check();
  endtask

  // R7, R8: EACH RESET ALONE IN MID-TRAFFIC
  task automatic poll_no_walk(int polls);
    logic [31:0] d;
    for (int i = 0; i < polls; i++) begin
      reg_read(R_STATUS, d);
      if (d[1] || d[2])
        fail($sformatf("STATUS %h after a reset: a walk without a command, or done not cleared", d));
    end
  endtask

  // A port whose request is held through rst_n takes it at the first edge at
  // which its ready is high, 258 to 300 edges after the release.
  task automatic first_ready_after_reset(int port);
    int edges;
    @(rst_released);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!(port ? req1_ready : req0_ready) && edges < 400);
    $display("first cycle after rst_n: port %0d ready at edge %0d after the release", port, edges);
    if (edges < 258 || edges > 300)
      fail($sformatf("port %0d: first ready %0d edges after rst_n rose, expected 258 to 300", port, edges));
    if (!(port ? req1_valid : req0_valid))
      fail($sformatf("port %0d: held request not offered at its first ready edge", port));
  endtask

  task automatic test_core_reset();
    int          length;
    logic [31:0] d;

    randomize_agents(0);
    for (int i = 0; i < 3; i++)
      walk(WALK_CLEAN_INV, 40'h00_3000_0000, 40'h00_3000_4000, 5000, length);

    // RST_N IN MID-TRAFFIC
    // rst_n alone after three commands, with requests offered through reset
    // and initialization. A stray completion and the last walk's done flag
    // give STATUS and ERR_STATUS values that the reset must clear.
    $display("case rst_n in mid-traffic");
    u_cln.stray_request = 1;
    cycles(60);
    reg_expect(R_STATUS, 32'h5);
    reg_read(R_ERR_STATUS, d);
    if (d[31:24] != 8'd1)
      fail($sformatf("ERR_STATUS counts %0d stray completions before rst_n, expected 1", d[31:24]));
    u_req0.hold_valid = 1;
    u_req1.hold_valid = 1;
    background = 1;
    fork
      begin
        random_traffic(3000, 8, 32, 0);
        background--;
      end
    join_none
    cycles(900);
    fork
      begin
        core_reset(40);
      end
      begin
        cycles(12);
        reg_read(R_STATUS, d);
        if (d != 32'd0)
          fail($sformatf("STATUS %h 4 hclk cycles into rst_n, expected 0", d));
        reg_read(R_ERR_STATUS, d);
        if (d != 32'd0)
          fail($sformatf("ERR_STATUS %h 4 hclk cycles into rst_n, expected 0", d));
        reg_write(R_SLICE_MATCH, 32'h0000_0055, 1);
        reg_write(R_WALK_CMD, WALK_INV, 1);
      end
    join
    @(posedge hclk);
    reg_write(R_SLICE_MASK, 32'h0000_0011, 1);
    wait_core_ready();
    reg_expect(R_SLICE_MATCH, 32'd0);
    reg_expect(R_SLICE_MASK, 32'd0);
    reg_expect(R_TAG_BASE_LO, {BASE_A[31:6], 6'd0});
    poll_no_walk(200);
    wait (background == 0);
    quiesce();
    u_req0.hold_valid = 0;
    u_req1.hold_valid = 0;
    reg_expect(R_ERR_STATUS, 32'd0);

    // RST_N DURING A WALK
    // A short rst_n while a walk runs over an empty region stops the walk.
    $display("case rst_n during a walk");
    reg_write(R_START_LO, 32'h3000_0000);
    reg_write(R_START_HI, 32'd0);
    reg_write(R_END_LO, 32'h3010_0000);
    reg_write(R_END_HI, 32'd0);
    cycles(20);
    reg_write(R_WALK_CMD, WALK_CLEAN_INV);
    background = 1;
    fork
      begin
        random_traffic(1500, 8, 32, 0);
        background--;
      end
    join_none
    cycles(300);
    core_reset(3);
    wait_core_ready();
    poll_no_walk(50);
    wait (background == 0);
    quiesce();

    // FIRST CYCLE AFTER rst_n
    // Each port holds requests to two banks through rst_n, so that the first
    // edge after the release and the first edge at which each bank takes work
    // both meet a request. The data-array side holds a completion that no
    // command owns, and an AHB configuration write has its address phase in
    // the first hclk cycle after the release. Nothing is taken before the
    // banks are initialized, the write gets ERROR and changes nothing, the
    // completion counts once as stray, and the requests are answered as the
    // model predicts.
    $display("case first cycle after rst_n");
    randomize_agents(1);
    u_cln.stray_in_reset = 1;
    fork
      core_reset(30);
      begin
        @(negedge rst_n);
        #(period_ns);
        for (int p = 0; p < 2; p++) begin
          logic [39:0] x;
          logic [39:0] y;
          x = line_addr(p, 120, 9);
          y = line_addr(p + 2, 121, 9);
          issue(p, OP_LOOKUP, x);
          issue(p, OP_TAG_WRITE, y, 16'($urandom), 4'b1111);
          issue(p, OP_LOOKUP, y);
          issue(p, OP_ALLOC_UNIQUE, x);
          issue(p, OP_LOOKUP, x);
        end
      end
      begin
        logic [31:0] unused;
        logic        resp;
        @(rst_released);
        u_ahb.transfer(1, R_SLICE_MASK, 32'h0000_0011, 3'd2, unused, resp, 1);
        if (!resp)
          fail("SLICE_MASK write in the first hclk cycle after rst_n answered OKAY, expected ERROR");
        reg_read(R_STATUS, d);
        if (d[0])
          fail($sformatf("STATUS %h right after rst_n, expected core ready 0", d));
      end
      begin
        @(rst_released);
        @(posedge clk);
        if (!req0_valid || !req1_valid || !cln_cpl_valid)
          fail($sformatf("first edge after rst_n: request valid %b%b, completion valid %b, expected all offered",
                         req0_valid, req1_valid, cln_cpl_valid));
      end

      first_ready_after_reset(0);
      first_ready_after_reset(1);
    join
    wait_core_ready();
    quiesce();
    cycles(40);
    reg_read(R_ERR_STATUS, d);
    if (d[31:24] != 8'd1)
      fail($sformatf("ERR_STATUS counts %0d stray completions after one held through rst_n, expected 1", d[31:24]));
    reg_expect(R_SLICE_MASK, 32'd0);

    // PARITY ERRORS
    // One stored bit flips in data-line set 77 and in tag-line set 9 of every
    // bank. Every request that reads either fails with no effect and counts
    // once, a tag write into the bad tag-line set is lost, and the directory
    // clear after the next rst_n repairs both.
    randomize_agents(1);
    reg_write(R_ERR_STATUS, 32'hffff_ffff);
    sram_fault_pkg::flip_256x128_addr = 8'd77;
    sram_fault_pkg::flip_256x128_bit = 5;
    sram_fault_pkg::flips_256x128++;
    sram_fault_pkg::flip_32x46_addr = 5'd9;
    sram_fault_pkg::flip_32x46_bit = 30;
    sram_fault_pkg::flips_32x46++;
    model.bad_set = 77;
    model.bad_tset = 9;
    cycles(40);
    for (int b = 0; b < 4; b++) begin
      issue(b % 2, OP_LOOKUP, line_addr(b, 77, 3));
      issue(b % 2, OP_ALLOC_UNIQUE, line_addr(b, 77, 4));
      issue(b % 2, OP_TAG_WRITE, tline_addr(b, 9, 2, 7), 16'($urandom), 4'b1111);
      issue(b % 2, OP_LOOKUP, tline_addr(b, 9, 2, 7));
      issue(b % 2, OP_INVALIDATE, tline_addr(b, 9, 3, 8));
    end
    quiesce();
    cycles(60);
    reg_read(R_ERR_STATUS, d);
    if (d[23:16] != 8'd20)
      fail($sformatf("ERR_STATUS parity errors %0d, expected 20", d[23:16]));
    core_reset(10);
    wait_core_ready();
    for (int b = 0; b < 4; b++) begin
      issue(b % 2, OP_ALLOC_UNIQUE, line_addr(b, 77, 4));
      issue(b % 2, OP_LOOKUP, tline_addr(b, 9, 2, 7));
    end
    quiesce();
    cycles(60);
    reg_expect(R_ERR_STATUS, 32'd0);
    final_check();
  endtask

  // Reads every configuration register and compares it with the value last
  // written, or 0 when none was.
  task automatic expect_config();
    for (logic [11:0] a = R_TAG_BASE_LO; a <= R_END_HI; a += 12'd4)
      reg_expect(a, hregs.exists(a) ? hregs[a] & register_mask(a) : 32'd0);
  endtask

  task automatic test_fabric_reset();
    int          length;
    logic [31:0] d;

    randomize_agents(0);

    // HRESETN IN MID-TRAFFIC
    // hresetn alone after one command, with port traffic running. A stray
    // completion and the walk's done flag give STATUS and ERR_STATUS values
    // that the reset must clear on the clk side too.
    $display("case hresetn in mid-traffic");
    walk(WALK_CLEAN, 40'h00_3000_0000, 40'h00_3000_4000, 5000, length);
    u_cln.stray_request = 1;
    cycles(60);
    reg_expect(R_STATUS, 32'h5);
    reg_read(R_ERR_STATUS, d);
    if (d[31:24] != 8'd1)
      fail($sformatf("ERR_STATUS counts %0d stray completions before hresetn, expected 1", d[31:24]));
    background = 1;
    fork
      begin
        random_traffic(2000, 8, 32, 0);
        background--;
      end
    join_none
    cycles(700);
    @(negedge hclk);
    #0.4;
    hresetn = 0;
    repeat (5) @(posedge hclk);
    #0.7;
    hresetn = 1;

    // The read's address phase falls in the first hclk cycle after the
    // release, while the synchronizer still holds the domain, so it gets the
    // two-cycle ERROR. The next transfer is an ordinary one.
    begin
      logic resp;
      u_ahb.transfer(0, R_ID, 32'd0, 3'd2, d, resp, 1);
      if (!resp)
        fail($sformatf("ID read in the first cycle after hresetn: %h OKAY, expected ERROR", d));
    end
    reg_expect(R_ID, 32'h534C_4301);
    expect_config();
    repeat (12) @(posedge hclk);
    reg_expect(R_STATUS, 32'h1);
    reg_expect(R_ERR_STATUS, 32'd0);
    poll_no_walk(200);
    wait (background == 0);
    quiesce();

    // FIRST CYCLE AFTER hresetn
    // Both ports stream hitting lookups, port 0 to bank 0 and port 1 to bank
    // 1, while hresetn is low. The ports keep taking requests through it, and
    // both take one at the first clk edge after it rises.
    $display("case first cycle after hresetn");
    randomize_agents(1);
    wait_core_ready();
    for (int s = 0; s < 32; s++) begin
      issue(0, OP_ALLOC_SHARED, line_addr(0, 2 * s, 7));
      issue(1, OP_ALLOC_SHARED, line_addr(1, 2 * s + 1, 7));
    end
    quiesce();
    for (int i = 0; i < 120; i++) begin
      issue(0, OP_LOOKUP, line_addr(0, 2 * (i % 32), 7));
      issue(1, OP_LOOKUP, line_addr(1, 2 * (i % 32) + 1, 7));
    end
    cycles(30);
    begin
      int count_at_assert [2];
      @(negedge hclk);
      #0.4;
      hresetn = 0;
      count_at_assert = '{u_req0.count, u_req1.count};
      repeat (5) @(posedge hclk);
      #0.7;
      if (u_req0.count - count_at_assert[0] < 8 || u_req1.count - count_at_assert[1] < 8)
        fail($sformatf("ports took %0d and %0d requests while hresetn was low, expected at least 8 each",
                       u_req0.count - count_at_assert[0], u_req1.count - count_at_assert[1]));
      hresetn = 1;
      @(posedge clk);
      if (!(req0_valid && req0_ready && req1_valid && req1_ready))
        fail($sformatf("first clk edge after hresetn: port 0 valid %b ready %b, port 1 valid %b ready %b, expected both taken",
                       req0_valid, req0_ready, req1_valid, req1_ready));
    end
    quiesce();
    wait_core_ready();

    // HRESETN DURING A WALK
    // The walk runs on and its done shows afterwards.
    $display("case hresetn during a walk");
    configure(BASE_A, 27'd0, 27'd0);
    reg_write(R_START_LO, 32'h3000_0000);
    reg_write(R_START_HI, 32'd0);
    reg_write(R_END_LO, 32'h3008_0000);
    reg_write(R_END_HI, 32'd0);
    cycles(20);
    reg_write(R_WALK_CMD, WALK_CLEAN);
    cycles(400);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1;

    // A configuration write in the first cycle after the release gets ERROR
    // and changes nothing. Had it been taken, TAG_BASE would move to BASE_B
    // and every later fill would leave the tag region.
    begin
      logic [31:0] unused;
      logic resp;
      u_ahb.transfer(1, R_TAG_BASE_HI, {24'd0, BASE_B[39:32]}, 3'd2, unused, resp, 1);
      if (!resp)
        fail("TAG_BASE_HI write in the first cycle after hresetn answered OKAY, expected ERROR");
    end
    repeat (4) @(posedge hclk);
    reg_read(R_STATUS, d);
    if (d != 32'h3)
      fail($sformatf("STATUS %h after hresetn during a walk, expected ready and busy", d));
    begin
      longint mark;
      mark = cycle;
      do
        reg_read(R_STATUS, d);
      while (d[1] && cycle - mark < 6000);
      if (d[2:0] != 3'b101)
        fail($sformatf("STATUS %h at the end of a walk that ran through hresetn", d));
    end
    expect_config();
    issue(0, OP_LOOKUP, tline_addr(1, 3, 7, 9));
    issue(1, OP_TAG_WRITE, tline_addr(2, 4, 7, 9), 16'($urandom), 4'b1111);
    quiesce();

    // RST_N AFTER HRESETN
    // The configuration kept through hresetn reaches clk again.
    $display("case rst_n after hresetn");
    background = 1;
    fork
      begin
        random_traffic(1500, 8, 32, 0);
        background--;
      end
    join_none
    cycles(500);
    core_reset(25, 1);
    wait_core_ready();
    poll_no_walk(100);
    wait (background == 0);
    quiesce();
    expect_config();

    // BOTH RESETS
    // Asserted together in mid-traffic, they return the configuration
    // registers to 0. No request may follow until TAG_BASE is written again,
    // so the traffic is issued before the reset and its rest is dropped.
    $display("case both resets");
    random_traffic(400, 8, 32, 0);
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    forget_core_state();
    cycles(25);
    hresetn = 1;
    rst_n = 1;
    cycles(2);
    tags_from_memory();
    foreach (hregs[r])
      hregs[r] = 0;
    repeat (6) @(posedge hclk);
    expect_config();
    wait_core_ready();
    poll_no_walk(20);
    expect_config();
    configure(BASE_A, 27'd0, 27'd0);
    final_check();
  endtask

  // RANDOM STRESS WITH WALKS BETWEEN BURSTS
  task automatic test_stress();
    int length;
    for (int round = 0; round < 5; round++) begin
      logic [39:0] first;
      logic [39:0] last;
      logic [1:0]  command;
      randomize_agents(0);
      random_traffic(2000, $urandom_range(12, 3), $urandom_range(32, 6), 0);
      quiesce();
      first = REGION + (40'($urandom_range(31)) << 16);
      last = first + (40'($urandom_range(16, 1)) << 16);
      if (last > REGION_END)
        last = REGION_END;
      command = 2'($urandom_range(3, 1));
      walk(command, first, last, 30000, length);
    end
    quiesce();
    final_check();
  endtask

  // R5: the requester check itself, on a duplicate ID (not a signoff run)
  task automatic test_ids();
    u_axi.r_delay_min = 200;
    u_axi.r_delay_max = 220;
    issue(0, OP_LOOKUP, tline_addr(0, 1, 7, 1));
    cycles(20);
    u_req0.force_duplicate = 1;
    issue(0, OP_LOOKUP, tline_addr(0, 2, 7, 1));
    quiesce();
  endtask

  // WRITE-BACK BUFFER UNDER HELD WRITE RESPONSES
  // Both ports write one line of every bank in 200 regions, more tag lines
  // than the tag caches hold, while B is held. The buffer fills, and every
  // entry must wait for its own B: no more than 64 AWs open, and no tag line
  // written back again before a fill of it has gone out.
  task automatic test_wb_backpressure();
    int          open_writes;
    int          most_open;
    int          resent;
    bit          watching;
    bit          written_back [logic [39:0]];
    longint      mark;

    randomize_agents(1);
    configure(BASE_A, 27'd0, 27'd0);
    quiesce();
    mark = cycle;
    while (u_axi.outstanding_writes != 0 && cycle - mark < 2000)
      @(posedge clk);
    if (u_axi.outstanding_writes != 0)
      fail($sformatf("%0d write-backs still open before the case", u_axi.outstanding_writes));

    open_writes = 0;
    most_open = 0;
    resent = 0;
    watching = 1;
    fork
      while (watching) begin
        @(posedge clk);
        if (axi_awvalid && axi_awready) begin
          open_writes++;
          if (open_writes > most_open)
            most_open = open_writes;
          if (open_writes == WB_LINES + 1)
            fail($sformatf("write-back %h is AW number %0d without a B response, at most %0d may be open",
                           axi_awaddr, open_writes, WB_LINES));
          if (written_back.exists(axi_awaddr)) begin
            resent++;
            if (resent <= 4)
              fail($sformatf("tag line %h written back again, with no fill of it since its last AW", axi_awaddr));
          end
          written_back[axi_awaddr] = 1;
        end
        if (axi_arvalid && axi_arready)
          written_back.delete(axi_araddr);
        if (axi_bvalid && axi_bready)
          open_writes--;
      end
    join_none

    // B held from the first write-back on
    u_axi.b_hold = 1;
    mark = cycle;
    for (int r = 0; r < 200; r++)
      for (int b = 0; b < 4; b++)
        issue((r + b) % 2, OP_TAG_WRITE, REGION + (40'(r) << 13) + (40'($urandom_range(31)) << 8) + (40'(b) << 6),
              16'($urandom), 4'b1111);
    cycles(6000);
    $display("write-back buffer with B held: %0d AWs open, %0d requests still open, at cycle %0d",
             open_writes, u_req0.outstanding_count() + u_req1.outstanding_count() + u_req0.pending.size() +
             u_req1.pending.size(), cycle);
    u_axi.b_hold = 0;

    // every request answered once B returns
    mark = cycle;
    while (!idle_ports() && cycle - mark < 8000)
      @(posedge clk);
    if (!idle_ports())
      fail($sformatf("8000 cycles after B returned: %0d/%0d requests not sent, %0d/%0d not answered, ready %b%b",
                     u_req0.pending.size(), u_req1.pending.size(), u_req0.outstanding_count(),
                     u_req1.outstanding_count(), req0_ready, req1_ready));
    mark = cycle;
    while (u_axi.outstanding_writes != 0 && cycle - mark < 4000)
      @(posedge clk);
    watching = 0;
    $display("write-back buffer: at most %0d AWs open without B, %0d resent", most_open, resent);
    if (most_open < WB_LINES)
      fail($sformatf("the write-back buffer never filled: at most %0d AWs open", most_open));

    // memory holds the newest tags of every tag line
    final_check();
  endtask

  // FAILED FILL INTO ANOTHER TAG LINE'S WAY
  // V0 to V3 fill the four ways of one empty tag-line set, in way order, so
  // the tree PLRU names V0's way, and a fifth tag line W takes it with a
  // fill that fails. Requests on V0 from the other port meet W's fill in
  // flight. They must wait for it, miss, fill V0 again and answer without
  // error; only W's own requests fail. Each round takes fresh tag lines of
  // another bank outside the window, and rounds 2 and 3 make V0 dirty
  // before W's fill.
  localparam logic [39:0] SPARE = 40'h00_5000_0000;

  function automatic logic [39:0] spare_addr(int bank, int ts, int j, int f);
    /*verilator no_inline_task*/
    logic [39:0] a;
    a = SPARE;
    a[22:18] = 5'(j);
    a[17:13] = 5'(ts) ^ 5'(j);
    a[12:8] = 5'(f);
    a[7:6] = 2'(bank);
    a[5:0] = 6'($urandom);
    return a;
  endfunction

  task automatic test_fill_error_victim();
    bit          watching;
    logic [39:0] v [4];
    logic [39:0] w;
    logic [39:0] v0_base;
    logic [39:0] w_base;
    longint      mark;

    // rst_n empties the tag caches
    randomize_agents(1);
    quiesce();
    core_reset(10);
    wait_core_ready();

    watching = 1;
    fork
      while (watching) begin
        @(posedge clk);
        for (int p = 0; p < 2; p++) begin
          logic        taken;
          logic [7:0]  id;
          logic        err;
          logic [15:0] tags;
          request_t    r;
          taken = p ? (rsp1_valid && rsp1_ready) : (rsp0_valid && rsp0_ready);
          id = p ? rsp1_id : rsp0_id;
          err = p ? rsp1_err : rsp0_err;
          tags = p ? rsp1_tags : rsp0_tags;
          if (!taken || !expect_valid[p][id])
            continue;
          r = expect_map[p][id];
          if (r.addr[39:23] != SPARE[39:23] || tline_base(r.addr) == w_base || r.op == OP_TAG_WRITE)
            continue;
          if (err)
            fail($sformatf("port %0d: op %0d on line %h (tag line %h) answered err = 1, only tag line %h failed",
                           p, r.op, r.addr, tline_base(r.addr), w_base));
          else if (tags !== r.expected_tags)
            fail($sformatf("port %0d: op %0d on line %h (tag line %h) returned tags %h, expected %h",
                           p, r.op, r.addr, tline_base(r.addr), tags, r.expected_tags));
        end
      end
    join_none

    for (int round = 0; round < 4; round++) begin
      int bank;
      int ts;
      bit dirty;
      bit writes;
      bank = round;
      ts = 3 + 5 * round;
      dirty = (round >= 2);
      writes = round[0];
      for (int j = 0; j < 4; j++)
        v[j] = spare_addr(bank, ts, j, 4 + j);
      w = spare_addr(bank, ts, 4, 9);
      v0_base = tline_base(v[0]);
      w_base = tline_base(w);
      $display("round %0d: bank %0d, V0 %h, W %h, V0 %s, %s", round, bank, v0_base, w_base,
               dirty ? "dirty" : "clean", writes ? "tag writes" : "lookups");

      // four tag lines, one after another, into the four ways
      for (int j = 0; j < 4; j++) begin
        if (j == 0 && dirty)
          issue(0, OP_TAG_WRITE, spare_addr(bank, ts, 0, 20), 16'($urandom), 4'b1111);
        issue(0, OP_LOOKUP, v[j]);
        quiesce();
      end

      // W's fill takes V0's way, and its read data fail 80 cycles on
      u_axi.r_error_once[w_base] = 1;
      u_axi.r_delay_min = 80;
      u_axi.r_delay_max = 80;
      mark = cycle;
      issue(0, OP_LOOKUP, w);
      while (!(u_axi.ar_cycle.exists(w_base) && u_axi.ar_cycle[w_base] >= mark) && cycle - mark < 500)
        @(posedge clk);
      u_axi.r_delay_min = 20;
      u_axi.r_delay_max = 30;
      if (!(u_axi.ar_cycle.exists(w_base) && u_axi.ar_cycle[w_base] >= mark)) begin
        fail($sformatf("round %0d: no fill of tag line %h", round, w_base));
        continue;
      end
      cycles(15);

      // the other port on V0 to V3 while W's fill is in flight
      if (writes) begin
        for (int j = 0; j < 4; j++)
          issue(1, OP_TAG_WRITE, v[j], 16'($urandom), 4'b1111);
        for (int j = 0; j < 4; j++)
          issue(1, OP_LOOKUP, v[j]);
      end else begin
        for (int j = 0; j < 4; j++)
          issue(1, OP_LOOKUP, v[j]);
      end
      quiesce();

      if (!u_axi.r_error_cycle.exists(w_base) || u_axi.r_error_cycle[w_base] < mark)
        fail($sformatf("round %0d: the fill of tag line %h did not fail as injected", round, w_base));
      else if (!u_axi.ar_cycle.exists(v0_base) || u_axi.ar_cycle[v0_base] < u_axi.r_error_cycle[w_base])
        fail($sformatf("round %0d: tag line %h not filled again after the failed fill of %h took its way",
                       round, v0_base, w_base));

      // V0's tags in the cache, then in memory
      for (int j = 0; j < 4; j++)
        issue(0, OP_LOOKUP, v[j]);
      quiesce();
      begin
        int length;
        walk(WALK_CLEAN, {v[0][39:13], 13'd0}, {v[0][39:13], 13'd0} + 40'h2000, 5000, length);
      end
    end
    watching = 0;
    quiesce();
  endtask

  // RST_N FOR TWO CLK EDGES DURING A WALK
  // The shortest rst_n that the integration rules allow, at phases that step
  // over two hclk periods (the clocks' common period), while a walk over 256
  // empty regions runs. The walk stops for good: STATUS reads 1, a WALK_CMD
  // write is taken, and a line made dirty near the end of the old range after
  // the reset gets no clean command.
  task automatic short_core_reset(real offset);
    @(posedge hclk);
    #(offset);
    rst_n = 0;
    forget_core_state();
    repeat (2) @(posedge clk);
    #(period_ns * 0.85);
    rst_n = 1;
    -> rst_released;
    cycles(2);
    tags_from_memory();
  endtask

  task automatic test_core_reset_short();
    logic [39:0] first;
    logic [39:0] last_excl;
    logic [31:0] d;
    logic [1:0]  commands [12] = '{WALK_CLEAN, WALK_CLEAN, WALK_CLEAN, WALK_CLEAN, WALK_CLEAN, WALK_CLEAN,
                                   WALK_CLEAN, WALK_CLEAN, WALK_CLEAN, WALK_CLEAN, WALK_INV, WALK_CLEAN_INV};

    randomize_agents(1);
    configure(BASE_A, 27'd0, 27'd0);
    first = 40'h00_3000_0000;
    last_excl = first + (40'd256 << 13);
    reg_write(R_START_LO, {first[31:6], 6'd0});
    reg_write(R_START_HI, {24'd0, first[39:32]});
    reg_write(R_END_HI, {24'd0, last_excl[39:32]});

    // The configuration crossing toggles once per transfer. After rst_n it
    // stands at 1 (the configuration sent again), and each phase adds a
    // configuration write and the command, so every reset below meets the
    // toggle at 1, where a crossing end left out of reset sees a transfer.
    quiesce();
    core_reset(10);
    wait_core_ready();

    foreach (commands[k]) begin
      real         offset;
      logic [39:0] x;
      int          seen;
      longint      mark;
      offset = 0.1 + 0.5 * (k % 10);

      reg_write(R_END_LO, {last_excl[31:6], 6'd0});
      cycles(40);
      reg_write(R_WALK_CMD, {30'd0, commands[k]});
      cycles(300);
      reg_read(R_STATUS, d);
      if (d != 32'h3)
        fail($sformatf("phase %0.1f ns: STATUS %h 300 cycles into walk %0d, expected 3", offset, d, commands[k]));
      short_core_reset(offset);
      repeat (4) @(posedge hclk);
      wait_core_ready();

      // no walk after the reset
      for (int i = 0; i < 8; i++) begin
        reg_read(R_STATUS, d);
        if (d != 32'h1) begin
          fail($sformatf("phase %0.1f ns: STATUS %h after a two-edge rst_n during walk %0d, expected 1",
                         offset, d, commands[k]));
          break;
        end
      end
      reg_write(R_WALK_CMD, 32'd0);

      // A line dirtied after the reset near the end of the old range. A walk
      // run again from its start would reach it about 8,300 cycles on, which
      // the first and last phases wait for.
      x = last_excl - 40'h2000 + (40'($urandom_range(24, 16)) << 8) + (40'(k % 4) << 6);
      seen = u_cln.commands.size();
      issue(0, OP_ALLOC_UNIQUE, x);
      issue(0, OP_SET_DIRTY, x);
      quiesce();
      mark = cycle;
      while (u_cln.commands.size() == seen && cycle - mark < ((k == 0 || k == 11) ? 8600 : 600))
        @(posedge clk);
      if (u_cln.commands.size() != seen)
        fail($sformatf("phase %0.1f ns: clean command (line %h op %0d) after a two-edge rst_n during walk %0d",
                       offset, u_cln.commands[seen].line, u_cln.commands[seen].op, commands[k]));
      issue(0, OP_LOOKUP, x);
      issue(0, OP_INVALIDATE, x);
      quiesce();
    end
  endtask

  // CONFIGURATION RESTORED AFTER HRESETN ALONE
  // TAG_BASE has both halves set and random traffic keeps tag lines filled,
  // dirty and evicted. After hresetn alone software writes the configuration
  // again one register at a time, low half first and then high half first.
  // Every AR and AW must stay in the tag region of the TAG_BASE written as a
  // whole, also while only one half has been written again. A clear written
  // after hresetn alone must not bring the reset configuration to clk.
  localparam logic [39:0] BASE_C = 40'h3C_8A40_0000;

  task automatic fabric_reset_alone();
    @(negedge hclk);
    #0.4;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #0.7;
    hresetn = 1;
    repeat (4) @(posedge hclk);
  endtask

  task automatic test_fabric_reset_restore();
    bit          watching;
    int          outside;
    logic [31:0] d;

    // No tag line may be held while TAG_BASE changes, so rst_n empties the
    // tag caches first.
    randomize_agents(1);
    quiesce();
    core_reset(10);
    wait_core_ready();
    configure(BASE_C, 27'd0, 27'd0);
    tags_from_memory();

    outside = 0;
    watching = 1;
    fork
      while (watching) begin
        logic [39:0] offset;
        @(posedge clk);
        if (axi_arvalid && axi_arready) begin
          offset = axi_araddr - BASE_C;
          if (axi_araddr < BASE_C || offset[39:35] != 0) begin
            outside++;
            if (outside <= 4)
              fail($sformatf("fill AR at %h, outside the tag region of TAG_BASE %h", axi_araddr, BASE_C));
          end
        end
        if (axi_awvalid && axi_awready) begin
          offset = axi_awaddr - BASE_C;
          if (axi_awaddr < BASE_C || offset[39:35] != 0) begin
            outside++;
            if (outside <= 4)
              fail($sformatf("write-back AW at %h, outside the tag region of TAG_BASE %h", axi_awaddr, BASE_C));
          end
        end
      end
    join_none

    for (int round = 0; round < 3; round++) begin
      $display("case hresetn alone, then %s", round == 0 ? "TAG_BASE low half first" :
               round == 1 ? "TAG_BASE high half first" : "a clear");
      background = 1;
      fork
        begin
          random_traffic(1500, 12, 32, 0);
          background--;
        end
      join_none
      cycles(600);
      fabric_reset_alone();
      wait_core_ready();
      case (round)
        0: begin
          reg_write(R_TAG_BASE_LO, {BASE_C[31:6], 6'd0});
          reg_write(R_TAG_BASE_HI, {24'd0, BASE_C[39:32]});
          reg_write(R_SLICE_MASK, 32'd0);
          reg_write(R_SLICE_MATCH, 32'd0);
        end
        1: begin
          reg_write(R_TAG_BASE_HI, {24'd0, BASE_C[39:32]});
          reg_write(R_TAG_BASE_LO, {BASE_C[31:6], 6'd0});
          reg_write(R_SLICE_MASK, 32'd0);
          reg_write(R_SLICE_MATCH, 32'd0);
        end
        default: begin
          reg_write(R_ERR_STATUS, 32'hffff_ffff);
        end
      endcase
      wait (background == 0);
      quiesce();
    end

    final_check();
    watching = 0;
    $display("%0d AXI addresses outside the tag region", outside);
  endtask

  // FABRIC CLOCK AT A QUARTER OF THE CORE CLOCK
  // The chip needs no relation between the two clocks. Here hclk runs at
  // exactly four clk periods, where a toggle that moved at every clk edge
  // would look constant from the hclk side. Both resets, an error count, a
  // clear and a walk must work as at 400 MHz, and the crossing bounds, given
  // in hclk cycles, must still hold.
  task automatic set_hclk_half(real half_ns);
    // Changed just after a falling edge, so that rising edges stay a quarter
    // clk period away from clk's edges at either rate.
    @(negedge hclk);
    hclk_half_ns = half_ns;
    repeat (2) @(posedge hclk);
  endtask

  task automatic test_fabric_quarter_rate();
    logic [39:0] base;
    logic [31:0] d;
    real         hclk_ns;
    real         counted_at;
    longint      mark;
    int          length;

    randomize_agents(1);
    quiesce();
    base = model.tag_base;
    hclk_ns = 4.0 * period_ns;
    set_hclk_half(hclk_ns / 2.0);

    // BOTH RESETS
    $display("case both resets with hclk at %0.1f ns", hclk_ns);
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    forget_core_state();
    cycles(25);
    hresetn = 1;
    rst_n = 1;
    cycles(2);
    tags_from_memory();
    foreach (hregs[r])
      hregs[r] = 0;
    repeat (4) @(posedge hclk);
    wait_core_ready();
    reg_expect(R_STATUS, 32'h1);
    configure(base, 27'd0, 27'd0);

    // ERROR COUNT AND CLEAR
    // The count moves 3 clk cycles after the completion's transfer. A read
    // whose address phase comes 12 hclk cycles later must show it, and one
    // 24 hclk cycles after the clear's data phase must show the clear.
    $display("case stray completion count and clear with hclk at %0.1f ns", hclk_ns);
    u_cln.stray_request = 1;
    mark = cycle;
    do
      @(negedge clk);
    while (!(cln_cpl_valid && cln_cpl_ready) && cycle - mark < 100);
    if (!(cln_cpl_valid && cln_cpl_ready))
      fail("the stray completion was not taken within 100 cycles");
    counted_at = $realtime + 3.5 * period_ns;
    do
      @(posedge hclk);
    while ($realtime < counted_at + 11.0 * hclk_ns);
    reg_read(R_ERR_STATUS, d);
    if (d != 32'h0100_0000)
      fail($sformatf("ERR_STATUS %h 12 hclk cycles after a stray completion, expected 01000000", d));
    reg_write(R_ERR_STATUS, 32'hff00_0000);
    repeat (23) @(posedge hclk);
    reg_expect(R_ERR_STATUS, 32'd0);

    // TRAFFIC AND A WALK
    // The walk's busy and done reach STATUS through the slow side.
    $display("case traffic and a walk with hclk at %0.1f ns", hclk_ns);
    random_traffic(600, 8, 4, 0);
    quiesce();
    walk(WALK_CLEAN_INV, REGION, REGION + 40'h4_0000, 6000, length);
    random_traffic(300, 8, 4, 0);
    quiesce();
    final_check();

    set_hclk_half(1.25);
    reg_expect(R_STATUS, 32'h5);
  endtask

  // STATUS AT THE END OF A WALK
  // Walks of many lengths over empty lines, so that the end falls at every
  // phase of the status crossing, with STATUS read in every hclk cycle. From
  // the command to done it reads 3, and then 5, with nothing between. A
  // STATUS read in the data phase of a WALK_CMD write after done reads 3.
  task automatic poll_walk_end(string what);
    int last;
    u_ahb.poll_until(R_STATUS, 32'h5, 4000);
    last = u_ahb.poll_values.size() - 1;
    if (last < 0 || u_ahb.poll_values[last] != 32'h5) begin
      fail($sformatf("%s: STATUS never read 5 (last read %h)", what, (last < 0) ? 32'hx : u_ahb.poll_values[last]));
      return;
    end
    for (int i = 0; i < last; i++)
      if (u_ahb.poll_values[i] != 32'h3) begin
        fail($sformatf("%s: STATUS read %h in read %0d of %0d, between busy and done", what, u_ahb.poll_values[i],
                       i + 1, last + 1));
        break;
      end
  endtask

  task automatic test_status_walk_end();
    logic [39:0] first;
    logic [31:0] d;
    logic        write_resp;
    logic        read_resp;

    randomize_agents(1);
    configure(BASE_A, 27'd0, 27'd0);
    first = 40'h00_3100_0000;
    reg_write(R_START_LO, {first[31:6], 6'd0});
    reg_write(R_START_HI, {24'd0, first[39:32]});
    reg_write(R_END_HI, {24'd0, first[39:32]});

    // end of walks of 1 to 40 lines in every bank
    for (int n = 1; n <= 40; n++) begin
      logic [39:0] last_excl;
      last_excl = first + (40'(n) << 8);
      reg_write(R_END_LO, {last_excl[31:6], 6'd0});
      reg_write(R_WALK_CMD, {30'd0, WALK_CLEAN});
      poll_walk_end($sformatf("walk of %0d lines", 4 * n));
    end

    // a WALK_CMD write after done, with a STATUS read in its data phase
    reg_expect(R_STATUS, 32'h5);
    u_ahb.write_then_read(R_WALK_CMD, 32'd0, R_STATUS, write_resp, d, read_resp);
    if (write_resp || read_resp)
      fail($sformatf("WALK_CMD 0 and STATUS read back to back: responses %0d and %0d, expected OKAY", write_resp,
                     read_resp));
    if (d != 32'h3)
      fail($sformatf("STATUS %h in the data phase of a WALK_CMD 0 write after done, expected 3", d));
    cycles(40);
    u_ahb.write_then_read(R_WALK_CMD, {30'd0, WALK_CLEAN}, R_STATUS, write_resp, d, read_resp);
    if (write_resp || read_resp)
      fail($sformatf("WALK_CMD 1 and STATUS read back to back: responses %0d and %0d, expected OKAY", write_resp,
                     read_resp));
    if (d != 32'h3)
      fail($sformatf("STATUS %h in the data phase of a WALK_CMD 1 write after done, expected 3", d));
    poll_walk_end("walk after a STATUS read in its command's data phase");
  endtask
