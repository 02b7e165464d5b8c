// Toggle handshake that carries a held word from one clock domain to another.
module cdc_handshake #(
  parameter int WIDTH = 32
) (
  // SOURCE DOMAIN
  input  logic             src_clk,
  input  logic             src_rst_n,     // low when either domain is in reset
  input  logic             src_scan_en,
  input  logic             src_send,      // only while src_busy is low
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  // DESTINATION DOMAIN
  input  logic             dst_clk,
  input  logic             dst_rst_n,     // low when either domain is in reset
  output logic             dst_valid,     // one cycle, dst_data stable
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_dst;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_src;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  // SOURCE SIDE
  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (src_send)
      request <= ~request;
  end

  clock_gate u_held_gate (
    .clk         (src_clk),
    .enable      (src_send),
    .test_enable (src_scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk)
    held <= src_data;

  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_src)
  );

  assign src_busy = request ^ acknowledge_src;

  // DESTINATION SIDE
  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_dst)
  );

  // The toggle passes one stage more than the far reset does, so that a source
  // reset always reaches dst_rst_n no later than the toggle change it causes.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_dst;
      acknowledge  <= request_seen;
    end
  end

  assign dst_valid = dst_rst_n & (request_seen ^ acknowledge);
  assign dst_data  = held;

endmodule
