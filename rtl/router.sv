// Bank router: per bank a round robin over the walker, both ports and the merge-buffer drain.
module router
  import slc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // PORT HEADS
  input  logic [1:0]                          port_valid,
  input  logic [1:0][LINE_W-1:0]              port_line,
  input  logic [1:0][2:0]                     port_op,
  input  logic [1:0][TAGS_W-1:0]              port_tags,
  input  logic [1:0][GMASK_W-1:0]             port_gmask,
  input  logic [1:0][ID_W-1:0]                port_id,
  input  logic [1:0]                          port_blocked,  // line held by the merge buffer
  output logic [1:0]                          port_take,

  // WALKER
  input  logic [NUM_BANKS-1:0]                walk_valid,
  input  logic [NUM_BANKS-1:0][3:0]           walk_op,
  input  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] walk_line,
  output logic [NUM_BANKS-1:0]                walk_grant,

  // MERGE-BUFFER DRAIN
  input  logic [NUM_BANKS-1:0]                drain_valid,
  input  logic [NUM_BANKS-1:0]                drain_first,
  input  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] drain_line,
  input  logic [NUM_BANKS-1:0][TAGS_W-1:0]    drain_tags,
  input  logic [NUM_BANKS-1:0][GMASK_W-1:0]   drain_gmask,
  output logic [NUM_BANKS-1:0]                drain_grant,

  // BANK REQUESTS
  output logic [NUM_BANKS-1:0]                bank_valid,
  input  logic [NUM_BANKS-1:0]                bank_ready,
  output logic [NUM_BANKS-1:0][3:0]           bank_op,
  output logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] bank_line,
  output logic [NUM_BANKS-1:0][TAGS_W-1:0]    bank_tags,
  output logic [NUM_BANKS-1:0][GMASK_W-1:0]   bank_gmask,
  output logic [NUM_BANKS-1:0][1:0]           bank_src,
  output logic [NUM_BANKS-1:0][ID_W-1:0]      bank_id
);

  // Requester order inside a bank: walker, port 0, port 1, drain.
  localparam int WALKER = 0;
  localparam int PORT0  = 1;
  localparam int PORT1  = 2;
  localparam int DRAIN  = 3;

  logic [1:0]                         port_routed;
  logic [NUM_BANKS-1:0][3:0]          request;
  logic [NUM_BANKS-1:0][3:0]          pick;
  logic [NUM_BANKS-1:0][3:0]          grant;
  logic [NUM_BANKS-1:0]               load;
  logic [NUM_BANKS-1:0][1:0]          last;

  assign port_routed[0] = port_valid[0] & (port_op[0] != OP_TAG_WRITE);
  assign port_routed[1] = port_valid[1] & (port_op[1] != OP_TAG_WRITE);

  // ARBITRATION
  // A port that wins while its line still sits in the merge buffer is
  // cancelled, and the drain of that entry is forced on the next cycle.
  // A forced drain yields every other slot to a ready walker, because a buffer
  // kept full by one port's writes would otherwise hold the walk without bound.
  // The walker offers no operation while it waits for a drain itself.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      request[b][WALKER] = walk_valid[b];
      request[b][PORT0]  = port_routed[0] & (port_line[0][1:0] == 2'(b));
      request[b][PORT1]  = port_routed[1] & (port_line[1][1:0] == 2'(b));
      request[b][DRAIN]  = drain_valid[b];

      pick[b] = 4'b0000;
      if (drain_valid[b] && drain_first[b] && !(walk_valid[b] && (last[b] == 2'(DRAIN)))) begin
        pick[b][DRAIN] = 1'b1;
      end else begin
        for (int k = 1; k <= 4; k++) begin
          if (pick[b] == 4'b0000 && request[b][(int'(last[b]) + k) % 4])
            pick[b][(int'(last[b]) + k) % 4] = 1'b1;
        end
      end

      load[b]         = ~bank_valid[b] | bank_ready[b];
      grant[b]        = load[b] ? pick[b] : 4'b0000;
      grant[b][PORT0] = grant[b][PORT0] & ~port_blocked[0];
      grant[b][PORT1] = grant[b][PORT1] & ~port_blocked[1];

      walk_grant[b]  = grant[b][WALKER];
      drain_grant[b] = grant[b][DRAIN];
    end
  end

  always_comb begin
    port_take = 2'b00;
    for (int b = 0; b < NUM_BANKS; b++) begin
      port_take[0] = port_take[0] | grant[b][PORT0];
      port_take[1] = port_take[1] | grant[b][PORT1];
    end
  end

  // BANK REQUEST REGISTERS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[b] <= 1'b0;
        last[b]       <= 2'(DRAIN);
      end else begin
        if (load[b])
          bank_valid[b] <= |grant[b];
        if (grant[b][WALKER])
          last[b] <= 2'(WALKER);
        else if (grant[b][PORT0])
          last[b] <= 2'(PORT0);
        else if (grant[b][PORT1])
          last[b] <= 2'(PORT1);
        else if (grant[b][DRAIN])
          last[b] <= 2'(DRAIN);
      end
    end

    always_ff @(posedge clk) begin
      if (grant[b][WALKER]) begin
        bank_op[b]    <= walk_op[b];
        bank_line[b]  <= walk_line[b];
        bank_tags[b]  <= '0;
        bank_gmask[b] <= '0;
        bank_src[b]   <= SRC_WALKER;
        bank_id[b]    <= '0;
      end else if (grant[b][PORT0]) begin
        bank_op[b]    <= {1'b0, port_op[0]};
        bank_line[b]  <= port_line[0][LINE_W-1:2];
        bank_tags[b]  <= port_tags[0];
        bank_gmask[b] <= port_gmask[0];
        bank_src[b]   <= SRC_PORT0;
        bank_id[b]    <= port_id[0];
      end else if (grant[b][PORT1]) begin
        bank_op[b]    <= {1'b0, port_op[1]};
        bank_line[b]  <= port_line[1][LINE_W-1:2];
        bank_tags[b]  <= port_tags[1];
        bank_gmask[b] <= port_gmask[1];
        bank_src[b]   <= SRC_PORT1;
        bank_id[b]    <= port_id[1];
      end else if (grant[b][DRAIN]) begin
        bank_op[b]    <= {1'b0, OP_TAG_WRITE};
        bank_line[b]  <= drain_line[b];
        bank_tags[b]  <= drain_tags[b];
        bank_gmask[b] <= drain_gmask[b];
        bank_src[b]   <= SRC_DRAIN;
        bank_id[b]    <= '0;
      end
    end
  end

endmodule
