// ============================================================================
// khme_staging.sv
// Two-clock staging buffers between flash and DRAM
// ============================================================================

module khme_staging (
  input  logic         scan_en,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_dram,
  input  logic         dram_rst_n,

  input  logic         vcopy_valid,
  output logic         vcopy_ready,
  input  logic [4:0]   vcopy_entry,
  input  logic [23:0]  vcopy_slot,
  input  logic         vcopy_buf,
  input  logic [5:0]   vcopy_index,
  output logic         vdone_valid,
  output logic [4:0]   vdone_entry,
  input  logic         hfetch_valid,
  output logic         hfetch_ready,
  input  logic [4:0]   hfetch_entry,
  input  logic [39:0]  hfetch_line,
  input  logic [23:0]  hfetch_slot,
  output logic         hdone_valid,
  output logic [4:0]   hdone_entry,
  output logic [4:0]   media_out_free,
  output logic [4:0]   media_in_free,
  output logic         media_dram_up,
  output logic         media_flush,

  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [3:0]   copy_line,
  output logic         copy_buf,
  output logic [5:0]   copy_index,
  input  logic         copy_done,
  input  logic         out_rd_en,
  input  logic [5:0]   out_rd_addr,
  output logic [127:0] out_rd_data,
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [39:0]  fetch_line,
  output logic [4:0]   fetch_tag,
  output logic [3:0]   fill_line,
  output logic [4:0]   fill_tag,
  input  logic         in_wr_en,
  input  logic [5:0]   in_wr_addr,
  input  logic [127:0] in_wr_data,
  input  logic         fill_done,

  output logic         side_up,
  input  logic         side_idle,
  output logic         vread_valid,
  input  logic         vread_ready,
  output logic [23:0]  vread_slot,
  output logic [3:0]   vfill_line,
  input  logic         out_wr_en,
  input  logic [5:0]   out_wr_addr,
  input  logic [127:0] out_wr_data,
  input  logic         vfill_done,
  output logic         hwrite_valid,
  input  logic         hwrite_ready,
  output logic [23:0]  hwrite_slot,
  output logic [3:0]   hwrite_line,
  input  logic         in_rd_en,
  input  logic [5:0]   in_rd_addr,
  output logic [127:0] in_rd_data,
  input  logic         hwrite_done
);

  logic         link_req;
  logic [4:0]   out_cmd_gray;
  logic [4:0]   in_fill_gray;
  logic         side_alive;
  logic         side_ack;
  logic [4:0]   out_fill_gray;
  logic [4:0]   in_done_gray;
  logic [3:0]   vread_index;
  logic [3:0]   hwrite_index;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  khme_staging_core u_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .vcopy_valid    (vcopy_valid),
    .vcopy_ready    (vcopy_ready),
    .vcopy_entry    (vcopy_entry),
    .vcopy_slot     (vcopy_slot),
    .vcopy_buf      (vcopy_buf),
    .vcopy_index    (vcopy_index),
    .vdone_valid    (vdone_valid),
    .vdone_entry    (vdone_entry),
    .hfetch_valid   (hfetch_valid),
    .hfetch_ready   (hfetch_ready),
    .hfetch_entry   (hfetch_entry),
    .hfetch_line    (hfetch_line),
    .hfetch_slot    (hfetch_slot),
    .hdone_valid    (hdone_valid),
    .hdone_entry    (hdone_entry),
    .media_out_free (media_out_free),
    .media_in_free  (media_in_free),
    .media_dram_up  (media_dram_up),
    .media_flush    (media_flush),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_line      (copy_line),
    .copy_buf       (copy_buf),
    .copy_index     (copy_index),
    .copy_done      (copy_done),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_line     (fetch_line),
    .fetch_tag      (fetch_tag),
    .fill_line      (fill_line),
    .fill_tag       (fill_tag),
    .fill_done      (fill_done),
    .link_req       (link_req),
    .out_cmd_gray   (out_cmd_gray),
    .in_fill_gray   (in_fill_gray),
    .vread_index    (vread_index),
    .vread_slot     (vread_slot),
    .hwrite_index   (hwrite_index),
    .hwrite_slot    (hwrite_slot),
    .side_alive     (side_alive),
    .side_ack       (side_ack),
    .out_fill_gray  (out_fill_gray),
    .in_done_gray   (in_done_gray)
  );

  // ---------------------------------------------------------------------------
  // DRAM side
  // ---------------------------------------------------------------------------

  khme_staging_dram u_dram (
    .clk           (clk_dram),
    .rst_n         (dram_rst_n),
    .link_req      (link_req),
    .out_cmd_gray  (out_cmd_gray),
    .in_fill_gray  (in_fill_gray),
    .side_alive    (side_alive),
    .side_ack      (side_ack),
    .out_fill_gray (out_fill_gray),
    .in_done_gray  (in_done_gray),
    .vread_index   (vread_index),
    .hwrite_index  (hwrite_index),
    .side_up       (side_up),
    .side_idle     (side_idle),
    .vread_valid   (vread_valid),
    .vread_ready   (vread_ready),
    .vfill_line    (vfill_line),
    .vfill_done    (vfill_done),
    .hwrite_valid  (hwrite_valid),
    .hwrite_ready  (hwrite_ready),
    .hwrite_line   (hwrite_line),
    .hwrite_done   (hwrite_done)
  );

  // ---------------------------------------------------------------------------
  // Outbound macros: written on clk_dram, read on clk_core
  // ---------------------------------------------------------------------------

  khme_staging_ram u_out_ram0 (
    .scan_en (scan_en),
    .rclk    (clk_core),
    .rrst_n  (core_rst_n),
    .ren     (out_rd_en),
    .raddr   (out_rd_addr),
    .rdata   (out_rd_data[63:0]),
    .wclk    (clk_dram),
    .wrst_n  (dram_rst_n),
    .wen     (out_wr_en),
    .waddr   (out_wr_addr),
    .wdata   (out_wr_data[63:0]),
    .wmask   ({64{1'b1}})
  );

  khme_staging_ram u_out_ram1 (
    .scan_en (scan_en),
    .rclk    (clk_core),
    .rrst_n  (core_rst_n),
    .ren     (out_rd_en),
    .raddr   (out_rd_addr),
    .rdata   (out_rd_data[127:64]),
    .wclk    (clk_dram),
    .wrst_n  (dram_rst_n),
    .wen     (out_wr_en),
    .waddr   (out_wr_addr),
    .wdata   (out_wr_data[127:64]),
    .wmask   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Inbound macros: written on clk_core, read on clk_dram
  // ---------------------------------------------------------------------------

  khme_staging_ram u_in_ram0 (
    .scan_en (scan_en),
    .rclk    (clk_dram),
    .rrst_n  (dram_rst_n),
    .ren     (in_rd_en),
    .raddr   (in_rd_addr),
    .rdata   (in_rd_data[63:0]),
    .wclk    (clk_core),
    .wrst_n  (core_rst_n),
    .wen     (in_wr_en),
    .waddr   (in_wr_addr),
    .wdata   (in_wr_data[63:0]),
    .wmask   ({64{1'b1}})
  );

  khme_staging_ram u_in_ram1 (
    .scan_en (scan_en),
    .rclk    (clk_dram),
    .rrst_n  (dram_rst_n),
    .ren     (in_rd_en),
    .raddr   (in_rd_addr),
    .rdata   (in_rd_data[127:64]),
    .wclk    (clk_core),
    .wrst_n  (core_rst_n),
    .wen     (in_wr_en),
    .waddr   (in_wr_addr),
    .wdata   (in_wr_data[127:64]),
    .wmask   ({64{1'b1}})
  );

endmodule
