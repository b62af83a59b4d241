// ============================================================================
// khme_page_ram.sv
// Wrapper of one 256x128 page buffer
// ============================================================================

module khme_page_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock pin draws its energy at every edge, whether or not
  // the macro is enabled, so its clock runs only in cycles that read or
  // write it. The gate is open in reset and in shift.
  logic gclk;

  khme_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
