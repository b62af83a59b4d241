// ============================================================================
// khme_staging_dram.sv
// DRAM side of the staging buffers and link
// ============================================================================

module khme_staging_dram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         link_req,
  input  logic [4:0]   out_cmd_gray,
  input  logic [4:0]   in_fill_gray,
  output logic         side_alive,
  output logic         side_ack,
  output logic [4:0]   out_fill_gray,
  output logic [4:0]   in_done_gray,
  output logic [3:0]   vread_index,
  output logic [3:0]   hwrite_index,

  output logic         side_up,
  input  logic         side_idle,
  output logic         vread_valid,
  input  logic         vread_ready,
  output logic [3:0]   vfill_line,
  input  logic         vfill_done,
  output logic         hwrite_valid,
  input  logic         hwrite_ready,
  output logic [3:0]   hwrite_line,
  input  logic         hwrite_done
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
  // Synchronizers from the core side
  // ---------------------------------------------------------------------------

  logic         req_sync;
  logic [4:0]   out_cmd_sync;
  logic [4:0]   in_fill_sync;
  logic [4:0]   out_cmd_late_q;
  logic [4:0]   in_fill_late_q;
  logic [4:0]   out_cmd_seen;
  logic [4:0]   in_fill_seen;

  khme_sync #(
    .WIDTH (1)
  ) u_sync_link (
    .clk (clk),
    .d   (link_req),
    .q   (req_sync)
  );

  khme_sync #(
    .WIDTH (5)
  ) u_sync_out_cmd (
    .clk (clk),
    .d   (out_cmd_gray),
    .q   (out_cmd_sync)
  );

  khme_sync #(
    .WIDTH (5)
  ) u_sync_in_fill (
    .clk (clk),
    .d   (in_fill_gray),
    .q   (in_fill_sync)
  );

  // A core reset clears the pointers and the request at one edge. The
  // pointers take one stage more than the request, so a jump of a pointer is
  // never seen before the request has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cmd_late_q <= '0;
      in_fill_late_q <= '0;
    end else begin
      out_cmd_late_q <= out_cmd_sync;
      in_fill_late_q <= in_fill_sync;
    end
  end

  assign out_cmd_seen = binary_of(out_cmd_late_q);
  assign in_fill_seen = binary_of(in_fill_late_q);

  // ---------------------------------------------------------------------------
  // Link handshake
  // ---------------------------------------------------------------------------

  // After its own reset this side stays out of the link (alive low) until it
  // has seen the core request low, so a short DRAM reset is never missed by
  // the core. When the request falls, the port finishes what it owes before
  // the acknowledge drops.
  localparam logic [1:0] SIDE_DEAD  = 2'd0;
  localparam logic [1:0] SIDE_IDLE  = 2'd1;
  localparam logic [1:0] SIDE_UP    = 2'd2;
  localparam logic [1:0] SIDE_DRAIN = 2'd3;

  logic [1:0]   side_state_q;
  logic         alive_q;
  logic         ack_q;
  logic         up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_state_q <= SIDE_DEAD;
      alive_q      <= 1'b0;
      ack_q        <= 1'b0;
      up_q         <= 1'b0;
    end else begin
      case (side_state_q)
        SIDE_DEAD: begin
          if (!req_sync) begin
            side_state_q <= SIDE_IDLE;
            alive_q      <= 1'b1;
          end
        end
        SIDE_IDLE: begin
          if (req_sync) begin
            side_state_q <= SIDE_UP;
            ack_q        <= 1'b1;
            up_q         <= 1'b1;
          end
        end
        SIDE_UP: begin
          if (!req_sync) begin
            side_state_q <= SIDE_DRAIN;
            up_q         <= 1'b0;
          end
        end
        default: begin
          if (side_idle) begin
            side_state_q <= SIDE_IDLE;
            ack_q        <= 1'b0;
          end
        end
      endcase
    end
  end

  assign side_alive = alive_q;
  assign side_ack   = ack_q;
  assign side_up    = up_q;

  // ---------------------------------------------------------------------------
  // Line pointers
  // ---------------------------------------------------------------------------

  logic [4:0]   out_read_q;
  logic [4:0]   out_fill_q;
  logic [4:0]   in_write_q;
  logic [4:0]   in_done_q;
  logic [4:0]   out_fill_gray_q;
  logic [4:0]   in_done_gray_q;
  logic [4:0]   out_fill_next;
  logic [4:0]   in_done_next;
  logic         link_live;

  assign link_live     = up_q & req_sync;
  assign vread_valid   = link_live & (out_read_q != out_cmd_seen);
  assign hwrite_valid  = link_live & (in_write_q != in_fill_seen);
  assign out_fill_next = up_q ? out_fill_q + {4'd0, vfill_done} : 5'd0;
  assign in_done_next  = up_q ? in_done_q + {4'd0, hwrite_done} : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read_q      <= '0;
      out_fill_q      <= '0;
      in_write_q      <= '0;
      in_done_q       <= '0;
      out_fill_gray_q <= '0;
      in_done_gray_q  <= '0;
    end else begin
      out_fill_q      <= out_fill_next;
      in_done_q       <= in_done_next;
      out_fill_gray_q <= gray_of(out_fill_next);
      in_done_gray_q  <= gray_of(in_done_next);
      if (!up_q) begin
        out_read_q <= '0;
        in_write_q <= '0;
      end else begin
        out_read_q <= out_read_q + {4'd0, vread_valid & vread_ready};
        in_write_q <= in_write_q + {4'd0, hwrite_valid & hwrite_ready};
      end
    end
  end

  assign vread_index   = out_read_q[3:0];
  assign hwrite_index  = in_write_q[3:0];
  assign hwrite_line   = in_write_q[3:0];
  assign vfill_line    = out_fill_q[3:0];
  assign out_fill_gray = out_fill_gray_q;
  assign in_done_gray  = in_done_gray_q;

endmodule
