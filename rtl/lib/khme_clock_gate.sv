// ============================================================================
// khme_clock_gate.sv
// Latch-based clock gate with reset and scan override
// ============================================================================

module khme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic open_gate;

  // Forced open in reset, so that gated registers take their reset values.
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
