// Interleaved parity of a directory entry, data bit i folded into parity bit i mod 5.
module bank_parity
  import slc_pkg::*;
#(
  parameter int DATA_W = DENTRY_DATA_W
) (
  input  logic [DATA_W-1:0]   data,
  output logic [PARITY_W-1:0] parity
);

  always_comb begin
    parity = '0;
    for (int i = 0; i < DATA_W; i++) begin
      parity[i % PARITY_W] = parity[i % PARITY_W] ^ data[i];
    end
  end

endmodule
