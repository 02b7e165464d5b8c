// Behavioural model of the fakeram_32x46 macro: read-before-write, output not held.
module fakeram_32x46 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [4:0]     addr_in,
  input  logic [45:0]   wd_in,
  output logic [45:0]   rd_out
);

  logic [45:0] mem [0:31];
  int          flips = 0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
    if (flips != sram_fault_pkg::flips_32x46) begin
      flips <= sram_fault_pkg::flips_32x46;
      mem[sram_fault_pkg::flip_32x46_addr][sram_fault_pkg::flip_32x46_bit] <= ~mem[sram_fault_pkg::flip_32x46_addr][sram_fault_pkg::flip_32x46_bit];
    end
  end

endmodule
