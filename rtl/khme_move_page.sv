// ============================================================================
// khme_move_page.sv
// Page buffer turns, victim copies and page program
// ============================================================================

module khme_move_page (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [31:0]   page_timer,
  input  logic [33:0]   page_base,
  input  logic          page_base_load,
  input  logic          media_dram_up,

  input  logic [31:0]   entry_want_copy,
  input  logic [31:0]   entry_copy_open,
  input  logic [31:0]   entry_page_wait,
  input  logic [31:0]   entry_demote_open,
  input  logic [31:0]   entry_buf,

  output logic          copy_read_valid,
  output logic [31:0]   copy_read_onehot,
  input  logic          copy_read_grant,
  input  logic [23:0]   read_slot,

  output logic          vcopy_valid,
  input  logic          vcopy_ready,
  output logic [4:0]    vcopy_entry,
  output logic [23:0]   vcopy_slot,
  output logic          vcopy_buf,
  output logic [5:0]    vcopy_index,

  output logic          copy_start_valid,
  output logic [4:0]    copy_start_entry,
  output logic          copy_start_buf,
  output logic [5:0]    copy_start_index,
  output logic          copy_accept_valid,
  output logic [4:0]    copy_accept_entry,

  output logic          page_valid,
  input  logic          page_ready,
  output logic          page_buf,
  output logic [33:0]   page_number,
  output logic [6:0]    page_lines,
  input  logic          page_sent_valid,
  input  logic          page_sent_buf,

  output logic [67:0]   buf_page,
  output logic          open_line_free,

  output logic          event_page,
  output logic          event_short,
  output logic          active
);

  // buffer states
  localparam logic [2:0] BUF_IDLE     = 3'd0;
  localparam logic [2:0] BUF_OPEN     = 3'd1;
  localparam logic [2:0] BUF_CLOSED   = 3'd2;
  localparam logic [2:0] BUF_PROGRAM  = 3'd3;
  localparam logic [2:0] BUF_SENDING  = 3'd4;
  localparam logic [2:0] BUF_DEMOTING = 3'd5;

  logic [1:0][2:0]   state_q;
  logic [1:0][6:0]   count_q;
  logic [1:0][33:0]  number_q;
  logic [33:0]       counter_q;
  logic [31:0]       timer_q;
  logic              last_q;

  logic [31:0]       pick_onehot_q;
  logic [4:0]        pick_index_q;
  logic              pending_q;
  logic [31:0]       pending_onehot_q;
  logic [4:0]        pending_entry_q;
  logic              pending_buf_q;
  logic [5:0]        pending_index_q;

  logic              vcopy_valid_q;
  logic [4:0]        vcopy_entry_q;
  logic [23:0]       vcopy_slot_q;
  logic              vcopy_buf_q;
  logic [5:0]        vcopy_index_q;

  logic              page_valid_q;
  logic              page_buf_q;
  logic [33:0]       page_number_q;
  logic [6:0]        page_lines_q;
  logic              event_page_q;
  logic              event_short_q;

  logic              open_any;
  logic              open_buf;
  logic [6:0]        open_count;
  logic              open_first;
  logic              open_idle;
  logic              open_next;
  logic              close;
  logic              timer_hit;
  logic              all_wait;
  logic [31:0]       on_open;
  logic              start;
  logic [31:0]       pick_onehot;
  logic [4:0]        pick_index;
  logic [1:0]        copies_done;
  logic [1:0]        demotes_done;
  logic [1:0]        launch_ready;
  logic              launch_buf;
  logic              launch;
  logic              accepted;

  // ---------------------------------------------------------------------------
  // Open buffer
  // ---------------------------------------------------------------------------

  assign open_any   = (state_q[0] == BUF_OPEN) || (state_q[1] == BUF_OPEN);
  assign open_buf   = state_q[1] == BUF_OPEN;
  assign open_count = count_q[open_buf];
  assign open_first = open_count == 7'd0;

  // Buffers open in turn; the other one is taken when the next in turn is busy.
  assign open_idle = (state_q[!last_q] == BUF_IDLE) || (state_q[last_q] == BUF_IDLE);
  assign open_next = (state_q[!last_q] == BUF_IDLE) ? !last_q : last_q;

  assign open_line_free = open_any && (open_count != 7'd64);

  // ---------------------------------------------------------------------------
  // Victim copy start
  // ---------------------------------------------------------------------------

  khme_move_pick u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (entry_want_copy),
    .advance     (start),
    .taken       (pick_onehot_q[30:0]),
    .pick_onehot (pick_onehot),
    .pick_index  (pick_index)
  );

  // The pick is registered and checked against the table again when used,
  // so the entry index reaches the table straight from a register.
  always_ff @(posedge clk) begin
    pick_onehot_q <= pick_onehot;
    pick_index_q  <= pick_index;
  end

  // The line is assigned at the start, and the slot is read from the table
  // in a later cycle through the shared read port.
  assign start    = (|(pick_onehot_q & entry_want_copy)) &&
                    open_line_free &&
                    !pending_q &&
                    !vcopy_valid_q &&
                    media_dram_up;
  assign accepted = vcopy_valid_q && vcopy_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      vcopy_valid_q <= 1'b0;
    end else begin
      if (start) begin
        pending_q <= 1'b1;
      end else if (copy_read_grant) begin
        pending_q <= 1'b0;
      end
      if (copy_read_grant) begin
        vcopy_valid_q <= 1'b1;
      end else if (vcopy_ready) begin
        vcopy_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_onehot_q <= pick_onehot_q;
      pending_entry_q  <= pick_index_q;
      pending_buf_q    <= open_buf;
      pending_index_q  <= open_count[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read_grant) begin
      vcopy_entry_q <= pending_entry_q;
      vcopy_slot_q  <= read_slot;
      vcopy_buf_q   <= pending_buf_q;
      vcopy_index_q <= pending_index_q;
    end
  end

  assign copy_read_valid  = pending_q;
  assign copy_read_onehot = pending_onehot_q;

  assign copy_start_valid  = start;
  assign copy_start_entry  = pick_index_q;
  assign copy_start_buf    = open_buf;
  assign copy_start_index  = open_count[5:0];
  assign copy_accept_valid = accepted;
  assign copy_accept_entry = vcopy_entry_q;

  // ---------------------------------------------------------------------------
  // Close rules
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      on_open[e] = entry_page_wait[e] && (entry_buf[e] == open_buf);
    end
  end

  assign all_wait  = &on_open;
  assign timer_hit = (page_timer != 32'd0) && (timer_q >= page_timer);
  assign close     = open_any && !open_first && ((open_count == 7'd64) || timer_hit || all_wait);

  // ---------------------------------------------------------------------------
  // Program order
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      copies_done[b]  = !(|(entry_copy_open & (b == 1 ? entry_buf : ~entry_buf)));
      demotes_done[b] = !(|(entry_demote_open & (b == 1 ? entry_buf : ~entry_buf)));
      launch_ready[b] = (state_q[b] == BUF_CLOSED) && copies_done[b];
    end
  end

  assign launch_buf = !launch_ready[0];
  assign launch     = (|launch_ready) && !page_valid_q;

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      count_q <= '0;
      last_q  <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (state_q[b])
          BUF_IDLE: begin
            if (!open_any && open_idle && (open_next == b[0])) begin
              state_q[b] <= BUF_OPEN;
              count_q[b] <= '0;
              last_q     <= b[0];
            end
          end
          BUF_OPEN: begin
            if (start) begin
              count_q[b] <= count_q[b] + 7'd1;
            end
            if (close) begin
              state_q[b] <= BUF_CLOSED;
            end
          end
          BUF_CLOSED: begin
            if (launch && (launch_buf == b[0])) begin
              state_q[b] <= BUF_PROGRAM;
            end
          end
          BUF_PROGRAM: begin
            if (page_valid_q && page_ready) begin
              state_q[b] <= BUF_SENDING;
            end
          end
          BUF_SENDING: begin
            if (page_sent_valid && (page_sent_buf == b[0])) begin
              state_q[b] <= BUF_DEMOTING;
            end
          end
          default: begin
            if (demotes_done[b]) begin
              state_q[b] <= BUF_IDLE;
            end
          end
        endcase
      end
    end
  end

  // A page takes its number at its first line; a load of PAGE_BASE changes
  // the counter only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else if (page_base_load) begin
      counter_q <= page_base;
    end else if (start && open_first) begin
      counter_q <= counter_q + 34'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && open_first) begin
      number_q[open_buf] <= counter_q;
    end
  end

  // The timer needs no saturation: it reaches any PAGE_TIMER value before it
  // could wrap, and the page closes there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (start && open_first) begin
      timer_q <= 32'd1;
    end else if (open_any && !open_first) begin
      timer_q <= timer_q + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Page program command
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid_q  <= 1'b0;
      event_page_q  <= 1'b0;
      event_short_q <= 1'b0;
    end else begin
      if (launch) begin
        page_valid_q <= 1'b1;
      end else if (page_ready) begin
        page_valid_q <= 1'b0;
      end
      event_page_q  <= page_sent_valid;
      event_short_q <= page_sent_valid && (count_q[page_sent_buf] != 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      page_buf_q    <= launch_buf;
      page_number_q <= number_q[launch_buf];
      page_lines_q  <= count_q[launch_buf];
    end
  end

  assign vcopy_valid  = vcopy_valid_q;
  assign vcopy_entry  = vcopy_entry_q;
  assign vcopy_slot   = vcopy_slot_q;
  assign vcopy_buf    = vcopy_buf_q;
  assign vcopy_index  = vcopy_index_q;
  assign page_valid   = page_valid_q;
  assign page_buf     = page_buf_q;
  assign page_number  = page_number_q;
  assign page_lines   = page_lines_q;
  assign buf_page     = number_q;
  assign event_page   = event_page_q;
  assign event_short  = event_short_q;

  assign active = !open_any ||
                  !open_first ||
                  (state_q[0] > BUF_OPEN) ||
                  (state_q[1] > BUF_OPEN) ||
                  pending_q ||
                  vcopy_valid_q ||
                  page_valid_q ||
                  event_page_q ||
                  event_short_q;

endmodule
