// ============================================================================
// khme_sketch_row.sv
// Count-min sketch row with one-cycle counter loop
// ============================================================================

module khme_sketch_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        count_enable,
  input  logic [10:0] index,
  input  logic [2:0]  epoch,
  output logic [7:0]  count_q,
  output logic        sweep_due
);

  // ==========================================================================
  // Update request and clock gate
  // ==========================================================================

  logic update_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= acc_valid & count_enable;
    end
  end

  logic [1:0] write_q;
  logic [1:0] sweep_run;
  logic       gate_enable;
  logic       gclk;

  assign gate_enable = update_q | (|write_q) | (|sweep_run);

  khme_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Word state: epoch stamp and valid bit per word
  // ==========================================================================

  logic [1:0][127:0][2:0] stamp_q;
  logic [1:0][127:0]      valid_q;

  // ==========================================================================
  // Sweep pointer and pass bookkeeping
  // ==========================================================================

  // A pass visits the 128 words of a macro in pointer order, one per idle
  // read cycle. When a pass that began in epoch P ends, every valid word of
  // the macro carries a stamp of P or later, so bound_q holds P.
  logic [1:0][6:0] pointer_q;
  logic [1:0][2:0] pass_start_q;
  logic [1:0][2:0] bound_q;

  logic [1:0]      update_hit;
  logic [1:0]      step;
  logic [1:0]      restart;
  logic [1:0][2:0] pass_age;
  logic [1:0][2:0] bound_age;
  logic [1:0]      due;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      update_hit[m] = update_q & (index[10] == 1'(m));
      sweep_run[m]  = bound_q[m] != epoch;
      step[m]       = sweep_run[m] & ~update_hit[m];
      pass_age[m]   = epoch - pass_start_q[m];
      bound_age[m]  = epoch - bound_q[m];
      due[m]        = bound_age[m][2:1] == 2'b11;
      restart[m]    = (pointer_q[m] != 7'd0) & due[m] & (pass_age[m] != 3'd0);
    end
  end

  // A macro six epochs behind restarts a pass begun in an earlier epoch, so
  // that the pass which ends the stall leaves it fully current and the
  // stall does not come back at the next boundary.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pointer_q    <= '0;
      pass_start_q <= '0;
      bound_q      <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (restart[m]) begin
          pointer_q[m] <= 7'd0;
        end else if (step[m]) begin
          pointer_q[m] <= pointer_q[m] + 7'd1;
          if (pointer_q[m] == 7'd0) begin
            pass_start_q[m] <= epoch;
          end
          if (pointer_q[m] == 7'd127) begin
            bound_q[m] <= pass_start_q[m];
          end
        end
      end
    end
  end

  assign sweep_due = |due;

  // ==========================================================================
  // Cycle 2: stamp lookup, forward check, read
  // ==========================================================================

  // Both candidates of a macro, the update's word and the sweep pointer's
  // word, are looked up side by side, and index bit 10 picks one at the
  // cycle 2 registers. The late index then drives only that last select.
  logic [127:0]    word_hit;
  logic [7:0][2:0] epoch_minus;
  logic [1:0][6:0] read_addr_q;

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      word_hit[w] = index[9:3] == 7'(w);
    end
    for (int l = 0; l < 8; l++) begin
      epoch_minus[l] = epoch - 3'(l);
    end
  end

  logic [1:0][2:0] index_stamp;
  logic [1:0]      index_valid;
  logic [1:0][2:0] pointer_stamp;
  logic [1:0]      pointer_valid;

  // update word, one-hot select shared with the stamp write
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      index_stamp[m] = 3'd0;
      index_valid[m] = 1'b0;
      for (int w = 0; w < 128; w++) begin
        index_stamp[m] = index_stamp[m] | (stamp_q[m][w] & {3{word_hit[w]}});
        index_valid[m] = index_valid[m] | (valid_q[m][w] & word_hit[w]);
      end
      pointer_stamp[m] = stamp_q[m][pointer_q[m]];
      pointer_valid[m] = valid_q[m][pointer_q[m]];
    end
  end

  // Lag bit l is set when the stamp equals epoch minus l. An invalid word
  // reads as zero and takes no halving.
  logic [1:0][7:0] index_lag;
  logic [1:0][7:0] pointer_lag;
  logic [1:0]      index_current;
  logic [1:0]      pointer_current;
  logic [1:0]      index_forward;
  logic [1:0]      pointer_forward;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 8; l++) begin
        index_lag[m][l]   = index_valid[m] ? (index_stamp[m] == epoch_minus[l]) : (l == 0);
        pointer_lag[m][l] = pointer_valid[m] ? (pointer_stamp[m] == epoch_minus[l]) : (l == 0);
      end
      index_current[m]   = index_valid[m] & (index_stamp[m] == epoch);
      pointer_current[m] = pointer_valid[m] & (pointer_stamp[m] == epoch);
      index_forward[m]   = write_q[m] & (read_addr_q[m] == index[9:3]);
      pointer_forward[m] = write_q[m] & (read_addr_q[m] == pointer_q[m]);
    end
  end

  logic [1:0][6:0] lookup_addr;
  logic [1:0]      pointer_stale;
  logic [1:0]      read_en;
  logic [1:0]      write_en;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lookup_addr[m]   = update_hit[m] ? index[9:3] : pointer_q[m];
      pointer_stale[m] = pointer_valid[m] & ~pointer_current[m];
      read_en[m]       = update_hit[m] | sweep_run[m];
      write_en[m]      = update_hit[m] | (sweep_run[m] & pointer_stale[m]);
    end
  end

  // Stamps change at the read edge, so a lookup in the next cycle already
  // sees the stamp of the word being written. A sweep step also stamps a
  // current word (no change) or an invalid one (unused), which keeps the
  // stamp lookup off the enable path.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 128; w++) begin
          if (update_hit[m] && word_hit[w]) begin
            valid_q[m][w] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 128; w++) begin
        if ((update_hit[m] && word_hit[w]) || (step[m] && (pointer_q[m] == 7'(w)))) begin
          stamp_q[m][w] <= epoch;
        end
      end
    end
  end

  // ==========================================================================
  // Cycle 2 to 3 pipeline registers, decoded for a shallow cycle 3
  // ==========================================================================

  logic [1:0]      use_read_q;
  logic [1:0]      use_forward_q;
  logic [1:0][7:0] lag_q;
  logic [1:0][7:0] increment_q;
  logic [1:0][7:0] mask_q;
  logic [7:0]      counter_mask;

  assign counter_mask = 8'd1 << index[2:0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_en;
    end
  end

  // An invalid or aged word reads as zero or halved and is written whole,
  // else only the byte of the counter.
  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      read_addr_q[m] <= lookup_addr[m];
      if (update_hit[m]) begin
        use_read_q[m]    <= index_valid[m] & ~index_forward[m];
        use_forward_q[m] <= index_forward[m];
        mask_q[m]        <= index_current[m] ? counter_mask : 8'hff;
        lag_q[m]         <= index_lag[m];
        increment_q[m]   <= counter_mask;
      end else begin
        use_read_q[m]    <= pointer_valid[m] & ~pointer_forward[m];
        use_forward_q[m] <= pointer_forward[m];
        mask_q[m]        <= pointer_current[m] ? counter_mask : 8'hff;
        lag_q[m]         <= pointer_lag[m];
        increment_q[m]   <= 8'd0;
      end
    end
  end

  // The counter sent to the estimate has its own byte selects and lag copy,
  // so its path does not wait on the fan-out of the whole-word controls.
  logic [1:0][7:0] count_read_q;
  logic [1:0][7:0] count_forward_q;
  logic [7:0]      count_lag_q;
  logic            count_update_q;

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      if (update_hit[m]) begin
        count_read_q[m]    <= counter_mask & {8{index_valid[m] & ~index_forward[m]}};
        count_forward_q[m] <= counter_mask & {8{index_forward[m]}};
      end else begin
        count_read_q[m]    <= 8'd0;
        count_forward_q[m] <= 8'd0;
      end
    end
    count_lag_q    <= index[10] ? index_lag[1] : index_lag[0];
    count_update_q <= update_q;
  end

  // ==========================================================================
  // Cycle 3: forward, halve, increment, write
  // ==========================================================================

  logic [1:0][63:0] read_data;
  logic [1:0][63:0] forward_q;
  logic [1:0][63:0] source;
  logic [1:0][63:0] new_word;
  logic [1:0][63:0] write_mask;
  logic [1:0][7:0][7:0] halved;
  logic [1:0][7:0][7:0] incremented;
  logic [7:0]       count_source;
  logic [7:0]       count_halved;
  logic [7:0]       count_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      source[m] = (read_data[m] & {64{use_read_q[m]}}) | (forward_q[m] & {64{use_forward_q[m]}});
      for (int c = 0; c < 8; c++) begin
        halved[m][c] = 8'd0;
        for (int l = 0; l < 8; l++) begin
          halved[m][c] = halved[m][c] | ((source[m][c * 8 +: 8] >> l) & {8{lag_q[m][l]}});
        end
        incremented[m][c] = (halved[m][c] == 8'hff) ? 8'hff : (halved[m][c] + 8'd1);
        new_word[m][c * 8 +: 8]   = increment_q[m][c] ? incremented[m][c] : halved[m][c];
        write_mask[m][c * 8 +: 8] = {8{mask_q[m][c]}};
      end
    end
  end

  always_comb begin
    count_source = 8'd0;
    for (int m = 0; m < 2; m++) begin
      for (int c = 0; c < 8; c++) begin
        count_source = count_source
                     | (read_data[m][c * 8 +: 8] & {8{count_read_q[m][c]}})
                     | (forward_q[m][c * 8 +: 8] & {8{count_forward_q[m][c]}});
      end
    end
    count_halved = 8'd0;
    for (int l = 0; l < 8; l++) begin
      count_halved = count_halved | ((count_source >> l) & {8{count_lag_q[l]}});
    end
    if (!count_update_q) begin
      count_next = 8'd0;
    end else if (count_halved == 8'hff) begin
      count_next = 8'hff;
    end else begin
      count_next = count_halved + 8'd1;
    end
  end

  // The forward register takes every computed word and is used only when the
  // macro writes the same word at the read edge. That covers update after
  // sweep and sweep after update too, so the sweep skips no word.
  always_ff @(posedge gclk) begin
    forward_q <= new_word;
    count_q   <= count_next;
  end

  // ==========================================================================
  // Macros, index bit 10 selects
  // ==========================================================================

  khme_sketch_ram u_ram0 (
    .rclk  (gclk),
    .ren   (read_en[0]),
    .raddr (lookup_addr[0]),
    .rdata (read_data[0]),
    .wclk  (gclk),
    .wen   (write_q[0]),
    .waddr (read_addr_q[0]),
    .wdata (new_word[0]),
    .wmask (write_mask[0])
  );

  khme_sketch_ram u_ram1 (
    .rclk  (gclk),
    .ren   (read_en[1]),
    .raddr (lookup_addr[1]),
    .rdata (read_data[1]),
    .wclk  (gclk),
    .wen   (write_q[1]),
    .waddr (read_addr_q[1]),
    .wdata (new_word[1]),
    .wmask (write_mask[1])
  );

endmodule
