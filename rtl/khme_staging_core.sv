// ============================================================================
// khme_staging_core.sv
// Core side of the staging buffers and link
// ============================================================================

module khme_staging_core (
  input  logic         clk,
  input  logic         rst_n,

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
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [39:0]  fetch_line,
  output logic [4:0]   fetch_tag,
  output logic [3:0]   fill_line,
  output logic [4:0]   fill_tag,
  input  logic         fill_done,

  output logic         link_req,
  output logic [4:0]   out_cmd_gray,
  output logic [4:0]   in_fill_gray,
  input  logic [3:0]   vread_index,
  output logic [23:0]  vread_slot,
  input  logic [3:0]   hwrite_index,
  output logic [23:0]  hwrite_slot,

  input  logic         side_alive,
  input  logic         side_ack,
  input  logic [4:0]   out_fill_gray,
  input  logic [4:0]   in_done_gray
);

  function automatic logic [4:0] gray_of(input logic [4:0] value);
    gray_of = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    binary_of = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Synchronizers from the DRAM side
  // ---------------------------------------------------------------------------

  logic         alive_sync;
  logic         ack_sync;
  logic [4:0]   out_fill_sync;
  logic [4:0]   in_done_sync;
  logic [4:0]   out_fill_late_q;
  logic [4:0]   in_done_late_q;
  logic [4:0]   out_fill_seen;
  logic [4:0]   in_done_seen;

  khme_sync #(
    .WIDTH (2)
  ) u_sync_link (
    .clk (clk),
    .d   ({side_alive, side_ack}),
    .q   ({alive_sync, ack_sync})
  );

  khme_sync #(
    .WIDTH (5)
  ) u_sync_out_fill (
    .clk (clk),
    .d   (out_fill_gray),
    .q   (out_fill_sync)
  );

  khme_sync #(
    .WIDTH (5)
  ) u_sync_in_done (
    .clk (clk),
    .d   (in_done_gray),
    .q   (in_done_sync)
  );

  // A DRAM reset clears the pointers and the link flags at one edge. The
  // pointers take one stage more than the flags, so a jump of a pointer is
  // never seen before the link has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_fill_late_q <= '0;
      in_done_late_q  <= '0;
    end else begin
      out_fill_late_q <= out_fill_sync;
      in_done_late_q  <= in_done_sync;
    end
  end

  assign out_fill_seen = binary_of(out_fill_late_q);
  assign in_done_seen  = binary_of(in_done_late_q);

  // ---------------------------------------------------------------------------
  // Link handshake
  // ---------------------------------------------------------------------------

  // The request rises only while the DRAM side is out of reset and shows
  // its acknowledge low, and falls when the DRAM side goes away or dies while
  // being asked. After each fall the request stays low for QUIET_CYCLES
  // (14.2 ns), longer than a round trip through both synchronizers (about
  // 8 ns), so any answer to an earlier request has arrived before the
  // acknowledge is trusted again, and the DRAM side surely sees the low.
  localparam logic [1:0] LINK_WAIT    = 2'd0;
  localparam logic [1:0] LINK_REQ     = 2'd1;
  localparam logic [1:0] LINK_UP      = 2'd2;
  localparam logic [4:0] QUIET_CYCLES = 5'd16;

  logic [1:0]   link_state_q;
  logic         link_req_q;
  logic         link_up_q;
  logic [4:0]   quiet_q;
  logic         flush_q;
  logic         link_live;
  logic         link_drop;
  logic         link_start;

  assign link_live  = link_up_q & alive_sync & ack_sync;
  assign link_drop  = link_up_q & !(alive_sync & ack_sync);
  assign link_start = (link_state_q == LINK_REQ) & alive_sync & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state_q <= LINK_WAIT;
      link_req_q   <= 1'b0;
      link_up_q    <= 1'b0;
      quiet_q      <= QUIET_CYCLES;
      flush_q      <= 1'b0;
    end else begin
      flush_q <= link_drop;
      case (link_state_q)
        LINK_REQ: begin
          if (!alive_sync) begin
            link_state_q <= LINK_WAIT;
            link_req_q   <= 1'b0;
            quiet_q      <= QUIET_CYCLES;
          end else if (ack_sync) begin
            link_state_q <= LINK_UP;
            link_up_q    <= 1'b1;
          end
        end
        LINK_UP: begin
          if (link_drop) begin
            link_state_q <= LINK_WAIT;
            link_req_q   <= 1'b0;
            link_up_q    <= 1'b0;
            quiet_q      <= QUIET_CYCLES;
          end
        end
        default: begin
          if (quiet_q != 5'd0) begin
            quiet_q <= quiet_q - 5'd1;
          end else if (alive_sync && !ack_sync) begin
            link_state_q <= LINK_REQ;
            link_req_q   <= 1'b1;
          end
        end
      endcase
    end
  end

  assign link_req      = link_req_q;
  assign media_dram_up = link_up_q;
  assign media_flush   = flush_q;

  // ---------------------------------------------------------------------------
  // Outbound lines: allocate, copy, take
  // ---------------------------------------------------------------------------

  logic [23:0]  out_slot_q [16];
  logic [4:0]   out_entry_q [16];
  logic         out_buf_q [16];
  logic [5:0]   out_index_q [16];
  logic [4:0]   out_cmd_q;
  logic [4:0]   out_copy_q;
  logic [4:0]   out_take_q;
  logic [4:0]   out_free_q;
  logic [4:0]   out_cmd_gray_q;
  logic         vdone_valid_q;
  logic [4:0]   vdone_entry_q;
  logic         vcopy_take;
  logic         copy_take;
  logic         copy_finish;
  logic [4:0]   out_cmd_next;

  assign vcopy_ready  = link_live & (out_free_q != 5'd0);
  assign vcopy_take   = vcopy_valid & vcopy_ready;
  assign copy_valid   = link_live & (out_copy_q != out_fill_seen);
  assign copy_take    = copy_valid & copy_ready;
  assign copy_finish  = link_live & copy_done;
  assign out_cmd_next = link_live ? out_cmd_q + {4'd0, vcopy_take} : 5'd0;

  always_ff @(posedge clk) begin
    if (vcopy_take) begin
      out_slot_q[out_cmd_q[3:0]]  <= vcopy_slot;
      out_entry_q[out_cmd_q[3:0]] <= vcopy_entry;
      out_buf_q[out_cmd_q[3:0]]   <= vcopy_buf;
      out_index_q[out_cmd_q[3:0]] <= vcopy_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cmd_q      <= '0;
      out_copy_q     <= '0;
      out_take_q     <= '0;
      out_free_q     <= '0;
      out_cmd_gray_q <= '0;
      vdone_valid_q  <= 1'b0;
      vdone_entry_q  <= '0;
    end else begin
      out_cmd_q      <= out_cmd_next;
      out_cmd_gray_q <= gray_of(out_cmd_next);
      vdone_valid_q  <= copy_finish;
      if (copy_finish) begin
        vdone_entry_q <= out_entry_q[out_take_q[3:0]];
      end
      if (!link_live) begin
        out_copy_q <= '0;
        out_take_q <= '0;
        out_free_q <= link_start ? 5'd16 : 5'd0;
      end else begin
        out_copy_q <= out_copy_q + {4'd0, copy_take};
        out_take_q <= out_take_q + {4'd0, copy_finish};
        out_free_q <= out_free_q - {4'd0, vcopy_take} + {4'd0, copy_finish};
      end
    end
  end

  assign copy_line      = out_copy_q[3:0];
  assign copy_buf       = out_buf_q[out_copy_q[3:0]];
  assign copy_index     = out_index_q[out_copy_q[3:0]];
  assign vdone_valid    = vdone_valid_q;
  assign vdone_entry    = vdone_entry_q;
  assign media_out_free = out_free_q;
  assign out_cmd_gray   = out_cmd_gray_q;

  // The DRAM side reads a slot only after the pointer that covers it has
  // crossed, and the line is not reallocated before its copy is taken.
  assign vread_slot = out_slot_q[vread_index];

  // ---------------------------------------------------------------------------
  // Inbound lines: allocate, fill, done
  // ---------------------------------------------------------------------------

  logic [23:0]  in_slot_q [16];
  logic [4:0]   in_entry_q [16];
  logic [4:0]   in_alloc_q;
  logic [4:0]   in_fill_q;
  logic [4:0]   in_hdone_q;
  logic [4:0]   in_free_q;
  logic [4:0]   in_fill_gray_q;
  logic         hdone_valid_q;
  logic [4:0]   hdone_entry_q;
  logic         hfetch_take;
  logic         hot_done;
  logic [4:0]   in_fill_next;

  assign hfetch_ready = link_live & (in_free_q != 5'd0) & fetch_ready;
  assign hfetch_take  = hfetch_valid & hfetch_ready;
  assign fetch_valid  = hfetch_valid & link_live & (in_free_q != 5'd0);
  assign fetch_line   = hfetch_line;
  assign fetch_tag    = hfetch_entry;
  assign hot_done     = link_live & (in_hdone_q != in_done_seen);
  assign in_fill_next = link_live ? in_fill_q + {4'd0, fill_done} : 5'd0;

  always_ff @(posedge clk) begin
    if (hfetch_take) begin
      in_slot_q[in_alloc_q[3:0]]  <= hfetch_slot;
      in_entry_q[in_alloc_q[3:0]] <= hfetch_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_alloc_q     <= '0;
      in_fill_q      <= '0;
      in_hdone_q     <= '0;
      in_free_q      <= '0;
      in_fill_gray_q <= '0;
      hdone_valid_q  <= 1'b0;
      hdone_entry_q  <= '0;
    end else begin
      in_fill_q      <= in_fill_next;
      in_fill_gray_q <= gray_of(in_fill_next);
      hdone_valid_q  <= hot_done;
      if (hot_done) begin
        hdone_entry_q <= in_entry_q[in_hdone_q[3:0]];
      end
      if (!link_live) begin
        in_alloc_q <= '0;
        in_hdone_q <= '0;
        in_free_q  <= link_start ? 5'd16 : 5'd0;
      end else begin
        in_alloc_q <= in_alloc_q + {4'd0, hfetch_take};
        in_hdone_q <= in_hdone_q + {4'd0, hot_done};
        in_free_q  <= in_free_q - {4'd0, hfetch_take} + {4'd0, hot_done};
      end
    end
  end

  assign fill_line     = in_fill_q[3:0];
  assign fill_tag      = in_entry_q[in_fill_q[3:0]];
  assign hdone_valid   = hdone_valid_q;
  assign hdone_entry   = hdone_entry_q;
  assign media_in_free = in_free_q;
  assign in_fill_gray  = in_fill_gray_q;
  assign hwrite_slot   = in_slot_q[hwrite_index];

endmodule
