// Behavioural model of the fakeram_256x128 macro: read-before-write, output not held.
// A test can flip one stored bit at one address in every instance of a macro,
// as a soft error would, while the macro is idle. The package is read ahead
// of the fakeram_32x46 model, which uses it.
package sram_fault_pkg;
  int          flips_256x128 = 0;
  logic [7:0]  flip_256x128_addr;
  int          flip_256x128_bit;
  int          flips_32x46 = 0;
  logic [4:0]  flip_32x46_addr;
  int          flip_32x46_bit;
endpackage

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] mem [0:255];
  int           flips = 0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
    if (flips != sram_fault_pkg::flips_256x128) begin
      flips <= sram_fault_pkg::flips_256x128;
      mem[sram_fault_pkg::flip_256x128_addr][sram_fault_pkg::flip_256x128_bit] <= ~mem[sram_fault_pkg::flip_256x128_addr][sram_fault_pkg::flip_256x128_bit];
    end
  end

endmodule
