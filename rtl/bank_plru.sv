// Tree-PLRU bits of every set in flops, clock-gated by groups of sets.
module bank_plru
  import slc_pkg::*;
#(
  parameter int NUM_SETS = SETS,
  parameter int BITS     = WAYS - 1,
  parameter int SET_BITS = $clog2(NUM_SETS),
  parameter int GROUP_SETS = PLRU_GROUP        // sets behind one clock gate
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 init_active,     // clears one set a cycle
  input  logic [SET_BITS-1:0]  init_set,

  // READ STAGE
  input  logic [SET_BITS-1:0]  s1_set,

  // DECISION STAGE
  input  logic [SET_BITS-1:0]  s2_set,
  output logic [BITS-1:0]      bits,            // with the last updates forwarded
  input  logic                 wr_valid,
  input  logic [BITS-1:0]      wr_bits
);

  localparam int GROUPS     = NUM_SETS / GROUP_SETS;
  localparam int GROUP_BITS = $clog2(GROUP_SETS);

  logic [NUM_SETS-1:0][BITS-1:0]   state;
  logic [GROUPS-1:0]               group_enable;
  logic [GROUPS-1:0]               group_clk;

  logic [BITS-1:0]                 read_bits;
  logic                            upd_valid;       // update waiting for its write
  logic [SET_BITS-1:0]             upd_set;
  logic [BITS-1:0]                 upd_bits;
  logic                            last_valid;      // update written at the last edge
  logic [BITS-1:0]                 last_bits;
  logic                            upd_same_set;
  logic                            last_same_set;

  // STORAGE
  // The decision's update is registered before it is written, so the gate enables come from registers.
  // The clear after reset writes zeros through the same register, one set a cycle.
  // A gate for every set needs no load enable on the flops behind it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = upd_valid & (upd_set[SET_BITS-1:GROUP_BITS] == g[SET_BITS-GROUP_BITS-1:0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clk[g])
    );

    logic [GROUP_SETS-1:0][BITS-1:0] group_state;

    if (GROUP_SETS == 1) begin : g_set
      always_ff @(posedge group_clk[g]) begin
        group_state[0] <= upd_bits;
      end
    end else begin : g_sets
      always_ff @(posedge group_clk[g]) begin
        for (int s = 0; s < GROUP_SETS; s++) begin
          if (upd_set[GROUP_BITS-1:0] == s[GROUP_BITS-1:0]) begin
            group_state[s] <= upd_bits;
          end
        end
      end
    end

    assign state[g * GROUP_SETS +: GROUP_SETS] = group_state;
  end

  // READ
  // The updates that the read misses are the one of the operation ahead, registered at the next
  // edge, and the one now registered; their sets are compared here.
  always_ff @(posedge clk) begin
    read_bits     <= state[s1_set];
    upd_same_set  <= s2_set == s1_set;
    last_same_set <= upd_set == s1_set;
  end

  // UPDATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid  <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      upd_valid  <= wr_valid | init_active;
      last_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      upd_set  <= init_set;
      upd_bits <= '0;
    end else begin
      upd_set  <= s2_set;
      upd_bits <= wr_bits;
    end
    last_bits <= upd_bits;
  end

  assign bits = (upd_valid && upd_same_set) ? upd_bits :
                ((last_valid && last_same_set) ? last_bits : read_bits);

endmodule
