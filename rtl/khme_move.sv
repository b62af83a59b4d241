// ============================================================================
// khme_move.sv
// Move unit: offers, grants, pages, fetches and updates
// ============================================================================

module khme_move (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          acc_valid,
  input  logic          acc_store,
  input  logic [39:0]   acc_line,
  input  logic          pin_accept,
  input  logic          pin_store,
  input  logic [39:0]   pin_line,

  input  logic          ctrl_migrate,
  input  logic          ctrl_retry_off,
  input  logic [31:0]   page_timer,
  input  logic [33:0]   page_base,
  input  logic          page_base_load,

  input  logic          offer_valid,
  output logic          offer_ready,
  input  logic [39:0]   offer_line,
  output logic          retry_valid,
  output logic [39:0]   retry_line,
  output logic          promote_valid,
  output logic [39:0]   promote_line,

  output logic          dir_req_valid,
  input  logic          dir_req_ready,
  input  logic          dir_grant_valid,
  output logic          dir_grant_ready,
  output logic          dir_upd_valid,
  output logic [1:0]    dir_upd_op,
  output logic [39:0]   dir_upd_line,
  output logic [23:0]   dir_upd_slot,
  output logic [33:0]   dir_upd_page,
  output logic [5:0]    dir_upd_index,

  output logic          vcopy_valid,
  input  logic          vcopy_ready,
  output logic [4:0]    vcopy_entry,
  output logic [23:0]   vcopy_slot,
  output logic          vcopy_buf,
  output logic [5:0]    vcopy_index,
  output logic          hfetch_valid,
  input  logic          hfetch_ready,
  output logic [4:0]    hfetch_entry,
  output logic [39:0]   hfetch_line,
  output logic [23:0]   hfetch_slot,
  output logic          page_valid,
  input  logic          page_ready,
  output logic          page_buf,
  output logic [33:0]   page_number,
  output logic [6:0]    page_lines,
  input  logic          page_sent_valid,
  input  logic          page_sent_buf,
  input  logic [4:0]    media_out_free,
  input  logic [4:0]    media_in_free,
  input  logic          media_dram_up,
  input  logic          media_flush,

  output logic          alloc_valid,
  output logic [4:0]    alloc_entry,
  output logic [39:0]   alloc_line,
  output logic          request_issue_valid,
  output logic [4:0]    request_issue_entry,
  output logic          grant_open,
  output logic [4:0]    grant_entry,
  output logic          copy_start_valid,
  output logic [4:0]    copy_start_entry,
  output logic          copy_start_buf,
  output logic [5:0]    copy_start_index,
  output logic          copy_accept_valid,
  output logic [4:0]    copy_accept_entry,
  output logic          fetch_start_valid,
  output logic [4:0]    fetch_start_entry,
  output logic          fetch_accept_valid,
  output logic [4:0]    fetch_accept_entry,
  output logic          commit_valid,
  output logic [4:0]    commit_entry,
  output logic [1:0]    commit_kind,

  input  logic [31:0]   entry_free,
  input  logic [31:0]   entry_aborted,
  input  logic [31:0]   entry_abort_pending,
  input  logic [31:0]   entry_store_hit,
  input  logic [31:0]   entry_want_request,
  input  logic [31:0]   entry_want_copy,
  input  logic [31:0]   entry_want_fetch,
  input  logic [31:0]   entry_want_demote,
  input  logic [31:0]   entry_want_promote,
  input  logic [31:0]   entry_want_finish,
  input  logic [31:0]   entry_copy_need,
  input  logic [31:0]   entry_copy_open,
  input  logic [31:0]   entry_page_wait,
  input  logic [31:0]   entry_demote_open,
  input  logic [31:0]   entry_has_slot,
  input  logic [31:0]   entry_with_victim,
  input  logic [31:0]   entry_void,
  input  logic [31:0]   entry_buf,
  input  logic [191:0]  entry_index,
  input  logic [1279:0] entry_hot,
  input  logic [1279:0] entry_victim,
  input  logic [767:0]  entry_slot,

  output logic [9:0]    move_event
);

  logic        gclk;
  logic        gate_enable;
  logic        dir_active;
  logic        page_active;
  logic        fetch_active;
  logic        commit_active;

  logic        offer_open_q;
  logic        offer_taken_q;
  logic [4:0]  alloc_entry_q;

  logic [4:0]  free_index;
  logic        out_line_free;
  logic        open_line_free;
  logic [67:0] buf_page;

  logic        copy_read_valid;
  logic [31:0] copy_read_onehot;
  logic        copy_read_grant;
  logic        fetch_read_valid;
  logic [31:0] fetch_read_onehot;
  logic        fetch_read_grant;
  logic [31:0] commit_read_onehot;
  logic        commit_read_grant;
  logic [31:0] read_onehot;
  logic [31:0][39:0] hots;
  logic [31:0][39:0] victims;
  logic [31:0][23:0] slots;
  logic [31:0][5:0]  indexes;
  logic [39:0] read_hot;
  logic [39:0] read_victim;
  logic [23:0] read_slot;
  logic [5:0]  read_index;
  logic        read_buf;
  logic        read_has_slot;
  logic        read_with_victim;
  logic        read_void;

  logic        event_start;
  logic        event_commit;
  logic        event_abort;
  logic        event_page;
  logic        event_short;
  logic        event_void;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign gate_enable = !(&entry_free) ||
                       offer_valid ||
                       dir_grant_valid ||
                       page_sent_valid ||
                       media_flush ||
                       page_base_load ||
                       dir_active ||
                       page_active ||
                       fetch_active ||
                       commit_active;

  khme_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Offer admission
  // ---------------------------------------------------------------------------

  khme_move_offer u_offer (
    .entry_free      (entry_free),
    .entry_copy_need (entry_copy_need),
    .media_out_free  (media_out_free),
    .free_index      (free_index),
    .out_line_free   (out_line_free)
  );

  // These registers stay on the free-running clock, because the filter waits
  // for offer_ready before it raises the offer that would open the gate.
  // One offer every other cycle at most, so the reserve count is up to date.
  // The transfer is registered apart from the admission terms, so the offer
  // from the filter reaches a flop with no other logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_open_q  <= 1'b0;
      offer_taken_q <= 1'b0;
    end else begin
      offer_open_q  <= ctrl_migrate &&
                       media_dram_up &&
                       (|entry_free) &&
                       out_line_free &&
                       open_line_free;
      offer_taken_q <= offer_valid && offer_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_entry_q <= '0;
    end else begin
      alloc_entry_q <= free_index;
    end
  end

  assign offer_ready = offer_open_q && !offer_taken_q;
  assign alloc_valid = offer_valid && offer_ready;
  assign alloc_entry = alloc_entry_q;
  assign alloc_line  = offer_line;

  // ---------------------------------------------------------------------------
  // Shared table read port
  // ---------------------------------------------------------------------------

  // One entry is read per cycle: a started victim copy first, then a started
  // hot fetch, then the update selected for presentation.
  assign copy_read_grant   = copy_read_valid;
  assign fetch_read_grant  = fetch_read_valid && !copy_read_valid;
  assign commit_read_grant = !copy_read_valid && !fetch_read_valid;

  always_comb begin
    if (copy_read_valid) begin
      read_onehot = copy_read_onehot;
    end else if (fetch_read_valid) begin
      read_onehot = fetch_read_onehot;
    end else begin
      read_onehot = commit_read_onehot;
    end
  end

  assign hots    = entry_hot;
  assign victims = entry_victim;
  assign slots   = entry_slot;
  assign indexes = entry_index;

  always_comb begin
    read_hot    = '0;
    read_victim = '0;
    read_slot   = '0;
    read_index  = '0;
    for (int e = 0; e < 32; e++) begin
      read_hot    = read_hot | ({40{read_onehot[e]}} & hots[e]);
      read_victim = read_victim | ({40{read_onehot[e]}} & victims[e]);
      read_slot   = read_slot | ({24{read_onehot[e]}} & slots[e]);
      read_index  = read_index | ({6{read_onehot[e]}} & indexes[e]);
    end
  end

  assign read_buf         = |(read_onehot & entry_buf);
  assign read_has_slot    = |(read_onehot & entry_has_slot);
  assign read_with_victim = |(read_onehot & entry_with_victim);
  assign read_void        = |(read_onehot & entry_void);

  // ---------------------------------------------------------------------------
  // Sequencing units
  // ---------------------------------------------------------------------------

  khme_move_dir u_dir (
    .clk                 (gclk),
    .rst_n               (rst_n),
    .dir_req_valid       (dir_req_valid),
    .dir_req_ready       (dir_req_ready),
    .dir_grant_valid     (dir_grant_valid),
    .dir_grant_ready     (dir_grant_ready),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .entry_want_request  (entry_want_request),
    .request_issue_valid (request_issue_valid),
    .request_issue_entry (request_issue_entry),
    .grant_open          (grant_open),
    .grant_entry         (grant_entry),
    .event_start         (event_start),
    .active              (dir_active)
  );

  khme_move_page u_page (
    .clk               (gclk),
    .rst_n             (rst_n),
    .page_timer        (page_timer),
    .page_base         (page_base),
    .page_base_load    (page_base_load),
    .media_dram_up     (media_dram_up),
    .entry_want_copy   (entry_want_copy),
    .entry_copy_open   (entry_copy_open),
    .entry_page_wait   (entry_page_wait),
    .entry_demote_open (entry_demote_open),
    .entry_buf         (entry_buf),
    .copy_read_valid   (copy_read_valid),
    .copy_read_onehot  (copy_read_onehot),
    .copy_read_grant   (copy_read_grant),
    .read_slot         (read_slot),
    .vcopy_valid       (vcopy_valid),
    .vcopy_ready       (vcopy_ready),
    .vcopy_entry       (vcopy_entry),
    .vcopy_slot        (vcopy_slot),
    .vcopy_buf         (vcopy_buf),
    .vcopy_index       (vcopy_index),
    .copy_start_valid  (copy_start_valid),
    .copy_start_entry  (copy_start_entry),
    .copy_start_buf    (copy_start_buf),
    .copy_start_index  (copy_start_index),
    .copy_accept_valid (copy_accept_valid),
    .copy_accept_entry (copy_accept_entry),
    .page_valid        (page_valid),
    .page_ready        (page_ready),
    .page_buf          (page_buf),
    .page_number       (page_number),
    .page_lines        (page_lines),
    .page_sent_valid   (page_sent_valid),
    .page_sent_buf     (page_sent_buf),
    .buf_page          (buf_page),
    .open_line_free    (open_line_free),
    .event_page        (event_page),
    .event_short       (event_short),
    .active            (page_active)
  );

  khme_move_fetch u_fetch (
    .clk                (gclk),
    .rst_n              (rst_n),
    .media_dram_up      (media_dram_up),
    .media_in_free      (media_in_free),
    .entry_want_fetch   (entry_want_fetch),
    .fetch_read_valid   (fetch_read_valid),
    .fetch_read_onehot  (fetch_read_onehot),
    .fetch_read_grant   (fetch_read_grant),
    .read_hot           (read_hot),
    .read_slot          (read_slot),
    .hfetch_valid       (hfetch_valid),
    .hfetch_ready       (hfetch_ready),
    .hfetch_entry       (hfetch_entry),
    .hfetch_line        (hfetch_line),
    .hfetch_slot        (hfetch_slot),
    .fetch_start_valid  (fetch_start_valid),
    .fetch_start_entry  (fetch_start_entry),
    .fetch_accept_valid (fetch_accept_valid),
    .fetch_accept_entry (fetch_accept_entry),
    .active             (fetch_active)
  );

  khme_move_commit u_commit (
    .clk                 (gclk),
    .rst_n               (rst_n),
    .acc_valid           (acc_valid),
    .acc_store           (acc_store),
    .acc_line            (acc_line),
    .pin_accept          (pin_accept),
    .pin_store           (pin_store),
    .pin_line            (pin_line),
    .retry_off           (ctrl_retry_off),
    .entry_want_finish   (entry_want_finish),
    .entry_want_demote   (entry_want_demote),
    .entry_want_promote  (entry_want_promote),
    .entry_aborted       (entry_aborted),
    .entry_abort_pending (entry_abort_pending),
    .entry_store_hit     (entry_store_hit),
    .commit_read_onehot  (commit_read_onehot),
    .commit_read_grant   (commit_read_grant),
    .read_hot            (read_hot),
    .read_victim         (read_victim),
    .read_slot           (read_slot),
    .read_index          (read_index),
    .read_buf            (read_buf),
    .read_has_slot       (read_has_slot),
    .read_with_victim    (read_with_victim),
    .read_void           (read_void),
    .buf_page            (buf_page),
    .dir_upd_valid       (dir_upd_valid),
    .dir_upd_op          (dir_upd_op),
    .dir_upd_line        (dir_upd_line),
    .dir_upd_slot        (dir_upd_slot),
    .dir_upd_page        (dir_upd_page),
    .dir_upd_index       (dir_upd_index),
    .retry_valid         (retry_valid),
    .retry_line          (retry_line),
    .promote_valid       (promote_valid),
    .promote_line        (promote_line),
    .commit_valid        (commit_valid),
    .commit_entry        (commit_entry),
    .commit_kind         (commit_kind),
    .event_commit        (event_commit),
    .event_abort         (event_abort),
    .event_void          (event_void),
    .active              (commit_active)
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  assign move_event = {event_void, 2'b00, event_short, event_page, event_abort, event_commit, event_start, 2'b00};

endmodule
