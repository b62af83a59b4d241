// ============================================================================
// khme_move_commit.sv
// Directory updates with the committing-entry store check
// ============================================================================

module khme_move_commit (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          acc_valid,
  input  logic          acc_store,
  input  logic [39:0]   acc_line,
  input  logic          pin_accept,
  input  logic          pin_store,
  input  logic [39:0]   pin_line,
  input  logic          retry_off,

  input  logic [31:0]   entry_want_finish,
  input  logic [31:0]   entry_want_demote,
  input  logic [31:0]   entry_want_promote,
  input  logic [31:0]   entry_aborted,
  input  logic [31:0]   entry_abort_pending,
  input  logic [31:0]   entry_store_hit,

  output logic [31:0]   commit_read_onehot,
  input  logic          commit_read_grant,
  input  logic [39:0]   read_hot,
  input  logic [39:0]   read_victim,
  input  logic [23:0]   read_slot,
  input  logic [5:0]    read_index,
  input  logic          read_buf,
  input  logic          read_has_slot,
  input  logic          read_with_victim,
  input  logic          read_void,
  input  logic [67:0]   buf_page,

  output logic          dir_upd_valid,
  output logic [1:0]    dir_upd_op,
  output logic [39:0]   dir_upd_line,
  output logic [23:0]   dir_upd_slot,
  output logic [33:0]   dir_upd_page,
  output logic [5:0]    dir_upd_index,
  output logic          retry_valid,
  output logic [39:0]   retry_line,
  output logic          promote_valid,
  output logic [39:0]   promote_line,

  output logic          commit_valid,
  output logic [4:0]    commit_entry,
  output logic [1:0]    commit_kind,

  output logic          event_commit,
  output logic          event_abort,
  output logic          event_void,
  output logic          active
);

  // commit kinds, as the table reads them
  localparam logic [1:0] KIND_DEMOTE  = 2'd1;
  localparam logic [1:0] KIND_PROMOTE = 2'd2;
  localparam logic [1:0] KIND_FINISH  = 2'd3;

  // selected entry
  logic              sel_valid_q;
  logic [31:0]       sel_onehot_q;
  logic [1:0]        sel_kind_q;
  logic [30:0]       last_q;

  // two update slots, presented in turn
  logic              cur_q;
  logic [1:0]        slot_valid_q;
  logic              check_cur_q;
  logic [1:0]        check_valid_q;
  logic [1:0]        slot_finish_q;
  logic [1:0][31:0]  slot_onehot_q;
  logic [1:0][4:0]   slot_entry_q;
  logic [1:0][1:0]   slot_kind_q;
  logic [1:0]        slot_update_q;
  logic [1:0][1:0]   slot_op_q;
  logic [1:0][39:0]  slot_line_q;
  logic [1:0][39:0]  slot_hot_q;
  logic [1:0][23:0]  slot_s_q;
  logic [1:0]        slot_buf_q;
  logic [1:0][5:0]   slot_index_q;
  logic [1:0]        slot_void_q;
  logic [1:0]        slot_gone_q;

  // port and commit registers
  logic              upd_valid_q;
  logic [1:0]        upd_op_q;
  logic [39:0]       upd_line_q;
  logic [23:0]       upd_slot_q;
  logic [33:0]       upd_page_q;
  logic [5:0]        upd_index_q;
  logic              retry_valid_q;
  logic              promote_valid_q;
  logic [39:0]       hot_out_q;
  logic              commit_valid_q;
  logic [31:0]       commit_onehot_q;
  logic [4:0]        commit_entry_q;
  logic [1:0]        commit_kind_q;
  logic              commit_void_q;
  logic              event_commit_q;
  logic              event_abort_q;
  logic              event_void_q;

  logic [1:0][33:0]  pages;

  logic [31:0]       busy;
  logic [31:0]       finish_free;
  logic [31:0]       demote_free;
  logic [31:0]       promote_free;
  logic [31:0]       above;
  logic [31:0]       finish_pick;
  logic [31:0]       demote_pick;
  logic [31:0]       promote_pick;
  logic [1:0]        request_kind;
  logic              pick_valid;
  logic [31:0]       pick_onehot;
  logic [4:0]        sel_entry;
  logic              sel_load;
  logic              sel_move;
  logic              next_free;

  logic [1:0]        pin_hit;
  logic [1:0]        first_hit;
  logic [1:0]        table_hit;
  logic [1:0]        gone;
  logic              cur_valid;
  logic              check_valid;
  logic              cur_finish;
  logic              cur_block;
  logic              cur_drop;
  logic              present;
  logic              done;

  assign pages = buf_page;

  // OR of all lower bits, as a five-level prefix network
  function automatic logic [31:0] lower_or(input logic [30:0] x);
    logic [31:0] y;
    y = {x, 1'b0};
    y = y | {y[30:0], 1'b0};
    y = y | {y[29:0], 2'b0};
    y = y | {y[27:0], 4'b0};
    y = y | {y[23:0], 8'b0};
    y = y | {y[15:0], 16'b0};
    lower_or = y;
  endfunction

  // First request above the pointer, else the first of all
  function automatic logic [31:0] first_of(input logic [31:0] request, input logic [31:0] from);
    logic [31:0] masked;
    logic [31:0] masked_first;
    logic [31:0] plain_first;
    masked       = request & from;
    masked_first = masked & ~lower_or(masked[30:0]);
    plain_first  = request & ~lower_or(request[30:0]);
    first_of     = (|masked) ? masked_first : plain_first;
  endfunction

  // ---------------------------------------------------------------------------
  // Select: releases first, then demotes, then promotes
  // ---------------------------------------------------------------------------

  assign busy = ({32{sel_valid_q}} & sel_onehot_q) |
                ({32{slot_valid_q[0]}} & slot_onehot_q[0]) |
                ({32{slot_valid_q[1]}} & slot_onehot_q[1]) |
                ({32{commit_valid_q}} & commit_onehot_q);

  assign finish_free  = entry_want_finish & ~busy;
  assign demote_free  = entry_want_demote & ~busy;
  assign promote_free = entry_want_promote & ~busy;

  // The three kinds are picked side by side from one round-robin pointer,
  // and the kind is chosen last, to keep the 32-way ORs off the pick.
  assign above        = lower_or(last_q);
  assign finish_pick  = first_of(finish_free, above);
  assign demote_pick  = first_of(demote_free, above);
  assign promote_pick = first_of(promote_free, above);

  always_comb begin
    if (|finish_free) begin
      pick_onehot  = finish_pick;
      request_kind = KIND_FINISH;
    end else if (|demote_free) begin
      pick_onehot  = demote_pick;
      request_kind = KIND_DEMOTE;
    end else begin
      pick_onehot  = promote_pick;
      request_kind = KIND_PROMOTE;
    end
  end

  assign pick_valid = (|finish_free) || (|demote_free) || (|promote_free);

  // The selected entry moves into the slot after the current one, reading
  // its fields through the shared read port.
  assign next_free = !slot_valid_q[!cur_q];
  assign sel_move  = sel_valid_q && next_free && commit_read_grant;
  assign sel_load  = pick_valid && (!sel_valid_q || sel_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q <= 1'b0;
    end else if (sel_load) begin
      sel_valid_q <= 1'b1;
    end else if (sel_move) begin
      sel_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_load) begin
      sel_onehot_q <= pick_onehot;
      sel_kind_q   <= request_kind;
    end
  end

  // pointer: the entry taken last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (sel_load) begin
      last_q <= pick_onehot[30:0];
    end
  end

  always_comb begin
    sel_entry = '0;
    for (int e = 0; e < 32; e++) begin
      sel_entry = sel_entry | ({5{sel_onehot_q[e]}} & 5'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Slot load
  // ---------------------------------------------------------------------------

  assign commit_read_onehot = sel_onehot_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (sel_move && (s[0] != cur_q)) begin
        slot_onehot_q[s] <= sel_onehot_q;
        slot_entry_q[s]  <= sel_entry;
        slot_kind_q[s]   <= sel_kind_q;
        slot_finish_q[s] <= sel_kind_q == KIND_FINISH;
        slot_hot_q[s]    <= read_hot;
        slot_s_q[s]      <= read_slot;
        slot_buf_q[s]    <= read_buf;
        slot_void_q[s]   <= read_void;
        // fields that the operation does not use are sent as zero
        case (sel_kind_q)
          KIND_DEMOTE: begin
            slot_update_q[s] <= 1'b1;
            slot_op_q[s]     <= khme_pkg::UPD_DEMOTE;
            slot_line_q[s]   <= read_victim;
            slot_index_q[s]  <= read_index;
          end
          KIND_PROMOTE: begin
            slot_update_q[s] <= 1'b1;
            slot_op_q[s]     <= khme_pkg::UPD_PROMOTE;
            slot_line_q[s]   <= read_hot;
            slot_index_q[s]  <= '0;
          end
          default: begin
            slot_update_q[s] <= read_has_slot;
            slot_op_q[s]     <= read_with_victim ? khme_pkg::UPD_RELEASE_VICTIM : khme_pkg::UPD_RELEASE_EMPTY;
            slot_line_q[s]   <= read_with_victim ? read_victim : '0;
            slot_index_q[s]  <= '0;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store check of the current slot
  // ---------------------------------------------------------------------------

  // Stores accepted at p-1 (pins), p-2 (first stage) and earlier (table match
  // bits and abort flag) all hold back an update presented at edge p. Both H
  // and V are compared, so a demote also waits for a store to H.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pin_hit[s]   = pin_accept && pin_store && ((pin_line == slot_line_q[s]) || (pin_line == slot_hot_q[s]));
      first_hit[s] = acc_valid && acc_store && ((acc_line == slot_line_q[s]) || (acc_line == slot_hot_q[s]));
      table_hit[s] = |(entry_store_hit & slot_onehot_q[s]);
      gone[s]      = slot_gone_q[s];
    end
  end

  // The abort flag of the slot's entry is followed in a register of the slot,
  // to keep the 32-way table read off the presentation. The table match bits
  // are taken without the entry state: an aborted entry is dropped anyway and
  // a release goes out regardless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_gone_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (sel_move && (s[0] != cur_q)) begin
          slot_gone_q[s] <= |(sel_onehot_q & (entry_aborted | entry_abort_pending));
        end else begin
          slot_gone_q[s] <= slot_gone_q[s] || (|(slot_onehot_q[s] & entry_abort_pending));
        end
      end
    end
  end

  // The check runs on its own copies of the slot pointer and valid bits. The
  // originals also steer and enable the update registers, and through their
  // buffer trees they made the check miss timing.
  assign cur_valid   = slot_valid_q[cur_q];
  assign check_valid = check_valid_q[check_cur_q];
  assign cur_finish  = slot_finish_q[check_cur_q];
  assign cur_block   = pin_hit[check_cur_q] || first_hit[check_cur_q] || table_hit[check_cur_q];
  assign cur_drop    = !cur_finish && gone[check_cur_q];
  assign present     = check_valid && (cur_finish || (!cur_block && !cur_drop));
  assign done        = present || (check_valid && cur_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_q         <= 1'b0;
      slot_valid_q  <= '0;
      check_cur_q   <= 1'b0;
      check_valid_q <= '0;
    end else begin
      if (!check_valid || done) begin
        cur_q       <= !cur_q;
        check_cur_q <= !check_cur_q;
      end
      for (int s = 0; s < 2; s++) begin
        if (sel_move && (s[0] != cur_q)) begin
          slot_valid_q[s]  <= 1'b1;
          check_valid_q[s] <= 1'b1;
        end else if (done && (s[0] == check_cur_q)) begin
          slot_valid_q[s]  <= 1'b0;
          check_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update port and commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q     <= 1'b0;
      upd_op_q        <= '0;
      upd_line_q      <= '0;
      upd_slot_q      <= '0;
      upd_page_q      <= '0;
      upd_index_q     <= '0;
      retry_valid_q   <= 1'b0;
      promote_valid_q <= 1'b0;
      hot_out_q       <= '0;
      commit_valid_q  <= 1'b0;
    end else begin
      upd_valid_q     <= present && slot_update_q[cur_q];
      retry_valid_q   <= present && cur_finish && !retry_off;
      promote_valid_q <= present && (slot_kind_q[cur_q] == KIND_PROMOTE);
      commit_valid_q  <= present;
      if (cur_valid) begin
        upd_op_q    <= slot_op_q[cur_q];
        upd_line_q  <= slot_line_q[cur_q];
        upd_slot_q  <= slot_s_q[cur_q];
        upd_page_q  <= (slot_kind_q[cur_q] == KIND_DEMOTE) ? pages[slot_buf_q[cur_q]] : '0;
        upd_index_q <= slot_index_q[cur_q];
        hot_out_q   <= slot_hot_q[cur_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_valid) begin
      commit_onehot_q <= slot_onehot_q[cur_q];
      commit_entry_q  <= slot_entry_q[cur_q];
      commit_kind_q   <= slot_kind_q[cur_q];
      commit_void_q   <= slot_void_q[cur_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_commit_q <= 1'b0;
      event_abort_q  <= 1'b0;
      event_void_q   <= 1'b0;
    end else begin
      event_commit_q <= commit_valid_q && (commit_kind_q == KIND_PROMOTE);
      event_abort_q  <= commit_valid_q && (commit_kind_q == KIND_FINISH);
      event_void_q   <= commit_valid_q && (commit_kind_q == KIND_FINISH) && commit_void_q;
    end
  end

  assign dir_upd_valid = upd_valid_q;
  assign dir_upd_op    = upd_op_q;
  assign dir_upd_line  = upd_line_q;
  assign dir_upd_slot  = upd_slot_q;
  assign dir_upd_page  = upd_page_q;
  assign dir_upd_index = upd_index_q;
  assign retry_valid   = retry_valid_q;
  assign retry_line    = hot_out_q;
  assign promote_valid = promote_valid_q;
  assign promote_line  = hot_out_q;
  assign commit_valid  = commit_valid_q;
  assign commit_entry  = commit_entry_q;
  assign commit_kind   = commit_kind_q;
  assign event_commit  = event_commit_q;
  assign event_abort   = event_abort_q;
  assign event_void    = event_void_q;

  assign active = sel_valid_q ||
                  (|slot_valid_q) ||
                  upd_valid_q ||
                  retry_valid_q ||
                  promote_valid_q ||
                  commit_valid_q ||
                  event_commit_q ||
                  event_abort_q ||
                  event_void_q;

endmodule
