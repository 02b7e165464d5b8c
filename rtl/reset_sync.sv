// Reset synchronizer: asserts with the raw reset, releases two edges after it.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,    // asynchronous
  input  logic test_mode,   // the raw reset drives the domain directly in test
  output logic rst_out_n    // synchronous to clk
);

  logic stage1;
  logic stage2;

  // The scan flops of the kit have no reset pin, so the two stages are
  // cleared through their data input and sampled with the raw reset as data.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : (stage2 & rst_in_n);

endmodule
