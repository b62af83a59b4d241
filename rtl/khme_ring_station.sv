// ============================================================================
// khme_ring_station.sv
// Register ring station with forwarding and core handshake
// ============================================================================

module khme_ring_station #(
  parameter logic [5:0] STATION_ID = 6'h01
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_last,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_last,

  output logic        ring_req,
  output logic        ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [7:0]  ring_req_data,
  input  logic        core_ack,
  input  logic [7:0]  core_rd_data
);

  localparam logic [15:0] ERROR_BASE = 16'h0060;

  // ---------------------------------------------------------------------------
  // Crossings from the core
  // ---------------------------------------------------------------------------

  logic core_up;
  logic ack_sync;

  khme_sync #(.WIDTH(1)) u_core_up_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  khme_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Input buffer, two bytes
  // ---------------------------------------------------------------------------

  // Two entries let the ready come from a flop and still take one byte per
  // cycle.
  logic [1:0] in_count_q;
  logic [8:0] in_byte_q [2];
  logic       in_ready_q;
  logic       in_push;
  logic       in_pop;
  logic [1:0] in_count_next;
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_last;

  assign in_push       = ring_in_valid & in_ready_q;
  assign in_count_next = in_count_q + {1'b0, in_push} - {1'b0, in_pop};
  assign head_valid    = (in_count_q != 2'd0);
  assign head_data     = in_byte_q[0][7:0];
  assign head_last     = in_byte_q[0][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count_q   <= 2'd0;
      in_ready_q   <= 1'b0;
      in_byte_q[0] <= '0;
      in_byte_q[1] <= '0;
    end else begin
      in_count_q <= in_count_next;
      in_ready_q <= (in_count_next != 2'd2);
      if (in_pop) begin
        in_byte_q[0] <= in_byte_q[1];
      end
      if (in_push) begin
        if (in_count_q == 2'd0 || (in_count_q == 2'd1 && in_pop)) begin
          in_byte_q[0] <= {ring_in_last, ring_in_data};
        end else begin
          in_byte_q[1] <= {ring_in_last, ring_in_data};
        end
      end
    end
  end

  assign ring_in_ready = in_ready_q;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       out_last_q;
  logic       out_free;
  logic       out_load;
  logic [7:0] out_data;
  logic       out_last;

  assign out_free = !out_valid_q | ring_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      out_last_q  <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= out_load;
      if (out_load) begin
        out_data_q <= out_data;
        out_last_q <= out_last;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;
  assign ring_out_last  = out_last_q;

  // ---------------------------------------------------------------------------
  // Packet engine
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RECEIVE = 3'd0,
    PASS    = 3'd1,
    EXECUTE = 3'd2,
    REPLY   = 3'd3,
    FLUSH   = 3'd4
  } state_t;

  state_t     state_q;
  logic [1:0] pos_q;
  logic       mine_q;
  logic [8:0] hold_q [4];
  logic [1:0] send_pos_q;
  logic [1:0] send_end_q;
  logic       pass_after_q;
  logic       req_q;

  logic       mine_now;
  logic       take_byte;
  logic       early_last;
  logic       missing_last;
  logic       ring_error;
  logic       local_access;
  logic       request_write;
  logic [15:0] request_addr;
  logic       sending;
  logic       send_done;

  logic [31:0] error_count_q;
  logic [23:0] error_snap_q;
  logic [7:0]  local_rd;
  logic        local_clear;

  assign request_write = hold_q[0][6];
  assign request_addr  = {hold_q[1][7:0], hold_q[2][7:0]};
  assign local_access  = (request_addr[15:2] == ERROR_BASE[15:2]);

  // A request for this station: op 0 or 1 with a matching station field.
  assign mine_now = (pos_q == 2'd0) ? (!head_data[7] & (head_data[5:0] == STATION_ID)) : mine_q;

  // Bytes of a held request are popped without room at the output; others
  // pass through the output register.
  assign take_byte = head_valid
                   & (((state_q == RECEIVE) & (mine_now | out_free))
                   | ((state_q == PASS) & out_free));

  assign early_last   = head_last & (pos_q != 2'd3);
  assign missing_last = !head_last & (pos_q == 2'd3);
  assign ring_error   = (state_q == RECEIVE) & take_byte & (early_last | missing_last);

  assign sending   = (state_q == FLUSH) & out_free;
  assign send_done = sending & (send_pos_q == send_end_q);

  assign in_pop   = take_byte;
  assign out_load = (take_byte & !((state_q == RECEIVE) & mine_now)) | sending;
  assign out_data = sending ? hold_q[send_pos_q][7:0] : head_data;
  assign out_last = sending ? hold_q[send_pos_q][8] : head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= RECEIVE;
      pos_q        <= 2'd0;
      mine_q       <= 1'b0;
      send_pos_q   <= 2'd0;
      send_end_q   <= 2'd0;
      pass_after_q <= 1'b0;
      req_q        <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        hold_q[i] <= '0;
      end
    end else begin
      case (state_q)
        RECEIVE: begin
          if (take_byte) begin
            mine_q <= mine_now;
            if (mine_now) begin
              hold_q[pos_q] <= {head_last, head_data};
            end
            pos_q <= pos_q + 2'd1;
            if (early_last | missing_last) begin
              pos_q <= 2'd0;
              if (mine_now) begin
                // A malformed request goes on unchanged from the hold buffer.
                send_pos_q   <= 2'd0;
                send_end_q   <= pos_q;
                pass_after_q <= missing_last;
                state_q      <= FLUSH;
              end else if (missing_last) begin
                state_q <= PASS;
              end
            end else if (pos_q == 2'd3) begin
              pos_q <= 2'd0;
              if (mine_now) begin
                state_q <= EXECUTE;
              end
            end
          end
        end

        PASS: begin
          if (take_byte & head_last) begin
            state_q <= RECEIVE;
          end
        end

        EXECUTE: begin
          // Core in reset: answer 0x00 at once, without register effect.
          if (!core_up | local_access) begin
            hold_q[3][7:0] <= core_up ? local_rd : 8'h00;
            req_q          <= 1'b0;
            state_q        <= REPLY;
          end else if (!req_q & !ack_sync) begin
            req_q <= 1'b1;
          end else if (req_q & ack_sync) begin
            req_q <= 1'b0;
            if (!request_write) begin
              hold_q[3][7:0] <= core_rd_data;
            end
            state_q <= REPLY;
          end
        end

        REPLY: begin
          hold_q[0][7:6] <= {1'b1, request_write};
          send_pos_q     <= 2'd0;
          send_end_q     <= 2'd3;
          pass_after_q   <= 1'b0;
          state_q        <= FLUSH;
        end

        default: begin
          if (sending) begin
            send_pos_q <= send_pos_q + 2'd1;
          end
          if (send_done) begin
            state_q <= pass_after_q ? PASS : RECEIVE;
          end
        end
      endcase
    end
  end

  assign ring_req       = req_q;
  assign ring_req_write = request_write;
  assign ring_req_addr  = request_addr;
  assign ring_req_data  = hold_q[3][7:0];

  // ---------------------------------------------------------------------------
  // Ring error counter (event 8)
  // ---------------------------------------------------------------------------

  assign local_clear = (state_q == EXECUTE) & core_up & local_access & request_write
                     & (request_addr[1:0] == 2'd0);

  always_comb begin
    case (request_addr[1:0])
      2'd0:    local_rd = error_count_q[7:0];
      2'd1:    local_rd = error_snap_q[7:0];
      2'd2:    local_rd = error_snap_q[15:8];
      default: local_rd = error_snap_q[23:16];
    endcase
    if (request_write) begin
      local_rd = hold_q[3][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count_q <= '0;
      error_snap_q  <= '0;
    end else begin
      if (local_clear) begin
        error_count_q <= '0;
      end else if (ring_error & (error_count_q != 32'hFFFF_FFFF)) begin
        error_count_q <= error_count_q + 32'd1;
      end
      if ((state_q == EXECUTE) & core_up & local_access & !request_write
          & (request_addr[1:0] == 2'd0)) begin
        error_snap_q <= error_count_q[31:8];
      end
    end
  end

endmodule
