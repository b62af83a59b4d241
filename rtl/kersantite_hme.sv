// ============================================================================
// kersantite_hme.sv
// Hot-line migration engine top level
// ============================================================================

module kersantite_hme #(
  parameter int         CANDIDATE_ENTRIES = 16,
  parameter logic [5:0] STATION_ID        = 6'h01
) (
  // clocks and resets
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           clk_dram,
  input  logic           rst_dram_n,
  input  logic           clk_ring,
  input  logic           rst_ring_n,

  // scan
  input  logic           scan_en,
  input  logic [21:0]    scan_in,
  output logic [21:0]    scan_out,

  // host
  input  logic           host_req_valid,
  output logic           host_req_ready,
  input  logic [39:0]    host_req_line,
  input  logic           host_req_store,
  input  logic           host_req_flash,
  output logic           host_rsp_valid,
  output logic           host_rsp_hit,

  // directory
  output logic           dir_req_valid,
  input  logic           dir_req_ready,
  input  logic           dir_grant_valid,
  output logic           dir_grant_ready,
  input  logic [23:0]    dir_grant_slot,
  input  logic [39:0]    dir_grant_line,
  input  logic           dir_grant_occupied,
  output logic           dir_upd_valid,
  output logic [1:0]     dir_upd_op,
  output logic [39:0]    dir_upd_line,
  output logic [23:0]    dir_upd_slot,
  output logic [33:0]    dir_upd_page,
  output logic [5:0]     dir_upd_index,

  // flash
  output logic           flash_rd_valid,
  input  logic           flash_rd_ready,
  output logic [39:0]    flash_rd_line,
  output logic [4:0]     flash_rd_tag,
  input  logic           flash_rdata_valid,
  input  logic [4:0]     flash_rdata_tag,
  input  logic [127:0]   flash_rdata,
  output logic           flash_prog_valid,
  input  logic           flash_prog_ready,
  output logic [33:0]    flash_prog_page,
  output logic [6:0]     flash_prog_lines,
  output logic           flash_wdata_valid,
  input  logic           flash_wdata_ready,
  output logic [127:0]   flash_wdata,
  output logic           flash_wdata_last,

  // DRAM
  output logic           dram_cmd_valid,
  input  logic           dram_cmd_ready,
  output logic           dram_cmd_write,
  output logic [23:0]    dram_cmd_slot,
  output logic           dram_wdata_valid,
  input  logic           dram_wdata_ready,
  output logic [127:0]   dram_wdata,
  input  logic           dram_rdata_valid,
  input  logic [127:0]   dram_rdata,

  // ring
  input  logic           ring_in_valid,
  output logic           ring_in_ready,
  input  logic [7:0]     ring_in_data,
  input  logic           ring_in_last,
  output logic           ring_out_valid,
  input  logic           ring_out_ready,
  output logic [7:0]     ring_out_data,
  output logic           ring_out_last
);

  // reset synchronizers
  logic core_rst_n;
  logic dram_rst_n;
  logic ring_rst_n;

  khme_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  khme_reset_sync u_dram_reset (
    .clk       (clk_dram),
    .rst_pin_n (rst_dram_n),
    .rst_n     (dram_rst_n)
  );

  khme_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .rst_n     (ring_rst_n)
  );

  // internal nets
  logic [31:0]     hash_seed_rd_data;
  logic [43:0]     row_index;
  logic [31:0]     row_count;
  logic [3:0]      row_sweep_due;
  logic [7:0]      seed_rd_data;
  logic [9:0]      event_pulse;
  logic            sketch_stall;
  logic            rsp_hit_q;
  logic            acc_valid;
  logic [39:0]     acc_line;
  logic            acc_store;
  logic            acc_flash;
  logic            acc_count;
  logic [159:0]    acc_line_copy;
  logic [159:0]    acc_line_victim;
  logic [159:0]    acc_line_hash;
  logic            pin_accept;
  logic [39:0]     pin_line;
  logic            pin_store;
  logic            event_accept;
  logic            host_event_stall;
  logic            cfg_wr_valid;
  logic [15:0]     cfg_wr_addr;
  logic [7:0]      cfg_wr_data;
  logic [15:0]     cfg_rd_addr;
  logic            ctrl_count;
  logic [2:0]      epoch_q;
  logic [7:0]      threshold;
  logic [31:0]     epoch_len;
  logic            cand_valid;
  logic [39:0]     cand_line;
  logic [7:0]      cand_estimate;
  logic            cand_hot;
  logic            cand_flash;
  logic            acc_hot_match_q;
  logic            ctrl_migrate;
  logic            ctrl_retry_off;
  logic            ctrl_store_only;
  logic            offer_valid;
  logic            offer_ready;
  logic [39:0]     offer_line;
  logic            retry_valid;
  logic [39:0]     retry_line;
  logic            promote_valid;
  logic [39:0]     promote_line;
  logic            event_insert;
  logic [5:0]      occupancy;
  logic            vdone_valid;
  logic [4:0]      vdone_entry;
  logic            hdone_valid;
  logic [4:0]      hdone_entry;
  logic            page_sent_valid;
  logic            page_sent_buf;
  logic            media_flush;
  logic            alloc_valid;
  logic [4:0]      alloc_entry;
  logic [39:0]     alloc_line;
  logic            request_issue_valid;
  logic [4:0]      request_issue_entry;
  logic            grant_open;
  logic [4:0]      grant_entry;
  logic            copy_start_valid;
  logic [4:0]      copy_start_entry;
  logic            copy_start_buf;
  logic [5:0]      copy_start_index;
  logic            copy_accept_valid;
  logic [4:0]      copy_accept_entry;
  logic            fetch_start_valid;
  logic [4:0]      fetch_start_entry;
  logic            fetch_accept_valid;
  logic [4:0]      fetch_accept_entry;
  logic            commit_valid;
  logic [4:0]      commit_entry;
  logic [1:0]      commit_kind;
  logic [31:0]     entry_free;
  logic [31:0]     entry_aborted;
  logic [31:0]     entry_abort_pending;
  logic [31:0]     entry_store_hit;
  logic [31:0]     entry_want_request;
  logic [31:0]     entry_want_copy;
  logic [31:0]     entry_want_fetch;
  logic [31:0]     entry_want_demote;
  logic [31:0]     entry_want_promote;
  logic [31:0]     entry_want_finish;
  logic [31:0]     entry_copy_need;
  logic [31:0]     entry_copy_open;
  logic [31:0]     entry_page_wait;
  logic [31:0]     entry_demote_open;
  logic [31:0]     entry_has_slot;
  logic [31:0]     entry_with_victim;
  logic [31:0]     entry_void;
  logic [31:0]     entry_buf;
  logic [191:0]    entry_index;
  logic [1279:0]   entry_hot;
  logic [1279:0]   entry_victim;
  logic [767:0]    entry_slot;
  logic [31:0]     page_timer;
  logic [33:0]     page_base;
  logic            page_base_load;
  logic            vcopy_valid;
  logic            vcopy_ready;
  logic [4:0]      vcopy_entry;
  logic [23:0]     vcopy_slot;
  logic            vcopy_buf;
  logic [5:0]      vcopy_index;
  logic            hfetch_valid;
  logic            hfetch_ready;
  logic [4:0]      hfetch_entry;
  logic [39:0]     hfetch_line;
  logic [23:0]     hfetch_slot;
  logic            page_valid;
  logic            page_ready;
  logic            page_buf;
  logic [33:0]     page_number;
  logic [6:0]      page_lines;
  logic [4:0]      media_out_free;
  logic [4:0]      media_in_free;
  logic            media_dram_up;
  logic [9:0]      move_event;
  logic            page_streaming;
  logic            copy_valid;
  logic            copy_ready;
  logic [3:0]      copy_line;
  logic            copy_buf;
  logic [5:0]      copy_index;
  logic            copy_done;
  logic            out_rd_en;
  logic [5:0]      out_rd_addr;
  logic [127:0]    out_rd_data;
  logic            fetch_valid;
  logic            fetch_ready;
  logic [39:0]     fetch_line;
  logic [4:0]      fetch_tag;
  logic [3:0]      fill_line;
  logic [4:0]      fill_tag;
  logic            in_wr_en;
  logic [5:0]      in_wr_addr;
  logic [127:0]    in_wr_data;
  logic            fill_done;
  logic            side_up;
  logic            side_idle;
  logic            vread_valid;
  logic            vread_ready;
  logic [23:0]     vread_slot;
  logic [3:0]      vfill_line;
  logic            out_wr_en;
  logic [5:0]      out_wr_addr;
  logic [127:0]    out_wr_data;
  logic            vfill_done;
  logic            hwrite_valid;
  logic            hwrite_ready;
  logic [23:0]     hwrite_slot;
  logic [3:0]      hwrite_line;
  logic            in_rd_en;
  logic [5:0]      in_rd_addr;
  logic [127:0]    in_rd_data;
  logic            hwrite_done;
  logic            ring_req;
  logic            ring_req_write;
  logic [15:0]     ring_req_addr;
  logic [7:0]      ring_req_data;
  logic            core_ack;
  logic [7:0]      core_rd_data;

  // host front end
  khme_host u_host (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_line   (host_req_line),
    .host_req_store  (host_req_store),
    .host_req_flash  (host_req_flash),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_hit    (host_rsp_hit),
    .sketch_stall    (sketch_stall),
    .rsp_hit_q       (rsp_hit_q),
    .ctrl_count      (ctrl_count),
    .ctrl_store_only (ctrl_store_only),
    .acc_valid       (acc_valid),
    .acc_line        (acc_line),
    .acc_store       (acc_store),
    .acc_flash       (acc_flash),
    .acc_count       (acc_count),
    .acc_line_copy   (acc_line_copy),
    .acc_line_victim (acc_line_victim),
    .acc_line_hash   (acc_line_hash),
    .pin_accept      (pin_accept),
    .pin_line        (pin_line),
    .pin_store       (pin_store),
    .event_accept    (event_accept),
    .event_stall     (host_event_stall)
  );

  // hash units
  khme_hash #(.HASH_ID(0)) u_hash0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_line     (acc_line_hash[39:0]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_addr  (cfg_rd_addr),
    .seed_rd_data (hash_seed_rd_data[7:0]),
    .index_q      (row_index[10:0])
  );

  khme_hash #(.HASH_ID(1)) u_hash1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_line     (acc_line_hash[79:40]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_addr  (cfg_rd_addr),
    .seed_rd_data (hash_seed_rd_data[15:8]),
    .index_q      (row_index[21:11])
  );

  khme_hash #(.HASH_ID(2)) u_hash2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_line     (acc_line_hash[119:80]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_addr  (cfg_rd_addr),
    .seed_rd_data (hash_seed_rd_data[23:16]),
    .index_q      (row_index[32:22])
  );

  khme_hash #(.HASH_ID(3)) u_hash3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_line     (acc_line_hash[159:120]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_addr  (cfg_rd_addr),
    .seed_rd_data (hash_seed_rd_data[31:24]),
    .index_q      (row_index[43:33])
  );

  // sketch rows
  khme_sketch_row u_row0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .count_enable (acc_count),
    .index        (row_index[10:0]),
    .epoch        (epoch_q),
    .count_q      (row_count[7:0]),
    .sweep_due    (row_sweep_due[0])
  );

  khme_sketch_row u_row1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .count_enable (acc_count),
    .index        (row_index[21:11]),
    .epoch        (epoch_q),
    .count_q      (row_count[15:8]),
    .sweep_due    (row_sweep_due[1])
  );

  khme_sketch_row u_row2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .count_enable (acc_count),
    .index        (row_index[32:22]),
    .epoch        (epoch_q),
    .count_q      (row_count[23:16]),
    .sweep_due    (row_sweep_due[2])
  );

  khme_sketch_row u_row3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .count_enable (acc_count),
    .index        (row_index[43:33]),
    .epoch        (epoch_q),
    .count_q      (row_count[31:24]),
    .sweep_due    (row_sweep_due[3])
  );

  // estimate and threshold
  khme_estimate u_estimate (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .acc_valid     (acc_valid),
    .acc_line      (acc_line),
    .acc_flash     (acc_flash),
    .count_enable  (acc_count),
    .threshold     (threshold),
    .epoch_len     (epoch_len),
    .row_count     (row_count),
    .row_sweep_due (row_sweep_due),
    .epoch_q       (epoch_q),
    .cand_valid    (cand_valid),
    .cand_line     (cand_line),
    .cand_estimate (cand_estimate),
    .cand_hot      (cand_hot),
    .cand_flash    (cand_flash),
    .sketch_stall  (sketch_stall),
    .event_stall   ()
  );

  // candidate filter
  khme_filter #(.CANDIDATE_ENTRIES(CANDIDATE_ENTRIES)) u_filter (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cand_valid      (cand_valid),
    .cand_line       (cand_line),
    .cand_estimate   (cand_estimate),
    .cand_hot        (cand_hot),
    .cand_flash      (cand_flash),
    .acc_hot_match_q (acc_hot_match_q),
    .ctrl_migrate    (ctrl_migrate),
    .threshold       (threshold),
    .offer_valid     (offer_valid),
    .offer_ready     (offer_ready),
    .offer_line      (offer_line),
    .offer_estimate  (),
    .retry_valid     (retry_valid),
    .retry_line      (retry_line),
    .promote_valid   (promote_valid),
    .promote_line    (promote_line),
    .event_insert    (event_insert)
  );

  // in-flight table
  khme_inflight u_inflight (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .acc_valid           (acc_valid),
    .acc_store           (acc_store),
    .acc_line_copy       (acc_line_copy),
    .acc_line_victim     (acc_line_victim),
    .rsp_hit_q           (rsp_hit_q),
    .acc_hot_match_q     (acc_hot_match_q),
    .occupancy           (occupancy),
    .vdone_valid         (vdone_valid),
    .vdone_entry         (vdone_entry),
    .hdone_valid         (hdone_valid),
    .hdone_entry         (hdone_entry),
    .page_sent_valid     (page_sent_valid),
    .page_sent_buf       (page_sent_buf),
    .media_flush         (media_flush),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_line          (alloc_line),
    .request_issue_valid (request_issue_valid),
    .request_issue_entry (request_issue_entry),
    .dir_grant_valid     (dir_grant_valid),
    .dir_grant_slot      (dir_grant_slot),
    .dir_grant_line      (dir_grant_line),
    .dir_grant_occupied  (dir_grant_occupied),
    .grant_open          (grant_open),
    .grant_entry         (grant_entry),
    .copy_start_valid    (copy_start_valid),
    .copy_start_entry    (copy_start_entry),
    .copy_start_buf      (copy_start_buf),
    .copy_start_index    (copy_start_index),
    .copy_accept_valid   (copy_accept_valid),
    .copy_accept_entry   (copy_accept_entry),
    .fetch_start_valid   (fetch_start_valid),
    .fetch_start_entry   (fetch_start_entry),
    .fetch_accept_valid  (fetch_accept_valid),
    .fetch_accept_entry  (fetch_accept_entry),
    .commit_valid        (commit_valid),
    .commit_entry        (commit_entry),
    .commit_kind         (commit_kind),
    .entry_free          (entry_free),
    .entry_aborted       (entry_aborted),
    .entry_abort_pending (entry_abort_pending),
    .entry_store_hit     (entry_store_hit),
    .entry_want_request  (entry_want_request),
    .entry_want_copy     (entry_want_copy),
    .entry_want_fetch    (entry_want_fetch),
    .entry_want_demote   (entry_want_demote),
    .entry_want_promote  (entry_want_promote),
    .entry_want_finish   (entry_want_finish),
    .entry_copy_need     (entry_copy_need),
    .entry_copy_open     (entry_copy_open),
    .entry_page_wait     (entry_page_wait),
    .entry_demote_open   (entry_demote_open),
    .entry_has_slot      (entry_has_slot),
    .entry_with_victim   (entry_with_victim),
    .entry_void          (entry_void),
    .entry_buf           (entry_buf),
    .entry_index         (entry_index),
    .entry_hot           (entry_hot),
    .entry_victim        (entry_victim),
    .entry_slot          (entry_slot)
  );

  // move unit
  khme_move u_move (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .acc_valid           (acc_valid),
    .acc_store           (acc_store),
    .acc_line            (acc_line),
    .pin_accept          (pin_accept),
    .pin_store           (pin_store),
    .pin_line            (pin_line),
    .ctrl_migrate        (ctrl_migrate),
    .ctrl_retry_off      (ctrl_retry_off),
    .page_timer          (page_timer),
    .page_base           (page_base),
    .page_base_load      (page_base_load),
    .offer_valid         (offer_valid),
    .offer_ready         (offer_ready),
    .offer_line          (offer_line),
    .retry_valid         (retry_valid),
    .retry_line          (retry_line),
    .promote_valid       (promote_valid),
    .promote_line        (promote_line),
    .dir_req_valid       (dir_req_valid),
    .dir_req_ready       (dir_req_ready),
    .dir_grant_valid     (dir_grant_valid),
    .dir_grant_ready     (dir_grant_ready),
    .dir_upd_valid       (dir_upd_valid),
    .dir_upd_op          (dir_upd_op),
    .dir_upd_line        (dir_upd_line),
    .dir_upd_slot        (dir_upd_slot),
    .dir_upd_page        (dir_upd_page),
    .dir_upd_index       (dir_upd_index),
    .vcopy_valid         (vcopy_valid),
    .vcopy_ready         (vcopy_ready),
    .vcopy_entry         (vcopy_entry),
    .vcopy_slot          (vcopy_slot),
    .vcopy_buf           (vcopy_buf),
    .vcopy_index         (vcopy_index),
    .hfetch_valid        (hfetch_valid),
    .hfetch_ready        (hfetch_ready),
    .hfetch_entry        (hfetch_entry),
    .hfetch_line         (hfetch_line),
    .hfetch_slot         (hfetch_slot),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_buf            (page_buf),
    .page_number         (page_number),
    .page_lines          (page_lines),
    .page_sent_valid     (page_sent_valid),
    .page_sent_buf       (page_sent_buf),
    .media_out_free      (media_out_free),
    .media_in_free       (media_in_free),
    .media_dram_up       (media_dram_up),
    .media_flush         (media_flush),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_line          (alloc_line),
    .request_issue_valid (request_issue_valid),
    .request_issue_entry (request_issue_entry),
    .grant_open          (grant_open),
    .grant_entry         (grant_entry),
    .copy_start_valid    (copy_start_valid),
    .copy_start_entry    (copy_start_entry),
    .copy_start_buf      (copy_start_buf),
    .copy_start_index    (copy_start_index),
    .copy_accept_valid   (copy_accept_valid),
    .copy_accept_entry   (copy_accept_entry),
    .fetch_start_valid   (fetch_start_valid),
    .fetch_start_entry   (fetch_start_entry),
    .fetch_accept_valid  (fetch_accept_valid),
    .fetch_accept_entry  (fetch_accept_entry),
    .commit_valid        (commit_valid),
    .commit_entry        (commit_entry),
    .commit_kind         (commit_kind),
    .entry_free          (entry_free),
    .entry_aborted       (entry_aborted),
    .entry_abort_pending (entry_abort_pending),
    .entry_store_hit     (entry_store_hit),
    .entry_want_request  (entry_want_request),
    .entry_want_copy     (entry_want_copy),
    .entry_want_fetch    (entry_want_fetch),
    .entry_want_demote   (entry_want_demote),
    .entry_want_promote  (entry_want_promote),
    .entry_want_finish   (entry_want_finish),
    .entry_copy_need     (entry_copy_need),
    .entry_copy_open     (entry_copy_open),
    .entry_page_wait     (entry_page_wait),
    .entry_demote_open   (entry_demote_open),
    .entry_has_slot      (entry_has_slot),
    .entry_with_victim   (entry_with_victim),
    .entry_void          (entry_void),
    .entry_buf           (entry_buf),
    .entry_index         (entry_index),
    .entry_hot           (entry_hot),
    .entry_victim        (entry_victim),
    .entry_slot          (entry_slot),
    .move_event          (move_event)
  );

  // flash interface and page packer
  khme_flash_if u_flash (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flash_rd_valid    (flash_rd_valid),
    .flash_rd_ready    (flash_rd_ready),
    .flash_rd_line     (flash_rd_line),
    .flash_rd_tag      (flash_rd_tag),
    .flash_rdata_valid (flash_rdata_valid),
    .flash_rdata_tag   (flash_rdata_tag),
    .flash_rdata       (flash_rdata),
    .flash_prog_valid  (flash_prog_valid),
    .flash_prog_ready  (flash_prog_ready),
    .flash_prog_page   (flash_prog_page),
    .flash_prog_lines  (flash_prog_lines),
    .flash_wdata_valid (flash_wdata_valid),
    .flash_wdata_ready (flash_wdata_ready),
    .flash_wdata       (flash_wdata),
    .flash_wdata_last  (flash_wdata_last),
    .page_valid        (page_valid),
    .page_ready        (page_ready),
    .page_buf          (page_buf),
    .page_number       (page_number),
    .page_lines        (page_lines),
    .page_sent_valid   (page_sent_valid),
    .page_sent_buf     (page_sent_buf),
    .page_streaming    (page_streaming),
    .media_up          (media_dram_up),
    .copy_valid        (copy_valid),
    .copy_ready        (copy_ready),
    .copy_line         (copy_line),
    .copy_buf          (copy_buf),
    .copy_index        (copy_index),
    .copy_done         (copy_done),
    .out_rd_en         (out_rd_en),
    .out_rd_addr       (out_rd_addr),
    .out_rd_data       (out_rd_data),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_line        (fetch_line),
    .fetch_tag         (fetch_tag),
    .fill_line         (fill_line),
    .fill_tag          (fill_tag),
    .in_wr_en          (in_wr_en),
    .in_wr_addr        (in_wr_addr),
    .in_wr_data        (in_wr_data),
    .fill_done         (fill_done)
  );

  // staging buffers
  khme_staging u_staging (
    .scan_en        (scan_en),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_dram       (clk_dram),
    .dram_rst_n     (dram_rst_n),
    .vcopy_valid    (vcopy_valid),
    .vcopy_ready    (vcopy_ready),
    .vcopy_entry    (vcopy_entry),
    .vcopy_slot     (vcopy_slot),
    .vcopy_buf      (vcopy_buf),
    .vcopy_index    (vcopy_index),
    .vdone_valid    (vdone_valid),
    .vdone_entry    (vdone_entry),
    .hfetch_valid   (hfetch_valid),
    .hfetch_ready   (hfetch_ready),
    .hfetch_entry   (hfetch_entry),
    .hfetch_line    (hfetch_line),
    .hfetch_slot    (hfetch_slot),
    .hdone_valid    (hdone_valid),
    .hdone_entry    (hdone_entry),
    .media_out_free (media_out_free),
    .media_in_free  (media_in_free),
    .media_dram_up  (media_dram_up),
    .media_flush    (media_flush),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_line      (copy_line),
    .copy_buf       (copy_buf),
    .copy_index     (copy_index),
    .copy_done      (copy_done),
    .out_rd_en      (out_rd_en),
    .out_rd_addr    (out_rd_addr),
    .out_rd_data    (out_rd_data),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_line     (fetch_line),
    .fetch_tag      (fetch_tag),
    .fill_line      (fill_line),
    .fill_tag       (fill_tag),
    .in_wr_en       (in_wr_en),
    .in_wr_addr     (in_wr_addr),
    .in_wr_data     (in_wr_data),
    .fill_done      (fill_done),
    .side_up        (side_up),
    .side_idle      (side_idle),
    .vread_valid    (vread_valid),
    .vread_ready    (vread_ready),
    .vread_slot     (vread_slot),
    .vfill_line     (vfill_line),
    .out_wr_en      (out_wr_en),
    .out_wr_addr    (out_wr_addr),
    .out_wr_data    (out_wr_data),
    .vfill_done     (vfill_done),
    .hwrite_valid   (hwrite_valid),
    .hwrite_ready   (hwrite_ready),
    .hwrite_slot    (hwrite_slot),
    .hwrite_line    (hwrite_line),
    .in_rd_en       (in_rd_en),
    .in_rd_addr     (in_rd_addr),
    .in_rd_data     (in_rd_data),
    .hwrite_done    (hwrite_done)
  );

  // DRAM side
  khme_dram_side u_dram (
    .clk              (clk_dram),
    .rst_n            (dram_rst_n),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd_ready   (dram_cmd_ready),
    .dram_cmd_write   (dram_cmd_write),
    .dram_cmd_slot    (dram_cmd_slot),
    .dram_wdata_valid (dram_wdata_valid),
    .dram_wdata_ready (dram_wdata_ready),
    .dram_wdata       (dram_wdata),
    .dram_rdata_valid (dram_rdata_valid),
    .dram_rdata       (dram_rdata),
    .side_up          (side_up),
    .side_idle        (side_idle),
    .vread_valid      (vread_valid),
    .vread_ready      (vread_ready),
    .vread_slot       (vread_slot),
    .vfill_line       (vfill_line),
    .out_wr_en        (out_wr_en),
    .out_wr_addr      (out_wr_addr),
    .out_wr_data      (out_wr_data),
    .vfill_done       (vfill_done),
    .hwrite_valid     (hwrite_valid),
    .hwrite_ready     (hwrite_ready),
    .hwrite_slot      (hwrite_slot),
    .hwrite_line      (hwrite_line),
    .in_rd_en         (in_rd_en),
    .in_rd_addr       (in_rd_addr),
    .in_rd_data       (in_rd_data),
    .hwrite_done      (hwrite_done)
  );

  // register file
  khme_registers u_registers (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ring_req       (ring_req),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_data  (ring_req_data),
    .core_ack       (core_ack),
    .core_rd_data   (core_rd_data),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .seed_rd_data   (seed_rd_data),
    .ctrl_migrate   (ctrl_migrate),
    .ctrl_count     (ctrl_count),
    .ctrl_retry_off (ctrl_retry_off),
    .ctrl_store_only (ctrl_store_only),
    .threshold      (threshold),
    .epoch_len      (epoch_len),
    .page_timer     (page_timer),
    .page_base      (page_base),
    .page_base_load (page_base_load),
    .occupancy      (occupancy),
    .dram_up        (media_dram_up),
    .page_streaming (page_streaming),
    .event_pulse    (event_pulse)
  );

  // ring station
  khme_ring_station #(.STATION_ID(STATION_ID)) u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_last   (ring_in_last),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_last  (ring_out_last),
    .ring_req       (ring_req),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_data  (ring_req_data),
    .core_ack       (core_ack),
    .core_rd_data   (core_rd_data)
  );

  // shared read and event buses
  assign seed_rd_data = hash_seed_rd_data[7:0]
                      | hash_seed_rd_data[15:8]
                      | hash_seed_rd_data[23:16]
                      | hash_seed_rd_data[31:24];

  assign event_pulse[0] = event_accept;
  assign event_pulse[1] = event_insert;
  assign event_pulse[6:2] = move_event[6:2];
  assign event_pulse[7] = host_event_stall;
  assign event_pulse[8] = 1'b0;
  assign event_pulse[9] = move_event[9];

  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

endmodule
