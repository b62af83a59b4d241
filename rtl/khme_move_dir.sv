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
  logic [31:0][5:0]  ticket_q;
  logic [5:0]        head_q;
  logic [5:0]        tail_q;
  logic [31:0]       oldest_q;
  logic [4:0]        oldest_index_q;

  logic [31:0]       oldest;
  logic [31:0]       oldest_lower;
  logic [4:0]        oldest_index;
  logic              raise;
  logic              skip;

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

  // Every allocation takes the next ticket, and requests are made in ticket
  // order. The ticket of an entry aborted before its request is skipped.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (alloc_valid && (alloc_entry == 5'(e))) begin
        ticket_q[e] <= tail_q;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      oldest[e] = entry_want_request[e] && (ticket_q[e] == head_q);
    end
  end

  assign oldest_lower = lower_or(oldest[30:0]);

  always_comb begin
    oldest_index = '0;
    for (int e = 0; e < 32; e++) begin
      oldest_index = oldest_index | ({5{oldest[e] && !oldest_lower[e]}} & 5'(e));
    end
  end

  // The oldest entry is registered, so the request starts from a register
  // and is checked against the table once more.
  always_ff @(posedge clk) begin
    oldest_q       <= oldest & ~oldest_lower;
    oldest_index_q <= oldest_index;
  end

  assign raise = (|(oldest_q & entry_want_request)) && !req_valid_q && !grant_open_q;
  assign skip  = !(|oldest) && (head_q != tail_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 6'd1;
      end
      if (raise || skip) begin
        head_q <= head_q + 6'd1;
      end
    end
  end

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
  assign active              = req_valid_q || grant_open_q || event_start_q || (head_q != tail_q);

endmodule
