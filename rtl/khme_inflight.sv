// ============================================================================
// khme_inflight.sv
// In-flight move table with store check
// ============================================================================

module khme_inflight (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            acc_valid,
  input  logic            acc_store,
  input  logic [159:0]    acc_line_copy,
  input  logic [159:0]    acc_line_victim,

  output logic            rsp_hit_q,
  output logic            acc_hot_match_q,
  output logic [5:0]      occupancy,

  input  logic            vdone_valid,
  input  logic [4:0]      vdone_entry,
  input  logic            hdone_valid,
  input  logic [4:0]      hdone_entry,
  input  logic            page_sent_valid,
  input  logic            page_sent_buf,
  input  logic            media_flush,

  input  logic            alloc_valid,
  input  logic [4:0]      alloc_entry,
  input  logic [39:0]     alloc_line,
  input  logic            request_issue_valid,
  input  logic [4:0]      request_issue_entry,
  input  logic            dir_grant_valid,
  input  logic [23:0]     dir_grant_slot,
  input  logic [39:0]     dir_grant_line,
  input  logic            dir_grant_occupied,
  input  logic            grant_open,
  input  logic [4:0]      grant_entry,
  input  logic            copy_start_valid,
  input  logic [4:0]      copy_start_entry,
  input  logic            copy_start_buf,
  input  logic [5:0]      copy_start_index,
  input  logic            copy_accept_valid,
  input  logic [4:0]      copy_accept_entry,
  input  logic            fetch_start_valid,
  input  logic [4:0]      fetch_start_entry,
  input  logic            fetch_accept_valid,
  input  logic [4:0]      fetch_accept_entry,
  input  logic            commit_valid,
  input  logic [4:0]      commit_entry,
  input  logic [1:0]      commit_kind,

  output logic [31:0]     entry_free,
  output logic [31:0]     entry_aborted,
  output logic [31:0]     entry_abort_pending,
  output logic [31:0]     entry_store_hit,
  output logic [31:0]     entry_want_request,
  output logic [31:0]     entry_want_copy,
  output logic [31:0]     entry_want_fetch,
  output logic [31:0]     entry_want_demote,
  output logic [31:0]     entry_want_promote,
  output logic [31:0]     entry_want_finish,
  output logic [31:0]     entry_copy_need,
  output logic [31:0]     entry_copy_open,
  output logic [31:0]     entry_page_wait,
  output logic [31:0]     entry_demote_open,
  output logic [31:0]     entry_has_slot,
  output logic [31:0]     entry_with_victim,
  output logic [31:0]     entry_void,
  output logic [31:0]     entry_buf,
  output logic [191:0]    entry_index,
  output logic [1279:0]   entry_hot,
  output logic [1279:0]   entry_victim,
  output logic [767:0]    entry_slot
);

  // entry states
  localparam logic [3:0] ST_FREE        = 4'd0;
  localparam logic [3:0] ST_REQUEST     = 4'd1;
  localparam logic [3:0] ST_GRANT       = 4'd2;
  localparam logic [3:0] ST_COPY_WAIT   = 4'd3;
  localparam logic [3:0] ST_COPY_START  = 4'd4;
  localparam logic [3:0] ST_COPY        = 4'd5;
  localparam logic [3:0] ST_PAGE        = 4'd6;
  localparam logic [3:0] ST_DEMOTE      = 4'd7;
  localparam logic [3:0] ST_FETCH_WAIT  = 4'd8;
  localparam logic [3:0] ST_FETCH_START = 4'd9;
  localparam logic [3:0] ST_FETCH       = 4'd10;
  localparam logic [3:0] ST_PROMOTE     = 4'd11;

  // commit kinds
  localparam logic [1:0] COMMIT_DEMOTE  = 2'd1;

  logic [31:0][3:0]  state_q;
  logic [31:0]       aborted_q;
  logic [31:0]       void_q;
  logic [31:0]       abort_mark_q;
  logic [31:0][3:0]  hold_q;
  logic [31:0][39:0] hot_q;
  logic [31:0][39:0] victim_q;
  logic [31:0][23:0] slot_q;
  logic [31:0]       buf_q;
  logic [31:0][5:0]  index_q;

  logic [31:0]       hot_match_q;
  logic [3:0]        hot_group_q;
  logic [31:0]       victim_match_q;
  logic [31:0]       store_hit_q;
  logic [5:0]        occupancy_q;

  logic [31:0][3:0]  state_d;
  logic [31:0]       live;
  logic [31:0]       held;
  logic [31:0]       victim_live;
  logic [31:0]       hot_equal;
  logic [31:0]       victim_equal;
  logic [31:0]       abort_now;
  logic [31:0]       flush_drop;
  logic [31:0]       freeing;

  logic [31:0]       alloc_hit;
  logic [31:0]       request_hit;
  logic [31:0]       grant_load;
  logic [31:0]       grant_hit;
  logic [31:0]       copy_start_hit;
  logic [31:0]       copy_accept_hit;
  logic [31:0]       vdone_hit;
  logic [31:0]       fetch_start_hit;
  logic [31:0]       fetch_accept_hit;
  logic [31:0]       hdone_hit;
  logic [31:0]       commit_hit;

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      alloc_hit[e]        = alloc_valid && (alloc_entry == 5'(e));
      request_hit[e]      = request_issue_valid && (request_issue_entry == 5'(e));
      grant_load[e]       = grant_open && (grant_entry == 5'(e));
      grant_hit[e]        = grant_load[e] && dir_grant_valid;
      copy_start_hit[e]   = copy_start_valid && (copy_start_entry == 5'(e));
      copy_accept_hit[e]  = copy_accept_valid && (copy_accept_entry == 5'(e));
      vdone_hit[e]        = vdone_valid && (vdone_entry == 5'(e));
      fetch_start_hit[e]  = fetch_start_valid && (fetch_start_entry == 5'(e));
      fetch_accept_hit[e] = fetch_accept_valid && (fetch_accept_entry == 5'(e));
      hdone_hit[e]        = hdone_valid && (hdone_entry == 5'(e));
      commit_hit[e]       = commit_valid && (commit_entry == 5'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Compare, cycle 1
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      live[e]         = state_q[e] != ST_FREE;
      held[e]         = hold_q[e] != 4'd0;
      victim_live[e]  = (state_q[e] >= ST_COPY_WAIT) && (state_q[e] <= ST_DEMOTE);
      hot_equal[e]    = acc_line_copy[40*(e/8) +: 40] == hot_q[e];
      victim_equal[e] = acc_line_victim[40*(e/8) +: 40] == victim_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_match_q     <= '0;
      victim_match_q  <= '0;
      store_hit_q     <= '0;
      hot_group_q     <= '0;
    end else begin
      hot_match_q     <= {32{acc_valid}} & hot_equal & live;
      victim_match_q  <= {32{acc_valid}} & victim_equal & victim_live & ~aborted_q;
      store_hit_q     <= {32{acc_valid && acc_store}} & ((hot_equal & live) | (victim_equal & victim_live));
      for (int q = 0; q < 4; q++) begin
        hot_group_q[q] <= acc_valid && (|(hot_equal[8*q +: 8] & (live[8*q +: 8] | held[8*q +: 8])));
      end
    end
  end

  // The filter's hot match is registered per table quarter at edge 1 and
  // ORed after the registers, because the 32-way OR does not fit behind the
  // compare.
  assign acc_hot_match_q = |hot_group_q;

  // ---------------------------------------------------------------------------
  // Reduce and abort, cycle 2
  // ---------------------------------------------------------------------------

  assign abort_now = store_hit_q & live & ~aborted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit_q <= 1'b0;
    end else begin
      rsp_hit_q <= |(hot_match_q | victim_match_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  // A transfer removed by the DRAM reset counts as finished but aborts the
  // entry. A completion in the same cycle as the flush wins.
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      flush_drop[e] = media_flush &&
                      (((state_q[e] == ST_COPY) && !vdone_hit[e]) ||
                       ((state_q[e] == ST_FETCH) && !hdone_hit[e]) ||
                       copy_accept_hit[e] ||
                       fetch_accept_hit[e]);
      freeing[e]    = commit_hit[e] && (commit_kind != COMMIT_DEMOTE);
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      state_d[e] = state_q[e];
      if (freeing[e]) begin
        state_d[e] = ST_FREE;
      end else begin
        case (state_q[e])
          ST_FREE: begin
            if (alloc_hit[e]) begin
              state_d[e] = ST_REQUEST;
            end
          end
          ST_REQUEST: begin
            if (request_hit[e]) begin
              state_d[e] = ST_GRANT;
            end
          end
          ST_GRANT: begin
            if (grant_hit[e]) begin
              state_d[e] = dir_grant_occupied ? ST_COPY_WAIT : ST_FETCH_WAIT;
            end
          end
          ST_COPY_WAIT: begin
            if (copy_start_hit[e]) begin
              state_d[e] = ST_COPY_START;
            end
          end
          ST_COPY_START: begin
            if (copy_accept_hit[e]) begin
              state_d[e] = media_flush ? ST_PAGE : ST_COPY;
            end
          end
          ST_COPY: begin
            if (vdone_hit[e] || media_flush) begin
              state_d[e] = ST_PAGE;
            end
          end
          ST_PAGE: begin
            if (page_sent_valid && (buf_q[e] == page_sent_buf)) begin
              state_d[e] = ST_DEMOTE;
            end
          end
          ST_DEMOTE: begin
            if (commit_hit[e]) begin
              state_d[e] = ST_FETCH_WAIT;
            end
          end
          ST_FETCH_WAIT: begin
            if (fetch_start_hit[e]) begin
              state_d[e] = ST_FETCH_START;
            end
          end
          ST_FETCH_START: begin
            if (fetch_accept_hit[e]) begin
              state_d[e] = media_flush ? ST_PROMOTE : ST_FETCH;
            end
          end
          ST_FETCH: begin
            if (hdone_hit[e] || media_flush) begin
              state_d[e] = ST_PROMOTE;
            end
          end
          default: begin
            state_d[e] = state_q[e];
          end
        endcase
      end
    end
  end

  // A line is void when its move aborts before the page holding it is sent.
  // A page sent at the abort edge has gone, so the next state decides. The
  // void flag follows the abort by one edge and reads that state from the
  // register, to keep the next-state logic off its path. The release reads
  // the flag two edges after the abort at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= '0;
      aborted_q    <= '0;
      abort_mark_q <= '0;
      void_q       <= '0;
      hold_q       <= '0;
    end else begin
      state_q <= state_d;
      for (int e = 0; e < 32; e++) begin
        if (alloc_hit[e] || freeing[e]) begin
          aborted_q[e] <= 1'b0;
        end else if (abort_now[e] || flush_drop[e]) begin
          aborted_q[e] <= 1'b1;
        end
        abort_mark_q[e] <= (abort_now[e] || flush_drop[e]) && !alloc_hit[e] && !freeing[e];
        if (alloc_hit[e] || freeing[e]) begin
          void_q[e] <= 1'b0;
        end else if (abort_mark_q[e] && (state_q[e] >= ST_COPY_START) && (state_q[e] <= ST_PAGE)) begin
          void_q[e] <= 1'b1;
        end
        if (freeing[e]) begin
          hold_q[e] <= 4'd8;
        end else if (held[e]) begin
          hold_q[e] <= hold_q[e] - 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry payload
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_q <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (copy_start_hit[e]) begin
          buf_q[e] <= copy_start_buf;
        end
      end
    end
  end

  // V and S follow the grant pins while the grant is open, so the only
  // enable that depends on the pins is the entry state above.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (alloc_hit[e]) begin
        hot_q[e] <= alloc_line;
      end
      if (grant_load[e]) begin
        victim_q[e] <= dir_grant_line;
        slot_q[e]   <= dir_grant_slot;
      end
      if (copy_start_hit[e]) begin
        index_q[e] <= copy_start_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // At most one allocation and one free per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else if (alloc_valid && !(commit_valid && (commit_kind != COMMIT_DEMOTE))) begin
      occupancy_q <= occupancy_q + 6'd1;
    end else if (!alloc_valid && commit_valid && (commit_kind != COMMIT_DEMOTE)) begin
      occupancy_q <= occupancy_q - 6'd1;
    end
  end

  assign occupancy = occupancy_q;

  // ---------------------------------------------------------------------------
  // State to the move unit
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_free[e]         = !live[e] && !held[e];
      entry_want_request[e] = !aborted_q[e] && (state_q[e] == ST_REQUEST);
      entry_want_copy[e]    = !aborted_q[e] && (state_q[e] == ST_COPY_WAIT);
      entry_want_fetch[e]   = !aborted_q[e] && (state_q[e] == ST_FETCH_WAIT);
      entry_want_demote[e]  = !aborted_q[e] && (state_q[e] == ST_DEMOTE);
      entry_want_promote[e] = !aborted_q[e] && (state_q[e] == ST_PROMOTE);
      entry_want_finish[e]  = aborted_q[e] &&
                              ((state_q[e] == ST_REQUEST) ||
                               (state_q[e] == ST_COPY_WAIT) ||
                               (state_q[e] == ST_PAGE) ||
                               (state_q[e] == ST_DEMOTE) ||
                               (state_q[e] == ST_FETCH_WAIT) ||
                               (state_q[e] == ST_PROMOTE));
      entry_copy_need[e]    = (!aborted_q[e] && live[e] && (state_q[e] <= ST_COPY_WAIT)) ||
                              (state_q[e] == ST_COPY_START);
      entry_copy_open[e]    = (state_q[e] == ST_COPY_START) || (state_q[e] == ST_COPY);
      entry_page_wait[e]    = !aborted_q[e] && (state_q[e] >= ST_COPY_START) && (state_q[e] <= ST_PAGE);
      entry_demote_open[e]  = !aborted_q[e] && (state_q[e] == ST_DEMOTE);
      entry_has_slot[e]     = state_q[e] >= ST_COPY_WAIT;
      entry_with_victim[e]  = victim_live[e];
    end
  end

  assign entry_aborted       = aborted_q;
  assign entry_void          = void_q;
  assign entry_abort_pending = abort_now | flush_drop;
  assign entry_store_hit     = store_hit_q;
  assign entry_buf           = buf_q;
  assign entry_index         = index_q;
  assign entry_hot           = hot_q;
  assign entry_victim        = victim_q;
  assign entry_slot          = slot_q;

endmodule
