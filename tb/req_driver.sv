module req_driver
  import slc_pkg::*;
  import slc_ref_pkg::*;
(
  input  logic              port_index,
  input  logic              clk,
  input  logic              rst_n,
  output logic              valid,
  input  logic              ready,
  output logic [39:0]       addr,
  output logic [2:0]        op,
  output logic [15:0]       tags,
  output logic [3:0]        gmask,
  output logic [7:0]        id
);

  // STATE
  request_t    pending [$];
  request_t    accepted [$];
  longint      accept_log [$];
  bit          outstanding [256];
  int          idle_percent;
  int          max_outstanding;
  int          count;
  longint      cycle;
  longint      last_accept;
  bit          force_duplicate;    // presents an ID that is still outstanding
  bit          hold_valid;         // keeps the head request offered through reset
  int          next_id;

  initial begin
    valid = 0;
    addr = '0;
    op = '0;
    tags = '0;
    gmask = '0;
    id = '0;
    idle_percent = 0;
    max_outstanding = 256;
    count = 0;
    cycle = 0;
    last_accept = -1;
    force_duplicate = 0;
    hold_valid = 0;
    next_id = 0;
    flush_request = 0;
    foreach (outstanding[i])
      outstanding[i] = 0;
  end

  function void push(logic [2:0] o, logic [39:0] a, logic [15:0] t, logic [3:0] m, int g = 0);
    request_t r;
    r.gap = g;
    r.port = int'(port_index);
    r.id = '0;
    r.op = o;
    r.addr = a;
    r.tags = t;
    r.gmask = m;
    r.expected_tags = '0;
    r.accept_cycle = -1;
    pending.push_back(r);
  endfunction

  function int outstanding_count();
    int n;
    n = 0;
    foreach (outstanding[i])
      n += outstanding[i];
    return n;
  endfunction

  function void release_id(logic [7:0] rsp_id);
    outstanding[rsp_id] = 0;
  endfunction

  bit          flush_request;

  function void flush();
    pending.delete();
    foreach (outstanding[i])
      outstanding[i] = 0;
    flush_request = 1;
  endfunction

  function int free_id();
    for (int k = 0; k < 256; k++) begin
      int c;
      c = (next_id + k) % 256;
      if (!outstanding[c])
        return c;
    end
    return -1;
  endfunction

  // DRIVE AND ACCEPT
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (valid && ready && !flush_request) begin
      request_t r;
      r = pending.pop_front();
      r.id = id;
      r.accept_cycle = cycle;
      if (outstanding[id])
        $error("port %0d: request ID %0d accepted at cycle %0d while a request with that ID is outstanding", int'(port_index), id, cycle);
      outstanding[id] = 1;
      accepted.push_back(r);
      accept_log.push_back(cycle);
      count = count + 1;
      last_accept = cycle;
    end

    if (flush_request) begin
      flush_request = 0;
      valid <= 0;
    end else if (!(valid && !ready)) begin
      int fid;
      fid = free_id();
      if (pending.size() > 0 && pending[0].gap > 0) begin
        pending[0].gap = pending[0].gap - 1;
        valid <= 0;
      end else if (pending.size() > 0 && ($urandom_range(99) >= idle_percent || hold_valid) &&
          outstanding_count() < max_outstanding && (fid >= 0 || force_duplicate)) begin
        request_t r;
        r = pending[0];
        valid <= 1;
        addr <= r.addr;
        op <= r.op;
        tags <= r.tags;
        gmask <= r.gmask;
        if (force_duplicate) begin
          for (int k = 0; k < 256; k++)
            if (outstanding[k]) begin
              fid = k;
              break;
            end
          force_duplicate = 0;
        end
        id <= 8'(fid);
        next_id = (fid + 1) % 256;
      end else begin
        valid <= 0;
        addr <= {$urandom, $urandom};
        op <= 3'($urandom);
        tags <= 16'($urandom);
        gmask <= 4'($urandom);
        id <= 8'($urandom);
      end
    end
  end

endmodule
