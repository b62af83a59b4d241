// ============================================================================
// khme_gate_probes.sv
// Probes of the media macro clock gates
// ============================================================================

// Bound by module, so that they find the macros in the hierarchy of the RTL
// and in the flattened netlist of the mutant check alike.

package khme_gate_probe_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import khme_ref_pkg::*;

  // ==========================================================================
  // Media clock pins
  // ==========================================================================

  localparam int MEDIA_MACROS = 6;
  localparam int MEDIA_PINS   = 10;
  localparam int SKETCH_RAMS  = 8;

  localparam int CORE = 0;
  localparam int DRAM = 1;

  // page buffers first, then each staging macro's write and read pin
  localparam string MACRO_NAME [MEDIA_MACROS] = '{
    "u_flash.u_page_ram0", "u_flash.u_page_ram1",
    "u_staging.u_out_ram0", "u_staging.u_out_ram1", "u_staging.u_in_ram0", "u_staging.u_in_ram1"
  };
  localparam string PIN_NAME   [MEDIA_PINS] = '{
    "clk", "clk", "wclk", "rclk", "wclk", "rclk", "wclk", "rclk", "wclk", "rclk"
  };
  localparam int    PIN_MACRO  [MEDIA_PINS] = '{0, 1, 2, 2, 3, 3, 4, 4, 5, 5};
  localparam int    PIN_DOMAIN [MEDIA_PINS] = '{CORE, CORE, DRAM, CORE, DRAM, CORE, CORE, DRAM, CORE, DRAM};

  int     media_probes = 0;
  int     macro_probes [MEDIA_MACROS] = '{default: 0};
  longint pin_edges    [MEDIA_PINS]   = '{default: 0};
  longint pin_enabled  [MEDIA_PINS]   = '{default: 0};

  // Written by the run probe at each edge of the domain's own clock. A domain
  // is judged once its reset pin has been high for 3 of its edges, and while
  // scan_en is low.
  bit domain_armed [2] = '{1'b0, 1'b0};

  function automatic void media_edge(int pin, logic enable);
    pin_edges[pin]++;
    if (enable === 1'b1) begin
      pin_enabled[pin]++;
    end else if (domain_armed[PIN_DOMAIN[pin]]) begin
      tb_error($sformatf("%s.u_macro %s edge without its enable (%b)", MACRO_NAME[PIN_MACRO[pin]],
                         PIN_NAME[pin], enable));
    end
  endfunction

  // ==========================================================================
  // Sketch row macros
  // ==========================================================================

  int     sketch_probes = 0;
  longint sketch_read_edges  [SKETCH_RAMS] = '{default: 0};
  longint sketch_reads       [SKETCH_RAMS] = '{default: 0};
  longint sketch_write_edges [SKETCH_RAMS] = '{default: 0};
  longint sketch_writes      [SKETCH_RAMS] = '{default: 0};

endpackage

module khme_gate_page_probe (
  input logic clk,
  input logic ce_in
);

  import khme_ref_pkg::*;
  import khme_gate_probe_pkg::*;

  int pin;

  initial begin
    string place;
    place = $sformatf("%m");
    pin = place_has(place, "u_page_ram0") ? 0 :
          place_has(place, "u_page_ram1") ? 1 : -1;
    media_probes++;
    if (pin >= 0) begin
      macro_probes[PIN_MACRO[pin]]++;
    end
  end

  always @(posedge clk) begin
    if (pin >= 0) begin
      media_edge(pin, ce_in);
    end
  end

endmodule

module khme_gate_staging_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  import khme_ref_pkg::*;
  import khme_gate_probe_pkg::*;

  int macro_index;
  int write_pin;

  initial begin
    string place;
    place = $sformatf("%m");
    macro_index = place_has(place, "u_out_ram0") ? STAGING_OUT0 :
                  place_has(place, "u_out_ram1") ? STAGING_OUT1 :
                  place_has(place, "u_in_ram0")  ? STAGING_IN0  :
                  place_has(place, "u_in_ram1")  ? STAGING_IN1  : -1;
    write_pin = 2 + 2 * macro_index;
    media_probes++;
    if (macro_index >= 0) begin
      macro_probes[PIN_MACRO[write_pin]]++;
    end
  end

  always @(posedge wclk) begin
    if (macro_index >= 0) begin
      media_edge(write_pin, wen_in);
    end
  end

  always @(posedge rclk) begin
    if (macro_index >= 0) begin
      media_edge(write_pin + 1, ren_in);
    end
  end

endmodule

module khme_gate_sketch_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  import khme_ref_pkg::*;
  import khme_gate_probe_pkg::*;

  int ram;

  initial begin
    string place;
    place = $sformatf("%m");
    ram = -1;
    for (int k = 0; k < SKETCH_RAMS; k++) begin
      if (place_has(place, $sformatf("u_row%0d", k / 2)) && place_has(place, $sformatf("u_ram%0d", k % 2))) begin
        ram = k;
      end
    end
    if (ram >= 0) begin
      sketch_probes++;
    end
  end

  always @(posedge rclk) begin
    if (ram >= 0) begin
      sketch_read_edges[ram]++;
      if (ren_in === 1'b1) begin
        sketch_reads[ram]++;
      end
    end
  end

  always @(posedge wclk) begin
    if (ram >= 0) begin
      sketch_write_edges[ram]++;
      if (wen_in === 1'b1) begin
        sketch_writes[ram]++;
      end
    end
  end

endmodule

// The bench prints its verdict and stops in the same step, so the end check
// runs when the bench's last idle window closes (its second window in runs
// that calibrate the epoch). A run that never gets there fails in the final
// block, after the bench's own verdict line.
module khme_gate_run_probe (
  input logic clk_core,
  input logic rst_core_n,
  input int   core_high_edges,
  input logic clk_dram,
  input logic rst_dram_n,
  input int   dram_high_edges,
  input logic scan_en,
  input bit   idle_window,
  input bit   setting_calibrate
);

  import khme_ref_pkg::*;
  import khme_gate_probe_pkg::*;

  bit window_open;
  int windows_closed;
  bit checked;

  initial begin
    window_open = 0;
    windows_closed = 0;
    checked = 0;
  end

  always @(posedge clk_core) begin
    domain_armed[CORE] = rst_core_n === 1'b1 && core_high_edges >= 3 && scan_en === 1'b0;
  end

  always @(posedge clk_dram) begin
    domain_armed[DRAM] = rst_dram_n === 1'b1 && dram_high_edges >= 3 && scan_en === 1'b0;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  always @(posedge clk_core) begin
    if (idle_window) begin
      window_open = 1;
    end else if (window_open) begin
      window_open = 0;
      windows_closed++;
      if (windows_closed == (setting_calibrate ? 2 : 1)) begin
        end_checks();
      end
    end
  end

  function automatic void end_checks();
    checked = 1;
    if (media_probes != MEDIA_MACROS) begin
      tb_error($sformatf("%0d media macro probes bound, expected %0d", media_probes, MEDIA_MACROS));
    end
    for (int m = 0; m < MEDIA_MACROS; m++) begin
      if (macro_probes[m] != 1) begin
        tb_error($sformatf("%s.u_macro bound by %0d probes, expected 1", MACRO_NAME[m], macro_probes[m]));
      end
    end
    for (int p = 0; p < MEDIA_PINS; p++) begin
      tb_note($sformatf("media gate %-22s %-4s %7d edges %7d enabled", MACRO_NAME[PIN_MACRO[p]], PIN_NAME[p],
                        pin_edges[p], pin_enabled[p]));
      if (pin_enabled[p] == 0) begin
        tb_error($sformatf("%s.u_macro %s saw no enabled edge", MACRO_NAME[PIN_MACRO[p]], PIN_NAME[p]));
      end
    end

    // sketch rows, a note only
    if (sketch_probes != SKETCH_RAMS) begin
      tb_note($sformatf("note: %0d sketch row macro probes bound, expected %0d", sketch_probes, SKETCH_RAMS));
    end
    for (int k = 0; k < SKETCH_RAMS; k++) begin
      tb_note($sformatf("note: sketch u_row%0d.u_ram%0d rclk %7d edges %7d with ren_in, wclk %7d edges %7d with wen_in",
                        k / 2, k % 2, sketch_read_edges[k], sketch_reads[k], sketch_write_edges[k], sketch_writes[k]));
    end
  endfunction

  final begin
    if (!checked) begin
      tb_error("media gate probes: the run ended before their end check");
      $display("BENCH FAIL");
    end
  end

endmodule

bind fakeram_256x128 khme_gate_page_probe gate_page_probe (.clk(clk), .ce_in(ce_in));
bind fakeregfile_64x64 khme_gate_staging_probe gate_staging_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk),
                                                                   .wen_in(wen_in));
bind fakeregfile_128x64 khme_gate_sketch_probe gate_sketch_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk),
                                                                  .wen_in(wen_in));
bind khme_tb khme_gate_run_probe gate_run_probe (.clk_core(clk_core), .rst_core_n(rst_core_n),
                                                 .core_high_edges(core_high_edges), .clk_dram(clk_dram),
                                                 .rst_dram_n(rst_dram_n), .dram_high_edges(dram_high_edges),
                                                 .scan_en(scan_en), .idle_window(idle_window),
                                                 .setting_calibrate(setting_calibrate));
