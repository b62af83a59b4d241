// ============================================================================
// khme_staging_ram.sv
// Wrapper of one 64x64 two-clock staging register file
// ============================================================================

module khme_staging_ram (
  input  logic        scan_en,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each clock pin of the macro draws its energy at every edge, whether or
  // not the port is enabled, so each port's clock runs only in cycles that
  // use that port. Each gate is open in its own clock's reset and in shift.
  logic rgclk;
  logic wgclk;

  khme_clock_gate u_rgate (
    .clk     (rclk),
    .enable  (ren),
    .rst_n   (rrst_n),
    .scan_en (scan_en),
    .gclk    (rgclk)
  );

  khme_clock_gate u_wgate (
    .clk     (wclk),
    .enable  (wen),
    .rst_n   (wrst_n),
    .scan_en (scan_en),
    .gclk    (wgclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rgclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wgclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
