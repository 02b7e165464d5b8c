module axi_memory
  import slc_pkg::*;
  import slc_ref_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              arvalid,
  output logic              arready,
  input  logic [3:0]        arid,
  input  logic [39:0]       araddr,
  input  logic [7:0]        arlen,
  input  logic [2:0]        arsize,
  input  logic [1:0]        arburst,

  output logic              rvalid,
  input  logic              rready,
  output logic [3:0]        rid,
  output logic [127:0]      rdata,
  output logic [1:0]        rresp,
  output logic              rlast,

  input  logic              awvalid,
  output logic              awready,
  input  logic [3:0]        awid,
  input  logic [39:0]       awaddr,
  input  logic [7:0]        awlen,
  input  logic [2:0]        awsize,
  input  logic [1:0]        awburst,

  input  logic              wvalid,
  output logic              wready,
  input  logic [127:0]      wdata,
  input  logic [15:0]       wstrb,
  input  logic              wlast,

  output logic              bvalid,
  input  logic              bready,
  output logic [3:0]        bid,
  output logic [1:0]        bresp
);

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    longint      due;
    logic        err;
  } burst_t;

  typedef struct {
    logic [39:0]  addr;
    logic [127:0] data [4];
  } write_t;

  // STORAGE AND KNOBS
  logic [127:0] mem [logic [35:0]];            // written with the last W beat
  logic [127:0] acked [logic [35:0]];          // written with the B response
  logic [31:0]  seed;
  logic [39:0]  tag_base;
  int           ar_ready_percent;
  int           aw_ready_percent;
  int           w_ready_percent;
  int           r_delay_min;
  int           r_delay_max;
  int           b_delay_min;
  int           b_delay_max;
  bit           r_hold;
  bit           r_hold_line [logic [39:0]];   // read data of these tag lines held back
  bit           b_hold;
  bit           b_hold_line [logic [39:0]];   // write responses of these tag lines held back
  bit           aw_hold;
  bit           r_error_once [logic [39:0]];
  bit           b_error_once [logic [39:0]];

  // LOGS
  longint       ar_cycle [logic [39:0]];        // last AR of each tag line
  longint       b_cycle [logic [39:0]];         // last B of each tag line
  longint       r_error_cycle [logic [39:0]];
  int           reads;
  int           writes;
  int           read_errors;
  int           write_errors;
  int           outstanding_writes;
  int           write_count [logic [39:0]];    // AW accepted, B not yet taken
  int           read_count [logic [39:0]];     // AR accepted, last R not yet taken
  longint       cycle;
  bit           trace;
  int           bank_reads [4];
  int           most_reads [4];    // most fills that each bank had outstanding
  logic [39:0]  aw_log [$];        // every AW address, in order

  // CHANNEL STATE
  burst_t       read_queue [$];
  burst_t       aw_queue [$];
  logic [127:0] w_beats [$];
  burst_t       b_queue [$];
  write_t       b_data [$];
  logic         r_busy;
  burst_t       r_current;
  int           r_beat;
  logic         ar_stalled;
  logic         aw_stalled;
  logic         w_stalled;
  logic [54:0]  ar_payload;
  logic [54:0]  aw_payload;
  logic [144:0] w_payload;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    seed = 1;
    tag_base = '0;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_delay_min = 20;
    r_delay_max = 40;
    b_delay_min = 10;
    b_delay_max = 30;
    r_hold = 0;
    trace = $test$plusargs("trace_axi");
    b_hold = 0;
    aw_hold = 0;
    reads = 0;
    writes = 0;
    read_errors = 0;
    write_errors = 0;
    outstanding_writes = 0;
    foreach (bank_reads[i]) begin
      bank_reads[i] = 0;
      most_reads[i] = 0;
    end
    cycle = 0;
    r_busy = 0;
    r_beat = 0;
    ar_stalled = 0;
    aw_stalled = 0;
    w_stalled = 0;
  end

  function logic [127:0] word(logic [35:0] word_addr);
    if (mem.exists(word_addr))
      return mem[word_addr];
    return initial_word(word_addr, seed);
  endfunction

  function logic [127:0] acked_word(logic [35:0] word_addr);
    if (acked.exists(word_addr))
      return acked[word_addr];
    return initial_word(word_addr, seed);
  endfunction

  function void commit(write_t w);
    for (int k = 0; k < 4; k++)
      acked[w.addr[39:4] + 36'(k)] = w.data[k];
  endfunction

  function void check_burst(string kind, logic [39:0] a, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    logic [39:0] offset;
    if (len != 8'd3 || size != 3'd4 || burst != 2'b01)
      $error("AXI %s at cycle %0d: len %0d size %0d burst %0d, expected a 4-beat INCR burst of 16 B", kind, cycle, len, size, burst);
    if (a[5:0] != 6'd0)
      $error("AXI %s at cycle %0d: address %h not 64 B aligned", kind, cycle, a);
    offset = a - tag_base;
    if (a < tag_base || offset[39:35] != 5'd0)
      $error("AXI %s at cycle %0d: address %h outside the tag region at TAG_BASE %h", kind, cycle, a, tag_base);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_beats.delete();
      // The memory keeps what it was written, whether or not B went out.
      foreach (b_queue[i])
        if (!b_queue[i].err)
          commit(b_data[i]);
      b_queue.delete();
      b_data.delete();
      write_count.delete();
      read_count.delete();
      foreach (bank_reads[i])
        bank_reads[i] = 0;
      outstanding_writes = 0;
      r_busy = 0;
      rvalid <= 0;
      bvalid <= 0;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      ar_stalled <= 0;
      aw_stalled <= 0;
      w_stalled <= 0;
    end else begin
      // PAYLOAD STABILITY
      if (ar_stalled && (!arvalid || ar_payload !== {arid, araddr, arlen, arsize})) 
        $error("AXI AR changed while stalled at cycle %0d", cycle);
      if (aw_stalled && (!awvalid || aw_payload !== {awid, awaddr, awlen, awsize}))
        $error("AXI AW changed while stalled at cycle %0d", cycle);
      if (w_stalled && (!wvalid || w_payload !== {wdata, wstrb, wlast}))
        $error("AXI W changed while stalled at cycle %0d", cycle);
      ar_stalled <= arvalid && !arready;
      aw_stalled <= awvalid && !awready;
      w_stalled <= wvalid && !wready;
      ar_payload <= {arid, araddr, arlen, arsize};
      aw_payload <= {awid, awaddr, awlen, awsize};
      w_payload <= {wdata, wstrb, wlast};

      // READ ADDRESS
      if (arvalid && arready) begin
        burst_t b;
        logic [39:0] offset;
        check_burst("AR", araddr, arlen, arsize, arburst);
        offset = araddr - tag_base;
        if (arid[3:2] != offset[7:6])
          $error("AXI AR at cycle %0d: arid %h does not name bank %0d of address %h", cycle, arid, offset[7:6], araddr);
        if (write_count.exists(araddr) && write_count[araddr] > 0)
          $error("AXI AR at cycle %0d: fill of tag line %h while its write-back has no B response yet", cycle, araddr);
        b.id = arid;
        b.addr = araddr;
        b.due = cycle + $urandom_range(r_delay_max, r_delay_min);
        b.err = r_error_once.exists(araddr);
        if (b.err)
          r_error_once.delete(araddr);
        read_queue.push_back(b);
        bank_reads[arid[3:2]]++;
        if (bank_reads[arid[3:2]] > most_reads[arid[3:2]])
          most_reads[arid[3:2]] = bank_reads[arid[3:2]];
        if (bank_reads[arid[3:2]] > FILL_SLOTS)
          $error("AXI AR at cycle %0d: bank %0d has %0d fills outstanding", cycle, arid[3:2], bank_reads[arid[3:2]]);
        read_count[araddr] = read_count.exists(araddr) ? read_count[araddr] + 1 : 1;
        ar_cycle[araddr] = cycle;
        if (trace)
          $display("axi %0d: AR %h id %h", cycle, araddr, arid);
        reads++;
      end
      arready <= ($urandom_range(99) < ar_ready_percent);

      // READ DATA
      if (rvalid && rready) begin
        if (r_beat == 3) begin
          r_busy = 0;
          read_count[r_current.addr] = read_count[r_current.addr] - 1;
          bank_reads[r_current.id[3:2]]--;
          if (r_current.err) begin
            r_error_cycle[r_current.addr] = cycle;
            read_errors++;
          end
        end
        r_beat = r_beat + 1;
      end
      if (!r_busy && !r_hold) begin
        for (int i = 0; i < read_queue.size(); i++) begin
          bit older_same_id;
          older_same_id = 0;
          for (int j = 0; j < i; j++)
            if (read_queue[j].id == read_queue[i].id)
              older_same_id = 1;
          if (read_queue[i].due <= cycle && !older_same_id && !r_hold_line.exists(read_queue[i].addr)) begin
            r_current = read_queue[i];
            read_queue.delete(i);
            r_busy = 1;
            r_beat = 0;
            break;
          end
        end
      end
      if (r_busy && !(rvalid && !rready)) begin
        rvalid <= 1;
        rid <= r_current.id;
        rdata <= word(r_current.addr[39:4] + 36'(r_beat));
        rresp <= r_current.err ? 2'b10 : 2'b00;
        rlast <= (r_beat == 3);
      end else if (!r_busy) begin
        rvalid <= 0;
        rdata <= {4{$urandom}};
        rlast <= 0;
      end

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        burst_t b;
        check_burst("AW", awaddr, awlen, awsize, awburst);
        if (awid != 4'd0)
          $error("AXI AW at cycle %0d: awid %0d, expected 0", cycle, awid);
        if (read_count.exists(awaddr) && read_count[awaddr] > 0)
          $error("AXI AW at cycle %0d: write-back of tag line %h while its fill is in progress", cycle, awaddr);
        b.id = awid;
        b.addr = awaddr;
        b.due = 0;
        b.err = 0;
        aw_queue.push_back(b);
        write_count[awaddr] = write_count.exists(awaddr) ? write_count[awaddr] + 1 : 1;
        aw_log.push_back(awaddr);
        if (trace)
          $display("axi %0d: AW %h, write-back %0d", cycle, awaddr, aw_log.size() - 1);
        outstanding_writes++;
      end
      awready <= !aw_hold && ($urandom_range(99) < aw_ready_percent);

      if (wvalid && wready) begin
        if (wstrb != 16'hffff)
          $error("AXI W at cycle %0d: wstrb %h, expected all ones", cycle, wstrb);
        if (wlast != ((w_beats.size() % 4) == 3))
          $error("AXI W at cycle %0d: wlast %0d on beat %0d of a 4-beat burst", cycle, wlast, w_beats.size() % 4);
        w_beats.push_back(wdata);
      end
      wready <= !aw_hold && ($urandom_range(99) < w_ready_percent);

      if (aw_queue.size() > 0 && w_beats.size() >= 4) begin
        burst_t b;
        write_t wr;
        b = aw_queue.pop_front();
        b.err = b_error_once.exists(b.addr);
        if (b.err)
          b_error_once.delete(b.addr);
        wr.addr = b.addr;
        for (int k = 0; k < 4; k++) begin
          logic [127:0] d;
          d = w_beats.pop_front();
          wr.data[k] = d;
          if (!b.err)
            mem[b.addr[39:4] + 36'(k)] = d;
        end
        b_data.push_back(wr);
        b.due = cycle + $urandom_range(b_delay_max, b_delay_min);
        b_queue.push_back(b);
        writes++;
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        burst_t b;
        write_t wr;
        b = b_queue.pop_front();
        wr = b_data.pop_front();
        if (!b.err)
          commit(wr);
        write_count[b.addr] = write_count[b.addr] - 1;
        b_cycle[b.addr] = cycle;
        if (trace)
          $display("axi %0d: B %h", cycle, b.addr);
        outstanding_writes--;
        if (b.err)
          write_errors++;
      end
      if (b_queue.size() > 0 && b_queue[0].due <= cycle && !b_hold && !b_hold_line.exists(b_queue[0].addr)) begin
        bvalid <= 1;
        bid <= b_queue[0].id;
        bresp <= b_queue[0].err ? 2'b10 : 2'b00;
      end else if (!(bvalid && !bready)) begin
        bvalid <= 0;
      end
    end
  end

endmodule
