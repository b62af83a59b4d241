// ============================================================================
// khme_reset_sync.sv
// Reset synchronizer for assertion and release
// ============================================================================

module khme_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // The pin is sampled as data, so the internal reset asserts and releases
  // only after a clock edge and stays a timed path. No scan flop has an
  // asynchronous clear, and a clear here would reach every flop untimed.
  always_ff @(posedge clk) begin
    reset_stage1_q <= rst_pin_n;
    reset_stage2_q <= reset_stage1_q;
  end

  assign rst_n = reset_stage2_q;

endmodule
