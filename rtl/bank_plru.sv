// Tree-PLRU bits of every set in flops, clock-gated by groups of sets.
module bank_plru
  import slc_pkg::*;
#(
  parameter int NUM_SETS = SETS,
  parameter int BITS     = WAYS - 1,
  parameter int SET_BITS = $clog2(NUM_SETS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 init_active,     // clears every set

  // READ STAGE
  input  logic                 s1_read,
  input  logic [SET_BITS-1:0]  s1_set,

  // DECISION STAGE
  output logic [BITS-1:0]      bits,            // with the last update forwarded
  input  logic                 wr_valid,
  input  logic [BITS-1:0]      wr_bits
);

  localparam int GROUPS = NUM_SETS / PLRU_GROUP;

  logic [GROUPS-1:0][PLRU_GROUP-1:0][BITS-1:0]  state;
  logic [GROUPS-1:0]               group_enable;
  logic [GROUPS-1:0]               group_clk;

  logic [SET_BITS-1:0]             s2_set;
  logic [BITS-1:0]                 read_bits;
  logic                            last_valid;
  logic [SET_BITS-1:0]             last_set;
  logic [BITS-1:0]                 last_bits;

  // STORAGE
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = init_active | (wr_valid & (s2_set[SET_BITS-1:4] == g[SET_BITS-5:0]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clk[g])
    );

    logic [PLRU_GROUP-1:0][BITS-1:0] group_state;

    always_ff @(posedge group_clk[g]) begin
      for (int s = 0; s < PLRU_GROUP; s++) begin
        if (init_active) begin
          group_state[s] <= '0;
        end else if (s2_set[3:0] == s[3:0]) begin
          group_state[s] <= wr_bits;
        end
      end
    end

    assign state[g] = group_state;
  end

  // READ
  always_ff @(posedge clk) begin
    if (s1_read) begin
      s2_set    <= s1_set;
      read_bits <= state[s1_set[SET_BITS-1:4]][s1_set[3:0]];
    end
  end

  // FORWARDING OF THE LAST UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      last_set  <= s2_set;
      last_bits <= wr_bits;
    end
  end

  assign bits = (last_valid && (last_set == s2_set)) ? last_bits : read_bits;

endmodule
