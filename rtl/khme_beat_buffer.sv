// ============================================================================
// khme_beat_buffer.sv
// Two-entry output buffer for a media data port
// ============================================================================

module khme_beat_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_accept
);

  logic             head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             pop;

  // The producer reads its macro only with a free place here, so a push never
  // meets a full buffer. The port ready reaches only these enables.
  assign pop = head_valid_q & out_ready;

  // ---------------------------------------------------------------------------
  // Head (port register)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q  <= '0;
    end else if (!head_valid_q || pop) begin
      if (skid_valid_q) begin
        head_valid_q <= 1'b1;
        head_data_q  <= skid_data_q;
      end else begin
        head_valid_q <= push;
        if (push) begin
          head_data_q <= push_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (pop) begin
        skid_valid_q <= push;
      end
    end else begin
      skid_valid_q <= push & head_valid_q & !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q <= push_data;
    end
  end

  assign out_valid  = head_valid_q;
  assign out_data   = head_data_q;
  assign out_accept = pop;

endmodule
