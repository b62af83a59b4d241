// ============================================================================
// khme_scan_shift.sv
// Scan shift testbench for every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module khme_scan_shift #(
  parameter int CHAINS = 22
);

  localparam int MAX_CYCLES = 8192;
  localparam int SHOWN      = 10;

  // Every clock pin at the 100 MHz shift rate, in phase
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kersantite_hme dut (
    .clk_core   (clk),
    .clk_dram   (clk),
    .clk_ring   (clk),
    .rst_core_n (1'b1),
    .rst_dram_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths from the stitching's order file. Every SDFH stage passes
  // SI to QN, so a chain of odd length returns the pattern inverted.
  logic [31:0]           lengths [CHAINS];
  logic [MAX_CYCLES-1:0] patterns [CHAINS];
  int                    compared [CHAINS];
  int                    mismatches [CHAINS];

  initial begin
    string length_file;
    int    seed;
    int    longest;
    int    cycles;
    int    shown;
    logic  expected;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(length_file, lengths);

    longest = 0;
    foreach (lengths[chain]) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $fatal(1, "chain %0d has no length", chain);
      end
      longest = (int'(lengths[chain]) > longest) ? int'(lengths[chain]) : longest;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the testbench", longest);
    end

    void'($urandom(seed));
    foreach (patterns[chain]) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        patterns[chain][cycle] = 1'($urandom);
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      scan_in[chain]    = patterns[chain][0];
    end

    // The bit driven before edge c+1 leaves a chain of n flops after edge c+n.
    shown = 0;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      foreach (lengths[chain]) begin
        if (cycle >= int'(lengths[chain])) begin
          expected = patterns[chain][cycle - int'(lengths[chain])] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (shown < SHOWN) begin
              shown++;
              $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, expected,
                       scan_out[chain]);
            end
          end
        end
        scan_in[chain] = patterns[chain][cycle];
      end
    end

    foreach (lengths[chain]) begin
      $display("RESULT scan_shift chain %0d length %0d compared %0d mismatches %0d", chain,
               lengths[chain], compared[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
