// ============================================================================
// khme_dram_side.sv
// DRAM port for victim reads and hot-line writes
// ============================================================================

module khme_dram_side (
  input  logic         clk,
  input  logic         rst_n,

  output logic         dram_cmd_valid,
  input  logic         dram_cmd_ready,
  output logic         dram_cmd_write,
  output logic [23:0]  dram_cmd_slot,
  output logic         dram_wdata_valid,
  input  logic         dram_wdata_ready,
  output logic [127:0] dram_wdata,
  input  logic         dram_rdata_valid,
  input  logic [127:0] dram_rdata,

  input  logic         side_up,
  output logic         side_idle,
  input  logic         vread_valid,
  output logic         vread_ready,
  input  logic [23:0]  vread_slot,
  input  logic [3:0]   vfill_line,
  output logic         out_wr_en,
  output logic [5:0]   out_wr_addr,
  output logic [127:0] out_wr_data,
  output logic         vfill_done,
  input  logic         hwrite_valid,
  output logic         hwrite_ready,
  input  logic [23:0]  hwrite_slot,
  input  logic [3:0]   hwrite_line,
  output logic         in_rd_en,
  output logic [5:0]   in_rd_addr,
  input  logic [127:0] in_rd_data,
  output logic         hwrite_done
);

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  logic         rdata_valid_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
      rdata_q       <= '0;
    end else begin
      rdata_valid_q <= dram_rdata_valid;
      rdata_q       <= dram_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  // A command once presented stays until taken, whatever the link does, so
  // a core reset never breaks the port protocol.
  logic         cmd_valid_q;
  logic         cmd_write_q;
  logic [23:0]  cmd_slot_q;
  logic [3:0]   cmd_line_q;
  logic         prefer_write_q;
  logic [1:0]   write_count_q;
  logic         cmd_load;
  logic         write_first;
  logic         take_read;
  logic         take_write;
  logic         cmd_taken;

  assign cmd_load     = side_up & !cmd_valid_q;
  assign write_first  = prefer_write_q | !vread_valid;
  assign hwrite_ready = cmd_load & (write_count_q != 2'd2) & write_first;
  assign vread_ready  = cmd_load & !(hwrite_valid & (write_count_q != 2'd2) & write_first);
  assign take_write   = hwrite_valid & hwrite_ready;
  assign take_read    = vread_valid & vread_ready;
  assign cmd_taken    = cmd_valid_q & dram_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q    <= 1'b0;
      cmd_write_q    <= 1'b0;
      cmd_slot_q     <= '0;
      cmd_line_q     <= '0;
      prefer_write_q <= 1'b0;
    end else if (take_write || take_read) begin
      cmd_valid_q    <= 1'b1;
      cmd_write_q    <= take_write;
      cmd_slot_q     <= take_write ? hwrite_slot : vread_slot;
      cmd_line_q     <= hwrite_line;
      prefer_write_q <= take_read;
    end else if (cmd_taken) begin
      cmd_valid_q <= 1'b0;
    end
  end

  assign dram_cmd_valid = cmd_valid_q;
  assign dram_cmd_write = cmd_write_q;
  assign dram_cmd_slot  = cmd_slot_q;

  // ---------------------------------------------------------------------------
  // Read beats into outbound staging
  // ---------------------------------------------------------------------------

  // Beats of reads started before the link dropped are counted off and dropped.
  logic [4:0]   reads_q;
  logic [1:0]   read_beat_q;
  logic         beat_owned;
  logic         read_end;

  assign beat_owned = rdata_valid_q & (reads_q != 5'd0);
  assign read_end   = beat_owned & (read_beat_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_q     <= '0;
      read_beat_q <= '0;
    end else begin
      reads_q <= reads_q + {4'd0, take_read} - {4'd0, read_end};
      if (beat_owned) begin
        read_beat_q <= read_beat_q + 2'd1;
      end
    end
  end

  assign out_wr_en   = beat_owned & side_up;
  assign out_wr_addr = {vfill_line, read_beat_q};
  assign out_wr_data = rdata_q;
  assign vfill_done  = out_wr_en & (read_beat_q == 2'd3);

  // ---------------------------------------------------------------------------
  // Write queue: taken write commands whose beats are owed
  // ---------------------------------------------------------------------------

  logic [3:0]   queue_line0_q;
  logic [3:0]   queue_line1_q;
  logic [1:0]   write_beat_q;
  logic [1:0]   credit_q;
  logic         write_push;
  logic         write_pop;
  logic         beat_read;
  logic [1:0]   count_after_pop;

  assign beat_read       = (write_count_q != 2'd0) & (credit_q != 2'd2);
  assign write_pop       = beat_read & (write_beat_q == 2'd3);
  assign write_push      = cmd_taken & cmd_write_q;
  assign count_after_pop = write_count_q - {1'b0, write_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_q <= '0;
      write_beat_q  <= '0;
      queue_line0_q <= '0;
      queue_line1_q <= '0;
    end else begin
      write_count_q <= count_after_pop + {1'b0, write_push};
      if (beat_read) begin
        write_beat_q <= write_beat_q + 2'd1;
      end
      if (write_pop) begin
        queue_line0_q <= queue_line1_q;
      end
      if (write_push) begin
        if (count_after_pop == 2'd0) begin
          queue_line0_q <= cmd_line_q;
        end else begin
          queue_line1_q <= cmd_line_q;
        end
      end
    end
  end

  assign in_rd_en   = beat_read;
  assign in_rd_addr = {queue_line0_q, write_beat_q};

  // ---------------------------------------------------------------------------
  // Write beats
  // ---------------------------------------------------------------------------

  logic         push_q;
  logic         beat_taken;
  logic [1:0]   taken_beat_q;
  logic         hwrite_done_q;
  logic         hwrite_done_late_q;
  logic         hwrite_done_last_q;
  logic         hwrite_done_out_q;

  // The DRAM controller ignores the port from the first edge after its reset
  // pin falls. The pin may reach the first synchronizer flop up to one period
  // later, and that flop may take one more edge to resolve, so the
  // synchronized reset clears these flops two to four edges after the first
  // ignoring edge. The done of a last beat is therefore held three edges
  // more, so that a beat taken at or after that edge reaches the line
  // pointer no earlier than the reset, and such a write is never reported
  // done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q             <= 1'b0;
      credit_q           <= '0;
      taken_beat_q       <= '0;
      hwrite_done_q      <= 1'b0;
      hwrite_done_late_q <= 1'b0;
      hwrite_done_last_q <= 1'b0;
      hwrite_done_out_q  <= 1'b0;
    end else begin
      push_q             <= beat_read;
      credit_q           <= credit_q + {1'b0, beat_read} - {1'b0, beat_taken};
      hwrite_done_q      <= beat_taken & (taken_beat_q == 2'd3);
      hwrite_done_late_q <= hwrite_done_q;
      hwrite_done_last_q <= hwrite_done_late_q;
      hwrite_done_out_q  <= hwrite_done_last_q;
      if (beat_taken) begin
        taken_beat_q <= taken_beat_q + 2'd1;
      end
    end
  end

  khme_beat_buffer #(
    .WIDTH (128)
  ) u_wdata (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push_q),
    .push_data  (in_rd_data),
    .out_valid  (dram_wdata_valid),
    .out_data   (dram_wdata),
    .out_ready  (dram_wdata_ready),
    .out_accept (beat_taken)
  );

  assign hwrite_done = hwrite_done_out_q;
  assign side_idle   = !cmd_valid_q & (write_count_q == 2'd0) & (credit_q == 2'd0) &
                       (reads_q == 5'd0);

endmodule
