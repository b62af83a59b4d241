// ============================================================================
// ICGx2_ASAP7_75t_SL.sv
// Simulation model of the fast clock gate cell
// ============================================================================

module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
