// ============================================================================
// khme_move_fetch.sv
// Hot line fetch command
// ============================================================================

module khme_move_fetch (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          media_dram_up,
  input  logic [4:0]    media_in_free,

  input  logic [31:0]   entry_want_fetch,

  output logic          fetch_read_valid,
  output logic [31:0]   fetch_read_onehot,
  input  logic          fetch_read_grant,
  input  logic [39:0]   read_hot,
  input  logic [23:0]   read_slot,

  output logic          hfetch_valid,
  input  logic          hfetch_ready,
  output logic [4:0]    hfetch_entry,
  output logic [39:0]   hfetch_line,
  output logic [23:0]   hfetch_slot,

  output logic          fetch_start_valid,
  output logic [4:0]    fetch_start_entry,
  output logic          fetch_accept_valid,
  output logic [4:0]    fetch_accept_entry,

  output logic          active
);

  logic [31:0]       pick_onehot_q;
  logic [4:0]        pick_index_q;
  logic              pending_q;
  logic [31:0]       pending_onehot_q;
  logic              valid_q;
  logic [4:0]        entry_q;
  logic [39:0]       line_q;
  logic [23:0]       slot_q;

  logic [31:0]       pick_onehot;
  logic [4:0]        pick_index;
  logic              start;

  khme_move_pick u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (entry_want_fetch),
    .advance     (start),
    .taken       (pick_onehot_q[30:0]),
    .pick_onehot (pick_onehot),
    .pick_index  (pick_index)
  );

  // The staging takes the command only with an inbound line free; the count
  // here only keeps the command from waiting on a full buffer.
  // The pick is registered and checked again against the table when used, so
  // the entry index reaches the table straight from a register.
  always_ff @(posedge clk) begin
    pick_onehot_q <= pick_onehot;
    pick_index_q  <= pick_index;
  end

  assign start = (|(pick_onehot_q & entry_want_fetch)) &&
                 !pending_q &&
                 !valid_q &&
                 media_dram_up &&
                 (media_in_free != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      if (start) begin
        pending_q <= 1'b1;
      end else if (fetch_read_grant) begin
        pending_q <= 1'b0;
      end
      if (fetch_read_grant) begin
        valid_q <= 1'b1;
      end else if (hfetch_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_onehot_q <= pick_onehot_q;
      entry_q          <= pick_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read_grant) begin
      line_q <= read_hot;
      slot_q <= read_slot;
    end
  end

  assign hfetch_valid       = valid_q;
  assign hfetch_entry       = entry_q;
  assign hfetch_line        = line_q;
  assign hfetch_slot        = slot_q;
  assign fetch_start_valid  = start;
  assign fetch_start_entry  = pick_index_q;
  assign fetch_accept_valid = valid_q && hfetch_ready;
  assign fetch_accept_entry = entry_q;
  assign fetch_read_valid   = pending_q;
  assign fetch_read_onehot  = pending_onehot_q;
  assign active             = pending_q || valid_q;

endmodule
