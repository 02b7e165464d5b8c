// Response crossbar: bank responses and merge-buffer acknowledges to the two port FIFOs.
module rsp_xbar
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BANK RESPONSES
  input  logic [NUM_BANKS-1:0]              bank_valid,
  input  logic [NUM_BANKS-1:0][1:0]         bank_src,
  input  logic [NUM_BANKS-1:0][RSP_W-1:0]   bank_data,   // {id, hit, way, state, dirty, tags, err}

  // MERGE-BUFFER ACKNOWLEDGES
  input  logic [1:0]                        ack_valid,
  input  logic [1:0][ID_W-1:0]              ack_id,

  // PORTS
  output logic [1:0]                        rsp_valid,
  input  logic [1:0]                        rsp_ready,
  output logic [1:0][RSP_W-1:0]             rsp_data,
  output logic [1:0]                        credit_return,

  // WALKER
  output logic [NUM_BANKS-1:0]              walk_response
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_walk
    assign walk_response[b] = bank_valid[b] & (bank_src[b] == SRC_WALKER);
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [NUM_BANKS:0]              in_valid;
    logic [NUM_BANKS:0][RSP_W-1:0]   in_data;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        in_valid[b] = bank_valid[b] & (bank_src[b] == 2'(p));
        in_data[b]  = bank_data[b];
      end
      in_valid[NUM_BANKS] = ack_valid[p];
      in_data[NUM_BANKS]  = {ack_id[p], (RSP_W - ID_W)'(0)};
    end

    rsp_fifo #(
      .DEPTH   (RSP_CREDITS),
      .SOURCES (NUM_BANKS + 1),
      .WIDTH   (RSP_W)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_data   (in_data),
      .out_valid (rsp_valid[p]),
      .out_ready (rsp_ready[p]),
      .out_data  (rsp_data[p]),
      .pop       (credit_return[p])
    );
  end

endmodule
