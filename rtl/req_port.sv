// Request port: pin register, one skid entry and the response credit count.
module req_port
  import slc_pkg::*;
#(
  parameter int CREDITS = RSP_CREDITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ready,      // every bank initialized

  // PINS
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [2:0]          req_op,
  input  logic [TAGS_W-1:0]   req_tags,
  input  logic [GMASK_W-1:0]  req_gmask,
  input  logic [ID_W-1:0]     req_id,

  // OLDEST REQUEST
  output logic                head_valid,
  output logic [LINE_W-1:0]   head_line,
  output logic [2:0]          head_op,
  output logic [TAGS_W-1:0]   head_tags,
  output logic [GMASK_W-1:0]  head_gmask,
  output logic [ID_W-1:0]     head_id,
  input  logic                head_take,

  input  logic                credit_return    // a response left its FIFO
);

  localparam int ENTRY_W  = LINE_W + 3 + TAGS_W + GMASK_W + ID_W;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                 accept;
  logic                 input_valid;
  logic                 skid_valid;
  logic [ENTRY_W-1:0]   input_entry;
  logic [ENTRY_W-1:0]   skid_entry;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 take_input;
  logic                 take_skid;
  logic                 to_skid;
  logic                 input_valid_next;
  logic                 skid_valid_next;
  logic [CREDIT_W-1:0]  credits;
  logic [CREDIT_W-1:0]  credits_next;

  assign accept     = req_valid & req_ready;
  assign take_skid  = head_take & skid_valid;
  assign take_input = head_take & ~skid_valid;
  assign to_skid    = accept & input_valid & ~take_input & ~skid_valid;

  assign input_valid_next = accept | (input_valid & ~take_input);
  assign skid_valid_next  = (skid_valid & ~take_skid) | to_skid;
  assign credits_next     = credits - CREDIT_W'(accept) + CREDIT_W'(credit_return);

  // CONTROL
  // Ready is registered, so it is raised only when one more transfer still
  // finds both a free entry and a response credit after this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
      credits     <= CREDIT_W'(CREDITS);
      req_ready   <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid  <= skid_valid_next;
      credits     <= credits_next;
      req_ready   <= core_ready & ~(input_valid_next & skid_valid_next) & (credits_next != '0);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (accept)
      input_entry <= {req_addr[ADDR_W-1:6], req_op, req_tags, req_gmask, req_id};
  end

  always_ff @(posedge clk) begin
    if (to_skid)
      skid_entry <= input_entry;
  end

  assign head_entry = skid_valid ? skid_entry : input_entry;
  assign head_valid = skid_valid | input_valid;
  assign {head_line, head_op, head_tags, head_gmask, head_id} = head_entry;

endmodule
