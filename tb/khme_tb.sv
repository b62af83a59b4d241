// ============================================================================
// khme_tb.sv
// Self-checking top-level testbench of kersantite_hme
// ============================================================================

module khme_tb;

  import khme_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Minimum reset lengths
  // ==========================================================================

  localparam int  CORE_RESET_MIN_CYCLES = 24;
  localparam int  DRAM_RESET_MIN_CYCLES = 9;
  localparam int  RING_RESET_MIN_CYCLES = 6;

  localparam real DRAM_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 4.0;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] REG_CTRL       = 16'h0000;
  localparam bit [15:0] REG_THRESHOLD  = 16'h0001;
  localparam bit [15:0] REG_STATUS     = 16'h0002;
  localparam bit [15:0] REG_OCCUPANCY  = 16'h0003;
  localparam bit [15:0] REG_EPOCH_LEN  = 16'h0004;
  localparam bit [15:0] REG_PAGE_TIMER = 16'h0008;
  localparam bit [15:0] REG_PAGE_BASE  = 16'h000C;
  localparam bit [15:0] REG_PEAK_OCC   = 16'h0011;
  localparam bit [15:0] REG_EVENT      = 16'h0040;
  localparam bit [15:0] REG_SEED       = 16'h0100;

  localparam int EVENT_ACCESSES    = 0;
  localparam int EVENT_INSERTS     = 1;
  localparam int EVENT_STARTED     = 2;
  localparam int EVENT_COMMITTED   = 3;
  localparam int EVENT_ABORTS      = 4;
  localparam int EVENT_PAGES       = 5;
  localparam int EVENT_SHORT_PAGES = 6;
  localparam int EVENT_STALLS      = 7;
  localparam int EVENT_RING_ERRORS = 8;
  localparam int EVENT_VOID_LINES  = 9;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns;
  logic clk_core;
  logic clk_dram;
  logic clk_ring;
  logic rst_core_n;
  logic rst_dram_n;
  logic rst_ring_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8888;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // odd picosecond offsets keep edges of different clocks apart
  initial begin
    clk_dram = 1'b0;
    #0.333;
    forever begin
      #(DRAM_PERIOD_NS / 2.0) clk_dram = ~clk_dram;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.177;
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end
  end

  longint core_edge;
  initial begin
    core_edge = 0;
  end
  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [39:0]  host_req_line;
  logic         host_req_store;
  logic         host_req_flash;
  logic         host_rsp_valid;
  logic         host_rsp_hit;

  logic         dir_req_valid;
  logic         dir_req_ready;
  logic         dir_grant_valid;
  logic         dir_grant_ready;
  logic [23:0]  dir_grant_slot;
  logic [39:0]  dir_grant_line;
  logic         dir_grant_occupied;
  logic         dir_upd_valid;
  logic [1:0]   dir_upd_op;
  logic [39:0]  dir_upd_line;
  logic [23:0]  dir_upd_slot;
  logic [33:0]  dir_upd_page;
  logic [5:0]   dir_upd_index;

  logic         flash_rd_valid;
  logic         flash_rd_ready;
  logic [39:0]  flash_rd_line;
  logic [4:0]   flash_rd_tag;
  logic         flash_rdata_valid;
  logic [4:0]   flash_rdata_tag;
  logic [127:0] flash_rdata;
  logic         flash_prog_valid;
  logic         flash_prog_ready;
  logic [33:0]  flash_prog_page;
  logic [6:0]   flash_prog_lines;
  logic         flash_wdata_valid;
  logic         flash_wdata_ready;
  logic [127:0] flash_wdata;
  logic         flash_wdata_last;

  logic         dram_cmd_valid;
  logic         dram_cmd_ready;
  logic         dram_cmd_write;
  logic [23:0]  dram_cmd_slot;
  logic         dram_wdata_valid;
  logic         dram_wdata_ready;
  logic [127:0] dram_wdata;
  logic         dram_rdata_valid;
  logic [127:0] dram_rdata;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_last;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_last;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  kersantite_hme dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_dram           (clk_dram),
    .rst_dram_n         (rst_dram_n),
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_line      (host_req_line),
    .host_req_store     (host_req_store),
    .host_req_flash     (host_req_flash),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_hit       (host_rsp_hit),
    .dir_req_valid      (dir_req_valid),
    .dir_req_ready      (dir_req_ready),
    .dir_grant_valid    (dir_grant_valid),
    .dir_grant_ready    (dir_grant_ready),
    .dir_grant_slot     (dir_grant_slot),
    .dir_grant_line     (dir_grant_line),
    .dir_grant_occupied (dir_grant_occupied),
    .dir_upd_valid      (dir_upd_valid),
    .dir_upd_op         (dir_upd_op),
    .dir_upd_line       (dir_upd_line),
    .dir_upd_slot       (dir_upd_slot),
    .dir_upd_page       (dir_upd_page),
    .dir_upd_index      (dir_upd_index),
    .flash_rd_valid     (flash_rd_valid),
    .flash_rd_ready     (flash_rd_ready),
    .flash_rd_line      (flash_rd_line),
    .flash_rd_tag       (flash_rd_tag),
    .flash_rdata_valid  (flash_rdata_valid),
    .flash_rdata_tag    (flash_rdata_tag),
    .flash_rdata        (flash_rdata),
    .flash_prog_valid   (flash_prog_valid),
    .flash_prog_ready   (flash_prog_ready),
    .flash_prog_page    (flash_prog_page),
    .flash_prog_lines   (flash_prog_lines),
    .flash_wdata_valid  (flash_wdata_valid),
    .flash_wdata_ready  (flash_wdata_ready),
    .flash_wdata        (flash_wdata),
    .flash_wdata_last   (flash_wdata_last),
    .dram_cmd_valid     (dram_cmd_valid),
    .dram_cmd_ready     (dram_cmd_ready),
    .dram_cmd_write     (dram_cmd_write),
    .dram_cmd_slot      (dram_cmd_slot),
    .dram_wdata_valid   (dram_wdata_valid),
    .dram_wdata_ready   (dram_wdata_ready),
    .dram_wdata         (dram_wdata),
    .dram_rdata_valid   (dram_rdata_valid),
    .dram_rdata         (dram_rdata),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_in_last       (ring_in_last),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .ring_out_last      (ring_out_last)
  );

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  khme_tb_host u_host (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_edge      (core_edge),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_line  (host_req_line),
    .host_req_store (host_req_store),
    .host_req_flash (host_req_flash)
  );

  khme_tb_directory u_directory (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .core_edge          (core_edge),
    .dir_req_valid      (dir_req_valid),
    .dir_req_ready      (dir_req_ready),
    .dir_grant_valid    (dir_grant_valid),
    .dir_grant_ready    (dir_grant_ready),
    .dir_grant_slot     (dir_grant_slot),
    .dir_grant_line     (dir_grant_line),
    .dir_grant_occupied (dir_grant_occupied),
    .dir_upd_valid      (dir_upd_valid),
    .dir_upd_op         (dir_upd_op),
    .dir_upd_line       (dir_upd_line),
    .dir_upd_slot       (dir_upd_slot),
    .dir_upd_page       (dir_upd_page),
    .dir_upd_index      (dir_upd_index),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_line      (host_req_line),
    .host_req_store     (host_req_store),
    .host_req_flash     (host_req_flash),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_hit       (host_rsp_hit)
  );

  khme_tb_flash u_flash (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_edge         (core_edge),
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
    .flash_wdata_last  (flash_wdata_last)
  );

  khme_tb_dram u_dram (
    .clk_dram         (clk_dram),
    .rst_dram_n       (rst_dram_n),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd_ready   (dram_cmd_ready),
    .dram_cmd_write   (dram_cmd_write),
    .dram_cmd_slot    (dram_cmd_slot),
    .dram_wdata_valid (dram_wdata_valid),
    .dram_wdata_ready (dram_wdata_ready),
    .dram_wdata       (dram_wdata),
    .dram_rdata_valid (dram_rdata_valid),
    .dram_rdata       (dram_rdata)
  );

  khme_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_last   (ring_in_last),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_last  (ring_out_last)
  );

  // ==========================================================================
  // Ports idle in reset
  // ==========================================================================

  // Outputs may take 4 edges after the pin falls to reach their reset values,
  // and the synchronized reset stays low until the second edge after release.
  int core_low_edges;
  int core_high_edges;
  int dram_low_edges;
  int dram_high_edges;

  initial begin
    core_low_edges = 0;
    core_high_edges = 100;
    dram_low_edges = 0;
    dram_high_edges = 100;
  end

  function automatic bit in_reset_window(int low_edges, int high_edges);
    return low_edges >= 5 || (low_edges == 0 && high_edges <= 2);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (in_reset_window(core_low_edges, core_high_edges)) begin
      if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || dir_req_valid !== 1'b0 ||
          dir_grant_ready !== 1'b0 || dir_upd_valid !== 1'b0 || flash_rd_valid !== 1'b0 ||
          flash_prog_valid !== 1'b0 || flash_wdata_valid !== 1'b0) begin
        tb_error($sformatf("core port active in core reset: ready %b rsp %b req %b grant_ready %b upd %b rd %b prog %b wdata %b",
                           host_req_ready, host_rsp_valid, dir_req_valid, dir_grant_ready, dir_upd_valid,
                           flash_rd_valid, flash_prog_valid, flash_wdata_valid));
      end
    end
  end

  always @(posedge clk_dram) begin
    if (rst_dram_n !== 1'b1) begin
      dram_low_edges++;
      dram_high_edges = 0;
    end else begin
      dram_low_edges = 0;
      dram_high_edges++;
    end
    if (in_reset_window(dram_low_edges, dram_high_edges)) begin
      if (dram_cmd_valid !== 1'b0 || dram_wdata_valid !== 1'b0) begin
        tb_error($sformatf("DRAM port active in DRAM reset: command %b data %b", dram_cmd_valid, dram_wdata_valid));
      end
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed;
  bit [7:0] shadow_ctrl;
  bit [33:0] next_page_base;
  longint figure_accesses;
  longint figure_cycles;
  int     watchdog_us;
  bit     finished;

  initial begin
    shadow_ctrl = 0;
    next_page_base = 34'h0_0000_1000;
    figure_accesses = 0;
    figure_cycles = 0;
    finished = 0;
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_ring(int id);
    int waited;
    waited = 0;
    while (!u_ring.done(id)) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 2000) begin
        tb_error($sformatf("ring packet %0d not answered after 2000 ring cycles", id));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Register access through the ring
  // ==========================================================================

  // a request whose response was lost in a ring reset is sent again
  task automatic reg_write(bit [15:0] address, bit [7:0] data);
    int id;
    do begin
      id = u_ring.request(1'b1, address, data);
      wait_ring(id);
    end while (u_ring.response_lost[id]);
    if (address == REG_CTRL) begin
      shadow_ctrl = data;
      memory.count_enable = data[1];
    end
    if (address == REG_THRESHOLD) begin
      memory.sketch.threshold = data;
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [7:0] data);
    int id;
    do begin
      id = u_ring.request(1'b0, address, 8'h00);
      wait_ring(id);
    end while (u_ring.response_lost[id]);
    data = u_ring.response_data[id];
  endtask

  task automatic reg_write32(bit [15:0] address, bit [31:0] value);
    for (int b = 0; b < 4; b++) begin
      reg_write(address + 16'(b), value[8*b +: 8]);
    end
  endtask

  task automatic reg_read32(bit [15:0] address, output bit [31:0] value);
    for (int b = 0; b < 4; b++) begin
      bit [7:0] data;
      reg_read(address + 16'(b), data);
      value[8*b +: 8] = data;
    end
  endtask

  task automatic read_event(int number, output bit [31:0] value);
    reg_read32(REG_EVENT + 16'(4 * number), value);
  endtask

  task automatic expect_register(bit [15:0] address, bit [7:0] expected, string name);
    bit [7:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      tb_error($sformatf("register %s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic set_epoch_len(int unsigned length);
    reg_write32(REG_EPOCH_LEN, length);
    memory.sketch.epoch_len = length;
  endtask

  // a fresh page range, so pages of earlier runs never get programmed again
  task automatic set_page_base();
    for (int b = 0; b < 5; b++) begin
      bit [39:0] value;
      value = {6'd0, next_page_base};
      reg_write(REG_PAGE_BASE + 16'(b), value[8*b +: 8]);
    end
    next_page_base += 34'h0_0001_0000;
  endtask

  task automatic set_ctrl(bit migrate, bit count);
    reg_write(REG_CTRL, {6'd0, count, migrate});
  endtask

  // seed matrices from a file of 220 hex bytes, hash 0 first
  task automatic load_seeds(string file_name);
    bit [7:0] bytes [220];
    $readmemh(file_name, bytes);
    for (int h = 0; h < 4; h++) begin
      for (int b = 0; b < 55; b++) begin
        reg_write(REG_SEED + 16'(64 * h + b), bytes[55 * h + b]);
        memory.sketch.set_seed_byte(h, b, bytes[55 * h + b]);
      end
    end
  endtask

  // index bit j of every hash is line bit j
  task automatic load_identity_seeds();
    for (int h = 0; h < 4; h++) begin
      for (int j = 0; j < 11; j++) begin
        memory.sketch.seed[h][j] = 40'd1 << j;
      end
      for (int b = 0; b < 55; b++) begin
        reg_write(REG_SEED + 16'(64 * h + b), memory.sketch.seed_byte(h, b));
      end
    end
  endtask

  task automatic check_seed_readback(int h, int b);
    expect_register(REG_SEED + 16'(64 * h + b), memory.sketch.seed_byte(h, b), $sformatf("SEED[%0d][%0d]", h, b));
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // resets are asserted between edges, as a pin would be
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    rst_ring_n = 1'b0;
    #200.0;
    @(negedge clk_ring);
    #1.1 rst_ring_n = 1'b1;
    @(negedge clk_dram);
    #0.2 rst_dram_n = 1'b1;
    @(negedge clk_core);
    #0.1 rst_core_n = 1'b1;
    core_cycles(20);
    wait_dram_side_ready();
  endtask

  task automatic wait_dram_side_ready();
    bit [7:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b1) begin
        return;
      end
    end
    tb_error($sformatf("STATUS reads %h, DRAM side never ready", status));
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    #(core_period_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_dram_reset(int cycles);
    @(negedge clk_dram);
    #(DRAM_PERIOD_NS * 0.3);
    rst_dram_n = 1'b0;
    #(DRAM_PERIOD_NS * cycles);
    rst_dram_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    @(negedge clk_ring);
    #(RING_PERIOD_NS * 0.3);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // ==========================================================================
  // Epoch phase
  // ==========================================================================

  // Binary search for the epoch boundary. A probe line counted once at e1
  // and again at e2 reaches 2 (hot at threshold 2) only when no boundary
  // halved it in between, which the filter insert count shows.
  task automatic calibrate_epoch();
    int        length;
    bit        candidate [];
    int        remaining;
    bit [31:0] inserts_before;
    bit [31:0] inserts_after;
    bit [7:0]  threshold_saved;
    threshold_saved = 8'(memory.sketch.threshold);
    length = memory.sketch.effective_epoch_len();
    candidate = new[length];
    foreach (candidate[p]) begin
      candidate[p] = 1;
    end
    remaining = length;
    reg_write(REG_THRESHOLD, 8'd2);
    read_event(EVENT_INSERTS, inserts_before);
    for (int probe = 0; probe < 16 && remaining > 1; probe++) begin
      int        start;
      int        count;
      int        half;
      longint    first_edge;
      longint    second_edge;
      bit [39:0] line;
      bit        hot;
      arc_of(candidate, start, count);
      half = (count + 1) / 2;
      line = fresh_line();
      first_edge = core_edge + 30;
      first_edge += floor_mod(longint'(start - 1) - first_edge, length);
      u_host.push(line, 1'b0, first_edge, 1000 + 2 * probe);
      u_host.push(line, 1'b0, first_edge + half, 1001 + 2 * probe);
      while (!u_host.accepted_edge.exists(1001 + 2 * probe)) begin
        core_cycles(1);
      end
      first_edge = u_host.accepted_edge[1000 + 2 * probe];
      second_edge = u_host.accepted_edge[1001 + 2 * probe];
      core_cycles(12);
      read_event(EVENT_INSERTS, inserts_after);
      hot = inserts_after != inserts_before;
      inserts_before = inserts_after;
      remaining = 0;
      foreach (candidate[p]) begin
        if (candidate[p]) begin
          bit crossed;
          crossed = boundary_between(first_edge, second_edge, p, length);
          if (crossed == hot) begin
            candidate[p] = 0;
          end else begin
            remaining++;
          end
        end
      end
    end
    if (remaining != 1) begin
      tb_error($sformatf("epoch boundary search left %0d phases; epochs are not EPOCH_LEN cycles long", remaining));
    end
    foreach (candidate[p]) begin
      if (candidate[p]) begin
        memory.sketch.phase = p;
      end
    end
    memory.sketch.phase_known = 1;
    memory.recount();
    reg_write(REG_THRESHOLD, threshold_saved);
    tb_note($sformatf("epoch phase %0d of %0d", memory.sketch.phase, length));
  endtask

  function automatic bit boundary_between(longint first_edge, longint second_edge, int phase, int length);
    longint a;
    longint b;
    a = first_edge - phase;
    b = second_edge - phase;
    return floor_div(b, length) != floor_div(a, length);
  endfunction

  function automatic longint floor_mod(longint value, int length);
    return value - floor_div(value, length) * length;
  endfunction

  function automatic longint floor_div(longint value, int length);
    if (value >= 0) begin
      return value / length;
    end
    return -((-value + length - 1) / length);
  endfunction

  // first candidate after a gap and the length of its arc
  function automatic void arc_of(bit candidate [], output int start, output int count);
    int length;
    length = candidate.size();
    start = 0;
    for (int p = 0; p < length; p++) begin
      if (candidate[p] && !candidate[(p + length - 1) % length]) begin
        start = p;
        break;
      end
    end
    count = 0;
    while (count < length && candidate[(start + count) % length]) begin
      count++;
    end
  endfunction

  // a flash-tier line whose counters are all zero
  function automatic bit [39:0] fresh_line();
    bit [39:0] line;
    for (int tries = 0; tries < 1000; tries++) begin
      line = {8'h7E, $urandom()};
      if (!memory.map.exists(line) && !memory.version.exists(line) &&
          memory.sketch.line_is_fresh(line, core_edge) && !memory.hot_possible.exists(line)) begin
        return line;
      end
    end
    tb_error("no fresh probe line found");
    return line;
  endfunction

  // ==========================================================================
  // Drain and final checks
  // ==========================================================================

  task automatic drain(int limit_cycles);
    int quiet;
    int waited;
    bit [7:0] occupancy;
    u_host.random_enable = 0;
    quiet = 0;
    waited = 0;
    while (quiet < 300) begin
      core_cycles(1);
      waited++;
      if (memory.held.size() == 0 && !u_directory.grant_pending && dir_req_valid !== 1'b1 && u_host.idle()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit_cycles) begin
        tb_error($sformatf("moves not finished %0d cycles after traffic stopped: %0d slots held",
                           limit_cycles, memory.held.size()));
        break;
      end
    end
    reg_read(REG_OCCUPANCY, occupancy);
    if (occupancy != 0) begin
      tb_error($sformatf("OCCUPANCY reads %0d after the moves drained", occupancy));
    end
  endtask

  task automatic check_events(bit check_stalls);
    bit [31:0] value;
    longint    void_lines_max;
    read_event(EVENT_ACCESSES, value);
    if (value != 32'(memory.accesses)) begin
      tb_error($sformatf("EVENT accesses %0d, bench accepted %0d", value, memory.accesses));
    end
    read_event(EVENT_STARTED, value);
    if (value != 32'(memory.grants)) begin
      tb_error($sformatf("EVENT moves started %0d, grants accepted %0d", value, memory.grants));
    end
    read_event(EVENT_COMMITTED, value);
    if (value != 32'(memory.promotes)) begin
      tb_error($sformatf("EVENT moves committed %0d, promotes %0d", value, memory.promotes));
    end
    read_event(EVENT_ABORTS, value);
    if (value != 32'(memory.releases)) begin
      tb_error($sformatf("EVENT aborts %0d, slot releases %0d", value, memory.releases));
    end
    read_event(EVENT_PAGES, value);
    if (value != 32'(memory.pages)) begin
      tb_error($sformatf("EVENT pages %0d, pages programmed %0d", value, memory.pages));
    end
    read_event(EVENT_SHORT_PAGES, value);
    if (value != 32'(memory.short_pages)) begin
      tb_error($sformatf("EVENT short pages %0d, short pages programmed %0d", value, memory.short_pages));
    end
    read_event(EVENT_RING_ERRORS, value);
    if (value != 32'(u_ring.malformed_sent)) begin
      tb_error($sformatf("EVENT ring errors %0d, malformed packets sent %0d", value, u_ring.malformed_sent));
    end
    read_event(EVENT_VOID_LINES, value);
    void_lines_max = memory.page_lines_total - memory.demotes;
    if (value > 32'(void_lines_max)) begin
      tb_error($sformatf("EVENT void lines %0d, at most %0d page lines were never demoted", value, void_lines_max));
    end
    tb_note($sformatf("moves: %0d grants (%0d empty), %0d demotes, %0d promotes, %0d releases (%0d with victim), %0d pages of %0d lines, %0d void",
                      memory.grants, memory.empty_grants, memory.demotes, memory.promotes, memory.releases,
                      memory.releases_with_victim, memory.pages, memory.page_lines_total, value));
  endtask

  task automatic final_checks();
    void'(memory.check_all_lines());
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0 && test_name != "") begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Traffic set-up
  // ==========================================================================

  bit [39:0] resident_lines [$];
  bit [39:0] hot_lines [$];

  task automatic build_lines(int hot_count, int resident_count, int region_slots);
    resident_lines.delete();
    hot_lines.delete();
    for (int k = 0; k < resident_count; k++) begin
      resident_lines.push_back({8'h3C, $urandom()});
    end
    for (int k = 0; k < hot_count; k++) begin
      hot_lines.push_back({8'h5B, $urandom()});
    end
    u_directory.build_region(region_slots, 24'h40_0000 + 24'($urandom_range(65535)), resident_lines);
    u_host.hot_lines = hot_lines;
    u_host.resident_lines = resident_lines;
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    longint start_edge;
    longint start_accepted;
    load_seeds("tests/cases/seeds_workload.hex");
    check_seed_readback(2, 17);
    set_epoch_len(2048);
    reg_write32(REG_PAGE_TIMER, 32'd400);
    set_page_base();
    reg_write(REG_THRESHOLD, 8'd16);
    build_lines(48, 192, 256);
    set_ctrl(1'b0, 1'b1);
    calibrate_epoch();
    set_ctrl(1'b1, 1'b1);

    u_host.store_percent = 8;
    u_host.hot_percent = 55;
    u_host.resident_percent = 20;
    u_host.random_enable = 1;
    core_cycles(1500);

    start_edge = core_edge;
    start_accepted = u_host.accepted_count;
    core_cycles(5 * 2048);
    figure_accesses = u_host.accepted_count - start_accepted;
    figure_cycles = core_edge - start_edge;
    $display("FIGURE accesses_per_kcycle %0d", (figure_accesses * 1000) / figure_cycles);

    drain(20000);
    check_events(1'b1);
    final_checks();
  endtask

  // ==========================================================================
  // Watchdog and test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 400;
    end
    #(watchdog_us * 1000.0);
    tb_error($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    tb_note($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns));
    power_on();
    case (test_name)
      "workload": run_workload();
      default: begin
        tb_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
