// ============================================================================
// khme_reset_check.sv
// Four-state reset testbench for the control outputs
// ============================================================================

module khme_reset_check;

  // A half period of 416.65 ps needs a precision finer than 1 ps, or the
  // core clock runs at 834 ps.
  timeunit 1ns;
  timeprecision 1fs;

  // minimum reset lengths of the 1.2 GHz grade, in cycles of the own clock
  localparam int CORE_RESET_CYCLES = 25;
  localparam int DRAM_RESET_CYCLES = 9;
  localparam int RING_RESET_CYCLES = 6;

  localparam realtime CORE_PERIOD = 0.8333;
  localparam realtime DRAM_PERIOD = 1.25;
  localparam realtime RING_PERIOD = 4.0;

  localparam realtime CORE_HALF = CORE_PERIOD / 2.0;
  localparam realtime DRAM_HALF = DRAM_PERIOD / 2.0;
  localparam realtime RING_HALF = RING_PERIOD / 2.0;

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
  // Periods and reset lengths as simulated
  // ==========================================================================

  realtime core_first;
  realtime core_last;
  realtime dram_first;
  realtime dram_last;
  realtime ring_first;
  realtime ring_last;
  int      core_edges = 0;
  int      dram_edges = 0;
  int      ring_edges = 0;

  always @(posedge clk_core) begin
    core_first = (core_edges == 0) ? $realtime : core_first;
    core_last  = $realtime;
    core_edges++;
  end

  always @(posedge clk_dram) begin
    dram_first = (dram_edges == 0) ? $realtime : dram_first;
    dram_last  = $realtime;
    dram_edges++;
  end

  always @(posedge clk_ring) begin
    ring_first = (ring_edges == 0) ? $realtime : ring_first;
    ring_last  = $realtime;
    ring_edges++;
  end

  // shortest pulse of each pin, in ns
  realtime core_reset_shortest = 1.0e9;
  realtime dram_reset_shortest = 1.0e9;
  realtime ring_reset_shortest = 1.0e9;

  function automatic bit off_by(realtime measured, realtime wanted);
    return measured - wanted > 1.0e-6 || wanted - measured > 1.0e-6;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each pin is held for its minimum in time, so a pulse that starts
  // between edges still spans the whole count of cycles.
  task automatic pulse_core_reset();
    realtime start = $realtime;
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_checked = 1'b1;
    rst_core_n   = 1'b1;
    if ($realtime - start < core_reset_shortest) core_reset_shortest = $realtime - start;
  endtask

  task automatic pulse_dram_reset();
    realtime start = $realtime;
    rst_dram_n = 1'b0;
    #(DRAM_RESET_CYCLES * DRAM_PERIOD);
    dram_checked = 1'b1;
    rst_dram_n   = 1'b1;
    if ($realtime - start < dram_reset_shortest) dram_reset_shortest = $realtime - start;
  endtask

  task automatic pulse_ring_reset();
    realtime start = $realtime;
    rst_ring_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_checked = 1'b1;
    rst_ring_n   = 1'b1;
    if ($realtime - start < ring_reset_shortest) ring_reset_shortest = $realtime - start;
  endtask

  initial begin
    realtime core_period;
    realtime dram_period;
    realtime ring_period;

    // Power-up: every register unknown, all three resets asserted together
    // and each released at its own minimum.
    fork
      pulse_core_reset();
      pulse_dram_reset();
      pulse_ring_reset();
    join
    repeat (200) @(posedge clk_core);

    // Each reset alone, asserted between edges, with the others running
    #0.3 pulse_core_reset();
    repeat (200) @(posedge clk_core);
    #0.2 pulse_dram_reset();
    repeat (200) @(posedge clk_core);
    #0.7 pulse_ring_reset();
    repeat (200) @(posedge clk_core);

    core_period = (core_last - core_first) / (core_edges - 1);
    dram_period = (dram_last - dram_first) / (dram_edges - 1);
    ring_period = (ring_last - ring_first) / (ring_edges - 1);
    $display("CLOCKS clk_core %0.3f ps, clk_dram %0.3f ps, clk_ring %0.3f ps over %0d, %0d and %0d edges",
             core_period * 1.0e3, dram_period * 1.0e3, ring_period * 1.0e3, core_edges, dram_edges,
             ring_edges);
    $display("RESETS rst_core_n %0.4f ns, rst_dram_n %0.4f ns, rst_ring_n %0.4f ns at the shortest",
             core_reset_shortest, dram_reset_shortest, ring_reset_shortest);
    $display("RESULT reset_check samples %0d unknown %0d", samples, unknown_samples);
    if (off_by(core_period, CORE_PERIOD) || off_by(dram_period, DRAM_PERIOD)
        || off_by(ring_period, RING_PERIOD)) begin
      $error("a clock does not run at its period");
    end
    if (off_by(core_reset_shortest, CORE_RESET_CYCLES * CORE_PERIOD)
        || off_by(dram_reset_shortest, DRAM_RESET_CYCLES * DRAM_PERIOD)
        || off_by(ring_reset_shortest, RING_RESET_CYCLES * RING_PERIOD)) begin
      $error("a reset pulse is not its minimum length");
    end
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
