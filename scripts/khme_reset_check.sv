// ============================================================================
// khme_reset_check.sv
// Four-state reset testbench for the control outputs
// ============================================================================

`timescale 1ns/1ps

module khme_reset_check;

  // minimum reset lengths of the 1.2 GHz grade, in cycles of the own clock
  localparam int CORE_RESET_CYCLES = 25;
  localparam int DRAM_RESET_CYCLES = 9;
  localparam int RING_RESET_CYCLES = 6;

  localparam realtime CORE_HALF = 0.41665;
  localparam realtime DRAM_HALF = 0.625;
  localparam realtime RING_HALF = 2.0;

  logic clk_core = 1'b0;
  logic clk_dram = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_dram_n;
  logic rst_ring_n;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(DRAM_HALF) clk_dram = ~clk_dram;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Handshake inputs sit idle with every ready high, and every data input
  // stays unknown, so an output that follows data shows it.
  logic          scan_en            = 1'b0;

  logic          host_req_valid     = 1'b0;
  logic          host_req_ready;
  logic [39:0]   host_req_line      = 'x;
  logic          host_req_store     = 1'bx;
  logic          host_req_flash     = 1'bx;
  logic          host_rsp_valid;
  logic          host_rsp_hit;

  logic          dir_req_valid;
  logic          dir_req_ready      = 1'b1;
  logic          dir_grant_valid    = 1'b0;
  logic          dir_grant_ready;
  logic [23:0]   dir_grant_slot     = 'x;
  logic [39:0]   dir_grant_line     = 'x;
  logic          dir_grant_occupied = 1'bx;
  logic          dir_upd_valid;
  logic [1:0]    dir_upd_op;
  logic [39:0]   dir_upd_line;
  logic [23:0]   dir_upd_slot;
  logic [33:0]   dir_upd_page;
  logic [5:0]    dir_upd_index;

  logic          flash_rd_valid;
  logic          flash_rd_ready     = 1'b1;
  logic [39:0]   flash_rd_line;
  logic [4:0]    flash_rd_tag;
  logic          flash_rdata_valid  = 1'b0;
  logic [4:0]    flash_rdata_tag    = 'x;
  logic [127:0]  flash_rdata        = 'x;
  logic          flash_prog_valid;
  logic          flash_prog_ready   = 1'b1;
  logic [33:0]   flash_prog_page;
  logic [6:0]    flash_prog_lines;
  logic          flash_wdata_valid;
  logic          flash_wdata_ready  = 1'b1;
  logic [127:0]  flash_wdata;
  logic          flash_wdata_last;

  logic          dram_cmd_valid;
  logic          dram_cmd_ready     = 1'b1;
  logic          dram_cmd_write;
  logic [23:0]   dram_cmd_slot;
  logic          dram_wdata_valid;
  logic          dram_wdata_ready   = 1'b1;
  logic [127:0]  dram_wdata;
  logic          dram_rdata_valid   = 1'b0;
  logic [127:0]  dram_rdata         = 'x;

  logic          ring_in_valid      = 1'b0;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data       = 'x;
  logic          ring_in_last       = 1'b0;
  logic          ring_out_valid;
  logic          ring_out_ready     = 1'b1;
  logic [7:0]    ring_out_data;
  logic          ring_out_last;

  kersantite_hme dut (
    .*,
    .scan_in  ('0),
    .scan_out ()
  );

  // ==========================================================================
  // Control outputs by clock
  // ==========================================================================

  logic [11:0] core_controls;
  logic [2:0]  dram_controls;
  logic [2:0]  ring_controls;

  assign core_controls = {host_req_ready, host_rsp_valid, host_rsp_hit,
                          dir_req_valid, dir_grant_ready, dir_upd_valid, dir_upd_op,
                          flash_rd_valid, flash_prog_valid, flash_wdata_valid,
                          flash_wdata_last};
  assign dram_controls = {dram_cmd_valid, dram_cmd_write, dram_wdata_valid};
  assign ring_controls = {ring_in_ready, ring_out_valid, ring_out_last};

  localparam string CORE_NAMES [12] = '{"host_req_ready", "host_rsp_valid", "host_rsp_hit",
                                        "dir_req_valid", "dir_grant_ready", "dir_upd_valid",
                                        "dir_upd_op[1]", "dir_upd_op[0]", "flash_rd_valid",
                                        "flash_prog_valid", "flash_wdata_valid",
                                        "flash_wdata_last"};
  localparam string DRAM_NAMES [3]  = '{"dram_cmd_valid", "dram_cmd_write", "dram_wdata_valid"};
  localparam string RING_NAMES [3]  = '{"ring_in_ready", "ring_out_valid", "ring_out_last"};

  // Each domain is checked once its reset has been held for its minimum
  // length, while the pin is still low, and from then on.
  bit core_checked = 1'b0;
  bit dram_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      samples++;
      foreach (core_controls[bit_index]) begin
        if ($isunknown(core_controls[bit_index])) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("UNKNOWN %s at %0.3f ns", CORE_NAMES[11 - bit_index], $realtime);
          end
        end
      end
    end
  end

  always @(negedge clk_dram) begin
    if (dram_checked) begin
      samples++;
      foreach (dram_controls[bit_index]) begin
        if ($isunknown(dram_controls[bit_index])) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("UNKNOWN %s at %0.3f ns", DRAM_NAMES[2 - bit_index], $realtime);
          end
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      samples++;
      foreach (ring_controls[bit_index]) begin
        if ($isunknown(ring_controls[bit_index])) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("UNKNOWN %s at %0.3f ns", RING_NAMES[2 - bit_index], $realtime);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
  endtask

  task automatic pulse_dram_reset();
    rst_dram_n = 1'b0;
    repeat (DRAM_RESET_CYCLES) @(posedge clk_dram);
    #0.1 rst_dram_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #0.1 rst_ring_n = 1'b1;
  endtask

  initial begin
    // Power-up: every register unknown, all three resets asserted together
    // and each released at its own minimum.
    fork
      begin
        pulse_core_reset();
        core_checked = 1'b1;
      end
      begin
        pulse_dram_reset();
        dram_checked = 1'b1;
      end
      begin
        pulse_ring_reset();
        ring_checked = 1'b1;
      end
    join
    repeat (200) @(posedge clk_core);

    // Each reset alone, asserted between edges, with the others running
    #0.3 pulse_core_reset();
    repeat (200) @(posedge clk_core);
    #0.2 pulse_dram_reset();
    repeat (200) @(posedge clk_core);
    #0.7 pulse_ring_reset();
    repeat (200) @(posedge clk_core);

    $display("RESULT reset_check samples %0d unknown %0d", samples, unknown_samples);
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
