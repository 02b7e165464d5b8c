// Response FIFO of one port that takes up to one response from every source in a cycle.
module rsp_fifo
  import slc_pkg::*;
#(
  parameter int DEPTH   = RSP_CREDITS,
  parameter int SOURCES = 5,
  parameter int WIDTH   = RSP_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SOURCES-1:0]            in_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] in_data,

  // PORT OUTPUT REGISTER
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data,

  output logic                          pop          // one entry freed
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                 tail;          // one-hot
  logic [DEPTH-1:0]                 head;          // one-hot
  logic [COUNT_W-1:0]               count;
  logic [DEPTH-1:0][WIDTH-1:0]      entry;
  logic [SOURCES-1:0][SOURCES-1:0]  offset;        // one-hot place of each source after the tail
  logic [DEPTH-1:0][SOURCES-1:0]    write_select;
  logic [DEPTH-1:0]                 tail_next;
  logic [COUNT_W-1:0]               written;
  logic [WIDTH-1:0]                 head_data;

  // WRITE PLACES
  // Valid sources land on consecutive entries from the tail, in source order.
  always_comb begin
    written = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int k = 0; k < SOURCES; k++)
        offset[s][k] = int'(written) == k;
      written = written + COUNT_W'(in_valid[s]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        write_select[i][s] = 1'b0;
        for (int k = 0; k < SOURCES; k++)
          write_select[i][s] = write_select[i][s] | (offset[s][k] & tail[(i - k + DEPTH) % DEPTH]);
        write_select[i][s] = write_select[i][s] & in_valid[s];
      end
    end
    tail_next = '0;
    for (int k = 0; k <= SOURCES; k++) begin
      if (int'(written) == k)
        tail_next = (tail << (k % DEPTH)) | (tail >> ((DEPTH - k % DEPTH) % DEPTH));
    end
  end

  assign pop = (count != '0) & (~out_valid | out_ready);

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i])
        head_data = head_data | entry[i];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= DEPTH'(1);
      head      <= DEPTH'(1);
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      tail  <= tail_next;
      count <= count + written - COUNT_W'(pop);
      if (pop)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      if (pop)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_data <= head_data;
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] write_data;

    always_comb begin
      write_data = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (write_select[i][s])
          write_data = write_data | in_data[s];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|write_select[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk)
      stored <= write_data;

    assign entry[i] = stored;
  end

endmodule
