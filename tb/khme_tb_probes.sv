// ============================================================================
// khme_tb_probes.sv
// Probes of internal power pins and the retry place
// ============================================================================

// Bound by module, so that they find the cells in the hierarchy of the RTL
// and in the flattened netlist of the mutant check alike.

module khme_tb_gate_probe (
  input logic ENA
);

  import khme_ref_pkg::*;

  bit move_gate;

  initial begin
    move_gate = place_has($sformatf("%m"), "u_move");
    if (move_gate) begin
      gate_probes++;
    end
  end

  always @(ENA or move_gate) begin
    if (move_gate) begin
      move_gate_enable = ENA;
    end
  end

endmodule

module khme_tb_staging_probe (
  input logic ren_in
);

  import khme_ref_pkg::*;

  int macro_index;

  initial begin
    string place;
    place = $sformatf("%m");
    macro_index = place_has(place, "u_out_ram0") ? STAGING_OUT0 :
                  place_has(place, "u_out_ram1") ? STAGING_OUT1 :
                  place_has(place, "u_in_ram0")  ? STAGING_IN0  :
                  place_has(place, "u_in_ram1")  ? STAGING_IN1  : -1;
    if (macro_index >= 0) begin
      staging_probes++;
    end
  end

  always @(ren_in or macro_index) begin
    if (macro_index >= 0) begin
      staging_read[macro_index] = ren_in;
    end
  end

endmodule

// A retry must never reach the retry place while it is full and not being
// taken in the same cycle, since the place holds one line.
module khme_tb_retry_probe (
  input logic clk,
  input logic rst_n,
  input logic retry_valid,
  input logic retry_full_q,
  input logic take_retry
);

  import khme_ref_pkg::*;

  initial begin
    retry_probes++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && retry_valid === 1'b1) begin
      retry_arrivals++;
      if (retry_full_q === 1'b1) begin
        retry_arrivals_full++;
        if (take_retry !== 1'b1) begin
          tb_error("retry arrived while the retry place was full and not being taken");
        end
      end
    end
  end

endmodule

module khme_tb_wrapper_marker;

  import khme_ref_pkg::*;

  initial begin
    gate_wrappers++;
  end

endmodule

bind ICGx1_ASAP7_75t_R khme_tb_gate_probe gate_probe (.ENA(ENA));
bind fakeregfile_64x64 khme_tb_staging_probe staging_probe (.ren_in(ren_in));
bind khme_clock_gate khme_tb_wrapper_marker wrapper_marker ();
bind khme_filter khme_tb_retry_probe retry_probe (.clk(clk), .rst_n(rst_n), .retry_valid(retry_valid),
                                                  .retry_full_q(retry_full_q), .take_retry(take_retry));
