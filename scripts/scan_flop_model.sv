// Scan flop of the kit with a short clock-to-output delay for zero-delay gate simulation.
`timescale 1ns/10ps
module scan_flop_model (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire state_n;

  SDFHx1_ASAP7_75t_R flop (
    .QN  (state_n),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  // Gated clocks reach their flops a few delta cycles late, so without this
  // delay a flop behind a clock gate would take its neighbour's new value.
  assign #0.05 QN = state_n;

endmodule
