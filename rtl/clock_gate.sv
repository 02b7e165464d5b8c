// Integrated clock gate with a scan-shift override.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: the gate is open through shift
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
