// ============================================================================
// khme_estimate.sv
// Sketch minimum, threshold compare and epoch counter
// ============================================================================

module khme_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic [39:0] acc_line,
  input  logic        acc_flash,
  input  logic        count_enable,
  input  logic [7:0]  threshold,
  input  logic [31:0] epoch_len,
  input  logic [31:0] row_count,
  input  logic [3:0]  row_sweep_due,
  output logic [2:0]  epoch_q,
  output logic        cand_valid,
  output logic [39:0] cand_line,
  output logic [7:0]  cand_estimate,
  output logic        cand_hot,
  output logic        cand_flash,
  output logic        sketch_stall,
  output logic        event_stall
);

  // ==========================================================================
  // Epoch counter
  // ==========================================================================

  logic [31:0] epoch_cycle_q;
  logic [31:0] epoch_last;
  logic        boundary;
  logic        sweep_due;
  logic        stall_q;

  // Lengths below 1024 act as 1024.
  assign epoch_last = (epoch_len[31:10] == 22'd0) ? 32'd1023 : (epoch_len - 32'd1);
  assign boundary   = epoch_cycle_q >= epoch_last;
  assign sweep_due  = |row_sweep_due;

  // The advance waits while a macro's sweep is six epochs behind, because
  // one more epoch would let a stamp wrap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_cycle_q <= '0;
      epoch_q       <= '0;
      stall_q       <= 1'b0;
    end else begin
      stall_q <= boundary & sweep_due;
      if (!boundary) begin
        epoch_cycle_q <= epoch_cycle_q + 32'd1;
      end else if (!sweep_due) begin
        epoch_cycle_q <= '0;
        epoch_q       <= epoch_q + 3'd1;
      end
    end
  end

  assign sketch_stall = stall_q;
  assign event_stall  = stall_q;

  // ==========================================================================
  // Access pipeline, edges 1 to 3
  // ==========================================================================

  logic [3:1]       stage_valid_q;
  logic [3:1]       stage_flash_q;
  logic [3:1][39:0] stage_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[2:1], acc_valid & count_enable};
    end
  end

  always_ff @(posedge clk) begin
    stage_line_q  <= {stage_line_q[2:1], acc_line};
    stage_flash_q <= {stage_flash_q[2:1], acc_flash};
  end

  // ==========================================================================
  // Cycle 4: minimum and threshold
  // ==========================================================================

  logic [3:0][7:0] count;
  logic [7:0]      threshold_eff;
  logic [3:0]      above;
  logic [3:0]      is_min;
  logic [7:0]      minimum;

  assign count         = row_count;
  assign threshold_eff = (threshold == 8'd0) ? 8'd1 : threshold;

  // Pairwise compares in parallel; ties go to the lower row.
  always_comb begin
    minimum = 8'd0;
    for (int r = 0; r < 4; r++) begin
      above[r]  = count[r] >= threshold_eff;
      is_min[r] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (s < r) begin
          is_min[r] = is_min[r] & (count[r] < count[s]);
        end else if (s > r) begin
          is_min[r] = is_min[r] & (count[r] <= count[s]);
        end
      end
      minimum = minimum | (count[r] & {8{is_min[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= stage_valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    cand_line     <= stage_line_q[3];
    cand_flash    <= stage_flash_q[3];
    cand_estimate <= minimum;
    cand_hot      <= &above;
  end

endmodule
