// ============================================================================
// khme_move_dir.sv
// Directory victim request and grant handshake
// ============================================================================

module khme_move_dir (
  input  logic        clk,
  input  logic        rst_n,

  output logic        dir_req_valid,
  input  logic        dir_req_ready,
  input  logic        dir_grant_valid,
  output logic        dir_grant_ready,

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_entry,
  input  logic [31:0] entry_want_request,

  output logic        request_issue_valid,
  output logic [4:0]  request_issue_entry,
  output logic        grant_open,
  output logic [4:0]  grant_entry,

  output logic        event_start,
  output logic        active
);

  logic              req_valid_q;
  logic              grant_open_q;
  logic [4:0]        entry_q;
  logic              event_start_q;
  logic [31:0][4:0]  rank_q;
  logic [31:0]       member_q;
  logic [5:0]        count_q;
  logic [31:0]       oldest_q;
  logic [4:0]        oldest_index_q;

  logic [31:0]       alloc_hit;
  logic [31:0]       leaving;
  logic [31:0]       leaving_lower;
  logic              rejoin;
  logic [31:0]       leave_pick;
  logic              leave_any;
  logic [4:0]        leave_rank;
  logic [5:0]        count_kept;
  logic [31:0]       oldest;
  logic [4:0]        oldest_index;
  logic              raise;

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

  // ---------------------------------------------------------------------------
  // Request order
  // ---------------------------------------------------------------------------

  // Every allocated entry holds a rank, the number of entries in the order
  // that were allocated before it. An entry that no longer waits leaves the
  // order, one per cycle, and the ranks above its own step down, so the
  // ranks always run from 0 to the count less one, however many entries are
  // aborted. An entry allocated while its old place is still held leaves
  // that place at the same edge.
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      alloc_hit[e] = alloc_valid && (alloc_entry == 5'(e));
    end
  end

  assign leaving       = member_q & ~entry_want_request;
  assign leaving_lower = lower_or(leaving[30:0]);
  assign rejoin        = |(alloc_hit & member_q);
  assign leave_pick    = rejoin ? alloc_hit : (leaving & ~leaving_lower);
  assign leave_any     = |leave_pick;
  assign count_kept    = count_q - {5'd0, leave_any};

  always_comb begin
    leave_rank = '0;
    for (int e = 0; e < 32; e++) begin
      leave_rank = leave_rank | ({5{leave_pick[e]}} & rank_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_q <= '0;
      count_q  <= '0;
    end else begin
      member_q <= (member_q & ~leave_pick) | alloc_hit;
      count_q  <= count_kept + {5'd0, alloc_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (alloc_hit[e]) begin
        rank_q[e] <= count_kept[4:0];
      end else if (leave_any && (rank_q[e] > leave_rank)) begin
        rank_q[e] <= rank_q[e] - 5'd1;
      end
    end
  end

  // The waiting entry of rank 0
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      oldest[e] = entry_want_request[e] && (rank_q[e] == 5'd0);
    end
  end

  always_comb begin
    oldest_index = '0;
    for (int e = 0; e < 32; e++) begin
      oldest_index = oldest_index | ({5{oldest[e]}} & 5'(e));
    end
  end

  // The oldest entry is registered, so the request starts from a register
  // and is checked against the table once more.
  always_ff @(posedge clk) begin
    oldest_q       <= oldest;
    oldest_index_q <= oldest_index;
  end

  assign raise = (|(oldest_q & entry_want_request)) && !req_valid_q && !grant_open_q;

  // ---------------------------------------------------------------------------
  // Handshake, one request outstanding
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q   <= 1'b0;
      grant_open_q  <= 1'b0;
      event_start_q <= 1'b0;
    end else begin
      if (raise) begin
        req_valid_q <= 1'b1;
      end else if (dir_req_ready) begin
        req_valid_q <= 1'b0;
      end
      if (req_valid_q && dir_req_ready) begin
        grant_open_q <= 1'b1;
      end else if (dir_grant_valid) begin
        grant_open_q <= 1'b0;
      end
      event_start_q <= grant_open_q && dir_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      entry_q <= oldest_index_q;
    end
  end

  assign dir_req_valid       = req_valid_q;
  assign dir_grant_ready     = grant_open_q;
  assign request_issue_valid = raise;
  assign request_issue_entry = oldest_index_q;
  assign grant_open          = grant_open_q;
  assign grant_entry         = entry_q;
  assign event_start         = event_start_q;
  assign active              = req_valid_q || grant_open_q || event_start_q || (|leaving);

endmodule
