// Two-to-one register stage that joins the eastern banks' streams before they cross the keep-out.
module east_merge #(
  parameter int WIDTH   = 8,
  parameter bit PACKETS = 1'b0   // hold the choice from the first item to the last
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // INPUTS: BANK 1, BANK 3
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  input  logic [1:0]            in_last,

  // OUTPUT
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_source,    // 0: bank 1, 1: bank 3
  output logic [WIDTH-1:0]      out_data
);

  logic [1:0] take;
  logic       taken;
  logic       taken_source;
  logic       out_take;
  logic       valid_next;
  logic       locked;
  logic       locked_source;
  logic       locked_next;
  logic       choice_valid;
  logic       choice;

  assign take         = in_valid & in_ready;
  assign taken        = |take;
  assign taken_source = take[1];
  assign out_take     = out_valid & out_ready;
  assign valid_next   = (out_valid & ~out_take) | taken;

  // SOURCE CHOICE
  // The source just served goes last, so that the other one is not starved.
  always_comb begin
    locked_next = locked;
    if (taken)
      locked_next = PACKETS & ~in_last[taken_source];
    choice_valid = 1'b1;
    if (locked_next)
      choice = taken ? taken_source : locked_source;
    else if (taken && in_valid[~taken_source])
      choice = ~taken_source;
    else if (taken)
      choice = taken_source;
    else if (in_valid[0] != in_valid[1])
      choice = in_valid[1];
    else if (in_valid[0])
      choice = ~locked_source;
    else begin
      choice       = 1'b0;
      choice_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      in_ready      <= 2'b00;
      locked        <= 1'b0;
      locked_source <= 1'b0;
    end else begin
      out_valid   <= valid_next;
      in_ready[0] <= ~valid_next & choice_valid & ~choice;
      in_ready[1] <= ~valid_next & choice_valid & choice;
      locked      <= locked_next;
      if (taken)
        locked_source <= taken_source;
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (taken) begin
      out_source <= taken_source;
      out_data   <= in_data[taken_source];
    end
  end

endmodule
