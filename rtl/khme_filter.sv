// ============================================================================
// khme_filter.sv
// Candidate filter with insert, replace and pick
// ============================================================================

module khme_filter #(
  parameter int CANDIDATE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cand_valid,
  input  logic [39:0] cand_line,
  input  logic [7:0]  cand_estimate,
  input  logic        cand_hot,
  input  logic        cand_flash,

  input  logic        acc_hot_match_q,

  input  logic        ctrl_migrate,
  input  logic [7:0]  threshold,

  output logic        offer_valid,
  input  logic        offer_ready,
  output logic [39:0] offer_line,
  output logic [7:0]  offer_estimate,

  input  logic        retry_valid,
  input  logic [39:0] retry_line,
  input  logic        promote_valid,
  input  logic [39:0] promote_line,

  output logic        event_insert
);

  function automatic int index_width(input int entries);
    int width;
    width = 1;
    for (int w = 1; w < 8; w++) begin
      if ((1 << w) < entries) begin
        width = w + 1;
      end
    end
    return width;
  endfunction

  localparam int N       = CANDIDATE_ENTRIES;
  localparam int IDX_W   = index_width(N);
  localparam int NODE_W  = 1 + 8 + IDX_W;
  localparam int GROUPS1 = (N + 3) / 4;
  localparam int GROUPS2 = (GROUPS1 + 3) / 4;
  localparam int HISTORY = 8;

  // Tree node: {valid, estimate, entry index}
  function automatic logic [NODE_W-1:0] max_node(input logic [NODE_W-1:0] a,
                                                 input logic [NODE_W-1:0] b);
    logic take_b;
    take_b = b[NODE_W-1] & (!a[NODE_W-1] | (b[NODE_W-2 -: 8] > a[NODE_W-2 -: 8]));
    return take_b ? b : a;
  endfunction

  // Ties go to the higher index here and to the lower one in max_node, so
  // the victim and the pick only meet when a single entry is valid.
  function automatic logic [NODE_W-1:0] min_node(input logic [NODE_W-1:0] a,
                                                 input logic [NODE_W-1:0] b);
    logic take_b;
    take_b = b[NODE_W-1] & (!a[NODE_W-1] | (b[NODE_W-2 -: 8] <= a[NODE_W-2 -: 8]));
    return take_b ? b : a;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry array
  // ---------------------------------------------------------------------------

  logic [N-1:0]  valid_q;
  logic [39:0]   line_q [N];
  logic [7:0]    est_q [N];

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [2:0]  hot_delay_q;
  logic        promote_pend_q;
  logic [39:0] promote_line_q;
  logic [1:0]  retry_count_q;
  logic [39:0] retry_head_q;
  logic [39:0] retry_next_q;
  logic        take_retry;
  logic [7:0]  retry_est;

  // The in-flight hot match arrives at edge 1; the candidate at edge 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_delay_q <= '0;
    end else begin
      hot_delay_q <= {hot_delay_q[1:0], acc_hot_match_q};
    end
  end

  // Promote delete has first claim on the lookup stage, so it waits one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_pend_q <= 1'b0;
      promote_line_q <= '0;
    end else begin
      promote_pend_q <= promote_valid;
      if (promote_valid) begin
        promote_line_q <= promote_line;
      end
    end
  end

  // retry queue, two deep
  assign take_retry = !promote_pend_q & (retry_count_q != 2'd0);
  assign retry_est  = (threshold == 8'd0) ? 8'd1 : threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_count_q <= 2'd0;
      retry_head_q  <= '0;
      retry_next_q  <= '0;
    end else begin
      case ({retry_valid, take_retry})
        2'b10: begin
          if (retry_count_q == 2'd0) begin
            retry_head_q  <= retry_line;
            retry_count_q <= 2'd1;
          end else if (retry_count_q == 2'd1) begin
            retry_next_q  <= retry_line;
            retry_count_q <= 2'd2;
          end
        end
        2'b01: begin
          retry_head_q  <= retry_next_q;
          retry_count_q <= retry_count_q - 2'd1;
        end
        2'b11: begin
          if (retry_count_q == 2'd1) begin
            retry_head_q <= retry_line;
          end else begin
            retry_head_q <= retry_next_q;
            retry_next_q <= retry_line;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Pick trees
  // ---------------------------------------------------------------------------

  logic [NODE_W-1:0] leaf [GROUPS1*4];
  logic [NODE_W-1:0] max1_q [GROUPS1];
  logic [NODE_W-1:0] min1_q [GROUPS1];
  logic [NODE_W-1:0] max1_pad [GROUPS2*4];
  logic [NODE_W-1:0] min1_pad [GROUPS2*4];
  logic [NODE_W-1:0] max2_q [GROUPS2];
  logic [NODE_W-1:0] min2_q [GROUPS2];
  logic [NODE_W-1:0] max2_pad [4];
  logic [NODE_W-1:0] min2_pad [4];
  logic [NODE_W-1:0] best_q;
  logic [NODE_W-1:0] worst_q;
  logic              best_valid;
  logic [IDX_W-1:0]  best_idx;
  logic              worst_valid;
  logic [IDX_W-1:0]  worst_idx;

  // leaves and padding
  always_comb begin
    for (int m = 0; m < GROUPS1 * 4; m++) begin
      if (m < N) begin
        leaf[m] = {valid_q[m], est_q[m], IDX_W'(m)};
      end else begin
        leaf[m] = '0;
      end
    end
    for (int g = 0; g < GROUPS2 * 4; g++) begin
      if (g < GROUPS1) begin
        max1_pad[g] = max1_q[g];
        min1_pad[g] = min1_q[g];
      end else begin
        max1_pad[g] = '0;
        min1_pad[g] = '0;
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (g < GROUPS2) begin
        max2_pad[g] = max2_q[g];
        min2_pad[g] = min2_q[g];
      end else begin
        max2_pad[g] = '0;
        min2_pad[g] = '0;
      end
    end
  end

  // Three registered levels of 4-way reduction: the pick and the victim
  // follow the array three edges late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS1; g++) begin
        max1_q[g] <= '0;
        min1_q[g] <= '0;
      end
      for (int g = 0; g < GROUPS2; g++) begin
        max2_q[g] <= '0;
        min2_q[g] <= '0;
      end
      best_q  <= '0;
      worst_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS1; g++) begin
        max1_q[g] <= max_node(max_node(leaf[4*g], leaf[4*g+1]),
                              max_node(leaf[4*g+2], leaf[4*g+3]));
        min1_q[g] <= min_node(min_node(leaf[4*g], leaf[4*g+1]),
                              min_node(leaf[4*g+2], leaf[4*g+3]));
      end
      for (int g = 0; g < GROUPS2; g++) begin
        max2_q[g] <= max_node(max_node(max1_pad[4*g], max1_pad[4*g+1]),
                              max_node(max1_pad[4*g+2], max1_pad[4*g+3]));
        min2_q[g] <= min_node(min_node(min1_pad[4*g], min1_pad[4*g+1]),
                              min_node(min1_pad[4*g+2], min1_pad[4*g+3]));
      end
      best_q  <= max_node(max_node(max2_pad[0], max2_pad[1]),
                          max_node(max2_pad[2], max2_pad[3]));
      worst_q <= min_node(min_node(min2_pad[0], min2_pad[1]),
                          min_node(min2_pad[2], min2_pad[3]));
    end
  end

  assign best_valid  = best_q[NODE_W-1];
  assign best_idx    = best_q[IDX_W-1:0];
  assign worst_valid = worst_q[NODE_W-1];
  assign worst_idx   = worst_q[IDX_W-1:0];

  // ---------------------------------------------------------------------------
  // Offer register
  // ---------------------------------------------------------------------------

  logic             offer_valid_q;
  logic [IDX_W-1:0] offer_idx_q;
  logic [39:0]      offer_line_q;
  logic [7:0]       offer_est_q;
  logic             offer_fire;
  logic             offer_load;
  logic             s2_delete_q;

  assign offer_valid    = offer_valid_q & !s2_delete_q;
  assign offer_line     = offer_line_q;
  assign offer_estimate = offer_est_q;
  assign offer_fire     = offer_valid & offer_ready;

  // The slot being loaded is never a replacement victim at the same edge,
  // so the offered line is in the filter at every transfer edge.
  assign offer_load = ctrl_migrate
                    & best_valid
                    & valid_q[best_idx]
                    & !(offer_fire & (best_idx == offer_idx_q))
                    & !s2_delete_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_idx_q   <= '0;
      offer_line_q  <= '0;
      offer_est_q   <= '0;
    end else begin
      offer_valid_q <= offer_load;
      if (offer_load) begin
        offer_idx_q  <= best_idx;
        offer_line_q <= line_q[best_idx];
        offer_est_q  <= est_q[best_idx];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offer history
  // ---------------------------------------------------------------------------

  logic [HISTORY-1:0] hist_valid_q;
  logic [39:0]        hist_line_q [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid_q <= '0;
    end else begin
      hist_valid_q <= {hist_valid_q[HISTORY-2:0], offer_fire};
    end
  end

  always_ff @(posedge clk) begin
    hist_line_q[0] <= offer_line_q;
    for (int i = 1; i < HISTORY; i++) begin
      hist_line_q[i] <= hist_line_q[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: lookup
  // ---------------------------------------------------------------------------

  logic             prev_wrote_q;
  logic [IDX_W-1:0] prev_slot_q;
  logic [1:0]       older_wrote_q;
  logic [IDX_W-1:0] older_slot_q [2];

  logic [39:0]  s1_line;
  logic [7:0]   s1_est;
  logic         s1_cand;
  logic         s1_valid;
  logic         hist_hit;
  logic [N-1:0] s1_match;
  logic         s1_prev_same;
  logic         s1_gt;
  logic         s1_young;

  logic         s2_valid_q;
  logic [39:0]  s2_line_q;
  logic [7:0]   s2_est_q;
  logic [N-1:0] s2_match_q;
  logic         s2_prev_same_q;
  logic         s2_gt_q;
  logic [IDX_W-1:0] s2_victim_q;

  assign s1_line = promote_pend_q ? promote_line_q
                 : take_retry     ? retry_head_q
                 :                  cand_line;
  assign s1_est  = take_retry ? retry_est : cand_estimate;

  // A candidate loses its slot to a pending promote or retry.
  assign s1_cand = !promote_pend_q
                 & !take_retry
                 & cand_valid
                 & cand_hot
                 & cand_flash
                 & !hot_delay_q[2];

  always_comb begin
    hist_hit = offer_fire & (offer_line_q == s1_line);
    for (int i = 0; i < HISTORY; i++) begin
      hist_hit = hist_hit | (hist_valid_q[i] & (hist_line_q[i] == s1_line));
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      s1_match[j] = valid_q[j] & (line_q[j] == s1_line);
    end
  end

  // The victim tree lags the array by three edges. A slot written in that
  // time is not replaced, because it would often be the line just inserted.
  assign s1_young = (prev_wrote_q & (prev_slot_q == worst_idx))
                  | (older_wrote_q[0] & (older_slot_q[0] == worst_idx))
                  | (older_wrote_q[1] & (older_slot_q[1] == worst_idx));

  assign s1_valid     = promote_pend_q | take_retry | (s1_cand & !hist_hit);
  assign s1_prev_same = s2_valid_q & !s2_delete_q & (s2_line_q == s1_line);
  assign s1_gt        = worst_valid & (s1_est > est_q[worst_idx]) & !s1_young;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q     <= 1'b0;
      s2_delete_q    <= 1'b0;
      s2_line_q      <= '0;
      s2_est_q       <= '0;
      s2_match_q     <= '0;
      s2_prev_same_q <= 1'b0;
      s2_gt_q        <= 1'b0;
      s2_victim_q    <= '0;
    end else begin
      s2_valid_q     <= s1_valid;
      s2_delete_q    <= promote_pend_q;
      s2_line_q      <= s1_line;
      s2_est_q       <= s1_est;
      s2_match_q     <= s1_match;
      s2_prev_same_q <= s1_prev_same;
      s2_gt_q        <= s1_gt;
      s2_victim_q    <= worst_idx;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: insert, update or delete
  // ---------------------------------------------------------------------------

  logic             event_insert_q;

  logic [N-1:0]     prev_onehot;
  logic [N-1:0]     hit_vector;
  logic             bypass;
  logic             hit;
  logic [IDX_W-1:0] hit_idx;
  logic             any_free;
  logic [IDX_W-1:0] free_idx;
  logic             victim_ok;
  logic             go;
  logic             do_update;
  logic             do_free;
  logic             do_replace;
  logic [IDX_W-1:0] write_idx;
  logic             write_any;
  logic [N-1:0]     write_onehot;
  logic [N-1:0]     fire_onehot;
  logic [N-1:0]     delete_onehot;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      prev_onehot[j] = prev_wrote_q & (prev_slot_q == IDX_W'(j));
      fire_onehot[j] = offer_fire & (offer_idx_q == IDX_W'(j));
    end
  end

  // The previous stage-2 write is not in this item's lookup: bypass it when
  // the lines agree, and ignore a stale match on that slot when they do not.
  assign bypass     = s2_prev_same_q & prev_wrote_q;
  assign hit_vector = (s2_match_q & valid_q & ~prev_onehot) | (bypass ? prev_onehot : '0);
  assign hit        = |hit_vector;

  always_comb begin
    hit_idx = '0;
    for (int j = 0; j < N; j++) begin
      if (hit_vector[j]) begin
        hit_idx = hit_idx | IDX_W'(j);
      end
    end
  end

  always_comb begin
    any_free = 1'b0;
    free_idx = '0;
    for (int j = N - 1; j >= 0; j--) begin
      if (!valid_q[j]) begin
        any_free = 1'b1;
        free_idx = IDX_W'(j);
      end
    end
  end

  // A slot written at the last edge is not replaced, since its estimate
  // was not in this item's compare. The victim is never the offered slot or
  // the slot the offer register loads: the trees share snapshots with
  // opposite tie-breaks, and a slot written since the victim's snapshot is
  // young.
  assign victim_ok = s2_gt_q & !(prev_wrote_q & (prev_slot_q == s2_victim_q));

  assign go         = s2_valid_q & !s2_delete_q;
  assign do_update  = go & hit;
  assign do_free    = go & !hit & any_free;
  assign do_replace = go & !hit & !any_free & victim_ok;

  assign write_idx = do_update ? hit_idx
                   : do_free   ? free_idx
                   :             s2_victim_q;
  assign write_any = do_update | do_free | do_replace;

  // Insert against pick on one line: a line in the filter is always a hit
  // on its own slot, and the offer transfer clears that slot and blocks the
  // write at the same edge, so the pick wins and the insert is dropped.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      write_onehot[j]  = write_any & (write_idx == IDX_W'(j)) & !fire_onehot[j];
      delete_onehot[j] = s2_delete_q & hit_vector[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int j = 0; j < N; j++) begin
        est_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < N; j++) begin
        if (fire_onehot[j]) begin
          valid_q[j] <= 1'b0;
        end else if (write_onehot[j]) begin
          valid_q[j] <= 1'b1;
          est_q[j]   <= s2_est_q;
        end else if (delete_onehot[j]) begin
          valid_q[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < N; j++) begin
      if (write_onehot[j]) begin
        line_q[j] <= s2_line_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_wrote_q    <= 1'b0;
      prev_slot_q     <= '0;
      older_wrote_q   <= '0;
      older_slot_q[0] <= '0;
      older_slot_q[1] <= '0;
      event_insert_q  <= 1'b0;
    end else begin
      prev_wrote_q    <= |write_onehot;
      prev_slot_q     <= write_idx;
      older_wrote_q   <= {older_wrote_q[0], prev_wrote_q};
      older_slot_q[0] <= prev_slot_q;
      older_slot_q[1] <= older_slot_q[0];
      event_insert_q  <= do_free | do_replace;
    end
  end

  assign event_insert = event_insert_q;

endmodule
