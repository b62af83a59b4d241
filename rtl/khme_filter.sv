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
  localparam int GROUPS1 = (N + 3) / 4;
  localparam int GROUPS2 = (GROUPS1 + 3) / 4;
  localparam int HISTORY = 8;

  // Winner of four {valid, estimate} children, as the child number. The pick
  // takes the highest estimate and the lower number on a tie; the victim
  // takes the lowest and the higher number, so with two or more valid
  // entries they never name the same slot from one snapshot.
  function automatic logic [1:0] pick4(input logic [3:0] valid, input logic [31:0] est,
                                       input logic lowest);
    logic       take_high;
    logic [1:0] low;
    logic [1:0] high;
    low       = better(valid[0], est[7:0], valid[1], est[15:8], lowest) ? 2'd1 : 2'd0;
    high      = better(valid[2], est[23:16], valid[3], est[31:24], lowest) ? 2'd3 : 2'd2;
    take_high = better(valid[low], est[8*low +: 8], valid[high], est[8*high +: 8], lowest);
    return take_high ? high : low;
  endfunction

  function automatic logic better(input logic valid_a, input logic [7:0] est_a,
                                  input logic valid_b, input logic [7:0] est_b,
                                  input logic lowest);
    logic wins;
    wins = lowest ? (est_b <= est_a) : (est_b > est_a);
    return valid_b & (!valid_a | wins);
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
  logic        retry_full_q;
  logic [39:0] retry_line_q;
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

  // Retry place
  // One place is enough: the commit stage presents a release or a promote
  // at most once a cycle, so a retry is never blocked by a promote delete
  // and always leaves the place in the cycle after it arrives.
  assign take_retry = !promote_pend_q & retry_full_q;
  assign retry_est  = (threshold == 8'd0) ? 8'd1 : threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_full_q <= 1'b0;
      retry_line_q <= '0;
    end else begin
      if (retry_valid) begin
        retry_full_q <= 1'b1;
        retry_line_q <= retry_line;
      end else if (take_retry) begin
        retry_full_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick trees
  // ---------------------------------------------------------------------------

  // Each level keeps the winner's valid, estimate and child number; the
  // slot index is put together from the child numbers at the last level.
  logic [3:0]       leaf_valid [GROUPS1];
  logic [31:0]      leaf_est [GROUPS1];
  logic [GROUPS1-1:0] max1_valid_q;
  logic [7:0]       max1_est_q [GROUPS1];
  logic [1:0]       max1_sel_q [GROUPS1];
  logic [GROUPS1-1:0] min1_valid_q;
  logic [7:0]       min1_est_q [GROUPS1];
  logic [1:0]       min1_sel_q [GROUPS1];
  logic [3:0]       mid_max_valid [GROUPS2];
  logic [31:0]      mid_max_est [GROUPS2];
  logic [3:0]       mid_min_valid [GROUPS2];
  logic [31:0]      mid_min_est [GROUPS2];
  logic [GROUPS2-1:0] max2_valid_q;
  logic [7:0]       max2_est_q [GROUPS2];
  logic [3:0]       max2_sel_q [GROUPS2];
  logic [GROUPS2-1:0] min2_valid_q;
  logic [7:0]       min2_est_q [GROUPS2];
  logic [3:0]       min2_sel_q [GROUPS2];
  logic [3:0]       top_max_valid;
  logic [31:0]      top_max_est;
  logic [3:0]       top_min_valid;
  logic [31:0]      top_min_est;
  logic [1:0]       max1_pick [GROUPS1];
  logic [1:0]       min1_pick [GROUPS1];
  logic [1:0]       max2_pick [GROUPS2];
  logic [1:0]       min2_pick [GROUPS2];
  logic [1:0]       top_max_pick;
  logic [1:0]       top_min_pick;
  logic [1:0]       mid_max_sel [GROUPS2][4];
  logic [1:0]       mid_min_sel [GROUPS2][4];
  logic [3:0]       top_max_sel [4];
  logic [3:0]       top_min_sel [4];
  logic [7:0]       best_est_q;
  logic [7:0]       worst_est_q;
  logic             best_valid_q;
  logic [IDX_W-1:0] best_idx_q;
  logic             worst_valid_q;
  logic [IDX_W-1:0] worst_idx_q;
  logic             best_valid;
  logic [IDX_W-1:0] best_idx;
  logic             worst_valid;
  logic [IDX_W-1:0] worst_idx;

  // children and padding
  always_comb begin
    for (int g = 0; g < GROUPS1; g++) begin
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < N) begin
          leaf_valid[g][k]       = valid_q[4*g+k];
          leaf_est[g][8*k +: 8] = est_q[4*g+k];
        end else begin
          leaf_valid[g][k]       = 1'b0;
          leaf_est[g][8*k +: 8] = 8'd0;
        end
      end
    end
    for (int g = 0; g < GROUPS2; g++) begin
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < GROUPS1) begin
          mid_max_sel[g][k]        = max1_sel_q[4*g+k];
          mid_min_sel[g][k]        = min1_sel_q[4*g+k];
          mid_max_valid[g][k]      = max1_valid_q[4*g+k];
          mid_max_est[g][8*k +: 8] = max1_est_q[4*g+k];
          mid_min_valid[g][k]      = min1_valid_q[4*g+k];
          mid_min_est[g][8*k +: 8] = min1_est_q[4*g+k];
        end else begin
          mid_max_sel[g][k]        = 2'd0;
          mid_min_sel[g][k]        = 2'd0;
          mid_max_valid[g][k]      = 1'b0;
          mid_max_est[g][8*k +: 8] = 8'd0;
          mid_min_valid[g][k]      = 1'b0;
          mid_min_est[g][8*k +: 8] = 8'd0;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (k < GROUPS2) begin
        top_max_sel[k]        = max2_sel_q[k];
        top_min_sel[k]        = min2_sel_q[k];
        top_max_valid[k]      = max2_valid_q[k];
        top_max_est[8*k +: 8] = max2_est_q[k];
        top_min_valid[k]      = min2_valid_q[k];
        top_min_est[8*k +: 8] = min2_est_q[k];
      end else begin
        top_max_sel[k]        = 4'd0;
        top_min_sel[k]        = 4'd0;
        top_max_valid[k]      = 1'b0;
        top_max_est[8*k +: 8] = 8'd0;
        top_min_valid[k]      = 1'b0;
        top_min_est[8*k +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS1; g++) begin
      max1_pick[g] = pick4(leaf_valid[g], leaf_est[g], 1'b0);
      min1_pick[g] = pick4(leaf_valid[g], leaf_est[g], 1'b1);
    end
    for (int g = 0; g < GROUPS2; g++) begin
      max2_pick[g] = pick4(mid_max_valid[g], mid_max_est[g], 1'b0);
      min2_pick[g] = pick4(mid_min_valid[g], mid_min_est[g], 1'b1);
    end
  end

  assign top_max_pick = pick4(top_max_valid, top_max_est, 1'b0);
  assign top_min_pick = pick4(top_min_valid, top_min_est, 1'b1);

  // Three registered levels of 4-way reduction: the pick and the victim
  // follow the array three edges late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max1_valid_q  <= '0;
      min1_valid_q  <= '0;
      max2_valid_q  <= '0;
      min2_valid_q  <= '0;
      best_valid_q  <= 1'b0;
      best_idx_q    <= '0;
      best_est_q    <= '0;
      worst_valid_q <= 1'b0;
      worst_idx_q   <= '0;
      worst_est_q   <= '0;
      for (int g = 0; g < GROUPS1; g++) begin
        max1_est_q[g] <= '0;
        max1_sel_q[g] <= '0;
        min1_est_q[g] <= '0;
        min1_sel_q[g] <= '0;
      end
      for (int g = 0; g < GROUPS2; g++) begin
        max2_est_q[g] <= '0;
        max2_sel_q[g] <= '0;
        min2_est_q[g] <= '0;
        min2_sel_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS1; g++) begin
        max1_valid_q[g] <= leaf_valid[g][max1_pick[g]];
        max1_est_q[g]   <= leaf_est[g][8*max1_pick[g] +: 8];
        max1_sel_q[g]   <= max1_pick[g];
        min1_valid_q[g] <= leaf_valid[g][min1_pick[g]];
        min1_est_q[g]   <= leaf_est[g][8*min1_pick[g] +: 8];
        min1_sel_q[g]   <= min1_pick[g];
      end
      for (int g = 0; g < GROUPS2; g++) begin
        max2_valid_q[g] <= mid_max_valid[g][max2_pick[g]];
        max2_est_q[g]   <= mid_max_est[g][8*max2_pick[g] +: 8];
        max2_sel_q[g]   <= {max2_pick[g], mid_max_sel[g][max2_pick[g]]};
        min2_valid_q[g] <= mid_min_valid[g][min2_pick[g]];
        min2_est_q[g]   <= mid_min_est[g][8*min2_pick[g] +: 8];
        min2_sel_q[g]   <= {min2_pick[g], mid_min_sel[g][min2_pick[g]]};
      end
      best_valid_q  <= top_max_valid[top_max_pick];
      best_idx_q    <= IDX_W'({top_max_pick, top_max_sel[top_max_pick]});
      best_est_q    <= top_max_est[8*top_max_pick +: 8];
      worst_valid_q <= top_min_valid[top_min_pick];
      worst_idx_q   <= IDX_W'({top_min_pick, top_min_sel[top_min_pick]});
      worst_est_q   <= top_min_est[8*top_min_pick +: 8];
    end
  end

  assign best_valid  = best_valid_q;
  assign best_idx    = best_idx_q;
  assign worst_valid = worst_valid_q;
  assign worst_idx   = worst_idx_q;

  // ---------------------------------------------------------------------------
  // Offer register
  // ---------------------------------------------------------------------------

  logic             offer_valid_q;
  logic             offer_port_q;
  logic [IDX_W-1:0] offer_idx_q;
  logic [39:0]      offer_line_q;
  logic [7:0]       offer_est_q;
  logic             offer_fire;
  logic             offer_load;
  logic             best_slot_valid;
  logic [39:0]      best_slot_line;
  logic             s2_delete_q;

  assign offer_valid    = offer_port_q;
  assign offer_line     = offer_line_q;
  assign offer_estimate = offer_est_q;
  assign offer_fire     = offer_valid_q & offer_ready;

  // The slot being loaded is never a replacement victim at the same edge,
  // so the offered line is in the filter at every transfer edge.
  // slot read
  always_comb begin
    best_slot_valid = 1'b0;
    best_slot_line  = '0;
    for (int j = 0; j < N; j++) begin
      if (best_idx == IDX_W'(j)) begin
        best_slot_valid = valid_q[j];
        best_slot_line  = line_q[j];
      end
    end
  end

  assign offer_load = ctrl_migrate
                    & best_valid
                    & best_slot_valid
                    & !(offer_fire & (best_idx == offer_idx_q))
                    & !s2_delete_q;

  // A promote delete at the next edge withdraws the offer for one cycle.
  // The port copy drives the move unit alone and the other copy the
  // filter's own transfer logic, so each can be placed near its loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_port_q  <= 1'b0;
      offer_idx_q   <= '0;
      offer_line_q  <= '0;
      offer_est_q   <= '0;
    end else begin
      offer_valid_q <= offer_load & !promote_pend_q;
      offer_port_q  <= offer_load & !promote_pend_q;
      if (offer_load) begin
        offer_idx_q  <= best_idx;
        offer_line_q <= best_slot_line;
        offer_est_q  <= best_est_q;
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
                 : take_retry     ? retry_line_q
                 :                  cand_line;
  assign s1_est  = take_retry ? retry_est : cand_estimate;

  // A candidate loses its slot to a pending promote or retry.
  assign s1_cand = !promote_pend_q
                 & !take_retry
                 & cand_valid
                 & cand_hot
                 & cand_flash
                 & !hot_delay_q[2];

  // Only a candidate is checked against the history, so the compare takes
  // cand_line straight and stays off the stage 1 source select.
  always_comb begin
    hist_hit = offer_fire & (offer_line_q == cand_line);
    for (int i = 0; i < HISTORY; i++) begin
      hist_hit = hist_hit | (hist_valid_q[i] & (hist_line_q[i] == cand_line));
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      s1_match[j] = valid_q[j] & (line_q[j] == s1_line);
    end
  end

  // The victim tree lags the array by three edges. A slot written in that
  // time is not replaced, because it would often be the line just inserted,
  // so the tree's estimate of a victim that may be replaced is still exact.
  assign s1_young = (prev_wrote_q & (prev_slot_q == worst_idx))
                  | (older_wrote_q[0] & (older_slot_q[0] == worst_idx))
                  | (older_wrote_q[1] & (older_slot_q[1] == worst_idx));

  assign s1_valid     = promote_pend_q | take_retry | (s1_cand & !hist_hit);
  assign s1_prev_same = s2_valid_q & !s2_delete_q & (s2_line_q == s1_line);
  assign s1_gt        = worst_valid & (s1_est > worst_est_q) & !s1_young;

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
