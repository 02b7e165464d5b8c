// Shifts a pattern through every scan chain of a netlist and checks it at each scan_out.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam real PERIOD = 10.0;       // ns, the shift clock
  localparam int MARKER_START = 8;
  localparam int MARKER_BITS = 16;
  localparam int MAX_CHAINS = 256;

  // DUT CONTROLS
  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic test_enable = 1'b1;

  `include "scan_shift_dut.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // CHAIN PLAN
  int chain_count;
  int port_in [MAX_CHAINS];
  int port_out [MAX_CHAINS];
  int length [MAX_CHAINS];
  int parity [MAX_CHAINS];
  int longest;

  function automatic logic stream_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = 16'hD2C5 ^ {port_in[chain][7:0], port_in[chain][7:0]};
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (cycle - MARKER_START)];
    return cycle[1];
  endfunction

  initial begin
    string plan_file;
    int file;
    int fields;
    int cycles;
    int errors;
    int checked;
    logic expected;
    logic observed;

    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("FAIL: no +plan=FILE");
      $fatal(1);
    end
    file = $fopen(plan_file, "r");
    if (file == 0) begin
      $display("FAIL: can't open %s", plan_file);
      $fatal(1);
    end
    chain_count = 0;
    longest = 0;
    while (!$feof(file)) begin
      int a, b, c, d;
      fields = $fscanf(file, "%d %d %d %d\n", a, b, c, d);
      if (fields == 4) begin
        if (chain_count == MAX_CHAINS || a < 0 || a >= SCAN_PORTS || b < 0 || b >= SCAN_PORTS || c < 1 || d < 0 || d > 1) begin
          $display("FAIL: bad plan line %0d %0d %0d %0d", a, b, c, d);
          $fatal(1);
        end
        port_in[chain_count] = a;
        port_out[chain_count] = b;
        length[chain_count] = c;
        parity[chain_count] = d;
        if (c > longest)
          longest = c;
        chain_count++;
      end else if (fields != -1) begin
        $display("FAIL: unparsed plan line in %s", plan_file);
        $fatal(1);
      end
    end
    $fclose(file);
    if (chain_count == 0) begin
      $display("FAIL: no chains in %s", plan_file);
      $fatal(1);
    end

    // SHIFT
    // scan_in changes on the falling edge, and scan_out is read there just
    // before, so the bit shifted in before rising edge k leaves after edge k + length - 1.
    cycles = longest + MARKER_START + MARKER_BITS + 8;
    errors = 0;
    checked = 0;
    scan_in = '0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < chain_count; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0) begin
          expected = stream_bit(chain, source) ^ parity[chain][0];
          observed = scan_out[port_out[chain]];
          checked++;
          if (observed !== expected) begin
            if (errors < 20)
              $display("MISMATCH: scan_out[%0d] cycle %0d: %b, expected %b", port_out[chain], cycle, observed, expected);
            errors++;
          end
        end
      end
      for (int chain = 0; chain < chain_count; chain++)
        scan_in[port_in[chain]] = stream_bit(chain, cycle);
    end

    for (int chain = 0; chain < chain_count; chain++)
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, parity %0d", port_in[chain], port_out[chain], length[chain], parity[chain]);
    if (errors != 0) begin
      $display("FAIL: %0d of %0d scan_out bits wrong over %0d shift cycles", errors, checked, cycles);
      $fatal(1);
    end
    $display("PASS: %0d chains, %0d scan_out bits checked over %0d shift cycles", chain_count, checked, cycles);
    $finish;
  end

endmodule
