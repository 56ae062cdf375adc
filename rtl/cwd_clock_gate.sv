module cwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A bank with an asynchronous reset has its gate opened while that reset
  // is asserted. A two-state simulator sees no edge of a reset that is low
  // from the start, so such a bank would take its reset value only on a
  // clock edge.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
