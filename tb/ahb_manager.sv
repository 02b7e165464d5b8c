module ahb_manager (
  input  logic              hclk,
  input  logic              hresetn,
  output logic              hsel,
  output logic [11:0]       haddr,
  output logic [1:0]        htrans,
  output logic              hwrite,
  output logic [2:0]        hsize,
  output logic [31:0]       hwdata,
  input  logic [31:0]       hrdata,
  input  logic              hreadyout,
  input  logic              hresp
);

  int     transfers;
  bit     trace;
  int     wait_states;      // of the last transfer
  longint hcycle;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    transfers = 0;
    trace = $test$plusargs("trace_ahb");
    wait_states = 0;
    hcycle = 0;
  end

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // Every output changes 100 ps after the edge that the tasks wait for.
  // Driven on the edge itself, Verilator may let the design's flops see the
  // new address phase at that same edge, a cycle early.

  // One NONSEQ transfer with an idle bus behind it. A two-cycle ERROR
  // response must show HRESP high with HREADYOUT low first.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic resp,
                          input bit at_once = 0);
    bit error_first;
    if (!at_once)
      @(posedge hclk);
    hsel <= #0.1 1;
    htrans <= #0.1 2'b10;
    haddr <= #0.1 address;
    hwrite <= #0.1 write;
    hsize <= #0.1 size;
    @(posedge hclk);
    hsel <= #0.1 0;
    htrans <= #0.1 2'b00;
    hwdata <= #0.1 write ? wdata : 32'd0;
    wait_states = 0;
    error_first = 0;
    do begin
      @(posedge hclk);
      if (hresp && !hreadyout)
        error_first = 1;
      if (!hreadyout)
        wait_states++;
      if (wait_states > 64) begin
        $error("AHB transfer to %h never completed", address);
        break;
      end
    end while (!hreadyout);
    rdata = hrdata;
    resp = hresp;
    if (resp && !error_first)
      $error("AHB ERROR response to %h at hclk %0d without its first cycle (HRESP high, HREADYOUT low)", address, hcycle);
    transfers++;
  endtask

  // Reads one register every hclk cycle, address phases overlapping data
  // phases, until it shows done (bit 2) without busy (bit 1).
  task automatic poll_walk(input logic [11:0] address, input int max_polls, input int min_polls,
                           output real busy_time, output real done_time, output bit both);
    bit          seen_busy;
    bit          in_data;
    logic [31:0] d;
    seen_busy = 0;
    both = 0;
    busy_time = -1.0;
    done_time = -1.0;
    in_data = 0;
    @(posedge hclk);
    hsel <= #0.1 1;
    htrans <= #0.1 2'b10;
    haddr <= #0.1 address;
    hwrite <= #0.1 0;
    hsize <= #0.1 3'd2;
    for (int i = 0; i < max_polls; i++) begin
      @(posedge hclk);
      if (in_data) begin
        if (!hreadyout || hresp)
          $error("AHB poll of %h: wait state or ERROR at hclk %0d", address, hcycle);
        d = hrdata;
        if (trace)
          $display("poll %0t: STATUS %h", $realtime, d);
        if (d[1] && d[2])
          both = 1;
        if (d[1] && !seen_busy) begin
          seen_busy = 1;
          busy_time = $realtime;
        end
        if (!d[1] && d[2] && (seen_busy || i > min_polls)) begin
          done_time = $realtime;
          if (!seen_busy)
            busy_time = done_time;
          break;
        end
      end
      in_data = 1;
    end
    hsel <= #0.1 0;
    htrans <= #0.1 2'b00;
    @(posedge hclk);
    transfers++;
  endtask

  // Reads one register in every hclk cycle, as poll_walk does, and keeps
  // every value read until one equals stop_value.
  logic [31:0] poll_values [$];

  task automatic poll_until(input logic [11:0] address, input logic [31:0] stop_value, input int max_polls);
    bit in_data;
    poll_values.delete();
    in_data = 0;
    @(posedge hclk);
    hsel <= #0.1 1;
    htrans <= #0.1 2'b10;
    haddr <= #0.1 address;
    hwrite <= #0.1 0;
    hsize <= #0.1 3'd2;
    for (int i = 0; i < max_polls; i++) begin
      @(posedge hclk);
      if (in_data) begin
        if (!hreadyout || hresp)
          $error("AHB poll of %h: wait state or ERROR at hclk %0d", address, hcycle);
        poll_values.push_back(hrdata);
        if (hrdata == stop_value)
          break;
      end
      in_data = 1;
    end
    hsel <= #0.1 0;
    htrans <= #0.1 2'b00;
    @(posedge hclk);
    transfers++;
  endtask

  // A write with a read right behind it, so that the read's address phase
  // falls in the write's data phase.
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] wdata,
                                 input logic [11:0] read_address, output logic write_resp,
                                 output logic [31:0] rdata, output logic read_resp);
    int waited;
    @(posedge hclk);
    hsel <= #0.1 1;
    htrans <= #0.1 2'b10;
    haddr <= #0.1 write_address;
    hwrite <= #0.1 1;
    hsize <= #0.1 3'd2;
    @(posedge hclk);
    haddr <= #0.1 read_address;
    hwrite <= #0.1 0;
    hwdata <= #0.1 wdata;

    // write data phase, read address phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < 64);
    write_resp = hresp;
    hsel <= #0.1 0;
    htrans <= #0.1 2'b00;
    hwdata <= #0.1 32'd0;

    // read data phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < 64);
    if (waited >= 64)
      $error("AHB write of %h and read of %h never completed", write_address, read_address);
    rdata = hrdata;
    read_resp = hresp;
    transfers += 2;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic resp);
    logic [31:0] unused;
    transfer(1, address, data, 3'd2, unused, resp);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic resp);
    transfer(0, address, 32'd0, 3'd2, data, resp);
  endtask

endmodule
