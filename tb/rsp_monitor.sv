module rsp_monitor
  import slc_pkg::*;
  import slc_ref_pkg::*;
(
  input  logic              port_index,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              valid,
  output logic              ready,
  input  logic [7:0]        id,
  input  logic              hit,
  input  logic [2:0]        way,
  input  logic [1:0]        state,
  input  logic              dirty,
  input  logic [15:0]       tags,
  input  logic              err
);

  response_t   received [$];
  longint      received_cycle [$];
  int          ready_percent;
  longint      cycle;
  logic        was_stalled;
  response_t   stalled;

  initial begin
    ready = 0;
    ready_percent = 100;
    cycle = 0;
    was_stalled = 0;
  end

  always @(posedge clk) begin
    response_t now;
    cycle <= cycle + 1;
    now = '{id: id, hit: hit, way: way, state: state, dirty: dirty, tags: tags, err: err};

    // Payload must hold while the response waits.
    if (rst_n && was_stalled && (!valid || now !== stalled))
      $error("response port %0d: payload or valid changed while stalled at cycle %0d (id %0d)", int'(port_index), cycle, stalled.id);
    was_stalled <= rst_n && valid && !ready;
    stalled <= now;

    if (rst_n && valid && ready) begin
      received.push_back(now);
      received_cycle.push_back(cycle);
    end
    ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
