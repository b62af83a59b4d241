// ============================================================================
// khme_tb.sv
// Self-checking top-level testbench of kersantite_hme
// ============================================================================

module khme_tb;

  import khme_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Minimum reset lengths
  // ==========================================================================

  localparam int  DRAM_RESET_MIN_CYCLES = 9;
  localparam int  RING_RESET_MIN_CYCLES = 6;

  // longest sweep stall of host_req_ready
  localparam int  SWEEP_STALL_MAX = 132;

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

  localparam int SEEDS_RESET    = 0;
  localparam int SEEDS_WORKLOAD = 1;
  localparam int SEEDS_IDENTITY = 2;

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

  // The DRAM controller takes its own reset, equal to the pin. A case can
  // assert it one or two DRAM edges ahead of the pin, which is how a pin
  // routed late to the block's synchronizer looks from the block, without
  // or with an edge of resolution.
  bit   dram_controller_reset;
  logic rst_dram_controller_n;

  assign rst_dram_controller_n = rst_dram_n & !dram_controller_reset;

  // The core reset's path is 3 core edges and then 4 ring edges. It is
  // rounded up to whole core cycles, and two cycles are added for the skew
  // between the pin and the synchronizer clock.
  int core_reset_min_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8888;
    end
    core_reset_min_cycles = int'($ceil((3.0 * core_period_ns + 4.0 * RING_PERIOD_NS) / core_period_ns - 1.0e-6)) + 2;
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
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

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
    .rst_dram_n       (rst_dram_controller_n),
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
    .core_edge      (core_edge),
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
  longint bench_stall_cycles;
  int     stall_run;
  int     stall_run_max;
  int     stall_episodes;
  bit     waiting_ready;
  int dram_low_edges;
  int dram_high_edges;

  initial begin
    core_low_edges = 0;
    core_high_edges = 100;
    bench_stall_cycles = 0;
    stall_run = 0;
    stall_run_max = 0;
    stall_episodes = 0;
    waiting_ready = 0;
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
    if (rst_core_n === 1'b1 && core_high_edges >= 4) begin
      if (host_req_ready === 1'b0) begin
        bench_stall_cycles++;
        stall_run++;
      end else if (stall_run > 0) begin
        stall_episodes++;
        if (stall_run > stall_run_max) begin
          stall_run_max = stall_run;
        end
        stall_run = 0;
      end
    end
    if (rst_core_n !== 1'b1) begin
      bench_stall_cycles = 0;
      stall_run = 0;
      waiting_ready = 1;
    end else if (waiting_ready && host_req_ready === 1'b1) begin
      waiting_ready = 0;
      if (core_high_edges > 6) begin
        tb_error($sformatf("host_req_ready first high %0d edges after the core reset pin released", core_high_edges));
      end
    end
    // The hit flag rests low between responses. scan_out is not judged: in
    // the stitched netlist it follows the last flop of each chain.
    if (core_high_edges >= 3 && rst_core_n === 1'b1) begin
      if (host_rsp_valid === 1'b0 && host_rsp_hit !== 1'b0) begin
        tb_error("host_rsp_hit high without a response");
      end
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
  int          setting_seeds;
  int unsigned setting_epoch;
  int          setting_threshold;
  int unsigned setting_timer;
  bit          setting_calibrate;
  int          setting_hot;
  int          setting_resident;
  int          setting_slots;

  int     seed;
  khme_random_stream stream = new("top", STREAM_TOP);
  bit [33:0] next_page_base;
  longint figure_accesses;
  longint figure_cycles;
  int     watchdog_us;
  bit     finished;

  initial begin
    next_page_base = 34'h0_0000_1000;
    figure_accesses = 0;
    figure_cycles = 0;
    finished = 0;
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    rst_ring_n = 1'b0;
    dram_controller_reset = 1'b0;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // The stimulus resumes a quarter period after the falling edge, once every
  // neighbour has driven its cycle. A request or setting handed to a
  // neighbour is then taken at the next falling edge, in any process order.
  task automatic core_cycles(int count);
    if (count > 0) begin
      repeat (count) @(negedge clk_core);
      #(core_period_ns / 4.0);
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_ring(int id);
    while (u_ring.completed_id < id) @(u_ring.completed_id);
  endtask

  // ==========================================================================
  // Register access through the ring
  // ==========================================================================

  // Every register access goes through one process, so a caller only posts
  // its request and waits for its number. A request whose response was lost
  // in a ring reset is sent again.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [7:0]  data;
  } register_op_t;

  register_op_t register_queue [$];
  int           register_posted;
  int           register_done;
  bit [7:0]     register_result [int];

  initial begin
    register_posted = 0;
    register_done = 0;
  end

  function automatic int register_post(bit write, bit [15:0] address, bit [7:0] data);
    register_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    register_queue.push_back(op);
    register_posted++;
    return register_posted - 1;
  endfunction

  // model numbers of CTRL writes, and the ring request and landing edge of
  // each register access
  int     ctrl_write_number [int];
  int     register_sent_id [int];
  int     register_ring_id [int];
  longint register_landing [int];

  initial begin : register_server
    forever begin
      register_op_t op;
      int           id;
      int           first_id;
      int           number;
      longint       landing;
      while (register_queue.size() == 0) @(register_posted);
      op = register_queue.pop_front();
      // Counting is taken as on, and CTRL.store_only as 0, from the request,
      // and the other way only from its acknowledge, so the model's set of
      // counted lines is never too small.
      if (op.write && op.address == REG_CTRL && op.data[1]) begin
        memory.count_enable = 1'b1;
      end
      if (op.write && op.address == REG_CTRL && !op.data[3]) begin
        memory.store_only = 1'b0;
      end
      if (op.write && op.address == REG_CTRL) begin
        number = memory.ctrl_write_posted(core_edge, op.data);
        ctrl_write_number[register_done] = number;
      end
      first_id = -1;
      do begin
        id = u_ring.request(op.write, op.address, op.data);
        if (first_id < 0) begin
          first_id = id;
          register_sent_id[register_done] = id;
        end
        while (u_ring.completed_id < id) @(u_ring.completed_id);
      end while (u_ring.response_lost[id]);
      register_ring_id[register_done] = id;
      // A request sent again may have landed at its first sending.
      if (id == first_id && landing_edge(id, landing)) begin
        register_landing[register_done] = landing;
      end
      if (op.write && op.address == REG_CTRL) begin
        memory.count_enable = op.data[1];
        memory.store_only = op.data[3];
        if (register_landing.exists(register_done)) begin
          memory.ctrl_write_bounds(number, landing, landing);
        end else begin
          memory.ctrl_write_bounds(number, u_ring.sent_edge.exists(first_id) ? u_ring.sent_edge[first_id] : 0,
                                   u_ring.answer_edge.exists(id) ? u_ring.answer_edge[id] : core_edge);
        end
      end
      if (op.write && op.address == REG_THRESHOLD) begin
        memory.sketch.threshold = op.data;
      end
      register_result[register_done] = u_ring.response_data[id];
      register_done++;
    end
  end

  // ==========================================================================
  // Landing edge of register accesses
  // ==========================================================================

  // A register access lands at core edge w, which follows from the ring edge
  // that takes the last byte of its request: w is the edge numbered
  // core_edge_at_ring[last + landing_ring_edges] + landing_core_edges. Both
  // numbers are found by calibrate_landing.
  bit landing_known;
  int landing_ring_edges;
  int landing_core_edges;
  int event_lag;

  initial begin
    landing_known = 0;
    event_lag = 0;
    landing_ring_edges = 0;
    landing_core_edges = 0;
  end

  function automatic bit landing_edge(int id, output longint w);
    longint ring_at;
    w = -1;
    if (!landing_known || !u_ring.last_byte_ring_edge.exists(id)) begin
      return 0;
    end
    ring_at = u_ring.last_byte_ring_edge[id] + landing_ring_edges;
    if (!u_ring.core_edge_at_ring.exists(ring_at)) begin
      return 0;
    end
    w = u_ring.core_edge_at_ring[ring_at] + landing_core_edges;
    return 1;
  endfunction

  // Landing of a request whose last byte is taken at ring edge last_byte,
  // planned from the times of the latest clock edges: the core edges that
  // come before ring edge last_byte + landing_ring_edges, plus
  // landing_core_edges. Called between edges, so the edge counts are settled.
  realtime core_rise [2];
  realtime ring_rise [2];

  initial begin
    core_rise = '{0.0, 0.0};
    ring_rise = '{0.0, 0.0};
  end

  always @(posedge clk_core) begin
    core_rise[1] = core_rise[0];
    core_rise[0] = $realtime;
  end

  // counts every rising edge, as u_ring.ring_edge does
  longint ring_rises;

  initial begin
    ring_rises = 0;
  end

  always @(posedge clk_ring) begin
    ring_rise[1] = ring_rise[0];
    ring_rise[0] = $realtime;
    ring_rises++;
  end

  function automatic longint core_edges_before(realtime at);
    real    spans;
    longint whole;
    spans = (at - core_rise[0]) / (core_rise[0] - core_rise[1]);
    whole = longint'($floor(spans + 0.5));
    // a core edge at the same time as the ring edge is counted after it
    if (spans - real'(whole) < 1.0e-6 && real'(whole) - spans < 1.0e-6) begin
      return core_edge + whole - 1;
    end
    return core_edge + longint'($floor(spans));
  endfunction

  function automatic longint planned_landing(longint last_byte);
    realtime ring_at;
    ring_at = ring_rise[0] + real'(last_byte + landing_ring_edges - ring_rises) * (ring_rise[0] - ring_rise[1]);
    return core_edges_before(ring_at) + landing_core_edges;
  endfunction

  // A request posted now with the ring port idle: its first byte goes out
  // at the next falling ring edge, and the port takes a byte at every
  // rising edge.
  function automatic longint planned_last_byte();
    bit high;
    high = $realtime - ring_rise[0] < (ring_rise[0] - ring_rise[1]) / 2.0;
    return ring_rises + (high ? 4 : 5) + u_ring.send_queue.size();
  endfunction

  // landing that the last ring byte of register access number fixes, -1
  // when the byte is not taken within 200 core cycles
  task automatic wait_last_byte(int number, output longint landing);
    int waited;
    landing = -1;
    waited = 0;
    while (!(register_sent_id.exists(number) && u_ring.last_byte_ring_edge.exists(register_sent_id[number]))) begin
      if (waited == 200) begin
        return;
      end
      core_cycles(1);
      waited++;
    end
    landing = planned_landing(u_ring.last_byte_ring_edge[register_sent_id[number]]);
  endtask

  // accesses accepted before each core edge since the core reset
  longint accepted_before [longint];
  longint accepted_total;
  longint event0_base;

  initial begin
    accepted_total = 0;
    event0_base = 0;
  end

  // kept only in the runs that place register accesses on edges
  bit landing_log;

  initial begin
    landing_log = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      accepted_total = 0;
      event0_base = 0;
    end
    if (landing_log) begin
      accepted_before[core_edge] = accepted_total;
    end
    if (rst_core_n === 1'b1 && host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      accepted_total++;
    end
  end

  // The edge at which the access numbered count since the core reset was
  // accepted, with accesses also at the edges either side of it; -1 if none
  function automatic longint edge_of_count(longint count, longint from_edge, longint to_edge);
    for (longint e = from_edge; e <= to_edge; e++) begin
      if (accepted_before.exists(e - 1) && accepted_before.exists(e + 2) && accepted_before[e] == count &&
          accepted_before[e - 1] == count - 1 && accepted_before[e + 2] == count + 2) begin
        return e;
      end
    end
    return -1;
  endfunction

  // EVENT[0] trials offer a load in every cycle around one access to
  // EVENT[0] byte 0. A read snapshots the count before its landing; a write
  // clears it, so the count read afterwards holds the loads after it. An
  // accepted access reaches the counter some edges after its acceptance, so
  // these trials show w only up to a lag, which must not change.
  localparam int LANDING_TRIALS = 6;
  localparam int LANDING_ROUNDS = 4;
  localparam int LANDING_LOADS  = 90;
  localparam int LANDING_PROBES = 16;

  // edge at which the access counted as event number count was accepted, with
  // accesses also at the edges either side of it; -1 if none
  task automatic event_trial(bit clear, int phase, output int ring_id, output longint counted_edge);
    bit [39:0] line;
    bit [7:0]  count_start;
    bit [31:0] count_after;
    bit [7:0]  snapshot;
    longint    first_edge;
    longint    last_edge;
    int        ids;
    int        number;
    counted_edge = -1;
    line = resident_lines[0];
    wait_host_idle();
    if (!clear) begin
      reg_read(REG_EVENT + 16'(4 * EVENT_ACCESSES), count_start);
    end
    repeat (1 + phase / 5) @(negedge clk_ring);
    core_cycles(phase % 5);
    ids = directed_ids(LANDING_LOADS);
    for (int i = 0; i < LANDING_LOADS; i++) begin
      u_host.push(line, 1'b0, core_edge + 1 + i, ids + i);
    end
    number = register_post(clear, REG_EVENT + 16'(4 * EVENT_ACCESSES), 8'h00);
    while (register_done <= number) @(register_done);
    ring_id = register_ring_id[number];
    wait_host_idle();
    first_edge = u_host.accepted_edge[ids];
    last_edge = u_host.accepted_edge[ids + LANDING_LOADS - 1];
    if (clear) begin
      read_event(EVENT_ACCESSES, count_after);
      memory.accesses = count_after;
      event0_base = accepted_total - count_after;
      if (count_after > 0 && count_after < LANDING_LOADS) begin
        counted_edge = edge_of_count(accepted_before[last_edge] + 1 - count_after - 1, first_edge, last_edge);
      end
    end else begin
      snapshot = register_result[number];
      if (8'(snapshot - count_start) > 0 && 8'(snapshot - count_start) < LANDING_LOADS) begin
        counted_edge = edge_of_count(accepted_before[first_edge] + 8'(snapshot - count_start), first_edge, last_edge);
      end
    end
  endtask

  // THRESHOLD trials give w itself. Fresh probes are loaded once each, one
  // a cycle, across a write of THRESHOLD from 1 to 2. A probe accepted at
  // edge a is compared at its edge 4, so it is hot, and inserted, only when
  // a + 4 <= w. Identity seeds keep the probes apart in the sketch. The
  // probes start 8 edges ahead of the landing that the EVENT[0] relation
  // gives, so that only a few go in before w. The filter holds 16 lines,
  // and once full it would end the inserts before w.
  task automatic threshold_trial(int phase, output int ring_id, output longint landing);
    bit [39:0] probes [$];
    bit [39:0] avoid [$];
    bit [7:0]  inserts_start;
    bit [7:0]  inserts_end;
    int        ids;
    int        number;
    int        inserted;
    longint    first;
    landing = -1;
    wait_moves_idle(6000);
    reg_write(REG_THRESHOLD, 8'd1);
    pick_probes(LANDING_PROBES, avoid, probes);
    read_event_low(EVENT_INSERTS, inserts_start);
    wait_epoch_room(400);
    repeat (1 + phase / 5) @(negedge clk_ring);
    core_cycles(phase % 5);
    first = planned_landing(planned_last_byte()) - 8;
    ids = directed_ids(LANDING_PROBES);
    foreach (probes[k]) begin
      u_host.push(probes[k], 1'b0, first + k, ids + k);
    end
    number = register_post(1'b1, REG_THRESHOLD, 8'd2);
    while (register_done <= number) @(register_done);
    ring_id = register_ring_id[number];
    wait_host_idle();
    core_cycles(12);
    read_event_low(EVENT_INSERTS, inserts_end);
    inserted = int'(8'(inserts_end - inserts_start));
    if (inserted > 0 && inserted < LANDING_PROBES &&
        u_host.accepted_edge[ids + inserted] == u_host.accepted_edge[ids + inserted - 1] + 1) begin
      landing = u_host.accepted_edge[ids + inserted - 1] + 4;
    end
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    wait_moves_idle(6000);
  endtask

  // The relation is taken from the THRESHOLD trials, and the EVENT[0]
  // trials must show one lag behind it. The EVENT[0] trials run first and
  // place the THRESHOLD probes.
  task automatic calibrate_landing();
    int     ring_ids [2][$];
    longint landings [2][$];
    int     tries [2];
    int     wanted;
    int     fitting;
    tries[0] = 0;
    tries[1] = 0;
    fitting = 0;

    // Several relations can fit trials whose ring periods all span the same
    // number of core edges; more trials are then taken until one is left.
    for (int round = 0; round < LANDING_ROUNDS && fitting != 1; round++) begin
      wanted = LANDING_TRIALS * (round + 1);
      for (int kind = 1; kind >= 0; kind--) begin
        if (kind == 0 && !fit_landing(ring_ids[1], landings[1])) begin
          tb_error("EVENT[0] snapshots and clears land at no fixed number of edges after their last ring byte");
          return;
        end
        while (landings[kind].size() < wanted && tries[kind] < 3 * wanted) begin
          int     ring_id;
          longint landing;
          if (kind == 0) begin
            threshold_trial((7 * tries[kind]) % 20, ring_id, landing);
          end else begin
            event_trial(tries[kind] % 2 == 1, (7 * tries[kind] + 3) % 20, ring_id, landing);
          end
          tries[kind]++;
          if (landing >= 0 && u_ring.last_byte_ring_edge.exists(ring_id)) begin
            ring_ids[kind].push_back(ring_id);
            landings[kind].push_back(landing);
          end
        end
        if (landings[kind].size() < wanted) begin
          tb_error($sformatf("landing edge found for %0d of %0d %s writes", landings[kind].size(), tries[kind],
                             kind == 0 ? "THRESHOLD" : "EVENT[0]"));
          return;
        end
      end

      // ring-edge counts with one core-edge offset for every trial; the
      // fewest is kept
      fitting = 0;
      for (int r = 7; r >= 0; r--) begin
        longint offset [2];
        bit     fits;
        fits = 1;
        for (int kind = 0; kind < 2; kind++) begin
          foreach (landings[kind][t]) begin
            longint ring_at;
            ring_at = u_ring.last_byte_ring_edge[ring_ids[kind][t]] + r;
            if (!u_ring.core_edge_at_ring.exists(ring_at)) begin
              fits = 0;
            end else if (t == 0) begin
              offset[kind] = landings[kind][t] - u_ring.core_edge_at_ring[ring_at];
            end else if (landings[kind][t] - u_ring.core_edge_at_ring[ring_at] != offset[kind]) begin
              fits = 0;
            end
          end
        end
        if (fits) begin
          fitting++;
          landing_ring_edges = r;
          landing_core_edges = int'(offset[0]);
          event_lag = int'(offset[0] - offset[1]);
        end
      end
      if (fitting > 1) begin
        tb_note($sformatf("%0d landing relations fit %0d trials, more trials taken", fitting,
                          landings[0].size() + landings[1].size()));
      end
    end
    // Trials that never tell the relations apart leave the fewest ring edges,
    // and every landing planned from it is still checked against its effect.
    if (fitting > 1) begin
      tb_note($sformatf("%0d landing relations still fit %0d trials, the fewest ring edges kept", fitting,
                        landings[0].size() + landings[1].size()));
    end
    if (fitting == 0) begin
      tb_error("register accesses land at no fixed number of edges after their last ring byte");
      for (int kind = 0; kind < 2; kind++) begin
        foreach (landings[kind][t]) begin
          string offsets;
          offsets = "";
          for (int r = 0; r < 4; r++) begin
            longint ring_at;
            ring_at = u_ring.last_byte_ring_edge[ring_ids[kind][t]] + r;
            offsets = {offsets, u_ring.core_edge_at_ring.exists(ring_at) ?
                       $sformatf(" %0d", landings[kind][t] - u_ring.core_edge_at_ring[ring_at]) : " -"};
          end
          tb_note($sformatf("%s write landing at %0d, edges after ring edges 0 to 3 past its last byte:%s",
                            kind == 0 ? "THRESHOLD" : "EVENT[0]", landings[kind][t], offsets));
        end
      end
      return;
    end
    landing_known = 1;
    tb_note($sformatf("register access lands %0d core edges after the first core edge that follows %0d ring edges after its last byte",
                      landing_core_edges, landing_ring_edges));
    tb_note($sformatf("EVENT[0] counts an access %0d edges after its acceptance edge, by its snapshot and clear", event_lag));
  endtask

  // fewest ring edges after the last byte with one core-edge offset for
  // every trial, kept as the landing relation
  function automatic bit fit_landing(int ring_ids [$], longint landings [$]);
    for (int r = 0; r < 8; r++) begin
      bit     fits;
      longint offset;
      fits = 1;
      foreach (landings[t]) begin
        longint ring_at;
        ring_at = u_ring.last_byte_ring_edge[ring_ids[t]] + r;
        if (!u_ring.core_edge_at_ring.exists(ring_at)) begin
          fits = 0;
        end else if (t == 0) begin
          offset = landings[t] - u_ring.core_edge_at_ring[ring_at];
        end else if (landings[t] - u_ring.core_edge_at_ring[ring_at] != offset) begin
          fits = 0;
        end
      end
      if (fits) begin
        landing_ring_edges = r;
        landing_core_edges = int'(offset);
        return 1;
      end
    end
    return 0;
  endfunction

  // Landing edge of a read of EVENT[0] byte 0 in traffic that offers an
  // access in every cycle, from the accesses in its snapshot; -1 where the
  // accesses around it were not taken edge by edge
  function automatic longint snapshot_landing(int number);
    int     id;
    bit [7:0] snapshot;
    id = register_ring_id[number];
    snapshot = register_result[number];
    if (!u_ring.sent_edge.exists(id) || !u_ring.answer_edge.exists(id)) begin
      return -1;
    end
    for (longint e = u_ring.sent_edge[id]; e <= u_ring.answer_edge[id]; e++) begin
      if (accepted_before.exists(e - 1) && accepted_before.exists(e + 1) &&
          8'(accepted_before[e] - event0_base) == snapshot && accepted_before[e - 1] + 1 == accepted_before[e] &&
          accepted_before[e + 1] == accepted_before[e] + 1) begin
        return e + event_lag;
      end
    end
    return -1;
  endfunction

  // Landing edge of a register access, which must equal the one its effect
  // shows
  task automatic check_landing(int number, longint seen, string label);
    if (!register_landing.exists(number)) begin
      tb_error($sformatf("%s: no landing edge for register access %0d", label, number));
    end else if (register_landing[number] != seen) begin
      tb_error($sformatf("%s: register access landed at edge %0d, its last ring byte gives %0d", label, seen,
                         register_landing[number]));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [7:0] data);
    int number;
    number = register_post(1'b1, address, data);
    while (register_done <= number) @(register_done);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [7:0] data);
    int number;
    number = register_post(1'b0, address, 8'h00);
    while (register_done <= number) @(register_done);
    data = register_result[number];
  endtask

  task automatic reg_write32(bit [15:0] address, bit [31:0] value);
    int number;
    for (int b = 0; b < 4; b++) begin
      number = register_post(1'b1, address + 16'(b), value[8*b +: 8]);
    end
    while (register_done <= number) @(register_done);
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
    int number;
    for (int b = 0; b < 5; b++) begin
      bit [39:0] value;
      value = {6'd0, next_page_base};
      number = register_post(1'b1, REG_PAGE_BASE + 16'(b), value[8*b +: 8]);
    end
    while (register_done <= number) @(register_done);
    memory.page_base_loaded(next_page_base);
    next_page_base += 34'h0_0001_0000;
  endtask

  task automatic set_ctrl(bit migrate, bit count, bit retry_off = 1'b0, bit store_only = 1'b0);
    reg_write(REG_CTRL, {4'd0, store_only, retry_off, count, migrate});
  endtask

  // seed matrices from a file of 220 hex bytes, hash 0 first
  task automatic load_seeds(string file_name);
    bit [7:0] bytes [220];
    $readmemh(file_name, bytes);
    for (int h = 0; h < 4; h++) begin
      for (int b = 0; b < 55; b++) begin
        void'(register_post(1'b1, REG_SEED + 16'(64 * h + b), bytes[55 * h + b]));
        memory.sketch.set_seed_byte(h, b, bytes[55 * h + b]);
      end
    end
    while (register_done != register_posted) @(register_done);
  endtask

  // index bit j of every hash is line bit j
  task automatic load_identity_seeds();
    for (int h = 0; h < 4; h++) begin
      for (int j = 0; j < 11; j++) begin
        memory.sketch.seed[h][j] = 40'd1 << j;
      end
      for (int b = 0; b < 55; b++) begin
        void'(register_post(1'b1, REG_SEED + 16'(64 * h + b), memory.sketch.seed_byte(h, b)));
      end
    end
    while (register_done != register_posted) @(register_done);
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
    if ($test$plusargs("trace")) begin
      $display("[%0t] core reset pin low for %0d cycles", $time, cycles);
    end
    rst_core_n = 1'b0;
    #(core_period_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_dram_reset(int cycles);
    @(negedge clk_dram);
    #(DRAM_PERIOD_NS * 0.3);
    if ($test$plusargs("trace")) begin
      $display("[%0t] DRAM reset pin low for %0d cycles", $time, cycles);
    end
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

  // a flash-tier line never used, with every counter zero where the model is
  // exact; where it is not, any unused line will do
  function automatic bit [39:0] fresh_line();
    bit [39:0] line;
    for (int tries = 0; tries < 20000; tries++) begin
      line = {8'h7E, stream.next()};
      if (!memory.map.exists(line) && !memory.version.exists(line) && !memory.hot_possible.exists(line) &&
          (!memory.exact_sketch && setting_seeds == SEEDS_RESET || memory.sketch.line_is_fresh(line, core_edge))) begin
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

  task automatic check_events();
    longint expected [10];
    string  names [10];
    bit [31:0] counts [10];
    expected[EVENT_ACCESSES] = memory.accesses;
    expected[EVENT_INSERTS] = -1;
    expected[EVENT_STARTED] = memory.grants;
    expected[EVENT_COMMITTED] = memory.promotes;
    // an entry aborted before its request was presented releases nothing
    expected[EVENT_ABORTS] = -1;
    expected[EVENT_PAGES] = memory.pages;
    expected[EVENT_SHORT_PAGES] = memory.short_pages;
    expected[EVENT_STALLS] = bench_stall_cycles;
    expected[EVENT_RING_ERRORS] = u_ring.malformed_sent;
    expected[EVENT_VOID_LINES] = -1;
    names = '{"accesses", "filter inserts", "moves started", "moves committed", "aborts", "pages programmed",
              "short pages", "stall cycles", "ring errors", "void lines"};
    for (int k = 0; k < 10; k++) begin
      read_event(k, counts[k]);
      if (expected[k] >= 0 && counts[k] != 32'(expected[k])) begin
        tb_error($sformatf("EVENT[%0d] %s reads %0d, the bench counted %0d", k, names[k], counts[k], expected[k]));
      end
    end
    // every grant follows one offer, and every offer one insertion
    if (counts[EVENT_INSERTS] < 32'(memory.grants)) begin
      tb_error($sformatf("EVENT[1] filter inserts reads %0d, fewer than the %0d grants", counts[EVENT_INSERTS],
                         memory.grants));
    end
    if (counts[EVENT_ABORTS] < 32'(memory.releases)) begin
      tb_error($sformatf("EVENT[4] aborts reads %0d, but %0d slots were released", counts[EVENT_ABORTS], memory.releases));
    end
    if (counts[EVENT_VOID_LINES] > 32'(memory.page_lines_total - memory.demotes)) begin
      tb_error($sformatf("EVENT[9] void lines %0d, but only %0d page lines were never demoted",
                         counts[EVENT_VOID_LINES], memory.page_lines_total - memory.demotes));
    end
    tb_note($sformatf("moves: %0d grants (%0d empty), %0d demotes, %0d promotes, %0d releases (%0d with victim), %0d pages of %0d lines, %0d void, %0d inserts",
                      memory.grants, memory.empty_grants, memory.demotes, memory.promotes, memory.releases,
                      memory.releases_with_victim, memory.pages, memory.page_lines_total,
                      counts[EVENT_VOID_LINES], counts[EVENT_INSERTS]));
  endtask

  task automatic final_checks();
    void'(memory.check_all_lines());
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if ($test$plusargs("random_check")) begin
      report_streams();
    end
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

  // more hot lines for a later part of a run
  task automatic add_hot_lines(int count);
    for (int k = 0; k < count; k++) begin
      hot_lines.push_back({8'h5B, stream.next()});
    end
    u_host.hot_lines = hot_lines;
  endtask

  task automatic build_lines(int hot_count, int resident_count, int region_slots);
    resident_lines.delete();
    hot_lines.delete();
    for (int k = 0; k < resident_count; k++) begin
      resident_lines.push_back({8'h3C, stream.next()});
    end
    for (int k = 0; k < hot_count; k++) begin
      hot_lines.push_back({8'h5B, stream.next()});
    end
    u_directory.build_region(region_slots, 24'h40_0000 + 24'(stream.range(65535)), resident_lines);
    u_host.hot_lines = hot_lines;
    u_host.resident_lines = resident_lines;
  endtask

  // ==========================================================================
  // Common set-up
  // ==========================================================================


  function automatic int directed_ids(int count);
    return u_host.take_ids(count);
  endfunction

  // registers after a core reset, seeds as the reset pattern leaves them
  task automatic configure(int seeds, int unsigned epoch_len, int threshold, int unsigned page_timer);
    case (seeds)
      SEEDS_WORKLOAD: load_seeds("tests/cases/seeds_workload.hex");
      SEEDS_IDENTITY: load_identity_seeds();
      default: check_seed_readback(3, 54);
    endcase
    if (epoch_len != 65536) begin
      set_epoch_len(epoch_len);
    end
    if (page_timer != 32'h1000) begin
      reg_write32(REG_PAGE_TIMER, page_timer);
    end
    set_page_base();
    if (threshold != 16) begin
      reg_write(REG_THRESHOLD, 8'(threshold));
    end
  endtask

  task automatic traffic(int hot_percent, int resident_percent, int store_percent);
    u_host.hot_percent = hot_percent;
    u_host.resident_percent = resident_percent;
    u_host.store_percent = store_percent;
    u_host.random_enable = 1;
  endtask

  task automatic media_pressure(int ready_percent, int latency_min, int latency_max);
    u_flash.read_ready_percent = ready_percent;
    u_flash.program_ready_percent = ready_percent;
    u_flash.wdata_ready_percent = ready_percent;
    u_flash.read_latency_min = latency_min;
    u_flash.read_latency_max = latency_max;
    u_dram.command_ready_percent = ready_percent;
    u_dram.wdata_ready_percent = ready_percent;
    u_dram.read_latency_min = latency_min;
    u_dram.read_latency_max = latency_max;
    u_directory.request_ready_percent = ready_percent;
  endtask

  task automatic wait_host_idle();
    while (!u_host.idle()) begin
      core_cycles(1);
    end
    core_cycles(8);
  endtask

  task automatic wait_moves_idle(int limit_cycles);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      core_cycles(1);
      waited++;
      if (memory.held.size() == 0 && !u_directory.grant_pending && dir_req_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit_cycles) begin
        tb_error($sformatf("moves still open %0d cycles later: %0d slots held", limit_cycles, memory.held.size()));
        return;
      end
    end
  endtask

  task automatic report_stats();
    tb_note($sformatf("accesses %0d, hits %0d, flash reads %0d, DRAM reads %0d (at most %0d out), DRAM writes %0d, stale tier %0d, stall cycles %0d (longest %0d)",
                      memory.accesses, memory.hits_seen, memory.flash_reads, memory.dram_reads,
                      u_dram.max_reads_outstanding, memory.dram_writes,
                      memory.stale_tier_accesses, bench_stall_cycles, stall_run_max));
    tb_note($sformatf("accesses to the victims of aborted moves %0d, none may hit", memory.aborted_victim_accesses));
  endtask

  task automatic finish_checks();
    drain(30000);
    idle_window_at_end();
    check_power_rules();
    check_events();
    report_stats();
    final_checks();
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    longint start_edge;
    longint start_accepted;

    traffic(55, 20, 8);
    core_cycles(1500);

    start_edge = core_edge;
    start_accepted = u_host.accepted_count;
    core_cycles(5 * 2048);
    figure_accesses = u_host.accepted_count - start_accepted;
    figure_cycles = core_edge - start_edge;
    $display("FIGURE accesses_per_kcycle %0d", (figure_accesses * 1000) / figure_cycles);

  endtask

  // ==========================================================================
  // Run: two-line loop starving one macro per row
  // ==========================================================================

  // two lines in the same macro of every row, in different words
  task automatic pick_loop_pair(output bit [39:0] first, output bit [39:0] second);
    for (int tries = 0; tries < 100000; tries++) begin
      bit same;
      first = {8'h6A, stream.next()};
      second = {8'h6B, stream.next()};
      same = 1;
      for (int h = 0; h < 4; h++) begin
        int index_first;
        int index_second;
        index_first = memory.sketch.hash(h, first);
        index_second = memory.sketch.hash(h, second);
        if (index_first[10] != index_second[10] || index_first[10:3] == index_second[10:3]) begin
          same = 0;
        end
      end
      if (same) begin
        return;
      end
    end
    tb_error("no line pair shares a macro in every row");
  endtask

  task automatic run_starve();
    bit [39:0] first;
    bit [39:0] second;
    longint    start_edge;
    longint    start_accepted;
    longint    start_stalls;
    int        length;
    length = memory.sketch.effective_epoch_len();

    // valid words in every macro, all left stale by the loop
    traffic(0, 30, 5);
    core_cycles(1200);
    u_host.random_enable = 0;
    wait_host_idle();

    pick_loop_pair(first, second);
    u_host.loop_lines.delete();
    u_host.loop_lines.push_back(first);
    u_host.loop_lines.push_back(second);
    u_host.loop_enable = 1;
    start_edge = core_edge;
    start_accepted = u_host.accepted_count;
    start_stalls = bench_stall_cycles;
    stall_episodes = 0;
    core_cycles(9 * length);
    u_host.loop_enable = 0;
    figure_accesses = u_host.accepted_count - start_accepted;
    figure_cycles = core_edge - start_edge;
    $display("FIGURE starve_accesses_per_kcycle %0d", (figure_accesses * 1000) / figure_cycles);
    tb_note($sformatf("two-line loop: %0d stalls, %0d stall cycles, longest %0d", stall_episodes,
                      bench_stall_cycles - start_stalls, stall_run_max));
    if (stall_run_max > 132) begin
      tb_error($sformatf("sweep stall of %0d cycles, the bound is 132", stall_run_max));
    end
    // EPOCH_LEN 512 acts as 1,024: one stall in nine epochs, six epochs after
    // the prefill left the starved words stale
    if (stall_episodes != 1) begin
      tb_error($sformatf("%0d sweep stalls in the two-line loop over 9 epochs of 1,024 cycles, 1 expected",
                         stall_episodes));
    end
    wait_host_idle();
  endtask

  // ==========================================================================
  // Run: sustained migration
  // ==========================================================================

  // The host loads victims waiting for their demote after each page, so
  // that entries deep in the table are seen just before their demote.
  task automatic run_migrate();
    bit [7:0] peak;
    int       peak_max;
    int       waited;
    u_directory.empty_percent = 0;
    u_directory.grant_latency_min = 1;
    u_directory.grant_latency_max = 3;
    media_pressure(100, 20, 30);
    traffic(90, 10, 0);

    // full table, pages closed by the full-table rule
    u_host.victim_enable = 1;
    peak_max = 0;
    waited = 0;
    while ((peak_max < 32 || u_flash.max_page_lines < 32) && waited < 40) begin
      core_cycles(400);
      reg_read(REG_PEAK_OCC, peak);
      if (peak > peak_max) begin
        peak_max = peak;
      end
      waited++;
    end
    // the demotes of the last full page, with the victims loaded
    core_cycles(400);
    $display("FIGURE peak_inflight %0d", peak_max);
    $display("FIGURE page_lines %0d", u_flash.max_page_lines);
    if (peak_max < 32) begin
      tb_error($sformatf("peak in-flight occupancy %0d under sustained migration, 32 expected", peak_max));
    end
    if (u_flash.max_page_lines < 32) begin
      tb_error($sformatf("largest page %0d lines under sustained migration, 32 expected", u_flash.max_page_lines));
    end
    if (peak_max > 32 || u_flash.max_page_lines > 64) begin
      tb_error($sformatf("occupancy %0d or page of %0d lines beyond the table", peak_max, u_flash.max_page_lines));
    end

    // every port throttled, stores aborting moves
    u_host.random_enable = 0;
    wait_host_idle();
    reg_write32(REG_PAGE_TIMER, 300);
    u_directory.empty_percent = 30;
    media_pressure(60, 15, 45);
    u_ring.out_ready_percent = 50;
    traffic(70, 20, 6);
    core_cycles(6000);
    u_host.random_enable = 0;
    u_host.victim_enable = 0;
    media_pressure(100, 20, 30);
    entry_reuse_case();
  endtask

  // first load of the line that hit, at or after the given edge
  function automatic longint first_hit_edge(bit [39:0] line, longint from_edge);
    if (memory.access_log.exists(line)) begin
      foreach (memory.access_log[line][r]) begin
        if (memory.access_log[line][r].hit && memory.access_log[line][r].at_cycle >= from_edge) begin
          return memory.access_log[line][r].at_cycle;
        end
      end
    end
    return -1;
  endfunction

  // The table is filled with moves of occupied slots whose page program is
  // held, so every entry waits on that page. A store to the hot line of
  // each in turn frees its entry, and the next line in the filter takes the
  // entry as soon as the freed-entry hold lets it. The edges from the
  // release to that offer must be the same for every entry.
  task automatic entry_reuse_case();
    bit [39:0] parked [$];
    bit [39:0] offered [$];
    int        reuse [$];
    int        tally [int];
    int        usual;
    int        waited;
    wait_host_idle();
    wait_moves_idle(20000);
    u_ring.out_ready_percent = 100;
    u_directory.empty_percent = 0;
    reg_write(REG_THRESHOLD, 8'd1);
    reg_write32(REG_PAGE_TIMER, 32'd0);
    u_flash.hold_program = 1;

    // 32 moves, each requested before the next line is hot
    for (int i = 0; i < 32; i++) begin
      bit [39:0] line;
      longint    requests_before;
      line = fresh_line();
      requests_before = u_directory.request_count;
      u_host.push(line, 1'b0, 0, directed_ids(1));
      waited = 0;
      while (u_directory.request_count == requests_before && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      parked.push_back(line);
    end
    waited = 0;
    while (flash_prog_valid !== 1'b1 && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (flash_prog_valid !== 1'b1) begin
      tb_error("32 moves of occupied slots never closed their page by the full-table rule");
    end

    // each entry freed in turn and taken by a line with a higher estimate
    // than the line put back by the abort
    foreach (parked[j]) begin
      bit [39:0] next;
      longint    store_edge;
      longint    release_edge;
      longint    offer_edge;
      longint    releases_before;
      int        ids;
      next = fresh_line();
      ids = directed_ids(2);
      u_host.push(next, 1'b0, 0, ids);
      u_host.push(next, 1'b0, 0, ids + 1);
      wait_host_idle();
      releases_before = u_directory.update_count[1];
      store_edge = core_edge + 4;
      ids = directed_ids(41);
      u_host.push(parked[j], 1'b1, store_edge, ids);
      for (int i = 1; i <= 40; i++) begin
        u_host.push(next, 1'b0, store_edge + i, ids + i);
      end
      wait_host_idle();
      release_edge = u_directory.last_update_edge[1];
      offer_edge = first_hit_edge(next, store_edge);
      if (u_directory.update_count[1] != releases_before + 1 || offer_edge < 0) begin
        tb_error($sformatf("store to parked line %h: %0d releases with V, line %h %s", parked[j],
                           u_directory.update_count[1] - releases_before, next,
                           offer_edge < 0 ? "never offered" : "offered"));
        continue;
      end
      reuse.push_back(int'(offer_edge - release_edge));
      offered.push_back(next);
      tally[reuse[$]] = tally.exists(reuse[$]) ? tally[reuse[$]] + 1 : 1;
    end

    usual = -1;
    foreach (tally[edges]) begin
      if (usual < 0 || tally[edges] > tally[usual]) begin
        usual = edges;
      end
    end
    foreach (reuse[j]) begin
      if (reuse[j] != usual) begin
        tb_error($sformatf("line %h offered %0d edges after the release that freed its entry, %0d for the others",
                           offered[j], reuse[j], usual));
      end
    end
    tb_note($sformatf("%0d freed entries taken again %0d edges after their release", reuse.size(), usual));

    // the timer closes the last partly filled page
    u_flash.hold_program = 0;
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_write32(REG_PAGE_TIMER, 32'd300);
  endtask

  // ==========================================================================
  // Run: outbound line reserve at the offer
  // ==========================================================================

  localparam int RESERVE_LINES = 16;
  localparam int RESERVE_SPARE = 4;

  // Victim copies whose DRAM reads are held keep some outbound lines taken,
  // and moves of empty slots stay live behind their held DRAM writes. The
  // next entries then wait for the directory, each with one line in reserve,
  // until the reserving entries match the free lines and the rule allows no
  // further offer. With 14 copies and 4 empty slots, entries 18 and 19 wait
  // with 2 lines free; with 8 copies, entries 8 to 15 wait with 8 free. The
  // offer counts add entries in pairs, so each case holds one pair of
  // reserving entries that a lost carry of its pair sum would miss.
  task automatic run_offer_reserve(int copies, int empty);
    int        live;
    int        waiting;
    int        offers;
    bit [23:0] occupied_slots [$];
    bit [23:0] empty_slots [$];
    bit [39:0] lines [$];
    longint    start_edge;
    longint    requests_before;
    longint    grants_before;
    longint    empty_before;
    bit        reached;
    int        waited;
    int        ids;
    bit [7:0]  occupancy;
    bit [7:0]  peak;

    live = copies + empty;
    waiting = RESERVE_LINES - copies;
    offers = live + waiting;
    reg_write32(REG_PAGE_TIMER, 32'd0);
    // a read restarts PEAK_OCC from the idle table
    reg_read(REG_PEAK_OCC, peak);
    start_edge = core_edge;
    requests_before = u_directory.request_count;
    grants_before = memory.grants;
    empty_before = memory.empty_grants;
    reached = 1;
    core_cycles(1);

    // grants in offer order
    foreach (u_directory.region[k]) begin
      bit [23:0] slot;
      slot = u_directory.region[k];
      if (memory.held.exists(slot)) begin
        continue;
      end
      if (memory.slot_line.exists(slot) && occupied_slots.size() < copies + waiting + RESERVE_SPARE) begin
        occupied_slots.push_back(slot);
      end else if (!memory.slot_line.exists(slot) && empty_slots.size() < empty) begin
        empty_slots.push_back(slot);
      end
    end
    for (int k = 0; k < copies; k++) begin
      u_directory.force_grant(occupied_slots[k], 1'b1);
    end
    foreach (empty_slots[k]) begin
      u_directory.force_grant(empty_slots[k], 1'b0);
    end
    for (int k = copies; k < occupied_slots.size(); k++) begin
      u_directory.force_grant(occupied_slots[k], 1'b1);
    end
    u_dram.hold_commands = 1;

    // the live entries, each requested before the next line is hot
    for (int i = 0; i < live && reached; i++) begin
      lines.push_back(fresh_line());
      u_host.push(lines[i], 1'b0, 0, directed_ids(1));
      waited = 0;
      while (u_directory.request_count < requests_before + i + 1 && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (u_directory.request_count < requests_before + i + 1) begin
        tb_error($sformatf("hot line %0d (%h) never requested a slot", i, lines[i]));
        reached = 0;
      end
    end

    // The request of the last live entry was taken at the last edge and its
    // grant is still to come. The port is closed now, before the next
    // request can be taken.
    u_directory.request_ready_percent = 0;

    // the first waiting entry at the directory port, the others behind it
    if (reached) begin
      lines.push_back(fresh_line());
      u_host.push(lines[live], 1'b0, 0, directed_ids(1));
      waited = 0;
      while (!(dir_req_valid === 1'b1 && !u_directory.grant_pending) && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (dir_req_valid !== 1'b1 || u_directory.grant_pending) begin
        tb_error($sformatf("entry %0d never presented its directory request", live));
        reached = 0;
      end
    end
    // the other waiting entries, offered ahead of the spare lines
    for (int i = 1; i < waiting && reached; i++) begin
      lines.push_back(fresh_line());
      u_host.push(lines[live + i], 1'b0, 0, directed_ids(1));
      core_cycles(60);
    end

    // spare lines, left in the filter
    if (reached) begin
      for (int i = 0; i < RESERVE_SPARE; i++) begin
        lines.push_back(fresh_line());
        u_host.push(lines[$], 1'b0, 0, directed_ids(1));
      end
      wait_host_idle();
      core_cycles(100);
      if (memory.grants - grants_before != live || memory.empty_grants - empty_before != empty ||
          u_directory.request_count - requests_before != live || dir_req_valid !== 1'b1) begin
        tb_error($sformatf("reserve set-up: %0d grants (%0d empty) and %0d requests taken, %0d (%0d) and %0d expected",
                           memory.grants - grants_before, memory.empty_grants - empty_before,
                           u_directory.request_count - requests_before, live, empty, live));
        reached = 0;
      end
    end

    // one load of each line, a hit only for the 20 allocated entries
    if (reached) begin
      ids = directed_ids(lines.size());
      foreach (lines[k]) begin
        u_host.push(lines[k], 1'b0, 0, ids + k);
      end
      wait_host_idle();
      foreach (lines[k]) begin
        bit    found;
        bit    hit;
        string outcome;
        hit = access_hit(lines[k], u_host.accepted_edge[ids + k], found);
        outcome = hit ? "offered" : "not offered";
        if (!found) begin
          tb_error($sformatf("load of hot line %0d (%h) at edge %0d not logged", k, lines[k],
                             u_host.accepted_edge[ids + k]));
        end else if (hit != (k < offers)) begin
          tb_error($sformatf("hot line %0d (%h) %s with %0d outbound lines held by victim copies and entries %0d to %0d waiting for a grant",
                             k, lines[k], outcome, copies, live, offers - 1));
        end
      end
      reg_read(REG_OCCUPANCY, occupancy);
      reg_read(REG_PEAK_OCC, peak);
      if (occupancy != offers || peak != offers) begin
        tb_error($sformatf("OCCUPANCY reads %0d and PEAK_OCC %0d with %0d outbound lines free for the %0d entries waiting for a grant, %0d expected",
                           occupancy, peak, waiting, waiting, offers));
      end
      tb_note($sformatf("outbound reserve with %0d copies: %0d entries allocated, %0d hot lines left in the filter",
                        copies, occupancy, lines.size() - occupancy));
    end

    // release, then every line moved
    u_dram.hold_commands = 0;
    u_directory.request_ready_percent = 100;
    core_cycles(1);
    reg_write32(REG_PAGE_TIMER, 32'd64);
    wait_moves_idle(20000);
    foreach (lines[k]) begin
      if (!memory.promote_edge.exists(lines[k]) || memory.promote_edge[lines[k]] < start_edge) begin
        tb_error($sformatf("hot line %0d (%h) not promoted after the release", k, lines[k]));
      end
    end
  endtask

  // ==========================================================================
  // Run: outbound reserve under a stream of offers
  // ==========================================================================

  localparam int PEAK_LINES = 40;

  // Every DRAM read is held, so no victim copy ever frees its outbound line
  // and at most RESERVE_LINES entries of occupied slots can be allocated.
  // A new hot line every few edges keeps an offer waiting while entries
  // start their copies, which is where a copy start not yet counted in the
  // reserve lets one offer too many through.
  task automatic offer_peak_case(int spacing);
    bit [39:0] lines [$];
    longint    start_edge;
    longint    reads_before;
    longint    empty_before;
    int        empty_percent;
    int        ids;
    bit [7:0]  occupancy;
    bit [7:0]  peak;

    wait_host_idle();
    wait_moves_idle(20000);
    empty_percent = u_directory.empty_percent;
    u_directory.empty_percent = 0;
    u_dram.hold_read_data = 1;
    reads_before = u_dram.reads_completed;
    empty_before = memory.empty_grants;
    reg_read(REG_PEAK_OCC, peak);

    // two loads of each line on consecutive edges
    start_edge = core_edge + 4;
    ids = directed_ids(2 * PEAK_LINES);
    for (int i = 0; i < PEAK_LINES; i++) begin
      lines.push_back(fresh_line());
      u_host.push(lines[i], 1'b0, start_edge + i * spacing, ids + 2 * i);
      u_host.push(lines[i], 1'b0, start_edge + i * spacing + 1, ids + 2 * i + 1);
    end
    wait_host_idle();
    core_cycles(200);

    reg_read(REG_PEAK_OCC, peak);
    reg_read(REG_OCCUPANCY, occupancy);
    if (u_dram.reads_completed != reads_before || memory.empty_grants != empty_before) begin
      tb_error($sformatf("offer peak, spacing %0d: %0d DRAM reads returned and %0d empty slots granted while the data was held",
                         spacing, u_dram.reads_completed - reads_before, memory.empty_grants - empty_before));
    end
    if (peak > RESERVE_LINES) begin
      tb_error($sformatf("offer peak, spacing %0d: PEAK_OCC reads %0d with every victim copy held, at most %0d entries of occupied slots fit the outbound reserve",
                         spacing, peak, RESERVE_LINES));
    end else if (peak != RESERVE_LINES || occupancy != RESERVE_LINES) begin
      tb_error($sformatf("offer peak, spacing %0d: PEAK_OCC %0d and OCCUPANCY %0d, the offers should fill the outbound reserve of %0d",
                         spacing, peak, occupancy, RESERVE_LINES));
    end
    tb_note($sformatf("offer peak, spacing %0d: PEAK_OCC %0d with %0d hot lines", spacing, peak, PEAK_LINES));

    // data released, every move ended
    u_dram.hold_read_data = 0;
    u_directory.empty_percent = empty_percent;
    wait_moves_idle(20000);
  endtask

  // ==========================================================================
  // Run: stores around each step of a move
  // ==========================================================================

  localparam int STEP_OFFER   = 0;
  localparam int STEP_GRANT   = 1;
  localparam int STEP_DEMOTE  = 2;
  localparam int STEP_PROMOTE = 3;

  int delta_offer;
  int delta_demote;
  int delta_promote;
  int offset_cases_run;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // wait for a flag of a neighbour, or for the move on the slot to end
  task automatic wait_step(int step, bit [23:0] slot, output bit ended);
    int waited;
    ended = 0;
    waited = 0;
    forever begin
      if (!memory.held.exists(slot) && (step == STEP_DEMOTE || step == STEP_PROMOTE)) begin
        ended = 1;
        return;
      end
      case (step)
        STEP_GRANT:   if (u_directory.grant_pending && !dir_grant_valid) return;
        STEP_DEMOTE:  if (u_flash.last_beat_waiting) return;
        STEP_PROMOTE: if (u_dram.hold_last_wdata && u_dram.write_beat == 3 && u_dram.writes.size() > 0) return;
        default: return;
      endcase
      core_cycles(1);
      waited++;
      if (waited > 4000) begin
        tb_error($sformatf("move on slot %h stuck before step %0d", slot, step));
        ended = 1;
        return;
      end
    end
  endtask

  // One move of a fresh hot line H over an occupied slot, with one store to
  // H or V placed k edges from the chosen step. Outcome checked against the
  // table of the interface specification, data by the memory model.
  task automatic offset_case(int step, bit store_hot, int k, bit calibrate);
    bit [39:0] hot;
    bit [23:0] slot;
    bit [39:0] victim;
    bit [39:0] target;
    int        ids;
    longint    hot_edge;
    longint    store_edge;
    longint    step_edge;
    longint    promote_edge_seen;
    bit        ended;
    bit        promoted;
    bit        expect_abort;
    bit        found;
    longint    releases_with_victim_before;
    int        threshold;
    bit [31:0] aborts_before;
    bit [31:0] aborts_after;
    bit        aborted;
    access_record_t records [$];

    threshold = int'(memory.sketch.threshold);
    hot = fresh_line();
    found = u_directory.pick_slot(stream, 1'b0, slot);
    victim = memory.slot_line[slot];
    target = store_hot ? hot : victim;
    u_directory.force_grant(slot, 1'b1);
    u_directory.hold_grants = 1;
    u_directory.grant_release_edge = NEVER;
    u_flash.hold_last_beat = 1;
    u_flash.last_beat_release_edge = NEVER;
    u_dram.hold_last_wdata = 1;
    releases_with_victim_before = memory.releases_with_victim;
    read_event(EVENT_ABORTS, aborts_before);
    store_edge = -1;
    step_edge = -1;

    // H reaches the threshold
    ids = directed_ids(100);
    for (int i = 0; i < threshold; i++) begin
      u_host.push(hot, 1'b0, 0, ids + i);
    end
    while (!u_host.accepted_edge.exists(ids + threshold - 1)) begin
      core_cycles(1);
    end
    hot_edge = u_host.accepted_edge[ids + threshold - 1];
    if (calibrate) begin
      for (int i = 1; i <= 40; i++) begin
        u_host.push(hot, 1'b0, hot_edge + i, ids + 10 + i);
      end
    end
    if (step == STEP_OFFER) begin
      step_edge = hot_edge + delta_offer;
      store_edge = step_edge + k;
      if (!calibrate) begin
          u_host.push(target, 1'b1, store_edge, ids + 90);
        end
    end

    // grant at a chosen edge
    wait_step(STEP_GRANT, slot, ended);
    if (calibrate) begin
      wait_host_idle();
      delta_offer = -1;
      records = memory.access_log.exists(hot) ? memory.access_log[hot] : records;
      foreach (records[r]) begin
        if (delta_offer < 0 && records[r].hit) begin
          delta_offer = int'(records[r].at_cycle - hot_edge);
        end
      end
      tb_note($sformatf("offer %0d edges after the access that made H hot", delta_offer));
    end
    if (!ended) begin
      longint grant_edge;
      grant_edge = core_edge + 10;
      u_directory.grant_release_edge = grant_edge;
      if (step == STEP_GRANT) begin
        step_edge = grant_edge;
        store_edge = step_edge + k;
        if (!calibrate) begin
          u_host.push(target, 1'b1, store_edge, ids + 90);
        end
      end
      while (core_edge <= grant_edge + 1) begin
        core_cycles(1);
      end
      if (step == STEP_GRANT && u_directory.last_grant_edge != grant_edge) begin
        tb_error($sformatf("grant accepted at edge %0d, presented for edge %0d", u_directory.last_grant_edge, grant_edge));
      end
      wait_step(STEP_DEMOTE, slot, ended);
    end

    // last beat of the page at a chosen edge
    if (!ended) begin
      u_flash.last_beat_release_edge = core_edge + 10;
      // loads of V in the two edges before the demote must hit
      if (step == STEP_DEMOTE) begin
        step_edge = core_edge + 10 + delta_demote;
        store_edge = step_edge + k;
        if (!calibrate) begin
          for (int j = -3; j <= 1; j++) begin
            if (j == k) begin
              u_host.push(target, 1'b1, store_edge, ids + 90);
            end else if (j == -2 || j == -1) begin
              u_host.push(victim, 1'b0, step_edge + j, ids + 93 + j);
            end
          end
        end
      end
      if (calibrate) begin
        longint taken;
        taken = core_edge + 10;
        while (memory.location_of(victim).kind == LOC_SLOT && memory.held.exists(slot)) begin
          core_cycles(1);
        end
        delta_demote = int'(u_directory.last_update_edge[2] - taken);
        tb_note($sformatf("demote %0d edges after the last page beat", delta_demote));
      end
      wait_step(STEP_PROMOTE, slot, ended);
    end

    // last DRAM write beat released from a chosen core edge
    if (!ended) begin
      longint release_edge;
      release_edge = core_edge + 10;
      if (step == STEP_PROMOTE) begin
        step_edge = release_edge + delta_promote;
        store_edge = step_edge + k;
        if (!calibrate) begin
          u_host.push(target, 1'b1, store_edge, ids + 90);
        end
      end
      while (core_edge < release_edge) begin
        core_cycles(1);
      end
      u_dram.hold_last_wdata = 0;
      if (calibrate) begin
        while (memory.held.exists(slot)) begin
          core_cycles(1);
        end
        delta_promote = int'(u_directory.last_update_edge[3] - release_edge);
        tb_note($sformatf("promote %0d edges after the DRAM beat was released", delta_promote));
      end
    end

    // outcome
    u_directory.hold_grants = 0;
    u_flash.hold_last_beat = 0;
    u_dram.hold_last_wdata = 0;
    while (memory.held.exists(slot)) begin
      core_cycles(1);
    end
    wait_host_idle();
    wait_moves_idle(6000);
    read_event(EVENT_ABORTS, aborts_after);
    aborted = aborts_after != aborts_before;
    promoted = memory.location_of(hot).kind == LOC_SLOT && memory.location_of(hot).slot == slot;
    promote_edge_seen = memory.promote_edge.exists(hot) ? memory.promote_edge[hot] : -1;
    if (store_edge >= 0 && u_host.accepted_edge.exists(ids + 90)) begin
      store_edge = u_host.accepted_edge[ids + 90];
    end
    case (step)
      STEP_OFFER:  expect_abort = k >= 0;
      STEP_GRANT:  expect_abort = store_hot || k >= 0;
      STEP_DEMOTE: expect_abort = store_hot || k < 0;
      default:     expect_abort = k < 0;
    endcase
    if (!calibrate) begin
      string name;
      name = $sformatf("%s %s k=%0d", step == STEP_OFFER ? "offer" : step == STEP_GRANT ? "grant" :
                       step == STEP_DEMOTE ? "demote" : "promote", store_hot ? "H" : "V", k);
      if (step == STEP_PROMOTE) begin
        if (!aborted && store_edge < promote_edge_seen) begin
          tb_error($sformatf("%s: promote at edge %0d after the store to H at edge %0d", name, promote_edge_seen, store_edge));
        end
      end else if (aborted != expect_abort) begin
        tb_error($sformatf("%s: move %s, the store at edge %0d should %s it", name,
                           aborted ? "was aborted" : "went on", store_edge, expect_abort ? "abort" : "not abort"));
      end
      if (step == STEP_DEMOTE && store_hot && aborted) begin
        bit released_with_victim;
        released_with_victim = memory.releases_with_victim != releases_with_victim_before;
        if (released_with_victim != (k < 0)) begin
          tb_error($sformatf("%s: slot released %s, the demote was %s", name,
                             released_with_victim ? "with V" : "empty", k < 0 ? "not taken" : "taken"));
        end
      end
      tb_note($sformatf("%s: store at edge %0d, step edge %0d, %s", name, store_edge, step_edge,
                        aborted ? "aborted" : "went on"));
      offset_cases_run++;
    end else if (aborted || !promoted) begin
      tb_error("store-free move over an occupied slot did not commit");
    end
  endtask

  task automatic run_store_offsets();
    u_directory.grant_latency_min = 1;
    u_directory.grant_latency_max = 2;
    media_pressure(100, 20, 30);
    offset_cases_run = 0;
    delta_offer = 0;
    delta_demote = 0;
    delta_promote = 0;
    // calibration first, then each row of the table at k = -3..+1, and the
    // promote row once more because its edge is known only to one cycle
    for (int number = -1; number < 35; number++) begin
      int row;
      int k;
      row = (number < 0) ? 5 : (number < 30) ? number / 5 : 5;
      k = (number < 0) ? 0 : (number % 5) - 3;
      offset_case(row == 0 ? STEP_OFFER : row <= 2 ? STEP_GRANT : row <= 4 ? STEP_DEMOTE : STEP_PROMOTE,
                  row != 2 && row != 4, k, number < 0);
    end
    if (offset_cases_run != 35) begin
      tb_error($sformatf("%0d store offset cases ran, 35 planned", offset_cases_run));
    end
    aborted_victim_case();
  endtask

  // ==========================================================================
  // Run: hit flag of an aborted move's victim
  // ==========================================================================

  localparam int VICTIM_LOADS = 20;

  // The victim copy of an occupied slot is kept in flight by holding the
  // DRAM read data, so the move stays in DRAIN after a store to V aborts it.
  // The store lands its abort two edges later, and from then on V is no
  // longer a live victim. Loads of V follow in every cycle until the data is
  // released, and the slot must come back with V.
  task automatic aborted_victim_case();
    bit [39:0] hot;
    bit [39:0] victim;
    bit [23:0] slot;
    int        threshold;
    int        ids;
    int        waited;
    int        judged;
    longint    store_edge;
    longint    last_load_edge;
    longint    release_edge;
    longint    releases_before;
    longint    reads_before;
    bit        found;
    bit        hit;

    wait_host_idle();
    wait_moves_idle(6000);
    threshold = int'(memory.sketch.threshold);
    hot = fresh_line();
    if (!u_directory.pick_slot(stream, 1'b0, slot)) begin
      tb_error("aborted victim: no occupied slot left in the region");
      return;
    end
    victim = memory.slot_line[slot];
    u_directory.force_grant(slot, 1'b1);
    u_dram.hold_read_data = 1;
    reads_before = u_dram.reads_completed;

    // H hot, then its grant and the DRAM read of S
    ids = directed_ids(threshold);
    for (int i = 0; i < threshold; i++) begin
      u_host.push(hot, 1'b0, 0, ids + i);
    end
    waited = 0;
    while (!(memory.held.exists(slot) && memory.held[slot].victim_read) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (!memory.held.exists(slot) || !memory.held[slot].victim_read) begin
      tb_error($sformatf("aborted victim: hot line %h never read slot %h for its victim copy", hot, slot));
      u_dram.hold_read_data = 0;
      return;
    end

    // store to V, then loads of V in every cycle
    wait_host_idle();
    releases_before = u_directory.update_count[1];
    store_edge = core_edge + 4;
    ids = directed_ids(VICTIM_LOADS + 1);
    u_host.push(victim, 1'b1, store_edge, ids);
    for (int i = 1; i <= VICTIM_LOADS; i++) begin
      u_host.push(victim, 1'b0, store_edge + i, ids + i);
    end
    wait_host_idle();
    store_edge = u_host.accepted_edge[ids];
    last_load_edge = u_host.accepted_edge[ids + VICTIM_LOADS];
    if (!memory.held.exists(slot) || u_dram.reads_completed != reads_before) begin
      tb_error($sformatf("aborted victim: slot %h released or its read data returned before the last load of V at edge %0d",
                         slot, last_load_edge));
    end

    // data released, then the release with V
    u_dram.hold_read_data = 0;
    waited = 0;
    while (memory.held.exists(slot) && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    release_edge = u_directory.last_update_edge[1];
    if (u_directory.update_count[1] != releases_before + 1 || u_directory.last_update_slot[1] != slot ||
        u_directory.last_update_line[1] != victim) begin
      tb_error($sformatf("aborted victim: slot %h of V %h not released with V after the store at edge %0d", slot,
                         victim, store_edge));
    end
    wait_host_idle();

    // the store hits V while it is live, and no access from two edges on
    judged = 0;
    for (int i = 0; i <= VICTIM_LOADS; i++) begin
      longint at;
      at = u_host.accepted_edge[ids + i];
      hit = access_hit(victim, at, found);
      if (!found) begin
        tb_error($sformatf("aborted victim: access to V %h at edge %0d not logged", victim, at));
      end else if (i == 0 && !hit) begin
        tb_error($sformatf("aborted victim: store to live V %h at edge %0d reported no hit", victim, at));
      end else if (at >= store_edge + 2 && hit) begin
        tb_error($sformatf("aborted victim: load of V %h at edge %0d reported a hit, %0d edges after the store that aborted its move (release at %0d)",
                           victim, at, at - store_edge, release_edge));
      end
      if (at >= store_edge + 2) begin
        judged++;
      end
    end
    if (judged < VICTIM_LOADS - 1) begin
      tb_error($sformatf("aborted victim: %0d loads of V judged after the abort, %0d planned", judged, VICTIM_LOADS - 1));
    end
    tb_note($sformatf("aborted victim: store to V at edge %0d, %0d loads of V to edge %0d, release with V at %0d",
                      store_edge, judged, last_load_edge, release_edge));
    wait_moves_idle(6000);
  endtask

  // ==========================================================================
  // Run: re-entry of a moving line
  // ==========================================================================

  // One flash-tier line loaded in every cycle through its whole move, then
  // stored just after the promote. A second abort variant stores to H while
  // it moves. Only one move may hold a slot at a time.
  // DRAM beats seen in the core (4 clk_dram and 4 core edges) and the update
  // register, with room to spare; loads of H must not stretch it
  localparam real PROMOTE_LATENCY_NS = 30.0;
  realtime promote_latency_max = 0.0;

  task automatic reentry_case(int grant_delay, int store_after, bit abort_once);
    bit [39:0] hot;
    bit [23:0] slot;
    longint    start_edge;
    longint    first_hit;
    int        waited;
    int        moves_open_max;
    longint    requests_before;
    bit        found;
    bit        aborted_once;
    access_record_t records [$];
    aborted_once = abort_once;
    hot = fresh_line();
    found = u_directory.pick_slot(stream, stream.range(1), slot);
    u_directory.grant_latency_min = grant_delay;
    u_directory.grant_latency_max = grant_delay;
    u_host.loop_lines.delete();
    u_host.loop_lines.push_back(hot);
    u_host.loop_enable = 1;
    requests_before = u_directory.request_count;
    start_edge = core_edge;
    waited = 0;
    moves_open_max = 0;
    while (memory.location_of(hot).kind != LOC_SLOT && waited < 6000) begin
      core_cycles(1);
      waited++;
      if (memory.held.size() > moves_open_max) begin
        moves_open_max = memory.held.size();
      end
      if (abort_once && memory.held.size() > 0 && waited % 97 == 0) begin
        u_host.loop_enable = 0;
        wait_host_idle();
        u_host.push(hot, 1'b1, 0, directed_ids(1));
        wait_host_idle();
        abort_once = 0;
        u_host.loop_enable = 1;
      end
    end
    if (memory.location_of(hot).kind != LOC_SLOT) begin
      tb_error($sformatf("line %h loaded every cycle was never promoted", hot));
    end else if (u_dram.write_done_time.exists(memory.promote_slot[hot]) &&
                 memory.promote_time[hot] - u_dram.write_done_time[memory.promote_slot[hot]] > promote_latency_max) begin
      promote_latency_max = memory.promote_time[hot] - u_dram.write_done_time[memory.promote_slot[hot]];
    end
    if (promote_latency_max > PROMOTE_LATENCY_NS) begin
      tb_error($sformatf("line %h loaded every cycle: promote %0.1f ns after its DRAM write was taken", hot,
                         promote_latency_max));
    end
    core_cycles(store_after - 1);
    u_host.loop_enable = 0;
    u_host.push(hot, 1'b1, 0, directed_ids(1));
    wait_host_idle();
    if (moves_open_max > 1) begin
      tb_error($sformatf("line %h: %0d slots held at once while only it was hot", hot, moves_open_max));
    end

    // every access from the first hit to the promote hit
    first_hit = -1;
    if (memory.access_log.exists(hot) && memory.promote_edge.exists(hot)) begin
      records = memory.access_log[hot];
      foreach (records[r]) begin
        if (records[r].at_cycle < memory.promote_edge[hot]) begin
          if (records[r].hit && first_hit < 0) begin
            first_hit = records[r].at_cycle;
          end else if (!records[r].hit && first_hit >= 0 && !aborted_once) begin
            tb_error($sformatf("load of moving line %h at edge %0d missed, the first hit was at %0d",
                               hot, records[r].at_cycle, first_hit));
          end
        end
      end
    end

    // no later move of the line now in DRAM
    core_cycles(300);
    if (u_directory.request_count - requests_before > (abort_once ? 1 : 3)) begin
      tb_error($sformatf("line %h: %0d directory requests for one hot line", hot,
                         u_directory.request_count - requests_before));
    end
    wait_moves_idle(4000);
  endtask

  // Requests go out in offer order. The first grant is held while four more
  // lines are offered 20 to 130 edges after the first, so some wait far
  // longer than others. Empty slots are then granted in turn, and each line
  // must be promoted to the slot of its own request.
  task automatic request_order_case();
    bit [39:0] lines [5];
    bit [23:0] slots [5];
    int        spacing [5];
    longint    start_edge;
    int        ids;
    spacing = '{0, 20, 70, 100, 130};
    wait_moves_idle(4000);
    u_directory.hold_grants = 1;
    u_directory.grant_release_edge = NEVER;
    for (int i = 0; i < 5; i++) begin
      bit fresh;
      lines[i] = fresh_line();
      do begin
        fresh = u_directory.pick_slot(stream, 1'b1, slots[i]);
        for (int j = 0; j < i; j++) begin
          if (slots[j] == slots[i]) begin
            fresh = 0;
          end
        end
      end while (!fresh);
      u_directory.force_grant(slots[i], 1'b0);
    end
    start_edge = core_edge + 10;
    ids = directed_ids(5 * setting_threshold);
    for (int i = 0; i < 5; i++) begin
      for (int n = 0; n < setting_threshold; n++) begin
        u_host.push(lines[i], 1'b0, start_edge + spacing[i], ids + i * setting_threshold + n);
      end
    end
    wait_host_idle();
    core_cycles(30);
    u_directory.grant_release_edge = core_edge + 5;
    wait_moves_idle(6000);
    u_directory.hold_grants = 0;
    for (int i = 0; i < 5; i++) begin
      location_t location;
      location = memory.location_of(lines[i]);
      if (location.kind != LOC_SLOT || location.slot != slots[i]) begin
        tb_error($sformatf("line %h, offered as number %0d, is at %s; the grant of request %0d was slot %h",
                           lines[i], i, memory.location_text(location), i, slots[i]));
      end
    end
  endtask

  // The grant of the first line is held while a second line waits for its
  // request. Then 63 lines are offered one every 40 edges, each aborted by a
  // store before its request, and a last line is offered behind them. Once
  // the grant is given, the waiting and the last line must be requested in
  // that order and moved, and no entry may stay allocated.
  localparam int ABORTED_OFFERS = 63;
  localparam int OFFER_SPACING  = 40;
  localparam int PROBE_FIRST    = 14;
  localparam int PROBE_LAST     = 18;
  localparam int ABORT_STORE    = 20;

  // every counter of the line unused, and none shared with the other lines
  function automatic bit counters_apart(bit [39:0] line, bit [39:0] others [$]);
    for (int h = 0; h < 4; h++) begin
      int index;
      index = memory.sketch.hash(h, line);
      if (memory.sketch.word_valid[h][index >> 3] && memory.sketch.counter[h][index] != 0) begin
        return 0;
      end
      foreach (others[k]) begin
        if (memory.sketch.hash(h, others[k]) == index) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic longint update_total();
    return u_directory.update_count[0] + u_directory.update_count[1] + u_directory.update_count[2] +
           u_directory.update_count[3];
  endfunction

  // Two loads make the line hot at THRESHOLD 2, and the probe loads hit once
  // it is offered. The store comes after the probes.
  task automatic offer_line(bit [39:0] line, longint start, bit abort, output bit offered);
    int ids;
    int probes;
    probes = PROBE_LAST - PROBE_FIRST + 1;
    ids = directed_ids(2 + probes + int'(abort));
    u_host.push(line, 1'b0, start, ids);
    u_host.push(line, 1'b0, start + 1, ids + 1);
    for (int k = 0; k < probes; k++) begin
      u_host.push(line, 1'b0, start + PROBE_FIRST + k, ids + 2 + k);
    end
    if (abort) begin
      u_host.push(line, 1'b1, start + ABORT_STORE, ids + 2 + probes);
    end
    wait_host_idle();
    offered = 0;
    for (int k = 0; k < probes; k++) begin
      bit found;
      offered |= access_hit(line, u_host.accepted_edge[ids + 2 + k], found);
    end
  endtask

  // hit flag of one load, read at the port in its response cycle
  task automatic load_response(bit [39:0] line, output longint accepted, output bit hit);
    int id;
    int waited;
    id = directed_ids(1);
    u_host.push(line, 1'b0, core_edge + 2, id);
    waited = 0;
    while (!(u_host.accepted_edge.exists(id) && core_edge >= u_host.accepted_edge[id] + 4) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    accepted = u_host.accepted_edge.exists(id) ? u_host.accepted_edge[id] : -1;
    hit = host_rsp_valid === 1'b1 && host_rsp_hit === 1'b1;
    if (accepted < 0 || core_edge != accepted + 4 || host_rsp_valid !== 1'b1) begin
      tb_error($sformatf("load of line %h: no response seen 4 edges after its acceptance at edge %0d", line,
                         accepted));
    end
  endtask

  task automatic aborted_offers_case();
    bit [39:0] chosen [$];
    bit [39:0] lines [3];
    bit [23:0] slots [3];
    string     roles [3];
    longint    start;
    longint    requests_before;
    longint    updates_before;
    longint    load_edge;
    int        ids;
    int        waited;
    bit [7:0]  occupancy;
    bit        offered;
    bit        hit;
    roles = '{"first", "waiting", "last"};
    wait_moves_idle(4000);
    reg_write(REG_THRESHOLD, 8'd2);
    reg_write32(REG_PAGE_TIMER, 32'd20);
    set_ctrl(1'b1, 1'b1, 1'b1);

    // lines and empty slots
    while (chosen.size() < 3 + ABORTED_OFFERS) begin
      bit [39:0] line;
      line = fresh_line();
      if (counters_apart(line, chosen)) begin
        chosen.push_back(line);
      end
    end
    lines = '{chosen[0], chosen[1], chosen[2]};
    for (int i = 0; i < 3; i++) begin
      bit fresh;
      do begin
        fresh = u_directory.pick_slot(stream, 1'b1, slots[i]);
        for (int j = 0; j < i; j++) begin
          if (slots[j] == slots[i]) begin
            fresh = 0;
          end
        end
      end while (!fresh);
      u_directory.force_grant(slots[i], 1'b0);
    end

    // first line requested, its grant held
    u_directory.hold_grants = 1;
    u_directory.grant_release_edge = NEVER;
    requests_before = u_directory.request_count;
    start = core_edge + 10;
    ids = directed_ids(2);
    u_host.push(lines[0], 1'b0, start, ids);
    u_host.push(lines[0], 1'b0, start + 1, ids + 1);
    waited = 0;
    while (u_directory.request_count == requests_before && waited < 600) begin
      core_cycles(1);
      waited++;
    end
    if (u_directory.request_count == requests_before) begin
      tb_error($sformatf("aborted offers: first line %h never requested a slot", lines[0]));
    end

    // waiting line
    updates_before = update_total();
    start = core_edge + 10;
    offer_line(lines[1], start, 1'b0, offered);
    if (!offered) begin
      tb_error($sformatf("aborted offers: waiting line %h loaded at edges %0d and %0d was never offered", lines[1],
                         start, start + 1));
    end

    // offers aborted before their request
    for (int i = 0; i < ABORTED_OFFERS; i++) begin
      start += OFFER_SPACING;
      if (start < core_edge + 4) begin
        start = core_edge + 4;
      end
      offer_line(chosen[3 + i], start, 1'b1, offered);
      if (!offered) begin
        tb_error($sformatf("aborted offers: line %h (number %0d) loaded at edges %0d and %0d was never offered",
                           chosen[3 + i], i, start, start + 1));
      end
    end

    // last line
    start += OFFER_SPACING;
    if (start < core_edge + 4) begin
      start = core_edge + 4;
    end
    offer_line(lines[2], start, 1'b0, offered);
    if (!offered) begin
      tb_error($sformatf("aborted offers: last line %h loaded at edges %0d and %0d was never offered", lines[2],
                         start, start + 1));
    end
    if (update_total() != updates_before) begin
      tb_error($sformatf("aborted offers: %0d directory updates while the grant of the first line was held, none expected",
                         update_total() - updates_before));
    end
    reg_read(REG_OCCUPANCY, occupancy);
    if (occupancy != 3) begin
      tb_error($sformatf("aborted offers: OCCUPANCY reads %0d with the first, waiting and last lines in flight, 3 expected",
                         occupancy));
    end

    // grant given, then every line moved
    u_directory.grant_release_edge = core_edge + 5;
    waited = 0;
    while (waited < 6000 && !(memory.location_of(lines[0]).kind == LOC_SLOT &&
                              memory.location_of(lines[1]).kind == LOC_SLOT &&
                              memory.location_of(lines[2]).kind == LOC_SLOT)) begin
      core_cycles(1);
      waited++;
    end
    wait_moves_idle(6000);
    u_directory.hold_grants = 0;
    if (u_directory.forced_grants.size() > 0) begin
      u_directory.forced_grants.delete();
    end

    // requests in offer order, one slot each
    if (u_directory.request_count - requests_before != 3) begin
      tb_error($sformatf("aborted offers: %0d directory requests after the first, 2 expected (waiting line %h, then last line %h)",
                         u_directory.request_count - requests_before - 1, lines[1], lines[2]));
    end
    for (int i = 0; i < 3; i++) begin
      location_t location;
      location = memory.location_of(lines[i]);
      if (location.kind != LOC_SLOT || location.slot != slots[i]) begin
        tb_error($sformatf("aborted offers: %s line %h is at %s; the grant of request %0d was slot %h", roles[i],
                           lines[i], memory.location_text(location), i, slots[i]));
      end
    end

    // no entry left
    reg_read(REG_OCCUPANCY, occupancy);
    if (occupancy != 0) begin
      tb_error($sformatf("aborted offers: OCCUPANCY reads %0d after the moves ended, 0 expected", occupancy));
    end
    load_response(lines[2], load_edge, hit);
    if (hit) begin
      tb_error($sformatf("aborted offers: load of last line %h at edge %0d hit with no move open, the model has it at %s",
                         lines[2], load_edge, memory.location_text(memory.location_of(lines[2]))));
    end
    tb_note($sformatf("aborted offers: %0d offers aborted behind the held grant of %h, waiting and last lines promoted at edges %0d and %0d",
                      ABORTED_OFFERS, lines[0], memory.promote_edge.exists(lines[1]) ? memory.promote_edge[lines[1]] : -1,
                      memory.promote_edge.exists(lines[2]) ? memory.promote_edge[lines[2]] : -1));

    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_write32(REG_PAGE_TIMER, 32'(setting_timer));
    set_ctrl(1'b1, 1'b1);
  endtask

  function automatic bit line_unused(bit [39:0] line);
    return !memory.map.exists(line) && !memory.version.exists(line) && !memory.hot_possible.exists(line);
  endfunction

  // Lines one bit away from an offered line H are made hot so that their
  // lookups meet the offer of H at its edge and at each of the 8 places of
  // the offer history. None of them is H, so each must be inserted and
  // moved. Over the rounds every place sees every line bit, once with H
  // holding 0 there and once with 1. THRESHOLD 1 makes a line hot at its
  // first access, so each lookup lands on the edge it is aimed at.
  localparam int HISTORY_PLACES = 9;

  task automatic history_neighbour_case();
    bit [39:0] probe;
    longint    start;
    int        ids;
    int        delta;
    wait_moves_idle(4000);
    u_directory.empty_percent = 100;
    reg_write(REG_THRESHOLD, 8'd1);

    // offer edge after the access that makes a line hot, with the filter empty
    probe = fresh_line();
    start = core_edge + 10;
    ids = directed_ids(40);
    for (int i = 0; i < 40; i++) begin
      u_host.push(probe, 1'b0, start + i, ids + i);
    end
    wait_host_idle();
    delta = -1;
    if (memory.access_log.exists(probe)) begin
      foreach (memory.access_log[probe][r]) begin
        if (delta < 0 && memory.access_log[probe][r].hit) begin
          delta = int'(memory.access_log[probe][r].at_cycle - u_host.accepted_edge[ids]);
        end
      end
    end
    if (delta < 6) begin
      tb_error($sformatf("line %h offered %0d edges after the access that made it hot", probe, delta));
      delta = 6;
    end
    wait_moves_idle(6000);

    for (int round = 0; round < 80; round++) begin
      bit [39:0] hot;
      bit [39:0] neighbours [HISTORY_PLACES];
      int        bits [HISTORY_PLACES];
      bit        usable;

      // H and its neighbours, all unused
      do begin
        hot = fresh_line();
        for (int p = 0; p < HISTORY_PLACES; p++) begin
          bits[p] = (round + 4 * p) % 40;
          hot[bits[p]] = round >= 40;
        end
        usable = line_unused(hot);
        for (int p = 0; p < HISTORY_PLACES; p++) begin
          neighbours[p] = hot ^ (40'd1 << bits[p]);
          usable &= line_unused(neighbours[p]);
        end
      end while (!usable);

      // neighbour p looked up p edges after the offer
      start = core_edge + 10;
      ids = directed_ids(1 + HISTORY_PLACES);
      u_host.push(hot, 1'b0, start, ids);
      for (int p = 0; p < HISTORY_PLACES; p++) begin
        u_host.push(neighbours[p], 1'b0, start + delta - 5 + p, ids + 1 + p);
      end
      wait_host_idle();
      for (int p = 0; p < HISTORY_PLACES; p++) begin
        if (u_host.accepted_edge[ids + 1 + p] - u_host.accepted_edge[ids] != delta - 5 + p) begin
          tb_error($sformatf("neighbour %0d of %h accepted %0d edges after it, %0d planned", p, hot,
                             u_host.accepted_edge[ids + 1 + p] - u_host.accepted_edge[ids], delta - 5 + p));
        end
      end
      wait_moves_idle(6000);

      if (memory.location_of(hot).kind != LOC_SLOT) begin
        tb_error($sformatf("line %h, hot with the filter empty, was never moved", hot));
      end
      for (int p = 0; p < HISTORY_PLACES; p++) begin
        if (memory.location_of(neighbours[p]).kind != LOC_SLOT) begin
          tb_error($sformatf("line %h, looked up %0d edges after the offer of %h (bit %0d apart), was never moved",
                             neighbours[p], p, hot, bits[p]));
        end
      end
    end

    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    u_directory.empty_percent = 25;
  endtask

  task automatic run_reinsert();
    media_pressure(100, 20, 30);
    for (int i = 0; i < 12; i++) begin
      reentry_case(i < 8 ? 1 + 2 * i : i - 5, i < 8 ? 1 + (i % 4) : i - 7, i >= 8);
    end
    request_order_case();
    aborted_offers_case();
    history_neighbour_case();
    u_directory.grant_latency_min = 1;
    u_directory.grant_latency_max = 6;
    tb_note($sformatf("promote at most %0.1f ns after the DRAM write of a line loaded every cycle", promote_latency_max));
  endtask

  // ==========================================================================
  // Run: counter forwarding across epochs
  // ==========================================================================

  task automatic read_inserts(output bit [7:0] value);
    reg_read(REG_EVENT + 16'(4 * EVENT_INSERTS), value);
  endtask

  // Two loads of the line with THRESHOLD two above the model's count: the
  // first must not insert it and the second must, so the count is exact.
  task automatic probe_exact(bit [39:0] line, string label);
    int       predicted;
    int       first_estimate;
    int       second_estimate;
    bit [7:0] count_start;
    bit [7:0] count_middle;
    bit [7:0] count_end;
    int       ids;
    wait_moves_idle(4000);
    predicted = memory.sketch.estimate(line, core_edge + 80);
    if (predicted > 253) begin
      predicted = 253;
    end
    reg_write(REG_THRESHOLD, 8'(predicted + 2));
    read_inserts(count_start);
    ids = directed_ids(2);
    u_host.push(line, 1'b0, 0, ids);
    wait_host_idle();
    first_estimate = memory.last_estimate;
    core_cycles(10);
    read_inserts(count_middle);
    u_host.push(line, 1'b0, 0, ids + 1);
    wait_host_idle();
    second_estimate = memory.last_estimate;
    core_cycles(10);
    read_inserts(count_end);
    // a line inserted by the first access is only looked up by the second
    if ((count_middle != count_start) != memory.sketch.is_hot(first_estimate) ||
        (count_end != count_middle) != (memory.sketch.is_hot(second_estimate) &&
                                        !memory.sketch.is_hot(first_estimate))) begin
      tb_error($sformatf("%s: line %h counts %0d then %0d in the model at threshold %0d, block inserted %0d then %0d",
                         label, line, first_estimate, second_estimate, predicted + 2,
                         8'(count_middle - count_start), 8'(count_end - count_middle)));
    end
  endtask

  // a word of the given macro with every counter untouched
  function automatic bit [39:0] fresh_word(int macro);
    bit [39:0] line;
    for (int tries = 0; tries < 1000; tries++) begin
      line = {8'h4D, stream.next()};
      line[10] = macro[0];
      line[2:0] = 3'd0;
      if (!memory.map.exists(line)) begin
        bit clean;
        clean = 1;
        for (int c = 0; c < 8; c++) begin
          if (!memory.sketch.line_is_fresh(line | 40'(c), core_edge)) begin
            clean = 0;
          end
        end
        if (clean) begin
          return line;
        end
      end
    end
    tb_error("no fresh sketch word found");
    return line;
  endfunction

  // first edge of the epoch after the next one, at least margin edges away
  function automatic longint next_boundary(int margin);
    longint length;
    longint boundary;
    length = memory.sketch.effective_epoch_len();
    boundary = memory.sketch.phase + (floor_div(core_edge - memory.sketch.phase, int'(length)) + 1) * length;
    while (boundary < core_edge + margin) begin
      boundary += length;
    end
    return boundary;
  endfunction

  task automatic preload(bit [39:0] line, int count);
    int ids;
    ids = directed_ids(count);
    for (int i = 0; i < count; i++) begin
      u_host.push(line, 1'b0, 0, ids + i);
    end
    wait_host_idle();
  endtask

  // counters 0 and 5 of one word updated in consecutive cycles at the boundary
  task automatic forward_pair_case(int offset, bit same_counter);
    bit [39:0] word;
    bit [39:0] first;
    bit [39:0] second;
    longint    boundary;
    int        ids;
    reg_write(REG_THRESHOLD, 8'd255);
    word = fresh_word(1);
    first = word;
    second = same_counter ? word : (word | 40'd5);
    boundary = next_boundary(400);
    while (core_edge < boundary - 300) begin
      core_cycles(1);
    end
    preload(first, 40 + stream.range(60));
    if (!same_counter) begin
      preload(second, 20 + stream.range(30));
    end
    ids = directed_ids(2);
    u_host.push(first, 1'b0, boundary + offset - 1, ids);
    u_host.push(second, 1'b0, boundary + offset, ids + 1);
    wait_host_idle();
    if (u_host.accepted_edge[ids + 1] != u_host.accepted_edge[ids] + 1) begin
      tb_error("forward pair not accepted in consecutive cycles");
    end
    probe_lines.push_back(first);
    probe_labels.push_back($sformatf("pair at boundary offset %0d, first", offset));
    if (!same_counter) begin
      probe_lines.push_back(second);
      probe_labels.push_back($sformatf("pair at boundary offset %0d, second", offset));
    end
  endtask

  // a stale word updated near the start of the sweep of its macro
  task automatic forward_sweep_case(int offset);
    bit [39:0] word;
    bit [39:0] other;
    longint    boundary;
    reg_write(REG_THRESHOLD, 8'd255);
    word = fresh_word(0);
    other = word | 40'd3;
    boundary = next_boundary(400);
    while (core_edge < boundary - 300) begin
      core_cycles(1);
    end
    preload(word, 30 + stream.range(40));
    preload(other, 10 + stream.range(20));
    u_host.push(word, 1'b0, boundary + offset, directed_ids(1));
    u_host.push(word, 1'b0, boundary + offset + 2, directed_ids(1));
    wait_host_idle();
    probe_lines.push_back(word);
    probe_labels.push_back($sformatf("update at boundary offset %0d and sweep", offset));
    probe_lines.push_back(other);
    probe_labels.push_back($sformatf("untouched counter at boundary offset %0d and sweep", offset));
  endtask

  // A counter held at 255 stays there, and halves to 127 at the boundary. Its
  // value is read through another line with the same index in every row.
  task automatic saturation_case(bit across_boundary);
    bit [39:0] word;
    bit [39:0] alias_line;
    longint    boundary;
    reg_write(REG_THRESHOLD, 8'd255);
    word = fresh_word(1) | 40'd6;
    boundary = next_boundary(700);
    while (core_edge < boundary - 650) begin
      core_cycles(1);
    end
    preload(word, 300);
    if (across_boundary) begin
      while (core_edge < boundary + 10) begin
        core_cycles(1);
      end
    end
    alias_line = {8'h4E, 21'(stream.next()), word[10:0]};
    probe_lines.push_back(alias_line);
    probe_labels.push_back(across_boundary ? "saturated counter halved" : "saturated counter");
  endtask

  // A counter at 255 in each macro is halved to 127 in the next epoch while
  // the counters of its word are written back without an increment, by the
  // sweep or by the update of a neighbour. Each value is read through another
  // line with the same index in every row.
  task automatic halved_counter_case(int counter);
    bit [39:0] lines [2];
    longint    boundary;
    reg_write(REG_THRESHOLD, 8'd255);
    foreach (lines[macro]) begin
      lines[macro] = fresh_word(macro) | 40'(counter);
    end
    boundary = next_boundary(700);
    while (core_edge < boundary - 650) begin
      core_cycles(1);
    end
    foreach (lines[macro]) begin
      preload(lines[macro], 260);
    end
    while (core_edge < boundary + 10) begin
      core_cycles(1);
    end
    foreach (lines[macro]) begin
      preload(lines[macro] ^ 40'd1, 1);
      probe_lines.push_back({8'h4E, 21'(stream.next()), lines[macro][10:0]});
      probe_labels.push_back($sformatf("counter %0d of macro %0d halved from 255", counter, macro));
    end
  endtask

  // THRESHOLD 0 acts as 1: a first access is hot
  task automatic threshold_zero_check();
    bit [7:0] count_start;
    bit [7:0] count_end;
    wait_moves_idle(4000);
    reg_write(REG_THRESHOLD, 8'd0);
    read_inserts(count_start);
    preload(fresh_line(), 1);
    core_cycles(10);
    read_inserts(count_end);
    if (count_end != count_start + 8'd1) begin
      tb_error($sformatf("THRESHOLD 0: first access of a line inserted %0d lines, 1 expected", 8'(count_end - count_start)));
    end
    reg_write(REG_THRESHOLD, 8'd255);
  endtask

  // a line of the given word, with identity seeds, whose counter is untouched
  function automatic bit sweep_line(int word, output bit [39:0] line);
    for (int counter = 0; counter < 8; counter++) begin
      line = {8'h4F, stream.next()};
      line[10] = word[7];
      line[9:3] = word[6:0];
      line[2:0] = 3'(counter);
      if (!memory.map.exists(line) && !memory.hot_possible.exists(line) &&
          memory.sketch.line_is_fresh(line, core_edge + 200)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Every word of both macros is counted twice, in batches that the move unit
  // takes at once, and each batch again in an epoch of the other parity. A
  // line whose exact count reaches THRESHOLD 2 is offered, so a later load
  // hits while its grant is held. A stamp read wrong halves the count.
  // The second pass starts a few edges after a boundary. Its updates then
  // keep the macro's sweep at the first words, so every later word of the
  // batch is still stamped with the last epoch when its update takes it.
  task automatic word_sweep();
    longint batch_epoch [int];
    longint length;
    length = memory.sketch.effective_epoch_len();
    reg_write(REG_THRESHOLD, 8'd2);
    for (int pass = 0; pass < 2; pass++) begin
      for (int first = 0; first < 256; first += 12) begin
        bit [39:0] lines [$];
        int        ids;
        int        count;
        // A batch starts where both of its rounds fit in one epoch, in
        // either pass, so a line never becomes hot on the access that is
        // checked for its hit.
        if (pass == 1) begin
          longint start;
          start = next_boundary(16);
          if ((memory.sketch.epoch_of(start) - batch_epoch[first]) % 2 == 0) begin
            start += length;
          end
          while (core_edge < start + 6) begin
            core_cycles(1);
          end
        end else begin
          while (memory.sketch.epoch_of(core_edge + 120) != memory.sketch.epoch_of(core_edge)) begin
            core_cycles(8);
          end
        end
        batch_epoch[first] = memory.sketch.epoch_of(core_edge);
        for (int word = first; word < first + 12 && word < 256; word++) begin
          bit [39:0] line;
          if (sweep_line(word, line)) begin
            lines.push_back(line);
          end
        end
        count = lines.size();
        u_directory.hold_grants = 1;
        u_directory.grant_release_edge = NEVER;
        ids = directed_ids(3 * count);
        for (int round = 0; round < 2; round++) begin
          foreach (lines[i]) begin
            u_host.push(lines[i], 1'b0, 0, ids + round * count + i);
          end
        end
        wait_host_idle();
        core_cycles(40);
        foreach (lines[i]) begin
          u_host.push(lines[i], 1'b0, 0, ids + 2 * count + i);
        end
        wait_host_idle();
        foreach (lines[i]) begin
          if (memory.hot_flagged.exists(lines[i])) begin
            longint at;
            bit     hit;
            at = u_host.accepted_edge[ids + 2 * count + i];
            hit = 0;
            foreach (memory.access_log[lines[i]][r]) begin
              if (memory.access_log[lines[i]][r].at_cycle == at) begin
                hit = memory.access_log[lines[i]][r].hit;
              end
            end
            if (!hit) begin
              tb_error($sformatf("line %h counted twice in epoch %0d, hot at THRESHOLD 2, was not offered",
                                 lines[i], batch_epoch[first]));
            end
          end
        end
        u_directory.grant_release_edge = core_edge;
        wait_moves_idle(6000);
        u_directory.hold_grants = 0;
      end
    end
  endtask

  bit [39:0] probe_lines [$];
  string     probe_labels [$];

  // each case leaves lines to probe, checked before the next case
  task automatic run_forward();
    bit [39:0] lines [$];
    u_directory.empty_percent = 100;
    u_directory.grant_latency_min = 1;
    u_directory.grant_latency_max = 2;
    media_pressure(100, 12, 20);
    for (int number = 0; number < 15; number++) begin
      probe_lines.delete();
      probe_labels.delete();
      if (number < 5) begin
        forward_pair_case(number - 2, 1'b0);
      end else if (number < 7) begin
        forward_pair_case(number - 5, 1'b1);
      end else if (number < 12) begin
        forward_sweep_case(number - 7);
      end else if (number < 14) begin
        saturation_case(number == 13);
      end else begin
        // random counts in common words, then a sample checked exactly
        reg_write(REG_THRESHOLD, 8'd255);
        for (int i = 0; i < 12; i++) begin
          lines.push_back(fresh_line());
        end
        for (int i = 0; i < 600; i++) begin
          u_host.push(lines[stream.range(lines.size() - 1)], stream.range(9) == 0, 0, directed_ids(1));
        end
        wait_host_idle();
        for (int i = 0; i < 6; i++) begin
          probe_lines.push_back(lines[i]);
          probe_labels.push_back("random counts");
        end
        threshold_zero_check();
      end
      foreach (probe_lines[i]) begin
        probe_exact(probe_lines[i], probe_labels[i]);
      end
    end
    for (int counter = 0; counter < 8; counter++) begin
      probe_lines.delete();
      probe_labels.delete();
      halved_counter_case(counter);
      foreach (probe_lines[i]) begin
        probe_exact(probe_lines[i], probe_labels[i]);
      end
    end
    word_sweep();
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_DRAM = 1;
  localparam int DOMAIN_RING = 2;

  localparam int TRIGGER_DRAM_WRITE_BEAT = 0;
  localparam int TRIGGER_DRAM_READ_BEAT  = 1;
  localparam int TRIGGER_FLASH_READ_BEAT = 2;
  localparam int TRIGGER_PAGE_BEAT       = 3;
  localparam int TRIGGER_INBOUND         = 4;
  localparam int TRIGGER_OUTBOUND        = 5;
  localparam int TRIGGER_HOT_FETCH       = 6;

  int triggers_missed;
  int triggers_reached [7];

  // registers again after a core reset
  task automatic reconfigure();
    configure(SEEDS_RESET, setting_epoch, setting_threshold, setting_timer);
    set_ctrl(1'b1, 1'b1);
  endtask

  task automatic fire_reset(int domain);
    case (domain)
      DOMAIN_CORE: pulse_core_reset(core_reset_min_cycles);
      DOMAIN_DRAM: pulse_dram_reset(DRAM_RESET_MIN_CYCLES);
      default:     pulse_ring_reset(RING_RESET_MIN_CYCLES * RING_PERIOD_NS);
    endcase
  endtask

  // wait for a point of a transfer, then reset the domain there
  task automatic reset_at(int domain, int trigger, int value);
    int     waited;
    bit     hit;
    longint mark;
    waited = 0;
    hit = 0;
    case (trigger)
      TRIGGER_INBOUND: begin
        // occupied moves leave first, so every entry can take a hot line
        u_directory.empty_percent = 100;
        core_cycles(600);
        u_dram.hold_commands = 1;
      end
      TRIGGER_OUTBOUND: begin
        u_directory.empty_percent = 0;
        u_dram.read_latency_min = 90;
        u_dram.read_latency_max = 110;
      end
      // The next beat is offered as the pin falls; the DRAM controller,
      // already in reset, ignores it even if the block sees it taken.
      TRIGGER_DRAM_WRITE_BEAT: begin
        u_dram.wdata_ready_percent = 100;
      end
      default: ;
    endcase
    mark = (trigger == TRIGGER_INBOUND) ? u_flash.reads_completed : 0;
    while (!hit && waited < 4000) begin
      case (trigger)
        TRIGGER_DRAM_WRITE_BEAT: begin
          mark = u_dram.write_beats_total;
          @(negedge clk_dram);
          hit = u_dram.write_beats_total != mark && u_dram.write_beat == (value + 1) % 4;
        end
        TRIGGER_DRAM_READ_BEAT: begin
          mark = u_dram.read_beats_total;
          @(negedge clk_dram);
          hit = u_dram.read_beats_total != mark && u_dram.read_beat == (value + 1) % 4;
        end
        TRIGGER_FLASH_READ_BEAT: begin
          mark = u_flash.read_beats_total;
          core_cycles(1);
          hit = u_flash.read_beats_total != mark && u_flash.read_beat == (value + 1) % 4;
        end
        TRIGGER_PAGE_BEAT: begin
          mark = u_flash.wdata_beats_total;
          core_cycles(1);
          hit = u_flash.wdata_beats_total != mark && (u_flash.wdata_beats_total % 4) == (value + 1) % 4;
        end
        TRIGGER_INBOUND: begin
          core_cycles(1);
          hit = u_flash.reads_completed - mark >= value;
        end
        TRIGGER_OUTBOUND: begin
          core_cycles(1);
          hit = u_dram.reads.size() >= value;
        end
        default: begin
          core_cycles(1);
          hit = u_flash.reads.size() > 0;
        end
      endcase
      waited++;
    end
    // a point not reached in time still gets its reset, in mid-traffic
    if (!hit) begin
      triggers_missed++;
      tb_note($sformatf("reset point %0d/%0d not reached, reset anyway", trigger, value));
    end else begin
      triggers_reached[trigger]++;
    end
    if (trigger == TRIGGER_HOT_FETCH) begin
      core_cycles(7 * value);
    end
    fire_reset(domain);
    u_dram.wdata_ready_percent = 85;
    u_dram.hold_commands = 0;
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 40;
    u_flash.hold_program = 0;
    u_directory.empty_percent = 25;
    if (domain == DOMAIN_CORE) begin
      reconfigure();
    end
    core_cycles(150 + stream.range(150));
  endtask

  task automatic reset_scenarios(int domain);
    int triggers [$];
    int values [$];
    for (int beat = 0; beat < 4; beat++) begin
      triggers.push_back(TRIGGER_DRAM_WRITE_BEAT);
      values.push_back(beat);
      triggers.push_back(TRIGGER_DRAM_READ_BEAT);
      values.push_back(beat);
      if (domain == DOMAIN_CORE) begin
        triggers.push_back(TRIGGER_FLASH_READ_BEAT);
        values.push_back(beat);
        triggers.push_back(TRIGGER_PAGE_BEAT);
        values.push_back(beat);
      end else begin
        triggers.push_back(TRIGGER_HOT_FETCH);
        values.push_back(beat);
      end
    end
    for (int count = 1; count <= 15; count++) begin
      triggers.push_back(TRIGGER_INBOUND);
      values.push_back(count);
      triggers.push_back(TRIGGER_OUTBOUND);
      values.push_back(count);
    end
    triggers_missed = 0;
    foreach (triggers_reached[t]) begin
      triggers_reached[t] = 0;
    end
    foreach (triggers[i]) begin
      reset_at(domain, triggers[i], values[i]);
    end
    tb_note($sformatf("reset points reached: %0d of %0d (write beats %0d, read beats %0d, flash beats %0d, page beats %0d, inbound %0d, outbound %0d, hot fetch %0d)",
                      triggers.size() - triggers_missed, triggers.size(), triggers_reached[0], triggers_reached[1],
                      triggers_reached[2], triggers_reached[3], triggers_reached[4], triggers_reached[5],
                      triggers_reached[6]));
    if (triggers_missed > triggers.size() / 4) begin
      tb_error($sformatf("%0d of %0d reset points never reached", triggers_missed, triggers.size()));
    end
  endtask

  task automatic run_reset_core();
    bit [7:0] data;
    media_pressure(85, 20, 40);
    traffic(70, 20, 5);
    core_cycles(800);
    reset_scenarios(DOMAIN_CORE);

    // ring requests while the core is held in reset
    u_host.random_enable = 0;
    core_cycles(1);
    rst_core_n = 1'b0;
    core_cycles(60);
    u_ring.write_ack_zero_allowed = 1;
    reg_read(REG_THRESHOLD, data);
    if (data != 8'h00) begin
      tb_error($sformatf("register read in core reset answered %h, 00 expected", data));
    end
    reg_write(REG_THRESHOLD, 8'h5A);
    u_ring.write_ack_zero_allowed = 0;
    core_cycles(20);
    rst_core_n = 1'b1;
    core_cycles(10);
    expect_register(REG_THRESHOLD, 8'h10, "THRESHOLD after a write in core reset");
    reconfigure();
    traffic(70, 20, 5);
    core_cycles(1500);
  endtask

  // A DRAM reset drops a hot fetch whose flash read is still out. The read
  // returns later with the tag of an entry that has been freed and taken by
  // the next hot line; its beats must be discarded, not written for that line.
  task automatic late_flash_case(int delay);
    bit [39:0] first;
    bit [39:0] second;
    longint    reads_before;
    int        first_tag;
    int        waited;
    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(20000);
    u_directory.empty_percent = 100;
    u_flash.read_latency_min = 150;
    u_flash.read_latency_max = 150;
    first = fresh_line();
    reads_before = u_flash.read_count;
    preload(first, setting_threshold);
    waited = 0;
    while (!(u_flash.read_count != reads_before && u_flash.last_read_line == first) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    first_tag = u_flash.last_read_tag;
    core_cycles(delay);
    pulse_dram_reset(DRAM_RESET_MIN_CYCLES);
    u_flash.read_latency_min = 4;
    u_flash.read_latency_max = 8;
    second = fresh_line();
    reads_before = u_flash.read_count;
    preload(second, setting_threshold);
    waited = 0;
    while (!(u_flash.read_count != reads_before && u_flash.last_read_line == second) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    tb_note($sformatf("late flash data: first hot line tag %0d, next hot line tag %0d", first_tag, u_flash.last_read_tag));
    wait_moves_idle(20000);
    if (memory.location_of(second).kind != LOC_SLOT) begin
      tb_error($sformatf("line %h hot after a DRAM reset was never promoted", second));
    end
    u_directory.empty_percent = 25;
    u_flash.read_latency_min = 20;
    u_flash.read_latency_max = 40;
  endtask

  localparam int DISCARD_LINES        = 16;
  localparam int DISCARD_RESETS       = 3;
  localparam int DISCARD_LATENCY      = 8000;
  localparam int DISCARD_BATCH_CYCLES = 3000;
  // The last hot fetch may wait for the first discarded read to come back,
  // and its own read then takes a full latency.
  localparam int DISCARD_END_CYCLES   = 2 * DISCARD_LATENCY + 4000;

  // Sixteen hot lines move to empty slots while flash reads take 8,000
  // cycles, and a DRAM reset follows each batch of 16 reads, three times.
  // Reads out at a DRAM reset are counted and their beats dropped, and the
  // aborted entries are freed at once (interface specification, section
  // 3.1, and specification, section 6.4). Their lines come back through the
  // retry place and are fetched again after each link-up, so the fourth
  // batch would put 64 reads out, 48 of them discarded. Every move must
  // still end with its line in DRAM.
  task automatic discard_wrap_case();
    bit [39:0] lines [$];
    bit [23:0] region [$];
    int        latency_min;
    int        latency_max;
    int        empty_percent;
    int        loads;
    int        ids;
    int        waited;
    int        peak;
    int        outside;
    int        stale;
    bit [39:0] first_outside;
    longint    reads_before;
    longint    completed_before;
    bit [7:0]  occupancy;
    string     name;
    name = "discarded flash reads";

    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(20000);
    waited = 0;
    while (u_flash.reads.size() > 0 && waited < 4000) begin
      core_cycles(1);
      waited++;
    end

    // long reads, empty slots
    latency_min = u_flash.read_latency_min;
    latency_max = u_flash.read_latency_max;
    empty_percent = u_directory.empty_percent;
    region = u_directory.region;
    // By now the region has no empty slot left, so the case gets slots of
    // its own on the region's spacing. The region is put back at the end.
    for (int k = 0; k < DISCARD_LINES; k++) begin
      u_directory.region.push_back(region[0] + 24'((region.size() + k) * 37));
    end
    u_flash.read_latency_min = DISCARD_LATENCY;
    u_flash.read_latency_max = DISCARD_LATENCY;
    u_directory.empty_percent = 100;
    set_ctrl(1'b1, 1'b1);

    // Each line takes twice THRESHOLD loads, so a halving among them still
    // leaves it hot.
    for (int k = 0; k < DISCARD_LINES; k++) begin
      lines.push_back(fresh_line());
    end
    reads_before = u_flash.read_count;
    completed_before = u_flash.reads_completed;
    loads = 2 * setting_threshold;
    ids = directed_ids(DISCARD_LINES * loads);
    foreach (lines[k]) begin
      for (int i = 0; i < loads; i++) begin
        u_host.push(lines[k], 1'b0, 0, ids + k * loads + i);
      end
    end
    wait_host_idle();

    // a DRAM reset after each batch
    peak = 0;
    for (int batch = 1; batch <= DISCARD_RESETS; batch++) begin
      waited = 0;
      while (u_flash.read_count - reads_before < DISCARD_LINES * batch && waited < DISCARD_BATCH_CYCLES) begin
        core_cycles(1);
        waited++;
        peak = u_flash.reads.size() > peak ? u_flash.reads.size() : peak;
      end
      if (u_flash.read_count - reads_before < DISCARD_LINES * batch) begin
        tb_error($sformatf("%s: %0d of the %0d flash reads of batch %0d sent within %0d cycles", name,
                           u_flash.read_count - reads_before - longint'(DISCARD_LINES * (batch - 1)), DISCARD_LINES, batch,
                           DISCARD_BATCH_CYCLES));
        break;
      end
      if (u_flash.reads_completed != completed_before) begin
        tb_error($sformatf("%s: %0d flash reads returned before DRAM reset %0d, the latency of %0d cycles is too short",
                           name, u_flash.reads_completed - completed_before, batch, DISCARD_LATENCY));
      end
      pulse_dram_reset(DRAM_RESET_MIN_CYCLES);
      wait_dram_side_ready();
    end

    // moves end once the flash has returned every read
    waited = 0;
    while (!(memory.held.size() == 0 && !u_directory.grant_pending && dir_req_valid !== 1'b1 &&
             u_flash.reads.size() == 0) && waited < DISCARD_END_CYCLES) begin
      core_cycles(1);
      waited++;
      peak = u_flash.reads.size() > peak ? u_flash.reads.size() : peak;
    end
    if (memory.held.size() != 0) begin
      tb_error($sformatf("%s: %0d moves still open %0d cycles after DRAM reset %0d, with %0d flash reads sent, %0d returned and at most %0d out",
                         name, memory.held.size(), waited, DISCARD_RESETS, u_flash.read_count - reads_before,
                         u_flash.reads_completed - completed_before, peak));
    end
    if (u_flash.reads.size() != 0) begin
      tb_error($sformatf("%s: %0d flash reads still out %0d cycles after DRAM reset %0d", name, u_flash.reads.size(),
                         waited, DISCARD_RESETS));
    end
    if (memory.held.size() == 0) begin
      wait_moves_idle(2000);
    end
    reg_read(REG_OCCUPANCY, occupancy);
    if (occupancy != 0) begin
      tb_error($sformatf("%s: OCCUPANCY reads %0d after the flash returned every read", name, occupancy));
    end

    // every line promoted, with its latest data
    outside = 0;
    stale = 0;
    foreach (lines[k]) begin
      if (memory.location_of(lines[k]).kind != LOC_SLOT) begin
        if (outside == 0) begin
          first_outside = lines[k];
        end
        outside++;
      end else if (!memory.line_current(lines[k])) begin
        stale++;
        tb_error($sformatf("%s: line %h in slot %h holds%s, latest is version %0d", name, lines[k],
                           memory.location_of(lines[k]).slot,
                           describe_line_data(memory.content_at(lines[k], memory.location_of(lines[k]))),
                           memory.version_of(lines[k])));
      end
    end
    if (outside > 0) begin
      tb_error($sformatf("%s: %0d of the %0d hot lines not in DRAM at the end, line %h at %s", name, outside,
                         DISCARD_LINES, first_outside, memory.location_text(memory.location_of(first_outside))));
    end
    tb_note($sformatf("%s: %0d reads sent over %0d DRAM resets, at most %0d out at once, %0d of %0d lines promoted",
                      name, u_flash.read_count - reads_before, DISCARD_RESETS, peak, DISCARD_LINES - outside - stale,
                      DISCARD_LINES));

    // A DRAM reset aborts any move left in its hot fetch, so the cases
    // after this one start with the move unit idle.
    u_flash.read_latency_min = latency_min;
    u_flash.read_latency_max = latency_max;
    if (memory.held.size() != 0) begin
      pulse_dram_reset(DRAM_RESET_MIN_CYCLES);
      wait_dram_side_ready();
      wait_moves_idle(20000);
    end
    u_directory.empty_percent = empty_percent;
    u_directory.region = region;
  endtask

  task automatic run_reset_dram();
    bit [7:0] status;
    media_pressure(85, 20, 40);
    traffic(70, 20, 5);
    core_cycles(800);
    reset_scenarios(DOMAIN_DRAM);
    for (int delay = 0; delay < 60; delay += 20) begin
      late_flash_case(delay);
    end
    discard_wrap_case();
    traffic(70, 20, 5);

    // a long DRAM reset shows in STATUS, and the host keeps running
    @(negedge clk_dram);
    #(DRAM_PERIOD_NS * 0.3);
    rst_dram_n = 1'b0;
    ring_cycles(20);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b0) begin
      tb_error($sformatf("STATUS reads %h while the DRAM side is in reset", status));
    end
    rst_dram_n = 1'b1;
    wait_dram_side_ready();
    core_cycles(1000);
  endtask

  // ring reset at every point of a register write and of a forwarded packet
  // register map rules: read-only bits, unlisted addresses, clamps, clears
  task automatic register_checks();
    bit [7:0]  data;
    bit [31:0] value;
    reg_write(REG_CTRL, 8'hFF);
    expect_register(REG_CTRL, CTRL_WRITABLE, "CTRL with every bit written");
    set_ctrl(1'b1, 1'b1);
    reg_write(REG_THRESHOLD, 8'h00);
    expect_register(REG_THRESHOLD, 8'h00, "THRESHOLD 0");
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_write(16'h0010, 8'hFF);
    reg_read(16'h0010, data);
    if (data[7:2] != 6'd0) begin
      tb_error($sformatf("PAGE_BASE byte 0x10 reads %h, bits 7:2 must read 0", data));
    end
    set_page_base();
    reg_write32(REG_EPOCH_LEN, 32'd300);
    reg_read32(REG_EPOCH_LEN, value);
    if (value != 32'd300) begin
      tb_error($sformatf("EPOCH_LEN reads %0d, 300 written", value));
    end
    reg_write32(REG_EPOCH_LEN, setting_epoch);
    reg_write32(REG_PAGE_TIMER, 32'h0102_0304);
    reg_read32(REG_PAGE_TIMER, value);
    if (value != 32'h0102_0304) begin
      tb_error($sformatf("PAGE_TIMER reads %h, 01020304 written", value));
    end
    reg_write32(REG_PAGE_TIMER, setting_timer);
    reg_write(REG_SEED + 16'd55, 8'hA5);
    expect_register(REG_SEED + 16'd55, 8'h00, "SEED[0] byte 55");
    expect_register(REG_SEED + 16'(64 * 3 + 63), 8'h00, "SEED[3] byte 63");
    for (int k = 0; k < 8; k++) begin
      bit [15:0] address;
      address = (k < 4) ? 16'h0012 + 16'(k * 9) : (k < 6) ? 16'h0068 + 16'(k * 29) : 16'h0200 + 16'(k * 16'h3F00);
      reg_write(address, 8'h5A);
      expect_register(address, 8'h00, $sformatf("unlisted %h", address));
    end
    reg_write(REG_STATUS, 8'hFF);
    reg_read(REG_STATUS, data);
    if (data[1:0] != 2'b11) begin
      tb_error($sformatf("STATUS reads %h with the core and DRAM side up", data));
    end

    // event clear and snapshot, with the host held still
    u_host.random_enable = 0;
    wait_host_idle();
    reg_write(REG_EVENT + 16'(4 * EVENT_ACCESSES), 8'h00);
    memory.accesses = 0;
    read_event(EVENT_ACCESSES, value);
    if (value != 0) begin
      tb_error($sformatf("EVENT[0] reads %0d after its clear", value));
    end
    preload({8'h77, stream.next()}, 300);
    reg_read(REG_EVENT + 16'(4 * EVENT_ACCESSES) + 16'd1, data);
    if (data != 8'h00) begin
      tb_error($sformatf("EVENT[0] byte 1 reads %h before a new snapshot", data));
    end
    read_event(EVENT_ACCESSES, value);
    if (value != 32'd300) begin
      tb_error($sformatf("EVENT[0] reads %0d after 300 accesses", value));
    end
    wait_moves_idle(4000);
    reg_read(REG_PEAK_OCC, data);
    reg_read(REG_PEAK_OCC, data);
    if (data != 8'h00) begin
      tb_error($sformatf("PEAK_OCC reads %0d twice in a row with no move open", data));
    end
  endtask

  // Bytes 1 to 3 of EVENT[8] hold the count of the byte 0 read, while more
  // errors pass before they are read. The count passes 255 first.
  task automatic ring_error_snapshot();
    bit [7:0]  data;
    bit [31:0] snapshot;
    int        last_id;
    for (int i = 0; i < 300; i++) begin
      last_id = u_ring.malformed((i % 4 == 3) ? 6 : 1 + i % 3, (i % 3 == 0) ? 8'h01 : (i % 3 == 1) ? 8'h41 : 8'h07, stream);
    end
    wait_ring(last_id);
    snapshot = 32'(u_ring.malformed_sent);
    expect_register(REG_EVENT + 16'(4 * EVENT_RING_ERRORS), snapshot[7:0], "EVENT[8] byte 0");
    for (int i = 0; i < 270; i++) begin
      last_id = u_ring.malformed(1, 8'h81, stream);
    end
    wait_ring(last_id);
    for (int b = 1; b < 4; b++) begin
      expect_register(REG_EVENT + 16'(4 * EVENT_RING_ERRORS + b), snapshot[8*b +: 8],
                      $sformatf("EVENT[8] byte %0d after 270 more errors", b));
    end

    // a write of byte 0 clears the count, whatever the data
    reg_write(REG_EVENT + 16'(4 * EVENT_RING_ERRORS), 8'hA5);
    u_ring.malformed_sent = 0;
    expect_register(REG_EVENT + 16'(4 * EVENT_RING_ERRORS), 8'h00, "EVENT[8] byte 0 after its clear");
  endtask

  // EVENT[8] across core register accesses, reads and clears of its own
  // byte 0, and a clear written while the core is in reset
  task automatic ring_error_count_case();
    bit [15:0] address;
    bit [7:0]  data;
    int        last_id;
    int        number;
    address = REG_EVENT + 16'(4 * EVENT_RING_ERRORS);

    // count kept over core register accesses
    for (int i = 0; i < 23; i++) begin
      last_id = u_ring.malformed((i % 4 == 3) ? 6 : 1 + i % 3, (i % 2 == 0) ? 8'h01 : 8'h42, stream);
    end
    wait_ring(last_id);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_read(REG_CTRL, data);
    reg_read(address, data);
    if (data != 8'(u_ring.malformed_sent)) begin
      tb_error($sformatf("EVENT[8] byte 0 reads %0d after a THRESHOLD write and a CTRL read, expected %0d", data,
                         u_ring.malformed_sent));
    end

    // count kept over a read of byte 0
    for (int i = 0; i < 17; i++) begin
      last_id = u_ring.malformed((i % 4 == 3) ? 6 : 1 + i % 3, (i % 2 == 0) ? 8'h01 : 8'h07, stream);
    end
    wait_ring(last_id);
    reg_read(address, data);
    if (data != 8'(u_ring.malformed_sent)) begin
      tb_error($sformatf("EVENT[8] byte 0 reads %0d after a read of it and 17 more errors, expected %0d", data,
                         u_ring.malformed_sent));
    end

    // No request of this station comes between the clear and the read, so
    // the count read depends on the write alone.
    reg_write(address, 8'h3C);
    u_ring.malformed_sent = 0;
    for (int i = 0; i < 11; i++) begin
      last_id = u_ring.malformed((i % 4 == 3) ? 6 : 1 + i % 3, (i % 2 == 0) ? 8'h81 : 8'h07, stream);
    end
    wait_ring(last_id);
    reg_read(address, data);
    if (data != 8'(u_ring.malformed_sent)) begin
      tb_error($sformatf("EVENT[8] byte 0 reads %0d after its clear and 11 errors, expected %0d", data,
                         u_ring.malformed_sent));
    end

    // errors ahead of the core reset
    for (int i = 0; i < 9; i++) begin
      last_id = u_ring.malformed(1 + i % 3, 8'hC1, stream);
    end
    wait_ring(last_id);

    // event counters of the run so far, since the core reset clears them
    check_events();

    // clear written in core reset, more errors before the release
    core_cycles(1);
    rst_core_n = 1'b0;
    core_cycles(60);
    u_ring.write_ack_zero_allowed = 1;
    number = register_post(1'b1, address, 8'hA5);
    while (register_done <= number) @(register_done);
    u_ring.write_ack_zero_allowed = 0;
    if (register_result[number] != 8'h00) begin
      tb_error($sformatf("EVENT[8] byte 0 write in core reset acknowledged with %h, 00 expected",
                         register_result[number]));
    end
    for (int i = 0; i < 13; i++) begin
      last_id = u_ring.malformed((i % 4 == 3) ? 6 : 1 + i % 3, (i % 2 == 0) ? 8'h81 : 8'h42, stream);
    end
    wait_ring(last_id);
    core_cycles(1);
    rst_core_n = 1'b1;

    // The count is read after a fixed wait for the core flag at the station
    // and not after a STATUS poll, so that no other request comes between the
    // write in reset and the read.
    core_cycles(core_reset_min_cycles);
    reg_read(address, data);
    if (data != 8'(u_ring.malformed_sent)) begin
      tb_error($sformatf("EVENT[8] byte 0 reads %0d after a write of it in core reset and 13 more errors, expected %0d",
                         data, u_ring.malformed_sent));
    end
    wait_dram_side_ready();
    reconfigure();
  endtask

  // every seed byte after writes to the other registers
  task automatic seed_readback();
    for (int h = 0; h < 4; h++) begin
      for (int b = 0; b < 55; b++) begin
        check_seed_readback(h, b);
      end
    end
  endtask

  task automatic run_reset_ring();
    bit [7:0] data;
    register_checks();
    seed_readback();
    ring_error_snapshot();
    ring_error_count_case();
    traffic(60, 20, 5);
    for (int point = 0; point < 16; point++) begin
      int id;
      bit [7:0] value;
      value = 8'(8 + point);
      id = u_ring.request(1'b1, REG_THRESHOLD, value);
      void'(u_ring.forward(2'd1, 6'h07, 16'h0123, 8'(point)));
      ring_cycles(point);
      pulse_ring_reset(RING_RESET_MIN_CYCLES * RING_PERIOD_NS);
      if (!u_ring.done(id) || u_ring.response_lost[id]) begin
        reg_write(REG_THRESHOLD, value);
      end
      expect_register(REG_THRESHOLD, value, $sformatf("THRESHOLD after a ring reset at point %0d", point));
      void'(u_ring.forward(2'd2, 6'h22, 16'hBEEF, 8'(point)));
      wait_ring(u_ring.malformed(2, 8'h41, stream));
    end
    reg_write(REG_THRESHOLD, 8'd4);
    u_ring.gap_percent = 30;
    u_ring.out_ready_percent = 40;
    for (int i = 0; i < 20; i++) begin
      // other stations, and responses addressed to this one, pass unchanged
      void'(u_ring.forward(2'(stream.range(3)), 6'h02 + 6'(stream.range(20)), 16'(stream.next()), 8'(stream.next())));
      void'(u_ring.forward(2'd2 + 2'(i % 2), 6'h01, 16'(stream.next()), 8'(stream.next())));
      reg_read(REG_CTRL, data);
      if (data != 8'h03) begin
        tb_error($sformatf("CTRL reads %h, 03 written", data));
      end
    end
    wait_ring(u_ring.malformed(6, 8'h01, stream));
    u_ring.gap_percent = 0;
    u_ring.out_ready_percent = 100;
    core_cycles(500);
  endtask

  // all three pins together, each held its own minimum, released in turn
  task automatic run_reset_all();
    media_pressure(85, 20, 40);
    traffic(70, 20, 5);
    core_cycles(1000);
    for (int round = 0; round < 6; round++) begin
      real lengths [3];
      lengths[0] = core_reset_min_cycles * core_period_ns;
      lengths[1] = DRAM_RESET_MIN_CYCLES * DRAM_PERIOD_NS;
      lengths[2] = RING_RESET_MIN_CYCLES * RING_PERIOD_NS;
      #(0.1 + 0.37 * round);
      rst_core_n = 1'b0;
      rst_dram_n = 1'b0;
      rst_ring_n = 1'b0;
      fork
        begin
          #(lengths[0] + 0.5 * (round % 3));
          rst_core_n = 1'b1;
        end
        begin
          #(lengths[1] + 3.0 * ((round + 1) % 3));
          rst_dram_n = 1'b1;
        end
        begin
          #(lengths[2] + 2.0 * ((round + 2) % 3));
          rst_ring_n = 1'b1;
        end
      join
      reconfigure();
      core_cycles(600 + stream.range(600));
    end
  endtask

  // ==========================================================================
  // Run: random start state
  // ==========================================================================

  // The block starts from whatever the simulator put in its flops, with the
  // pins held only their minimum. No directory update may come before the
  // first grant.
  task automatic run_random_start();
    traffic(70, 20, 5);
    core_cycles(4000);
  endtask

  task automatic power_on_short();
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(core_reset_min_cycles * core_period_ns + 0.21);
        rst_core_n = 1'b1;
      end
      begin
        #(DRAM_RESET_MIN_CYCLES * DRAM_PERIOD_NS + 0.13);
        rst_dram_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN_CYCLES * RING_PERIOD_NS + 1.3);
        rst_ring_n = 1'b1;
      end
    join
    core_cycles(20);
    wait_dram_side_ready();
  endtask

  // ==========================================================================
  // Run: review cases
  // ==========================================================================

  // long media latency with stores aborting moves whose reads are out,
  // empty and occupied grants mixed, and loads of H in every cycle
  task automatic run_review();
    longint reads_seen;
    longint dram_reads_seen;
    longint aborts_placed;
    u_directory.empty_percent = 50;
    media_pressure(90, 60, 100);
    traffic(70, 20, 2);
    reads_seen = 0;
    dram_reads_seen = 0;
    aborts_placed = 0;
    for (int cycle = 0; cycle < 9000; cycle++) begin
      core_cycles(1);
      if (u_flash.read_count != reads_seen) begin
        reads_seen = u_flash.read_count;
        if (stream.range(2) == 0) begin
          u_host.push(u_flash.last_read_line, 1'b1, core_edge + 5 + stream.range(30), directed_ids(1));
          aborts_placed++;
        end
      end
      if (u_dram.read_commands != dram_reads_seen) begin
        dram_reads_seen = u_dram.read_commands;
        if (stream.range(3) == 0 && u_dram.reads.size() > 0) begin
          bit [23:0] slot;
          slot = u_dram.reads[u_dram.reads.size() - 1].slot;
          if (memory.slot_line.exists(slot)) begin
            u_host.push(memory.slot_line[slot], 1'b1, core_edge + 3 + stream.range(20), directed_ids(1));
            aborts_placed++;
          end
        end
      end
    end
    tb_note($sformatf("%0d stores placed behind outstanding media reads", aborts_placed));
    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(30000);

    // loads of H in every cycle do not hold back its promote
    media_pressure(100, 20, 30);
    for (int i = 0; i < 4; i++) begin
      reentry_case(2 + i, 2, 1'b0);
    end
  endtask

  // ==========================================================================
  // Runs: retry disable
  // ==========================================================================

  localparam int HOLD_CYCLES = 8;

  int offer_delay;
  int release_delay;
  int park_delay;

  task automatic read_event_low(int number, output bit [7:0] value);
    reg_read(REG_EVENT + 16'(4 * number), value);
  endtask

  task automatic read_move_events(output bit [7:0] inserts, output bit [7:0] aborts);
    read_event_low(EVENT_INSERTS, inserts);
    read_event_low(EVENT_ABORTS, aborts);
  endtask

  // offer delay of a fresh hot line
  task automatic measure_offer_delay();
    bit [39:0] probe;
    longint    start;
    longint    offer_edge;
    int        ids;
    wait_moves_idle(4000);
    wait_epoch_room(100);
    probe = fresh_line();
    start = core_edge + 10;
    ids = directed_ids(40);
    for (int i = 0; i < 40; i++) begin
      u_host.push(probe, 1'b0, start + i, ids + i);
    end
    wait_host_idle();
    offer_edge = first_hit_edge(probe, 0);
    offer_delay = int'(offer_edge - u_host.accepted_edge[ids + setting_threshold - 1]);
    if (offer_edge < 0 || offer_delay < 6) begin
      tb_error($sformatf("line %h offered %0d edges after the access that made it hot", probe, offer_delay));
      offer_delay = 11;
    end
    tb_note($sformatf("offer %0d edges after the access that makes a line hot", offer_delay));
    wait_moves_idle(6000);
  endtask

  // hot line held at its grant
  task automatic held_move(bit [39:0] line, bit occupied, output bit [23:0] slot);
    longint requests_before;
    int     waited;
    void'(u_directory.pick_slot(stream, !occupied, slot));
    memory.plan_hot(slot, line);
    u_directory.force_grant(slot, occupied);
    u_directory.hold_grants = 1;
    u_directory.grant_release_edge = NEVER;
    requests_before = u_directory.request_count;
    // a halving between the loads would leave the line cold
    wait_epoch_room(40);
    preload(line, setting_threshold);
    waited = 0;
    while (u_directory.request_count == requests_before && waited < 600) begin
      core_cycles(1);
      waited++;
    end
    if (u_directory.request_count == requests_before) begin
      tb_error($sformatf("hot line %h never requested a slot", line));
    end
  endtask

  task automatic release_grants(longint at_edge);
    u_directory.grant_release_edge = at_edge;
    while (core_edge <= at_edge + 2) begin
      core_cycles(1);
    end
    u_directory.hold_grants = 0;
  endtask

  // logged frees of a line
  function automatic int frees_of(bit [39:0] line, longint from_edge, output longint first_free);
    int count;
    count = 0;
    first_free = -1;
    foreach (memory.frees[k]) begin
      if (memory.frees[k].line == line && memory.frees[k].at_cycle >= from_edge) begin
        if (count == 0) begin
          first_free = memory.frees[k].at_cycle;
        end
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit was_promoted(bit [39:0] line, longint from_edge);
    return memory.promote_edge.exists(line) && memory.promote_edge[line] >= from_edge &&
           memory.location_of(line).kind == LOC_SLOT;
  endfunction

  function automatic bit access_hit(bit [39:0] line, longint at_edge, output bit found);
    found = 0;
    if (memory.access_log.exists(line)) begin
      foreach (memory.access_log[line][r]) begin
        if (memory.access_log[line][r].at_cycle == at_edge) begin
          found = 1;
          return memory.access_log[line][r].hit;
        end
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Run: stores to one hot line
  // ==========================================================================

  localparam int BURST_LOADS   = 0;
  localparam int BURST_THROUGH = 1;
  localparam int BURST_BEFORE  = 2;
  localparam int BURST_EVERY   = 3;

  // Stores in consecutive cycles abort H at its grant, which is released
  // free_at edges after the first store. What follows the stores:
  //   loads    loads of H across the free, hits mark the next offer
  //   through  stores through the free, THRESHOLD 255 so H stays cold
  //   before   nothing; with retries off, one load much later
  //   every    stores through the free at the same THRESHOLD
  task automatic burst_case(int kind, bit retry_off, int stores, int loads, int free_at);
    string     name;
    bit [39:0] hot;
    bit [23:0] slot;
    bit [7:0]  inserts_before;
    bit [7:0]  aborts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_after;
    longint    requests_before;
    longint    start;
    longint    free_edge;
    longint    last_store;
    longint    mark;
    int        ids;
    int        expected_inserts;
    int        expected_aborts;
    bit        promoted;

    case (kind)
      BURST_LOADS:   name = "loads after the free";
      BURST_THROUGH: name = "stores through the free";
      BURST_BEFORE:  name = "free after the stores";
      default:       name = "stores in every cycle";
    endcase
    if (retry_off) begin
      name = {name, ", retries off"};
    end else begin
      name = {name, ", retries on"};
    end
    wait_moves_idle(6000);
    set_ctrl(1'b1, 1'b1, retry_off);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    read_move_events(inserts_before, aborts_before);
    requests_before = u_directory.request_count;
    mark = core_edge;
    hot = fresh_line();
    held_move(hot, 1'b0, slot);

    start = core_edge + 10;
    ids = directed_ids(stores + loads);
    for (int i = 0; i < stores; i++) begin
      u_host.push(hot, 1'b1, start + i, ids + i);
    end
    for (int i = 0; i < loads; i++) begin
      u_host.push(hot, 1'b0, start + stores + i, ids + stores + i);
    end
    if (kind == BURST_THROUGH) begin
      reg_write(REG_THRESHOLD, 8'd255);
    end
    release_grants(start + free_at);
    wait_host_idle();
    last_store = u_host.accepted_edge[ids + stores - 1];
    wait_moves_idle(8000);
    core_cycles(300);
    wait_moves_idle(8000);
    if (frees_of(hot, mark, free_edge) == 0) begin
      tb_error($sformatf("%s: the aborted move of %h released nothing", name, hot));
      return;
    end
    release_delay = int'(free_edge - (start + free_at));
    if (memory.retry_off_at_free(free_edge) != int'(retry_off)) begin
      tb_error($sformatf("%s: the model reads retry disable %0d at the free at edge %0d, %0d was written", name,
                         memory.retry_off_at_free(free_edge), free_edge, retry_off));
    end

    // left out until an access of its own
    if (kind == BURST_BEFORE && retry_off) begin
      read_move_events(inserts_after, aborts_after);
      if (8'(inserts_after - inserts_before) != 8'd1 || memory.flash_read_since(hot, free_edge) ||
          u_directory.request_count - requests_before != 1) begin
        tb_error($sformatf("%s: line %h left out at edge %0d, but %0d insertions, %0d requests and %s", name, hot,
                           free_edge, 8'(inserts_after - inserts_before), u_directory.request_count - requests_before,
                           memory.flash_read_since(hot, free_edge) ? "a flash read" : "no flash read"));
      end
      preload(hot, 1);
      wait_moves_idle(6000);
    end

    read_move_events(inserts_after, aborts_after);
    promoted = was_promoted(hot, mark);
    case (kind)
      BURST_LOADS: begin
        longint first_miss;
        longint return_edge;
        first_miss = -1;
        return_edge = -1;
        for (int i = 0; i < loads && return_edge < 0; i++) begin
          longint at;
          bit     found;
          bit     hit;
          at = u_host.accepted_edge[ids + stores + i];
          hit = access_hit(hot, at, found);
          if (!found) begin
            break;
          end
          if (!hit && first_miss < 0 && at >= free_edge) begin
            first_miss = at;
          end
          if (hit && first_miss >= 0) begin
            return_edge = at;
          end
        end
        // Left out, H returns through the first load after the hold; put
        // back, it is offered before that load could bring it.
        if (retry_off && return_edge != free_edge + HOLD_CYCLES + offer_delay) begin
          tb_error($sformatf("%s: entry freed at edge %0d, loads of %h hit again from edge %0d, %0d expected", name,
                             free_edge, hot, return_edge, free_edge + HOLD_CYCLES + offer_delay));
        end
        if (!retry_off && first_miss >= 0 && (return_edge < 0 || return_edge >= free_edge + HOLD_CYCLES + offer_delay)) begin
          tb_error($sformatf("%s: entry freed at edge %0d, %h offered again at edge %0d, no earlier than a candidate of its own",
                             name, free_edge, hot, return_edge));
        end
        expected_inserts = 2;
        expected_aborts = 1;
        tb_note($sformatf("%s: loads missed from edge %0d, hit again from %0d", name, first_miss, return_edge));
      end
      BURST_THROUGH: begin
        if (retry_off) begin
          expected_inserts = 1;
          expected_aborts = 1;
          if (promoted || u_directory.request_count - requests_before != 1) begin
            tb_error($sformatf("%s: line %h left out, but %0d requests and %s", name, hot,
                               u_directory.request_count - requests_before, promoted ? "promoted" : "not promoted"));
          end
        end else begin
          // put back at each abort, the last move commits
          expected_aborts = int'(8'(aborts_after - aborts_before));
          expected_inserts = expected_aborts + 1;
          if (expected_aborts < 2 || !promoted) begin
            tb_error($sformatf("%s: line %h put back after each abort, but %0d aborts and %s", name, hot,
                               expected_aborts, promoted ? "promoted" : "not promoted"));
          end
        end
      end
      BURST_BEFORE: begin
        expected_inserts = 2;
        expected_aborts = 1;
        if (!promoted) begin
          tb_error($sformatf("%s: line %h never promoted", name, hot));
        end
      end
      default: begin
        longint expected_start;
        int     expected_seen;
        longint run_start [$];
        longint run_end [$];
        bit     in_move;
        // Moves of H from the hit flags of the stores: a move sets it from
        // its offer until its free, and the freed-entry hold clears it.
        in_move = 0;
        for (int i = 0; i < stores; i++) begin
          longint at;
          bit     found;
          bit     hit;
          at = u_host.accepted_edge[ids + i];
          hit = access_hit(hot, at, found);
          if (!found) begin
            tb_error($sformatf("%s: no response recorded for the store to %h at edge %0d", name, hot, at));
            break;
          end
          if (hit && !in_move) begin
            run_start.push_back(at);
          end else if (!hit && in_move) begin
            run_end.push_back(at);
          end
          in_move = hit;
        end

        // Left out at each free, H comes back with the first store after
        // the hold, is offered offer_delay edges later and is aborted there
        // by the store at k = 0. How long the aborted entry drains depends
        // on its grant, but a free that releases a slot is at the release.
        expected_aborts = 1;
        expected_inserts = 1;
        expected_seen = 1;
        for (int k = 1; k <= run_end.size(); k++) begin
          longint free_edge_k;
          free_edge_k = run_end[k - 1];
          foreach (memory.frees[f]) begin
            if (memory.frees[f].line == hot && memory.frees[f].at_cycle >= run_start[k - 1] &&
                memory.frees[f].at_cycle <= free_edge_k + HOLD_CYCLES && memory.frees[f].at_cycle != free_edge_k) begin
              tb_error($sformatf("%s: move %0d of H released its slot at edge %0d, its hit flags end at %0d", name,
                                 k - 1, memory.frees[f].at_cycle, free_edge_k));
            end
          end
          if (free_edge_k + HOLD_CYCLES > last_store) begin
            break;
          end
          expected_start = free_edge_k + HOLD_CYCLES + offer_delay;
          expected_inserts++;
          // offered after the last store, the move goes on to its promote,
          // and no store sees its hit flag
          if (expected_start > last_store) begin
            break;
          end
          expected_seen++;
          if (k >= run_start.size() || run_start[k] != expected_start) begin
            tb_error($sformatf("%s: H freed at edge %0d, offered again at %s, edge %0d expected", name, free_edge_k,
                               k < run_start.size() ? $sformatf("edge %0d", run_start[k]) : "no edge", expected_start));
            break;
          end
          expected_aborts++;
        end
        if (run_start.size() != expected_seen) begin
          tb_error($sformatf("%s: %0d moves of %h seen in the store hit flags, %0d expected", name, run_start.size(),
                             hot, expected_seen));
        end
        if (promoted != (expected_inserts > expected_aborts)) begin
          tb_error($sformatf("%s: line %h %s, %0d moves and %0d aborts expected", name, hot,
                             promoted ? "promoted" : "not promoted", expected_inserts, expected_aborts));
        end
        tb_note($sformatf("%s: %0d moves, each offered %0d edges after the previous free", name, run_start.size(),
                          HOLD_CYCLES + offer_delay));
      end
    endcase
    if (8'(inserts_after - inserts_before) != 8'(expected_inserts) ||
        8'(aborts_after - aborts_before) != 8'(expected_aborts)) begin
      tb_error($sformatf("%s: EVENT[1] rose by %0d and EVENT[4] by %0d, the model expects %0d and %0d", name,
                         8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before), expected_inserts,
                         expected_aborts));
    end
    tb_note($sformatf("%s: line %h freed at edge %0d, %0d inserts, %0d aborts, %s", name, hot, free_edge,
                      8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before),
                      promoted ? "promoted" : "left out"));
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
  endtask

  task automatic run_retry_burst();
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    measure_offer_delay();
    burst_case(BURST_LOADS, 1'b1, 30, 150, 50);
    burst_case(BURST_LOADS, 1'b0, 30, 150, 50);
    burst_case(BURST_THROUGH, 1'b1, 160, 0, 80);
    burst_case(BURST_THROUGH, 1'b0, 160, 0, 80);
    burst_case(BURST_BEFORE, 1'b1, 20, 0, 60);
    burst_case(BURST_BEFORE, 1'b0, 20, 0, 60);
    burst_case(BURST_EVERY, 1'b1, 320, 0, 30);
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Landing edge of a CTRL write
  // ==========================================================================

  // A CTRL write that also turns counting on counts the probe lines loaded
  // from w + 1 on. One more load of each at THRESHOLD 2 inserts exactly the
  // probes counted. Identity seeds keep the probes apart in the sketch.

  // no halving for the given cycles
  task automatic wait_epoch_room(int cycles);
    while (memory.sketch.epoch_of(core_edge + cycles) != memory.sketch.epoch_of(core_edge)) begin
      core_cycles(8);
    end
  endtask

  // Post one core cycle after a ring falling edge, which keeps the landing
  // within an edge. A ring cycle is 4.5 core cycles, so one more moves the
  // landing to the other parity, where the frees after a grant fall on one.
  int ring_wait;

  task automatic align_to_ring();
    repeat (1 + ring_wait) @(negedge clk_ring);
    core_cycles(1);
  endtask

  function automatic bit index_taken(bit [39:0] line, bit [39:0] others [$]);
    foreach (others[k]) begin
      if (others[k][10:0] == line[10:0]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void pick_probes(int count, bit [39:0] avoid [$], ref bit [39:0] probes [$]);
    probes.delete();
    while (probes.size() < count) begin
      bit [39:0] line;
      line = fresh_line();
      if (!index_taken(line, probes) && !index_taken(line, avoid)) begin
        probes.push_back(line);
      end
    end
  endfunction

  task automatic count_probes(bit [39:0] probes [$], output int counted);
    bit [7:0] inserts_start;
    bit [7:0] inserts_end;
    int       ids;
    reg_write(REG_THRESHOLD, 8'd2);
    read_event_low(EVENT_INSERTS, inserts_start);
    ids = directed_ids(probes.size());
    foreach (probes[k]) begin
      u_host.push(probes[k], 1'b0, core_edge + 4 + 3 * k, ids + k);
    end
    wait_host_idle();
    core_cycles(12);
    read_event_low(EVENT_INSERTS, inserts_end);
    counted = int'(8'(inserts_end - inserts_start));
  endtask

  // Probes loaded once each around w, one a cycle, then loaded again at
  // THRESHOLD 2: the inserts show which were counted. CTRL.count is
  // registered with the request, so a probe accepted at w counts under the
  // old value. A count one probe off is that rule broken; any other count
  // means the write did not land where its last ring byte puts it.
  task automatic check_count_landing(longint edges [$], int counted, int number, bit new_count, string label);
    longint w;
    int     expected;
    int     wrong;
    bit     covered [2];
    if (!register_landing.exists(number)) begin
      tb_error($sformatf("%s: no landing edge for the CTRL write", label));
      return;
    end
    w = register_landing[number];
    expected = 0;
    wrong = 0;
    covered = '{0, 0};
    foreach (edges[k]) begin
      expected += new_count ? int'(edges[k] > w) : int'(edges[k] <= w);
      wrong += new_count ? int'(edges[k] >= w) : int'(edges[k] < w);
      if (edges[k] == w || edges[k] == w + 1) begin
        covered[int'(edges[k] - w)] = 1;
      end
    end
    if (!covered[0] || !covered[1]) begin
      tb_error($sformatf("%s: no probe at edge %0d or %0d of the CTRL write landing at %0d", label, w, w + 1, w));
    end else if (counted == wrong) begin
      tb_error($sformatf("%s: access accepted at the landing edge %0d of a CTRL write was counted under the new CTRL.count %0d",
                         label, w, new_count));
    end else if (counted != expected) begin
      tb_error($sformatf("%s: %0d probes counted, the CTRL write landing at edge %0d gives %0d", label, counted, w,
                         expected));
    end
  endtask

  // ==========================================================================
  // CTRL.count at the landing edge
  // ==========================================================================

  // Probes loaded one a cycle across the landing of a write that turns
  // counting on or off, then counted as in check_count_landing
  task automatic count_edge_case(bit new_count);
    bit [39:0] probes [$];
    bit [39:0] avoid [$];
    longint    probe_edges [$];
    longint    post_edge;
    longint    landing_plan;
    int        request;
    int        ids;
    int        counted;
    string     name;
    name = $sformatf("CTRL.count %0d to %0d", !new_count, new_count);
    wait_moves_idle(6000);
    set_ctrl(1'b1, !new_count);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    pick_probes(16, avoid, probes);

    wait_epoch_room(600);
    align_to_ring();
    post_edge = core_edge;
    landing_plan = planned_landing(planned_last_byte());
    request = register_post(1'b1, REG_CTRL, {6'd0, new_count, 1'b1});
    ids = directed_ids(probes.size());
    foreach (probes[k]) begin
      u_host.push(probes[k], 1'b0, landing_plan - 8 + k, ids + k);
    end
    while (register_done <= request) @(register_done);
    wait_host_idle();
    foreach (probes[k]) begin
      probe_edges.push_back(u_host.accepted_edge[ids + k]);
    end
    if (!new_count) begin
      set_ctrl(1'b1, 1'b1);
    end
    count_probes(probes, counted);
    if (memory.sketch.epoch_of(probe_edges[0]) != memory.sketch.epoch_of(core_edge)) begin
      tb_error($sformatf("%s: the probe lines crossed an epoch boundary, so their counts are lost", name));
    end else begin
      check_count_landing(probe_edges, counted, request, new_count, name);
    end
    if (register_landing.exists(request)) begin
      tb_note($sformatf("%s: posted at %0d, landing planned at %0d and seen at %0d, %0d of %0d probes counted", name,
                        post_edge, landing_plan, register_landing[request], counted, probes.size()));
    end
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
  endtask

  task automatic count_edge_cases();
    for (int trial = 0; trial < 6; trial++) begin
      ring_wait = trial % 2;
      count_edge_case(trial % 2 == 0);
      count_edge_case(trial % 2 != 0);
    end
    ring_wait = 0;
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // CTRL.store_only at the landing edge
  // ==========================================================================

  function automatic bit load_counted(bit [7:0] ctrl);
    return ctrl[1] && !ctrl[3];
  endfunction

  function automatic string edge_name(longint offset);
    if (offset == 0) begin
      return "w";
    end
    return $sformatf("w %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Probes are loaded one a cycle across the landing of a CTRL write, then
  // once more at THRESHOLD 2 with loads counted. A probe is inserted and
  // moved only if its first load was counted, so the flash read of each
  // probe shows the bits that its own acceptance edge saw.
  task automatic store_only_edge_case(bit [7:0] old_ctrl, bit [7:0] new_ctrl);
    bit [39:0] probes [$];
    bit [39:0] avoid [$];
    longint    probe_edges [$];
    longint    landing_plan;
    longint    mark;
    longint    w;
    int        request;
    int        ids;
    int        counted;
    int        expected;
    int        wrong;
    bit        covered [3];
    string     name;
    name = $sformatf("CTRL %h to %h", old_ctrl, new_ctrl);
    wait_moves_idle(6000);
    reg_write(REG_CTRL, old_ctrl);
    pick_probes(16, avoid, probes);

    wait_epoch_room(600);
    align_to_ring();
    landing_plan = planned_landing(planned_last_byte());
    request = register_post(1'b1, REG_CTRL, new_ctrl);
    ids = directed_ids(probes.size());
    foreach (probes[k]) begin
      u_host.push(probes[k], 1'b0, landing_plan - 8 + k, ids + k);
    end
    while (register_done <= request) @(register_done);
    wait_host_idle();
    foreach (probes[k]) begin
      probe_edges.push_back(u_host.accepted_edge[ids + k]);
    end

    // second load of every probe
    set_ctrl(1'b1, 1'b1);
    mark = core_edge;
    count_probes(probes, counted);
    if (memory.sketch.epoch_of(probe_edges[0]) != memory.sketch.epoch_of(core_edge)) begin
      tb_error($sformatf("%s: the probe lines crossed an epoch boundary, so their counts are lost", name));
      return;
    end
    wait_moves_idle(6000);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    if (!register_landing.exists(request)) begin
      tb_error($sformatf("%s: no landing edge for the CTRL write", name));
      return;
    end

    w = register_landing[request];
    expected = 0;
    wrong = 0;
    covered = '{0, 0, 0};
    foreach (probes[k]) begin
      longint   offset;
      bit [7:0] seen_ctrl;
      bit       moved;
      string    outcome;
      offset = probe_edges[k] - w;
      seen_ctrl = (offset <= 0) ? old_ctrl : new_ctrl;
      moved = memory.flash_read_since(probes[k], mark);
      expected += int'(load_counted(seen_ctrl));
      if (offset >= -1 && offset <= 1) begin
        covered[offset + 1] = 1;
      end
      if (moved != load_counted(seen_ctrl)) begin
        wrong++;
        outcome = "not counted";
        if (moved) begin
          outcome = "counted";
        end
        tb_error($sformatf("%s landing at edge %0d: load accepted at %s (edge %0d) was %s, CTRL %h applies there",
                           name, w, edge_name(offset), probe_edges[k], outcome, seen_ctrl));
      end
    end
    if (!covered[0] || !covered[1] || !covered[2]) begin
      tb_error($sformatf("%s: no probe at edge w - 1, w or w + 1 of the write landing at %0d", name, w));
    end
    if (counted != expected) begin
      tb_error($sformatf("%s: EVENT[1] rose by %0d, the write landing at edge %0d gives %0d", name, counted, w,
                         expected));
    end
    tb_note($sformatf("%s: landing planned at %0d and seen at %0d, probes from %s to %s, %0d of %0d counted, %0d wrong",
                      name, landing_plan, w, edge_name(probe_edges[0] - w), edge_name(probe_edges[$] - w), counted,
                      probes.size(), wrong));
  endtask

  // store_only alone, then count and store_only together, each both ways
  task automatic store_only_edge_cases();
    bit [7:0] writes [6][2];
    writes = '{'{8'h03, 8'h0B}, '{8'h0B, 8'h03}, '{8'h01, 8'h0B}, '{8'h0B, 8'h01}, '{8'h03, 8'h09}, '{8'h09, 8'h03}};
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    for (int trial = 0; trial < 2; trial++) begin
      ring_wait = trial;
      foreach (writes[c]) begin
        store_only_edge_case(writes[c][0], writes[c][1]);
      end
    end
    ring_wait = 0;
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run: loads left out of the sketch
  // ==========================================================================

  task automatic store_only_readback();
    bit [7:0] values [6];
    values = '{8'h08, 8'h0B, 8'hF8, 8'h0F, 8'h8A, 8'h03};
    foreach (values[i]) begin
      reg_write(REG_CTRL, values[i]);
      expect_register(REG_CTRL, values[i] & CTRL_WRITABLE, $sformatf("CTRL written %h", values[i]));
    end
  endtask

  // Accesses of one line, then EVENT[1]: the step must add counted to the
  // line's count, and insert the line only where that count reaches
  // THRESHOLD.
  task automatic count_step(bit [39:0] line, bit store, int accesses, int counted, inout int count,
                            inout bit [7:0] inserts, inout int total);
    bit [7:0] inserts_now;
    int       previous;
    int       ids;
    int       model_count;
    string    kind;
    string    name;
    kind = "loads";
    if (store) begin
      kind = "stores";
    end
    name = $sformatf("%0d %s of %h with CTRL.store_only %0d", accesses, kind, line, memory.store_only);
    previous = count;
    count += counted;
    total += accesses;
    ids = directed_ids(accesses);
    for (int i = 0; i < accesses; i++) begin
      u_host.push(line, store, 0, ids + i);
    end
    wait_host_idle();
    core_cycles(12);
    read_event_low(EVENT_INSERTS, inserts_now);
    model_count = memory.sketch.estimate(line, core_edge);
    if (model_count != count) begin
      tb_error($sformatf("%s: the model counts the line %0d, %0d expected", name, model_count, count));
    end
    if (8'(inserts_now - inserts) != 8'(memory.sketch.is_hot(count) && !memory.sketch.is_hot(previous))) begin
      tb_error($sformatf("%s: count %0d to %0d at THRESHOLD %0d, EVENT[1] rose by %0d", name, previous, count,
                         memory.sketch.threshold, 8'(inserts_now - inserts)));
    end
    inserts = inserts_now;
  endtask

  // Five fresh lines, each within one epoch. The last step of each brings
  // the line to THRESHOLD, so each line is inserted once and moved.
  task automatic store_only_counts();
    bit [39:0] lines [5];
    bit [7:0]  inserts;
    bit [7:0]  accesses_start;
    bit [7:0]  accesses_end;
    longint    mark;
    int        count;
    int        total;
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    wait_moves_idle(6000);
    reg_write(REG_THRESHOLD, 8'd4);
    mark = core_edge;
    total = 0;
    read_event_low(EVENT_ACCESSES, accesses_start);
    read_event_low(EVENT_INSERTS, inserts);

    // store_only 1: loads leave the count as it is
    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
    lines[0] = fresh_line();
    wait_epoch_room(700);
    count = 0;
    count_step(lines[0], 1'b0, 6, 0, count, inserts, total);
    count_step(lines[0], 1'b1, 3, 3, count, inserts, total);
    count_step(lines[0], 1'b0, 2, 0, count, inserts, total);
    count_step(lines[0], 1'b1, 1, 1, count, inserts, total);

    // store_only 0: loads and stores count
    set_ctrl(1'b1, 1'b1);
    lines[1] = fresh_line();
    wait_epoch_room(500);
    count = 0;
    count_step(lines[1], 1'b0, 3, 3, count, inserts, total);
    count_step(lines[1], 1'b1, 1, 1, count, inserts, total);
    lines[2] = fresh_line();
    wait_epoch_room(500);
    count = 0;
    count_step(lines[2], 1'b1, 3, 3, count, inserts, total);
    count_step(lines[2], 1'b0, 1, 1, count, inserts, total);

    // one line under both values
    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
    lines[3] = fresh_line();
    wait_epoch_room(800);
    count = 0;
    count_step(lines[3], 1'b0, 4, 0, count, inserts, total);
    count_step(lines[3], 1'b1, 2, 2, count, inserts, total);
    set_ctrl(1'b1, 1'b1);
    count_step(lines[3], 1'b0, 1, 1, count, inserts, total);
    count_step(lines[3], 1'b0, 1, 1, count, inserts, total);
    lines[4] = fresh_line();
    wait_epoch_room(800);
    count = 0;
    count_step(lines[4], 1'b0, 2, 2, count, inserts, total);
    count_step(lines[4], 1'b1, 1, 1, count, inserts, total);
    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
    count_step(lines[4], 1'b0, 3, 0, count, inserts, total);
    count_step(lines[4], 1'b1, 1, 1, count, inserts, total);

    // EVENT[0] takes every load, counted or not
    read_event_low(EVENT_ACCESSES, accesses_end);
    if (8'(accesses_end - accesses_start) != 8'(total)) begin
      tb_error($sformatf("store_only counts: EVENT[0] rose by %0d for %0d accesses", 8'(accesses_end - accesses_start),
                         total));
    end
    wait_moves_idle(6000);
    foreach (lines[i]) begin
      if (!was_promoted(lines[i], mark)) begin
        tb_error($sformatf("store_only counts: line %h inserted at THRESHOLD was never moved", lines[i]));
      end
    end
    set_ctrl(1'b1, 1'b1);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
  endtask

  // H waits at its grant of an occupied slot, whose line is V. Loads of H
  // must hit under either value of the bit, and with the bit at 0 they count
  // but must not insert H again. Then H and V are loaded in turn through the
  // move, where the model checks the hit flags from the grant on.
  task automatic store_only_moving_line();
    bit [39:0] hot;
    bit [39:0] victim;
    bit [23:0] slot;
    bit [7:0]  inserts_before;
    bit [7:0]  inserts_after;
    longint    mark;
    longint    grant_edge;
    int        ids;
    int        hot_loads;
    int        victim_loads;
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    wait_moves_idle(6000);
    set_ctrl(1'b1, 1'b1);
    mark = core_edge;
    hot = fresh_line();
    held_move(hot, 1'b1, slot);
    victim = memory.slot_line[slot];
    read_event_low(EVENT_INSERTS, inserts_before);

    // loads of H waiting for its grant
    for (int value = 1; value >= 0; value--) begin
      set_ctrl(1'b1, 1'b1, 1'b0, 1'(value));
      ids = directed_ids(6);
      for (int i = 0; i < 6; i++) begin
        u_host.push(hot, 1'b0, 0, ids + i);
      end
      wait_host_idle();
      for (int i = 0; i < 6; i++) begin
        bit found;
        if (!access_hit(hot, u_host.accepted_edge[ids + i], found) || !found) begin
          tb_error($sformatf("load of H %h waiting for its grant, accepted at edge %0d with CTRL.store_only %0d, reported no hit",
                             hot, u_host.accepted_edge[ids + i], value));
        end
      end
    end
    core_cycles(12);
    read_event_low(EVENT_INSERTS, inserts_after);
    if (inserts_after != inserts_before) begin
      tb_error($sformatf("loads of H %h in flight inserted it into the filter: EVENT[1] rose by %0d", hot,
                         8'(inserts_after - inserts_before)));
    end

    // H and V in turn through the move
    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
    ids = directed_ids(400);
    for (int i = 0; i < 400; i++) begin
      u_host.push((i % 2 == 0) ? hot : victim, 1'b0, 0, ids + i);
    end
    release_grants(core_edge + 20);
    grant_edge = -1;
    while (grant_edge < 0 && !u_host.idle()) begin
      core_cycles(1);
      if (u_directory.last_grant_edge > mark) begin
        grant_edge = u_directory.last_grant_edge;
      end
    end
    wait_host_idle();
    wait_moves_idle(6000);
    if (!was_promoted(hot, mark) || !memory.map_change_edge.exists(victim) || grant_edge < 0) begin
      tb_error($sformatf("H %h of slot %h was not moved while it and V %h were loaded", hot, slot, victim));
    end else begin
      hot_loads = 0;
      victim_loads = 0;
      for (int i = 0; i < 400; i++) begin
        longint at;
        bit     found;
        bit     hit;
        at = u_host.accepted_edge[ids + i];
        hit = access_hit((i % 2 == 0) ? hot : victim, at, found);
        if (i % 2 == 0 && at < memory.promote_edge[hot]) begin
          hot_loads++;
          if (!found || !hit) begin
            tb_error($sformatf("load of H %h accepted at edge %0d, before its promote at %0d, reported no hit", hot,
                               at, memory.promote_edge[hot]));
          end
        end
        if (i % 2 == 1 && at >= grant_edge && at < memory.map_change_edge[victim]) begin
          victim_loads++;
          if (!found || !hit) begin
            tb_error($sformatf("load of V %h accepted at edge %0d, between its grant at %0d and demote at %0d, reported no hit",
                               victim, at, grant_edge, memory.map_change_edge[victim]));
          end
        end
      end
      tb_note($sformatf("store_only moving line: %0d loads of H before its promote and %0d of V between grant and demote",
                        hot_loads, victim_loads));
      if (hot_loads == 0 || victim_loads == 0) begin
        tb_error("store_only moving line: the loads missed the move");
      end
    end
    read_event_low(EVENT_INSERTS, inserts_after);
    if (inserts_after != inserts_before) begin
      tb_error($sformatf("loads of H %h and V %h through the move gave %0d filter inserts", hot, victim,
                         8'(inserts_after - inserts_before)));
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  // Random loads and stores on the hot lines while CTRL writes toggle the
  // bit, each read back. The model's counts decide which lines may move.
  task automatic store_only_toggle();
    bit        bit_value;
    bit [7:0]  expected_ctrl;
    longint    next_toggle;
    longint    reads_seen;
    int        pending_read;
    int        toggles;
    int        reads_by_value [2];
    u_directory.empty_percent = 50;
    media_pressure(90, 20, 40);
    traffic(60, 20, 20);
    bit_value = 0;
    next_toggle = core_edge + 200;
    reads_seen = u_flash.read_count;
    reads_by_value = '{0, 0};
    pending_read = -1;
    toggles = 0;
    for (int cycle = 0; cycle < 12000; cycle++) begin
      core_cycles(1);
      if (u_flash.read_count != reads_seen) begin
        reads_by_value[memory.store_only] += int'(u_flash.read_count - reads_seen);
        reads_seen = u_flash.read_count;
      end
      if (core_edge >= next_toggle && register_done == register_posted) begin
        bit_value = !bit_value;
        expected_ctrl = {4'd0, bit_value, 3'b011};
        void'(register_post(1'b1, REG_CTRL, expected_ctrl));
        pending_read = register_post(1'b0, REG_CTRL, 8'h00);
        next_toggle = core_edge + 300 + stream.range(600);
        toggles++;
      end
      if (pending_read >= 0 && register_done > pending_read) begin
        if (register_result[pending_read] !== expected_ctrl) begin
          tb_error($sformatf("CTRL reads %h in traffic, %h written", register_result[pending_read], expected_ctrl));
        end
        pending_read = -1;
      end
    end
    stop_traffic();
    tb_note($sformatf("store_only toggle: %0d writes, %0d flash reads with the bit at 0 and %0d at 1", toggles,
                      reads_by_value[0], reads_by_value[1]));
    if (reads_by_value[0] == 0 || reads_by_value[1] == 0) begin
      tb_error("store_only toggle: no move under one of the two values");
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  task automatic store_only_reset();
    bit [39:0] line;
    bit [31:0] inserts;
    longint    mark;

    // event counters of the run so far, since the reset clears them
    check_events();
    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
    pulse_core_reset(core_reset_min_cycles);
    wait_dram_side_ready();
    expect_register(REG_CTRL, 8'h00, "CTRL after a core reset with store_only set");
    reconfigure();
    mark = core_edge;
    line = fresh_line();
    preload(line, setting_threshold);
    core_cycles(12);
    read_event(EVENT_INSERTS, inserts);
    if (inserts != 32'd1) begin
      tb_error($sformatf("%0d loads after a core reset gave %0d filter inserts, 1 expected", setting_threshold,
                         inserts));
    end
    wait_moves_idle(6000);
    if (!was_promoted(line, mark)) begin
      tb_error($sformatf("line %h loaded to THRESHOLD after a core reset was never moved", line));
    end
  endtask

  task automatic run_store_only();
    store_only_readback();
    store_only_counts();
    store_only_moving_line();
    store_only_toggle();
    store_only_reset();
  endtask

  // ==========================================================================
  // Run: CTRL write at the edge of a free
  // ==========================================================================

  // H, aborted at its grant, is freed about target edges after w. The
  // offset f - w found is returned, 1000 when w stays unknown.
  task automatic edge_trial(bit old_value, bit new_value, int target, int window, output int offset);
    bit [39:0] hot;
    bit [39:0] probes [$];
    bit [39:0] avoid [$];
    bit [23:0] slot;
    bit [7:0]  inserts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_before;
    bit [7:0]  aborts_after;
    longint    mark;
    longint    post_edge;
    longint    landing_plan;
    longint    release_plan;
    longint    free_edge;
    longint    earliest;
    longint    landing_fixed;
    longint    probe_edges [$];
    int        ids;
    int        request;
    int        counted;
    int        retry_read;
    bit        put_back;
    bit        read_again;

    offset = 1000;
    earliest = -1;
    wait_moves_idle(6000);
    set_ctrl(1'b1, 1'b1, old_value);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    read_event_low(EVENT_ABORTS, aborts_before);
    mark = core_edge;
    hot = fresh_line();
    held_move(hot, 1'b0, slot);
    u_host.push(hot, 1'b1, 0, directed_ids(1));
    wait_host_idle();
    set_ctrl(1'b1, 1'b0, old_value);
    read_event_low(EVENT_INSERTS, inserts_before);
    avoid.push_back(hot);
    pick_probes(window, avoid, probes);

    // write, probes and release
    wait_epoch_room(600);
    align_to_ring();
    post_edge = core_edge;
    landing_plan = planned_landing(planned_last_byte());
    request = register_post(1'b1, REG_CTRL, {5'd0, new_value, 2'b11});
    ids = directed_ids(window);
    foreach (probes[k]) begin
      u_host.push(probes[k], 1'b0, landing_plan - window / 2 + k, ids + k);
    end
    release_plan = landing_plan + target - release_delay;
    u_directory.grant_release_edge = release_plan;

    // The last byte fixes w, still ahead of the release.
    wait_last_byte(request, landing_fixed);
    if (landing_fixed != landing_plan) begin
      tb_note($sformatf("CTRL write at a free: landing planned at edge %0d, its last ring byte gives %0d",
                        landing_plan, landing_fixed));
      if (landing_fixed >= 0 && landing_fixed + target - release_delay > core_edge + 1) begin
        release_plan = landing_fixed + target - release_delay;
        u_directory.grant_release_edge = release_plan;
      end
    end
    while (register_done <= request) @(register_done);
    wait_host_idle();
    while (core_edge <= release_plan + 2) begin
      core_cycles(1);
    end
    u_directory.hold_grants = 0;
    core_cycles(60);
    read_event_low(EVENT_INSERTS, inserts_after);
    if (frees_of(hot, mark, free_edge) != 1) begin
      tb_error($sformatf("CTRL write at a free: the aborted move of %h was not released once", hot));
      return;
    end
    release_delay = int'(free_edge - release_plan);

    // landing edge from the probes
    foreach (probes[k]) begin
      probe_edges.push_back(u_host.accepted_edge[ids + k]);
    end
    count_probes(probes, counted);
    if (memory.sketch.epoch_of(probe_edges[0]) != memory.sketch.epoch_of(core_edge)) begin
      tb_error("CTRL write at a free: the probe lines crossed an epoch boundary, so their counts are lost");
    end else begin
      check_count_landing(probe_edges, counted, request, 1'b1, "CTRL write at a free");
    end
    if (register_landing.exists(request)) begin
      earliest = register_landing[request];
      offset = int'(free_edge - earliest);
    end

    // outcome against the model
    wait_moves_idle(6000);
    read_event_low(EVENT_ABORTS, aborts_after);
    put_back = 8'(inserts_after - inserts_before) == 8'd1;
    read_again = memory.flash_read_since(hot, free_edge);
    retry_read = memory.retry_off_at_free(free_edge);
    if (8'(inserts_after - inserts_before) > 8'd1 || 8'(aborts_after - aborts_before) != 8'd1 ||
        read_again != put_back) begin
      tb_error($sformatf("CTRL write at a free: line %h freed at edge %0d, EVENT[1] rose by %0d, EVENT[4] by %0d, %s",
                         hot, free_edge, 8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before),
                         read_again ? "moved again" : "not moved again"));
    end else if (retry_read < 0) begin
      tb_error($sformatf("CTRL write at a free: retry disable at the free at edge %0d is not known", free_edge));
    end else if (put_back != (retry_read == 0)) begin
      tb_error($sformatf("CTRL write of retry disable %0d landed at edge %0d: line %h freed at edge %0d was %s",
                         new_value, earliest, hot, free_edge, put_back ? "put back" : "left out"));
    end
    tb_note($sformatf("retry disable %0d to %0d posted at %0d, landing planned at %0d and seen at %0d, release at %0d, free at %0d (w + %0d): line %s",
                      old_value, new_value, post_edge, landing_plan, earliest, release_plan, free_edge, offset,
                      put_back ? "put back" : "left out"));
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
  endtask

  // Each trial aims at its target from its own landing plan and the release
  // delay last measured, so a miss is not carried into the next aim.
  task automatic run_retry_edge();
    int offset;
    int seen [2][int];
    int targets [4];
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    release_delay = 3;
    targets = '{1, 0, 2, 3};
    edge_trial(1'b0, 1'b1, 1, 48, offset);
    for (int direction = 0; direction < 2; direction++) begin
      foreach (targets[t]) begin
        int attempts;
        attempts = 0;
        while (attempts < 6 && !seen[direction].exists(targets[t])) begin
          ring_wait = attempts % 2;
          edge_trial(direction == 1, direction == 0, targets[t], 12, offset);
          seen[direction][offset] = 1;
          attempts++;
        end
        aim_note("CTRL write at a free", direction, targets[t], attempts, seen[direction].exists(targets[t]));
      end
      for (int k = 0; k <= 3; k++) begin
        if (!seen[direction].exists(k)) begin
          tb_error($sformatf("retry disable %s: no free landed at w + %0d", direction == 0 ? "set" : "cleared", k));
        end
      end
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  function automatic void aim_note(string name, int direction, int target, int attempts, bit reached);
    aim_result($sformatf("%s, bit %s, w + %0d", name, direction == 0 ? "set" : "cleared", target), attempts, reached);
  endfunction

  function automatic void aim_result(string name, int attempts, bit reached);
    tb_note($sformatf("aim: %s: %0d attempts, %s", name, attempts, reached ? "reached" : "missed"));
  endfunction

  // ==========================================================================
  // Run: CTRL write while lines wait in the retry queue
  // ==========================================================================

  // Three moves wait for a page that PAGE_TIMER 0 keeps open. Stores in
  // consecutive cycles free them in consecutive cycles, so the retry queue
  // fills while the CTRL write lands.
  task automatic queue_trial(bit old_value, bit new_value, int target, output int offset);
    bit [39:0] lines [3];
    bit [23:0] slots [3];
    bit [39:0] probes [$];
    bit [39:0] avoid [$];
    bit [7:0]  inserts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  inserts_later;
    bit [7:0]  aborts_before;
    bit [7:0]  aborts_after;
    longint    mark;
    longint    post_edge;
    longint    landing_plan;
    longint    store_plan;
    longint    frees [3];
    longint    probe_edges [$];
    longint    earliest;
    longint    landing_fixed;
    int        request;
    int        probe_ids [$];
    int        store_ids [3];
    int        counted;
    int        put_back_count;
    bit        put_back [3];
    int        waited;

    offset = 1000;
    earliest = -1;
    wait_moves_idle(6000);
    reg_write32(REG_PAGE_TIMER, 32'd0);
    set_ctrl(1'b1, 1'b1, old_value);
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    read_event_low(EVENT_ABORTS, aborts_before);
    mark = core_edge;
    foreach (lines[i]) begin
      bit fresh;
      lines[i] = fresh_line();
      do begin
        fresh = u_directory.pick_slot(stream, 1'b0, slots[i]);
        for (int j = 0; j < i; j++) begin
          fresh &= slots[j] != slots[i];
        end
      end while (!fresh);
      memory.plan_hot(slots[i], lines[i]);
      u_directory.force_grant(slots[i], 1'b1);
      wait_epoch_room(40);
      preload(lines[i], setting_threshold);
      waited = 0;
      while (!(memory.held.exists(slots[i]) && memory.held[slots[i]].victim_read) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (!memory.held.exists(slots[i])) begin
        tb_error($sformatf("retry queue: line %h never moved to occupied slot %h", lines[i], slots[i]));
        return;
      end
    end
    core_cycles(100);
    reg_write(REG_THRESHOLD, 8'd255);
    set_ctrl(1'b1, 1'b0, old_value);
    read_event_low(EVENT_INSERTS, inserts_before);
    foreach (lines[i]) begin
      avoid.push_back(lines[i]);
    end
    pick_probes(14, avoid, probes);

    // probes and stores
    wait_epoch_room(600);
    align_to_ring();
    post_edge = core_edge;
    landing_plan = planned_landing(planned_last_byte());
    request = register_post(1'b1, REG_CTRL, {5'd0, new_value, 2'b11});
    store_plan = landing_plan + target - park_delay;
    for (longint at = landing_plan - 8; at <= landing_plan + 7; at++) begin
      if (at >= store_plan && at < store_plan + 3) begin
        store_ids[at - store_plan] = directed_ids(1);
        u_host.push(lines[at - store_plan], 1'b1, at, store_ids[at - store_plan]);
      end else if (probe_ids.size() < probes.size()) begin
        probe_ids.push_back(directed_ids(1));
        u_host.push(probes[probe_ids.size() - 1], 1'b0, at, probe_ids[$]);
      end
    end
    wait_last_byte(request, landing_fixed);
    if (landing_fixed != landing_plan) begin
      tb_note($sformatf("retry queue: landing planned at edge %0d, its last ring byte gives %0d", landing_plan,
                        landing_fixed));
    end
    while (register_done <= request) @(register_done);
    wait_host_idle();
    core_cycles(60);
    read_event_low(EVENT_INSERTS, inserts_after);
    foreach (lines[i]) begin
      if (frees_of(lines[i], mark, frees[i]) != 1) begin
        tb_error($sformatf("retry queue: the aborted move of %h was not released once", lines[i]));
        return;
      end
    end
    park_delay = int'(frees[0] - u_host.accepted_edge[store_ids[0]]);

    // landing edge from the probes sent
    foreach (probe_ids[k]) begin
      probe_edges.push_back(u_host.accepted_edge[probe_ids[k]]);
    end
    while (probes.size() > probe_ids.size()) begin
      void'(probes.pop_back());
    end
    count_probes(probes, counted);
    if (memory.sketch.epoch_of(probe_edges[0]) != memory.sketch.epoch_of(core_edge)) begin
      tb_error("retry queue: the probe lines crossed an epoch boundary, so their counts are lost");
    end else begin
      check_count_landing(probe_edges, counted, request, 1'b1, "retry queue");
    end
    if (register_landing.exists(request)) begin
      earliest = register_landing[request];
      offset = int'(frees[0] - earliest);
    end
    wait_moves_idle(6000);
    read_event_low(EVENT_ABORTS, aborts_after);

    // each line against its own free
    put_back_count = 0;
    foreach (lines[i]) begin
      int retry_read;
      retry_read = memory.retry_off_at_free(frees[i]);
      put_back[i] = memory.flash_read_since(lines[i], frees[i]);
      put_back_count += int'(put_back[i]);
      if (retry_read < 0) begin
        tb_error($sformatf("retry queue: retry disable at the free at edge %0d is not known", frees[i]));
      end else if (put_back[i] != (retry_read == 0)) begin
        tb_error($sformatf("retry queue: CTRL write of retry disable %0d landed at %0d, line %h freed at edge %0d was %s",
                           new_value, earliest, lines[i], frees[i], put_back[i] ? "put back" : "left out"));
      end
    end
    if (8'(inserts_after - inserts_before) != 8'(put_back_count) || 8'(aborts_after - aborts_before) != 8'd3) begin
      tb_error($sformatf("retry queue: EVENT[1] rose by %0d and EVENT[4] by %0d, %0d lines put back and 3 aborts",
                         8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before), put_back_count));
    end
    tb_note($sformatf("retry queue: retry disable %0d to %0d posted at %0d, landing planned at %0d and seen at %0d, stores from %0d, frees at %0d %0d %0d (w + %0d), %0d put back",
                      old_value, new_value, post_edge, landing_plan, earliest, u_host.accepted_edge[store_ids[0]],
                      frees[0], frees[1], frees[2], offset, put_back_count));

    // lines left out stay out once the bit is cleared
    read_event_low(EVENT_INSERTS, inserts_after);
    set_ctrl(1'b1, 1'b1, 1'b0);
    core_cycles(300);
    read_event_low(EVENT_INSERTS, inserts_later);
    foreach (lines[i]) begin
      if (!put_back[i] && memory.flash_read_since(lines[i], frees[i])) begin
        tb_error($sformatf("retry queue: line %h, left out at edge %0d, was moved after the bit was cleared",
                           lines[i], frees[i]));
      end
    end
    if (inserts_later != inserts_after) begin
      tb_error($sformatf("retry queue: %0d lines inserted after the bit was cleared, with no access", 8'(inserts_later - inserts_after)));
    end
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_write32(REG_PAGE_TIMER, 32'd16);
    wait_moves_idle(6000);
  endtask

  // first free at w + 1: lines on both sides of the open free
  // first free at w: two lines in the queue under the old value
  task automatic run_retry_queue();
    int offset;
    int seen [2][int];
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    release_delay = 3;
    park_delay = 6;
    edge_trial(1'b0, 1'b1, 1, 48, offset);
    for (int direction = 0; direction < 2; direction++) begin
      for (int target = 1; target >= 0; target--) begin
        int attempts;
        attempts = 0;
        while (attempts < 6 && !seen[direction].exists(target)) begin
          ring_wait = attempts % 2;
          queue_trial(direction == 1, direction == 0, target, offset);
          seen[direction][offset] = 1;
          attempts++;
        end
        aim_note("retry queue", direction, target, attempts, seen[direction].exists(target));
        if (!seen[direction].exists(target)) begin
          tb_error($sformatf("retry queue, bit %s: no first free at w + %0d", direction == 0 ? "set" : "cleared",
                             target));
        end
      end
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run: retry disable toggled in traffic
  // ==========================================================================

  // Host traffic stays on DRAM-resident lines, so the only candidates are
  // the fresh hot lines, each moved to an empty slot. A store while the hot
  // fetch is out aborts the move, and the release names H through the DRAM
  // write of S.
  task automatic run_retry_toggle();
    bit        directed [bit [39:0]];
    bit        retry_bit;
    bit [7:0]  expected_ctrl;
    bit [31:0] inserts;
    bit [31:0] aborts;
    longint    mark;
    longint    reads_seen;
    longint    next_line;
    longint    next_toggle;
    int        pending_read;
    int        toggles;
    int        stores_placed;
    int        outcomes [3];
    int        snapshots [$];
    int        snapshots_placed;
    int        snapshots_exact;
    bit [31:0] inserts_base;
    bit [31:0] aborts_base;
    longint    flash_reads_base;
    longint    releases_base;

    read_event(EVENT_INSERTS, inserts_base);
    read_event(EVENT_ABORTS, aborts_base);
    flash_reads_base = memory.flash_reads;
    releases_base = memory.releases;
    snapshots_placed = 0;
    snapshots_exact = 0;
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 40);

    // Earlier runs demoted some resident lines to flash. Traffic on those
    // would make candidates whose stores can abort them ahead of their fetch,
    // so the background stays on lines still held in DRAM.
    u_host.resident_lines.delete();
    foreach (resident_lines[k]) begin
      if (memory.location_of(resident_lines[k]).kind == LOC_SLOT && !memory.hot_possible.exists(resident_lines[k])) begin
        u_host.resident_lines.push_back(resident_lines[k]);
      end
    end
    if (u_host.resident_lines.size() < 16) begin
      tb_error($sformatf("retry toggle: %0d resident lines left in DRAM for the background traffic, 16 needed",
                         u_host.resident_lines.size()));
    end
    tb_note($sformatf("retry toggle: background traffic on %0d of %0d resident lines, the rest were demoted",
                      u_host.resident_lines.size(), resident_lines.size()));
    traffic(0, 100, 10);
    mark = core_edge;
    retry_bit = 0;
    reads_seen = u_flash.read_count;
    next_line = core_edge + 40;
    next_toggle = core_edge + 300;
    pending_read = -1;
    toggles = 0;
    stores_placed = 0;
    for (int cycle = 0; cycle < 16000; cycle++) begin
      core_cycles(1);
      if (core_edge >= next_line) begin
        bit [39:0] line;
        int        ids;
        line = fresh_line();
        directed[line] = 1;
        ids = directed_ids(setting_threshold + 2);
        for (int i = 0; i < setting_threshold + 2; i++) begin
          u_host.push(line, 1'b0, 0, ids + i);
        end
        next_line = core_edge + 80 + stream.range(160);
      end
      if (u_flash.read_count != reads_seen) begin
        reads_seen = u_flash.read_count;
        if (directed.exists(u_flash.last_read_line) && stream.range(99) < 70) begin
          u_host.push(u_flash.last_read_line, 1'b1, core_edge + 1 + stream.range(4), directed_ids(1));
          stores_placed++;
        end
      end
      if (core_edge >= next_toggle && register_done == register_posted) begin
        retry_bit = !retry_bit;
        expected_ctrl = {5'd0, retry_bit, 2'b11};
        // EVENT[0] snapshots either side of the write check the landing
        // relation at this point of the ring phase
        snapshots.push_back(register_post(1'b0, REG_EVENT + 16'(4 * EVENT_ACCESSES), 8'h00));
        void'(register_post(1'b1, REG_CTRL, expected_ctrl));
        snapshots.push_back(register_post(1'b0, REG_EVENT + 16'(4 * EVENT_ACCESSES), 8'h00));
        pending_read = register_post(1'b0, REG_CTRL, 8'h00);
        next_toggle = core_edge + 150 + stream.range(500);
        toggles++;
      end
      if (pending_read >= 0 && register_done > pending_read) begin
        if (register_result[pending_read] !== expected_ctrl) begin
          tb_error($sformatf("CTRL reads %h in traffic, %h written", register_result[pending_read], expected_ctrl));
        end
        pending_read = -1;
      end
      while (snapshots.size() > 0 && register_done > snapshots[0]) begin
        longint seen;
        seen = snapshot_landing(snapshots[0]);
        snapshots_placed++;
        if (seen >= 0) begin
          snapshots_exact++;
          check_landing(snapshots[0], seen, "EVENT[0] snapshot beside a CTRL write");
        end
        void'(snapshots.pop_front());
      end
    end
    u_host.random_enable = 0;
    u_host.resident_lines = resident_lines;
    while (register_done != register_posted) @(register_done);
    tb_note($sformatf("retry toggle: %0d of %0d EVENT[0] snapshots beside the writes fell between accesses taken edge by edge, and landed where their last ring byte puts them",
                      snapshots_exact, snapshots_placed));
    if (snapshots_exact < snapshots_placed / 2) begin
      tb_error($sformatf("retry toggle: only %0d of %0d EVENT[0] snapshots could be placed on an edge", snapshots_exact,
                         snapshots_placed));
    end
    wait_host_idle();
    wait_moves_idle(20000);
    core_cycles(400);
    wait_moves_idle(20000);

    // each free against its value
    outcomes = '{0, 0, 0};
    foreach (memory.frees[k]) begin
      int retry_read;
      bit read_again;
      if (memory.frees[k].at_cycle < mark) begin
        continue;
      end
      retry_read = memory.retry_off_at_free(memory.frees[k].at_cycle);
      read_again = memory.flash_read_since(memory.frees[k].line, memory.frees[k].at_cycle);
      outcomes[retry_read < 0 ? 2 : retry_read]++;
      if (retry_read < 0) begin
        tb_error($sformatf("line %h freed at edge %0d, where retry disable is not known", memory.frees[k].line,
                           memory.frees[k].at_cycle));
      end else if (read_again != (retry_read == 0)) begin
        tb_error($sformatf("line %h freed at edge %0d with retry disable %0d was %s", memory.frees[k].line,
                           memory.frees[k].at_cycle, retry_read, read_again ? "moved again" : "left out"));
      end
    end
    tb_note($sformatf("retry toggle: %0d writes, %0d stores behind hot fetches, %0d frees put back, %0d left out, %0d not known",
                      toggles, stores_placed, outcomes[0], outcomes[1], outcomes[2]));
    if (outcomes[0] < 4 || outcomes[1] < 4) begin
      tb_error($sformatf("retry toggle: %0d frees with the bit at 0 and %0d at 1, at least 4 of each planned",
                         outcomes[0], outcomes[1]));
    end

    // one move per insertion, one release per abort
    read_event(EVENT_INSERTS, inserts);
    read_event(EVENT_ABORTS, aborts);
    if (inserts - inserts_base != 32'(memory.flash_reads - flash_reads_base) ||
        aborts - aborts_base != 32'(memory.releases - releases_base)) begin
      tb_error($sformatf("retry toggle: EVENT[1] rose by %0d and EVENT[4] by %0d, the model counts %0d moves and %0d releases",
                         inserts - inserts_base, aborts - aborts_base, memory.flash_reads - flash_reads_base,
                         memory.releases - releases_base));
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run: CTRL read back
  // ==========================================================================

  task automatic run_retry_readback();
    bit [7:0]  upper [4];
    bit [39:0] line;
    bit [7:0]  inserts_before;
    bit [7:0]  inserts_after;
    longint    requests_before;
    longint    mark;

    // bits 7:4 read 0, bits 3:0 as written
    upper = '{8'h00, 8'hF8, 8'hA8, 8'h50};
    for (int low = 0; low < 8; low++) begin
      foreach (upper[u]) begin
        bit [7:0] value;
        value = upper[u] | 8'(low);
        reg_write(REG_CTRL, value);
        expect_register(REG_CTRL, value & CTRL_WRITABLE, $sformatf("CTRL written %h", value));
        if (memory.ctrl_value() != (value & CTRL_WRITABLE)) begin
          tb_error($sformatf("model holds CTRL %h after a write of %h", memory.ctrl_value(), value));
        end
      end
    end

    // a ring reset leaves the bit as written
    reg_write(REG_CTRL, 8'h05);
    pulse_ring_reset(RING_RESET_MIN_CYCLES * RING_PERIOD_NS);
    expect_register(REG_CTRL, 8'h05, "CTRL after a ring reset");

    // count and migrate unchanged by the bit
    u_directory.empty_percent = 100;
    set_ctrl(1'b0, 1'b1, 1'b1);
    read_event_low(EVENT_INSERTS, inserts_before);
    requests_before = u_directory.request_count;
    mark = core_edge;
    line = fresh_line();
    preload(line, setting_threshold);
    core_cycles(200);
    read_event_low(EVENT_INSERTS, inserts_after);
    if (8'(inserts_after - inserts_before) != 8'd1 || u_directory.request_count != requests_before) begin
      tb_error($sformatf("CTRL 06: hot line %h gave %0d insertions and %0d requests, 1 and 0 expected", line,
                         8'(inserts_after - inserts_before), u_directory.request_count - requests_before));
    end
    set_ctrl(1'b1, 1'b1, 1'b1);
    wait_moves_idle(6000);
    if (!was_promoted(line, mark)) begin
      tb_error($sformatf("CTRL 07: line %h held in the filter never moved", line));
    end
    set_ctrl(1'b1, 1'b1);
    expect_register(REG_CTRL, 8'h03, "CTRL after retries were turned on again");
  endtask

  // ==========================================================================
  // Run: retry disable across a core reset
  // ==========================================================================

  // abort at the grant, then free
  task automatic abort_and_free(bit [39:0] line, output longint free_edge);
    bit [23:0] slot;
    longint    mark;
    mark = core_edge;
    held_move(line, 1'b0, slot);
    u_host.push(line, 1'b1, 0, directed_ids(1));
    wait_host_idle();
    release_grants(core_edge + 4);
    wait_moves_idle(6000);
    core_cycles(200);
    wait_moves_idle(6000);
    if (frees_of(line, mark, free_edge) == 0) begin
      tb_error($sformatf("aborted move of %h released nothing", line));
    end
  endtask

  task automatic expect_move_events(int inserts, int aborts, string label);
    bit [31:0] inserts_read;
    bit [31:0] aborts_read;
    read_event(EVENT_INSERTS, inserts_read);
    read_event(EVENT_ABORTS, aborts_read);
    if (inserts_read != 32'(inserts) || aborts_read != 32'(aborts)) begin
      tb_error($sformatf("%s: EVENT[1] %0d and EVENT[4] %0d, %0d and %0d expected", label, inserts_read,
                         aborts_read, inserts, aborts));
    end
  endtask

  task automatic run_retry_reset();
    bit [39:0] lines [5];
    longint    free_edge;
    longint    reset_edge;
    bit [31:0] base_inserts;
    bit [31:0] base_aborts;
    u_directory.empty_percent = 100;
    media_pressure(100, 20, 30);
    foreach (lines[i]) begin
      lines[i] = fresh_line();
    end

    // left out before the reset
    set_ctrl(1'b1, 1'b1, 1'b1);
    read_event(EVENT_INSERTS, base_inserts);
    read_event(EVENT_ABORTS, base_aborts);
    abort_and_free(lines[0], free_edge);
    if (memory.flash_read_since(lines[0], free_edge)) begin
      tb_error($sformatf("line %h freed with retries disabled was moved again", lines[0]));
    end
    expect_move_events(int'(base_inserts) + 1, int'(base_aborts) + 1, "retries disabled before the reset");

    // aborted entry and filter line at the reset
    begin
      bit [23:0] slot;
      held_move(lines[1], 1'b0, slot);
      u_host.push(lines[1], 1'b1, 0, directed_ids(1));
      wait_host_idle();
      set_ctrl(1'b0, 1'b1, 1'b1);
      preload(lines[2], setting_threshold);
      core_cycles(20);
    end
    pulse_core_reset(core_reset_min_cycles);
    reset_edge = core_edge;
    u_directory.hold_grants = 0;
    wait_dram_side_ready();
    expect_register(REG_CTRL, 8'h00, "CTRL after a core reset");
    expect_move_events(0, 0, "after the core reset");

    // cleared queue, filter and table
    reconfigure();
    core_cycles(500);
    wait_moves_idle(6000);
    for (int i = 1; i <= 2; i++) begin
      if (memory.flash_read_since(lines[i], reset_edge)) begin
        tb_error($sformatf("line %h, %s at the core reset, was moved after it", lines[i],
                           i == 1 ? "in an aborted entry" : "in the filter"));
      end
    end
    expect_move_events(0, 0, "no access after the core reset");

    // retries after the reset, then none
    abort_and_free(lines[3], free_edge);
    if (!memory.flash_read_since(lines[3], free_edge) || memory.location_of(lines[3]).kind != LOC_SLOT) begin
      tb_error($sformatf("line %h aborted after the core reset was not put back and moved", lines[3]));
    end
    expect_move_events(2, 1, "abort after the core reset");
    set_ctrl(1'b1, 1'b1, 1'b1);
    abort_and_free(lines[4], free_edge);
    if (memory.flash_read_since(lines[4], free_edge)) begin
      tb_error($sformatf("line %h freed with retries disabled after the reset was moved again", lines[4]));
    end
    expect_move_events(3, 2, "retries disabled after the core reset");
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Accesses in the freed-entry hold
  // ==========================================================================

  // H is aborted while its grant is held, so its entry waits in DRAIN until
  // the grant comes and is released at once. H is then accessed in every
  // cycle from three edges before the free into the hold. In DRAIN the flag
  // is set; in the hold it is not, a store aborts nothing and no access
  // makes H a candidate. With retries off the accesses cover all 8 cycles
  // of the hold, and one load after it brings H back. With retries on H is
  // offered again from the retry place 7 edges after the free, which ends
  // the window one edge early. Either way H moves again, and the model
  // checks that its data carries the stores.
  task automatic hold_case(bit store, bit retry_off, output bit judged);
    string     name;
    bit [39:0] hot;
    bit [23:0] slot;
    bit [7:0]  inserts_before;
    bit [7:0]  aborts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_after;
    longint    requests_before;
    longint    mark;
    longint    release_plan;
    longint    free_edge;
    int        ids;
    int        count;

    judged = 0;
    count = retry_off ? HOLD_CYCLES + 3 : HOLD_CYCLES + 2;
    name = $sformatf("%s to H in the freed-entry hold, retries %s", store ? "stores" : "loads",
                     retry_off ? "off" : "on");
    wait_moves_idle(6000);
    set_ctrl(1'b1, 1'b1, retry_off);
    read_move_events(inserts_before, aborts_before);
    requests_before = u_directory.request_count;
    mark = core_edge;
    hot = fresh_line();
    held_move(hot, 1'b0, slot);
    u_host.push(hot, 1'b1, 0, directed_ids(1));
    wait_host_idle();

    release_plan = core_edge + 20;
    ids = directed_ids(count);
    for (int i = 0; i < count; i++) begin
      u_host.push(hot, store, release_plan + release_delay - 3 + i, ids + i);
    end
    release_grants(release_plan);
    wait_host_idle();
    wait_moves_idle(6000);
    core_cycles(200);
    wait_moves_idle(6000);
    if (frees_of(hot, mark, free_edge) != 1) begin
      tb_error($sformatf("%s: the aborted move of %h was not released once", name, hot));
      return;
    end
    release_delay = int'(free_edge - release_plan);
    if (u_host.accepted_edge[ids] != free_edge - 3 || u_host.accepted_edge[ids + count - 1] != free_edge + count - 4) begin
      tb_note($sformatf("%s: accesses from edge %0d to %0d, free at %0d, aimed again", name,
                        u_host.accepted_edge[ids], u_host.accepted_edge[ids + count - 1], free_edge));
      // H is left in the flash tier and comes back with its next hot access
      if (retry_off) begin
        preload(hot, 1);
        wait_moves_idle(6000);
      end
      return;
    end
    judged = 1;

    // hit flags
    for (int i = 0; i < count; i++) begin
      longint at;
      bit     found;
      bit     hit;
      at = u_host.accepted_edge[ids + i];
      hit = access_hit(hot, at, found);
      if (!found) begin
        tb_error($sformatf("%s: no response recorded for the access to %h at edge %0d", name, hot, at));
      end else if (hit != (at < free_edge)) begin
        tb_error($sformatf("%s: access to %h at edge %0d, %0d edges %s the free, %s", name, hot, at,
                           at < free_edge ? free_edge - at : at - free_edge, at < free_edge ? "before" : "after",
                           hit ? "set the hit flag" : "did not set the hit flag"));
      end
    end

    // one abort, and H back only through the retry place or a later access
    read_move_events(inserts_after, aborts_after);
    if (retry_off) begin
      if (8'(inserts_after - inserts_before) != 8'd1 || memory.flash_read_since(hot, free_edge) ||
          u_directory.request_count - requests_before != 1) begin
        tb_error($sformatf("%s: line %h became a candidate in the hold: EVENT[1] rose by %0d, %0d requests, %s", name,
                           hot, 8'(inserts_after - inserts_before), u_directory.request_count - requests_before,
                           memory.flash_read_since(hot, free_edge) ? "moved again" : "not moved again"));
      end
      preload(hot, 1);
      wait_moves_idle(6000);
      core_cycles(100);
      wait_moves_idle(6000);
      read_move_events(inserts_after, aborts_after);
    end
    if (8'(aborts_after - aborts_before) != 8'd1) begin
      tb_error($sformatf("%s: EVENT[4] rose by %0d, one abort expected", name, 8'(aborts_after - aborts_before)));
    end
    if (8'(inserts_after - inserts_before) != 8'd2 || !was_promoted(hot, free_edge)) begin
      tb_error($sformatf("%s: line %h brought back once, but EVENT[1] rose by %0d and it was %s", name, hot,
                         8'(inserts_after - inserts_before), was_promoted(hot, free_edge) ? "promoted" : "not promoted"));
    end
    tb_note($sformatf("%s: free at edge %0d, %0d accesses from edge %0d", name, free_edge, count, free_edge - 3));
  endtask

  task automatic hold_cases();
    for (int kind = 0; kind < 4; kind++) begin
      bit judged;
      int attempts;
      judged = 0;
      attempts = 0;
      while (attempts < 3 && !judged) begin
        hold_case(kind < 2, kind % 2 == 0, judged);
        attempts++;
      end
      aim_result($sformatf("freed-entry hold, %s, retries %s", kind < 2 ? "stores" : "loads", kind % 2 == 0 ? "off" : "on"),
                 attempts, judged);
      if (!judged) begin
        tb_error($sformatf("accesses never covered the freed-entry hold (case %0d)", kind));
      end
    end
    set_ctrl(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Retry place
  // ==========================================================================

  // a move over an occupied slot that waits for its page
  task automatic park_move(bit [39:0] line, bit [23:0] avoid [$], output bit [23:0] slot, output bit parked);
    bit fresh;
    int waited;
    do begin
      fresh = u_directory.pick_slot(stream, 1'b0, slot);
      foreach (avoid[j]) begin
        fresh &= avoid[j] != slot;
      end
    end while (!fresh);
    memory.plan_hot(slot, line);
    u_directory.force_grant(slot, 1'b1);
    wait_epoch_room(40);
    preload(line, setting_threshold);
    waited = 0;
    while (!(memory.held.exists(slot) && memory.held[slot].victim_read) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    parked = memory.held.exists(slot);
    if (!parked) begin
      tb_error($sformatf("retry place: line %h never moved to occupied slot %h (%0d slots held, %0d requests, request %b, program %b)",
                         line, slot, memory.held.size(), u_directory.request_count, dir_req_valid, flash_prog_valid));
    end
  endtask

  // Three parked moves are aborted by stores in consecutive cycles and freed
  // in consecutive cycles with retries on. Every line must pass through the
  // one retry place and move again.
  task automatic consecutive_frees_case();
    bit [39:0] lines [3];
    bit [23:0] slots [$];
    longint    frees [3];
    bit [7:0]  inserts_before;
    bit [7:0]  aborts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_after;
    longint    mark;
    longint    store_edge;
    int        ids;

    wait_moves_idle(6000);
    reg_write32(REG_PAGE_TIMER, 32'd0);
    set_ctrl(1'b1, 1'b1);
    mark = core_edge;
    foreach (lines[i]) begin
      bit [23:0] slot;
      bit        parked;
      lines[i] = fresh_line();
      park_move(lines[i], slots, slot, parked);
      if (!parked) begin
        return;
      end
      slots.push_back(slot);
    end
    core_cycles(100);
    read_move_events(inserts_before, aborts_before);

    store_edge = core_edge + 10;
    ids = directed_ids(3);
    foreach (lines[i]) begin
      u_host.push(lines[i], 1'b1, store_edge + i, ids + i);
    end
    wait_host_idle();
    wait_moves_idle(8000);
    core_cycles(300);
    wait_moves_idle(8000);
    read_move_events(inserts_after, aborts_after);
    foreach (lines[i]) begin
      int     released;
      longint first_free;
      released = frees_of(lines[i], mark, first_free);
      frees[i] = first_free;
      if (released != 1) begin
        tb_error($sformatf("retry place: the aborted move of %h was not released once", lines[i]));
      end else if (!was_promoted(lines[i], frees[i])) begin
        tb_error($sformatf("retry place: line %h freed at edge %0d with retries on was not moved again", lines[i],
                           frees[i]));
      end
    end
    if (frees[1] != frees[0] + 1 || frees[2] != frees[1] + 1) begin
      tb_error($sformatf("retry place: stores in consecutive cycles freed their moves at edges %0d %0d %0d", frees[0],
                         frees[1], frees[2]));
    end
    if (8'(inserts_after - inserts_before) != 8'd3 || 8'(aborts_after - aborts_before) != 8'd3) begin
      tb_error($sformatf("retry place: EVENT[1] rose by %0d and EVENT[4] by %0d after three frees with retries on, 3 and 3 expected",
                         8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before)));
    end
    tb_note($sformatf("retry place: frees at edges %0d %0d %0d", frees[0], frees[1], frees[2]));
    reg_write32(REG_PAGE_TIMER, 32'd16);
    wait_moves_idle(6000);
  endtask

  // A promote of G presented one edge before or after the release of an
  // aborted H, whose line goes to the retry place. G is held at the last
  // beat of its DRAM write, H waits for its page. H must be put back once
  // and move again, and G stay promoted.
  //
  // The promote follows the DRAM edge that takes the last beat by a fixed
  // number of DRAM edges and then core edges, so its edge depends on the
  // clk_dram phase. Each trial plans it from the DRAM edge that will take
  // the beat and the relation that the earlier trials fit.
  int      promote_delay;
  realtime promote_take [$];
  longint  promote_seen [$];
  int      promote_dram_edges;
  int      promote_core_edges;
  bit      promote_known;
  realtime dram_rise [2];

  initial begin
    dram_rise = '{0.0, 0.0};
    promote_known = 0;
  end

  always @(posedge clk_dram) begin
    dram_rise[1] = dram_rise[0];
    dram_rise[0] = $realtime;
  end

  // the fewest DRAM edges after the take with one core-edge offset for
  // every trial, dropping the oldest trials until one fits
  function automatic void fit_promote();
    realtime period;
    period = dram_rise[0] - dram_rise[1];
    promote_known = 0;
    while (!promote_known && promote_take.size() > 0) begin
      fit_promote_trials(period);
      if (!promote_known) begin
        void'(promote_take.pop_front());
        void'(promote_seen.pop_front());
      end
    end
  endfunction

  function automatic void fit_promote_trials(realtime period);
    for (int m = 0; m < 4 && !promote_known; m++) begin
      bit     fits;
      longint offset;
      fits = 1;
      foreach (promote_take[t]) begin
        longint seen;
        seen = promote_seen[t] - core_edges_before(promote_take[t] + real'(m) * period);
        if (t == 0) begin
          offset = seen;
        end else if (seen != offset) begin
          fits = 0;
        end
      end
      if (fits && promote_take.size() > 0) begin
        promote_dram_edges = m;
        promote_core_edges = int'(offset);
        promote_known = 1;
      end
    end
  endfunction

  // The hold is lifted a quarter period after the falling core edge that
  // follows edge release_edge. The DRAM bench raises ready at the next falling
  // DRAM edge, and the beat is taken at the rising edge after it.
  function automatic realtime planned_take(longint release_edge);
    realtime core_period;
    realtime dram_period;
    realtime lifted;
    realtime fall;
    core_period = core_rise[0] - core_rise[1];
    dram_period = dram_rise[0] - dram_rise[1];
    lifted = core_rise[0] + real'(release_edge - core_edge) * core_period + 0.75 * core_period;
    fall = dram_rise[0] + dram_period / 2.0;
    while (fall <= lifted) begin
      fall += dram_period;
    end
    return fall + dram_period / 2.0;
  endfunction

  task automatic promote_by_retry_case(int aim, output int apart);
    bit [39:0] hot;
    bit [39:0] other;
    bit [23:0] hot_slot;
    bit [23:0] other_slot;
    bit [23:0] avoid [$];
    bit [7:0]  inserts_before;
    bit [7:0]  aborts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_after;
    bit        parked;
    longint    mark;
    longint    beat_release;
    longint    store_edge;
    longint    free_edge;
    longint    promote_at;
    longint    promote_plan;
    realtime   take_plan;
    int        waited;

    apart = 1000;
    wait_moves_idle(6000);
    reg_write32(REG_PAGE_TIMER, 32'd0);
    set_ctrl(1'b1, 1'b1);
    mark = core_edge;
    hot = fresh_line();
    park_move(hot, avoid, hot_slot, parked);
    if (!parked) begin
      return;
    end
    avoid.push_back(hot_slot);

    // G up to the last beat of its DRAM write
    other = fresh_line();
    void'(u_directory.pick_slot(stream, 1'b1, other_slot));
    memory.plan_hot(other_slot, other);
    u_directory.force_grant(other_slot, 1'b0);
    u_dram.hold_last_wdata = 1;
    wait_epoch_room(40);
    preload(other, setting_threshold);
    waited = 0;
    while (!(u_dram.write_beat == 3 && u_dram.writes.size() > 0) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      tb_error($sformatf("retry place: line %h never reached the last beat of its DRAM write", other));
      u_dram.hold_last_wdata = 0;
      return;
    end
    core_cycles(20);
    read_move_events(inserts_before, aborts_before);

    // beat released and store placed so that promote and free are aim apart
    beat_release = core_edge + 20;
    take_plan = planned_take(beat_release);
    if (promote_known) begin
      promote_plan = core_edges_before(take_plan + real'(promote_dram_edges) * (dram_rise[0] - dram_rise[1])) +
                     promote_core_edges;
    end else begin
      promote_plan = beat_release + promote_delay;
    end
    store_edge = promote_plan - park_delay - aim;
    u_host.push(hot, 1'b1, store_edge, directed_ids(1));
    while (core_edge < beat_release) begin
      core_cycles(1);
    end
    u_dram.hold_last_wdata = 0;
    wait_host_idle();
    wait_moves_idle(8000);
    core_cycles(300);
    wait_moves_idle(8000);
    read_move_events(inserts_after, aborts_after);
    if (frees_of(hot, mark, free_edge) != 1 || !memory.promote_edge.exists(other)) begin
      tb_error($sformatf("retry place: line %h not released once, or line %h not promoted", hot, other));
      return;
    end
    promote_at = memory.promote_edge[other];
    promote_delay = int'(promote_at - beat_release);
    park_delay = int'(free_edge - store_edge);
    apart = int'(promote_at - free_edge);
    if (!u_dram.write_done_time.exists(other_slot) || u_dram.write_done_time[other_slot] > take_plan + 0.001 ||
        u_dram.write_done_time[other_slot] < take_plan - 0.001) begin
      tb_note($sformatf("retry place: last beat of %h planned at %0t, taken at %0t", other, take_plan,
                        u_dram.write_done_time.exists(other_slot) ? u_dram.write_done_time[other_slot] : 0.0));
    end
    if (u_dram.write_done_time.exists(other_slot)) begin
      promote_take.push_back(u_dram.write_done_time[other_slot]);
      promote_seen.push_back(promote_at);
      fit_promote();
    end
    if (!was_promoted(hot, free_edge) || memory.location_of(other).kind != LOC_SLOT ||
        memory.location_of(other).slot != other_slot) begin
      tb_error($sformatf("retry place: release of %h at edge %0d, promote of %h at %0d: %h %s, %h at %s", hot,
                         free_edge, other, promote_at, hot, was_promoted(hot, free_edge) ? "moved again" : "not moved again",
                         other, memory.location_text(memory.location_of(other))));
    end
    if (8'(inserts_after - inserts_before) != 8'd1 || 8'(aborts_after - aborts_before) != 8'd1) begin
      tb_error($sformatf("retry place: promote %0d edges from a release, EVENT[1] rose by %0d and EVENT[4] by %0d, 1 and 1 expected",
                         apart, 8'(inserts_after - inserts_before), 8'(aborts_after - aborts_before)));
    end
    tb_note($sformatf("retry place: promote of %h planned at edge %0d and seen at %0d, release of %h at %0d", other,
                      promote_plan, promote_at, hot, free_edge));
    reg_write32(REG_PAGE_TIMER, 32'd16);
    wait_moves_idle(6000);
  endtask

  task automatic retry_place_cases();
    int seen [int];
    int apart;
    int attempts;
    consecutive_frees_case();
    promote_delay = 6;
    park_delay = 6;
    attempts = 0;
    for (int attempt = 0; attempt < 8 && !(seen.exists(-1) && seen.exists(1)); attempt++) begin
      int aim;
      aim = (attempt % 2 == 0) ? 1 : -1;
      promote_by_retry_case(aim, apart);
      if (apart < 100) begin
        seen[apart] = 1;
      end
      attempts++;
    end
    aim_result("promote one edge before and after a release", attempts, seen.exists(-1) && seen.exists(1));
    if (!seen.exists(-1) || !seen.exists(1)) begin
      tb_error("retry place: no promote presented one edge before and one edge after a release");
    end
  endtask

  // ==========================================================================
  // Abort by a DRAM-side reset
  // ==========================================================================

  // H moves to an empty slot and its DRAM write command is held, so the
  // DRAM reset finds the hot fetch open and aborts the move. The free then
  // follows CTRL.retry_disable as for a store.
  task automatic dram_abort_case(bit retry_off);
    string     name;
    bit [39:0] hot;
    bit [23:0] slot;
    bit [7:0]  inserts_before;
    bit [7:0]  aborts_before;
    bit [7:0]  inserts_after;
    bit [7:0]  aborts_after;
    longint    mark;
    longint    reads_before;
    longint    free_edge;
    int        waited;
    name = $sformatf("abort by a DRAM reset, retries %s", retry_off ? "off" : "on");
    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(20000);
    u_directory.empty_percent = 100;
    set_ctrl(1'b1, 1'b1, retry_off);
    read_move_events(inserts_before, aborts_before);
    mark = core_edge;
    hot = fresh_line();
    void'(u_directory.pick_slot(stream, 1'b1, slot));
    memory.plan_hot(slot, hot);
    u_directory.force_grant(slot, 1'b0);
    u_dram.hold_commands = 1;
    reads_before = u_flash.read_count;
    preload(hot, setting_threshold);
    waited = 0;
    while (!(u_flash.read_count != reads_before && u_flash.last_read_line == hot) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(60);
    pulse_dram_reset(DRAM_RESET_MIN_CYCLES);
    u_dram.hold_commands = 0;
    wait_dram_side_ready();
    wait_moves_idle(8000);
    core_cycles(300);
    wait_moves_idle(8000);
    read_move_events(inserts_after, aborts_after);
    if (frees_of(hot, mark, free_edge) != 1) begin
      tb_error($sformatf("%s: the move of %h was not released once", name, hot));
      return;
    end
    if (memory.retry_off_at_free(free_edge) != int'(retry_off)) begin
      tb_error($sformatf("%s: the model reads retry disable %0d at the free at edge %0d, %0d was written", name,
                         memory.retry_off_at_free(free_edge), free_edge, retry_off));
    end
    if (8'(aborts_after - aborts_before) != 8'd1 || 8'(inserts_after - inserts_before) != 8'(retry_off ? 1 : 2) ||
        memory.flash_read_since(hot, free_edge) == retry_off || was_promoted(hot, free_edge) == retry_off) begin
      tb_error($sformatf("%s: EVENT[4] rose by %0d and EVENT[1] by %0d, line %h %s", name,
                         8'(aborts_after - aborts_before), 8'(inserts_after - inserts_before), hot,
                         was_promoted(hot, free_edge) ? "moved again" : "left out"));
    end
    tb_note($sformatf("%s: line %h freed at edge %0d, %s", name, hot, free_edge,
                      was_promoted(hot, free_edge) ? "moved again" : "left out"));
    set_ctrl(1'b1, 1'b1);
    u_directory.empty_percent = 25;
  endtask

  // ==========================================================================
  // Last write beat at the DRAM controller's reset
  // ==========================================================================

  localparam int LATE_PIN_TRIALS     = 4;
  localparam int LATE_PIN_CANDIDATES = 24;

  // fraction of a core period from the last core edge
  function automatic real core_phase_at(realtime at);
    real spans;
    spans = (at - core_rise[0]) / (core_rise[0] - core_rise[1]);
    return spans - $floor(spans);
  endfunction

  // H moves to an empty slot S, and beats 0 to 2 of its DRAM write are
  // taken. Beat 3 is offered with ready high at edge e0, picked among the
  // next DRAM edges for its core phase. The controller is in reset from e0
  // and drops the beat, and the block's pin falls pin_edges DRAM edges
  // later: one for a pin routed a period late, two when its first sample
  // also resolves high. The write is not complete, so the reset must abort
  // the move and release S empty, with H never mapped to it.
  task automatic late_pin_write_case(real aim, int pin_edges, output bit aborted);
    bit [39:0] hot;
    bit [23:0] slot;
    longint    mark;
    longint    free_edge;
    realtime   first;
    real       distance;
    real       phase;
    int        ahead;
    int        waited;
    int        ready_percent;
    bit        released;

    aborted = 0;
    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(20000);
    mark = core_edge;
    hot = fresh_line();
    if (!u_directory.pick_slot(stream, 1'b1, slot)) begin
      tb_error("late DRAM pin: no empty slot to grant");
      return;
    end
    ready_percent = u_dram.wdata_ready_percent;
    u_dram.wdata_ready_percent = 100;
    memory.plan_hot(slot, hot);
    u_directory.force_grant(slot, 1'b0);
    u_dram.hold_last_wdata = 1;
    wait_epoch_room(40);
    preload(hot, setting_threshold);
    waited = 0;
    while (!(u_dram.writes.size() > 0 && u_dram.writes[0] == slot && u_dram.write_beat == 3) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      tb_error($sformatf("late DRAM pin: the write of line %h to slot %h never reached its last beat", hot, slot));
      u_dram.hold_last_wdata = 0;
      u_dram.wdata_ready_percent = ready_percent;
      return;
    end
    traffic(0, 100, 10);

    // edge e0 nearest the aimed core phase
    @(posedge clk_dram);
    first = $realtime;
    ahead = 1;
    distance = 1.0;
    for (int m = 1; m <= LATE_PIN_CANDIDATES; m++) begin
      real gap;
      gap = core_phase_at(first + real'(m) * DRAM_PERIOD_NS) - aim;
      gap = gap - $floor(gap + 0.5);
      if ((gap < 0.0 ? -gap : gap) < distance) begin
        distance = gap < 0.0 ? -gap : gap;
        ahead = m;
      end
    end
    phase = core_phase_at(first + real'(ahead) * DRAM_PERIOD_NS);

    // The hold is lifted after the edge before e0, so ready rises at the
    // falling edge before e0. Both resets fall after that falling edge.
    repeat (ahead - 1) @(posedge clk_dram);
    #(DRAM_PERIOD_NS * 0.1);
    u_dram.hold_last_wdata = 0;
    @(negedge clk_dram);
    #(DRAM_PERIOD_NS * 0.3);
    if ($test$plusargs("trace")) begin
      $display("[%0t] DRAM controller reset, block pin one edge later", $time);
    end
    if (dram_wdata_valid !== 1'b1 || dram_wdata_ready !== 1'b1) begin
      tb_error($sformatf("late DRAM pin: last beat to slot %h not offered with ready high before e0 (valid %b ready %b)",
                         slot, dram_wdata_valid, dram_wdata_ready));
    end
    dram_controller_reset = 1'b1;
    #(DRAM_PERIOD_NS * real'(pin_edges));
    rst_dram_n = 1'b0;
    dram_controller_reset = 1'b0;
    if (!memory.held.exists(slot) || !memory.held[slot].write_dropped) begin
      tb_error($sformatf("late DRAM pin: the DRAM controller did not drop the write to slot %h at its reset", slot));
    end
    #(DRAM_PERIOD_NS * DRAM_RESET_MIN_CYCLES);
    rst_dram_n = 1'b1;
    u_dram.wdata_ready_percent = ready_percent;

    // host traffic runs on until the moves have ended
    wait_dram_side_ready();
    core_cycles(100);
    u_host.random_enable = 0;
    wait_host_idle();
    wait_moves_idle(8000);

    // With retries on, H may move again after its free, so only a promote
    // with no free before it is the move under test.
    released = frees_of(hot, mark, free_edge) > 0;
    if (memory.promote_edge.exists(hot) && memory.promote_edge[hot] >= mark &&
        (!released || memory.promote_edge[hot] < free_edge)) begin
      tb_error($sformatf("late DRAM pin: line %h promoted at edge %0d, its last write beat offered at core phase %.2f as the DRAM controller entered its reset, pin %0d edges later",
                         hot, memory.promote_edge[hot], phase, pin_edges));
      return;
    end
    if (!released) begin
      tb_error($sformatf("late DRAM pin: the move of line %h to slot %h was not aborted by the DRAM reset", hot, slot));
      return;
    end
    foreach (memory.frees[k]) begin
      if (memory.frees[k].line == hot && memory.frees[k].at_cycle == free_edge && memory.frees[k].slot != slot) begin
        tb_error($sformatf("late DRAM pin: line %h freed from slot %h, granted slot %h", hot, memory.frees[k].slot, slot));
      end
    end
    aborted = 1;
    tb_note($sformatf("late DRAM pin: line %h, last beat offered at core phase %.2f, pin %0d edges later, slot %h released empty at edge %0d",
                      hot, phase, pin_edges, slot, free_edge));
  endtask

  // The outcome can depend on the core phase at e0, so the trials aim at
  // phases spread over the core period.
  task automatic late_pin_write_cases();
    bit aborted;
    int count;
    count = 0;
    for (int pin_edges = 1; pin_edges <= 2; pin_edges++) begin
      for (int k = 0; k < LATE_PIN_TRIALS; k++) begin
        late_pin_write_case((real'(k) + 0.5) / real'(LATE_PIN_TRIALS), pin_edges, aborted);
        count += int'(aborted);
      end
    end
    tb_note($sformatf("late DRAM pin: %0d of %0d moves aborted and released empty", count, 2 * LATE_PIN_TRIALS));
  endtask

  // ==========================================================================
  // Move unit idle windows
  // ==========================================================================

  localparam int IDLE_SETTLE_CYCLES = 64;
  localparam int IDLE_WINDOW_CYCLES = 128;

  bit     idle_window;
  longint idle_window_cycles;
  int     core_pin_falls;
  int     dram_pin_falls;
  bit     core_pin_released;
  bit     dram_pin_released;

  initial begin
    idle_window = 0;
    idle_window_cycles = 0;
    core_pin_falls = 0;
    dram_pin_falls = 0;
    core_pin_released = 0;
    dram_pin_released = 0;
  end

  // No slot held, no grant, flash or DRAM transfer open, no page streaming.
  function automatic bit moves_idle();
    return memory.held.size() == 0 && !u_directory.grant_pending && dir_req_valid === 1'b0 &&
           dir_grant_valid === 1'b0 && flash_rd_valid === 1'b0 && u_flash.reads.size() == 0 &&
           !u_flash.program_active && flash_prog_valid === 1'b0 && dram_cmd_valid === 1'b0 &&
           u_dram.reads.size() == 0 && u_dram.writes.size() == 0;
  endfunction

  always @(posedge clk_core) begin
    if (idle_window && rst_core_n === 1'b1) begin
      idle_window_cycles++;
      if (!moves_idle()) begin
        tb_error("move started in an idle window, with CTRL.migrate 0 and no move left");
      end
    end
  end

  // With offers stopped, every page closed by a short PAGE_TIMER and every
  // transfer finished, the move unit has nothing left to do.
  task automatic idle_window_at_end();
    int settled;
    int waited;
    set_ctrl(1'b0, memory.count_enable);
    reg_write32(REG_PAGE_TIMER, 16);
    settled = 0;
    waited = 0;
    while (settled < IDLE_SETTLE_CYCLES) begin
      core_cycles(1);
      waited++;
      settled = moves_idle() ? settled + 1 : 0;
      if (waited > 20000) begin
        tb_error("move unit never idle after the drain with CTRL.migrate 0");
        return;
      end
    end
    idle_window = 1;
    core_cycles(IDLE_WINDOW_CYCLES);
    idle_window = 0;
  endtask

  // resets after the first release
  always @(rst_core_n) begin
    if (rst_core_n === 1'b1) begin
      core_pin_released = 1;
    end else if (core_pin_released) begin
      core_pin_falls++;
      core_pin_released = 0;
    end
  end

  always @(rst_dram_n) begin
    if (rst_dram_n === 1'b1) begin
      dram_pin_released = 1;
    end else if (dram_pin_released) begin
      dram_pin_falls++;
      dram_pin_released = 0;
    end
  end

`ifdef KHME_INTERNAL_PROBES

  // ==========================================================================
  // Power rules at internal pins
  // ==========================================================================

  // The clock gate of the move unit is closed in every idle cycle. The cell
  // pin is read, because the mutant check flattens the wrapper away. Out of
  // reset and with scan_en at 0 it carries the gate's enable input alone.
  always @(posedge clk_core) begin
    if (idle_window && rst_core_n === 1'b1 && move_gate_enable !== 1'b0) begin
      tb_error($sformatf("move unit clock gate enabled while the move unit is idle (ENA %b)", move_gate_enable));
    end
  end

  // Both macros of a direction are read together, once for each beat that
  // moves on. The macro pins are judged, not the wrapper inputs.
  longint outbound_reads;
  longint outbound_beats;
  longint inbound_reads;
  longint inbound_commands;
  longint inbound_taken;
  longint inbound_reads_base;
  longint inbound_taken_base;

  initial begin
    outbound_reads = 0;
    outbound_beats = 0;
    inbound_reads = 0;
    inbound_commands = 0;
    inbound_taken = 0;
    inbound_reads_base = 0;
    inbound_taken_base = 0;
  end

  always @(posedge clk_core) begin
    logic read0;
    logic read1;
    read0 = staging_read[STAGING_OUT0];
    read1 = staging_read[STAGING_OUT1];
    if (core_high_edges >= 3 && rst_core_n === 1'b1) begin
      if (read0 !== read1) begin
        tb_error($sformatf("outbound staging macros read apart: ren_in %b and %b", read0, read1));
      end
      if (read0 === 1'b1 || read1 === 1'b1) begin
        outbound_reads++;
      end
      if (outbound_reads > outbound_beats) begin
        tb_error($sformatf("outbound staging read %0d beats, more than the %0d that DRAM reads brought in",
                           outbound_reads, outbound_beats));
        outbound_reads = outbound_beats;
      end
    end
  end

  always @(posedge clk_dram) begin
    logic read0;
    logic read1;
    read0 = staging_read[STAGING_IN0];
    read1 = staging_read[STAGING_IN1];
    if (rst_dram_n === 1'b1) begin
      if (dram_rdata_valid === 1'b1) begin
        outbound_beats++;
      end
      if (dram_cmd_valid === 1'b1 && dram_cmd_ready === 1'b1 && dram_cmd_write === 1'b1) begin
        inbound_commands++;
      end
      if (dram_wdata_valid === 1'b1 && dram_wdata_ready === 1'b1) begin
        inbound_taken++;
      end
    end
    if (dram_high_edges >= 3 && rst_dram_n === 1'b1) begin
      if (read0 !== read1) begin
        tb_error($sformatf("inbound staging macros read apart: ren_in %b and %b", read0, read1));
      end
      if (read0 === 1'b1 || read1 === 1'b1) begin
        inbound_reads++;
      end
      if (inbound_reads > 4 * inbound_commands) begin
        tb_error($sformatf("inbound staging read %0d beats for %0d DRAM write commands", inbound_reads, inbound_commands));
        inbound_reads = 4 * inbound_commands;
      end
      if (inbound_reads - inbound_reads_base > inbound_taken - inbound_taken_base + 2) begin
        tb_error($sformatf("inbound staging read %0d beats ahead of the DRAM port, more than its two-beat buffer holds",
                           (inbound_reads - inbound_reads_base) - (inbound_taken - inbound_taken_base)));
        inbound_reads_base = inbound_reads;
        inbound_taken_base = inbound_taken;
      end
    end else begin
      // the DRAM reset empties the output buffer
      if (read0 === 1'b1 || read1 === 1'b1) begin
        inbound_reads++;
      end
      inbound_reads_base = inbound_reads;
      inbound_taken_base = inbound_taken;
    end
  end

  // Without a core or DRAM reset after power-on, every staged beat has been
  // read exactly once when the moves have drained.
  task automatic check_power_rules();
    if (gate_probes != 1 || staging_probes != 4) begin
      tb_error($sformatf("%0d move unit gate and %0d staging macro probes bound, expected 1 and 4",
                         gate_probes, staging_probes));
    end
    if (idle_window_cycles == 0) begin
      tb_error("no idle window was checked at the move unit clock gate");
    end
    if (core_pin_falls == 0 && dram_pin_falls == 0) begin
      if (outbound_reads != outbound_beats) begin
        tb_error($sformatf("outbound staging read %0d beats of the %0d that DRAM reads brought in", outbound_reads, outbound_beats));
      end
      if (inbound_reads != 4 * inbound_commands || inbound_taken != inbound_reads) begin
        tb_error($sformatf("inbound staging read %0d beats for %0d DRAM write commands, and the port took %0d",
                           inbound_reads, inbound_commands, inbound_taken));
      end
    end
    tb_note($sformatf("power rules: %0d idle cycles with the move unit gate closed, %0d outbound and %0d inbound staging reads",
                      idle_window_cycles, outbound_reads, inbound_reads));

    // A flattened design keeps the cells but no RTL module, so neither the
    // wrappers nor the retry place can be bound there.
    if (gate_wrappers == 0) begin
      tb_note("retry place probe not run: the design is flattened, with no filter module to bind to");
    end else if (retry_probes != 1) begin
      tb_error($sformatf("%0d retry place probes bound, expected 1", retry_probes));
    end else begin
      tb_note($sformatf("retry place: %0d retries arrived, %0d of them as the place was taken", retry_arrivals,
                        retry_arrivals_full));
    end
  endtask

`else

  task automatic check_power_rules();
    if ($test$plusargs("internal_probes")) begin
      tb_error("+internal_probes given, but the bench was built without KHME_INTERNAL_PROBES");
    end
    tb_note("power rules at internal pins not built in (KHME_INTERNAL_PROBES)");
  endtask

`endif

  // ==========================================================================
  // Random streams
  // ==========================================================================

  function automatic void list_streams(ref khme_random_stream streams [$]);
    streams = {stream, u_host.victim_stream, u_host.stream, u_directory.stream, u_flash.stream, u_dram.stream, u_ring.stream};
  endfunction

  // Every stream must start apart from the others, and a draw from one must
  // leave all others where they were, or the streams are shared.
  function automatic void check_random_streams();
    khme_random_stream streams [$];
    khme_random_stream saved [$];
    bit [31:0]         first [$];
    list_streams(streams);
    foreach (streams[a]) begin
      khme_random_stream twin;
      bit [31:0]         values [4];
      twin = streams[a].copy();
      foreach (values[k]) begin
        values[k] = twin.next();
      end
      first.push_back(values[0]);
      tb_note($sformatf("stream %s starts %h %h %h %h", streams[a].name, values[0], values[1], values[2], values[3]));
    end
    foreach (streams[a]) begin
      for (int b = a + 1; b < streams.size(); b++) begin
        if (first[a] == first[b]) begin
          tb_error($sformatf("streams %s and %s start with the same value %h", streams[a].name, streams[b].name, first[a]));
        end
      end
    end
    foreach (streams[a]) begin
      saved.delete();
      foreach (streams[b]) begin
        saved.push_back(streams[b].copy());
      end
      void'(streams[a].next());
      foreach (streams[b]) begin
        if (b != a && streams[b].state != saved[b].state) begin
          tb_error($sformatf("a draw from stream %s moved stream %s", streams[a].name, streams[b].name));
        end
      end
      foreach (streams[b]) begin
        streams[b].state = saved[b].state;
        streams[b].draws = saved[b].draws;
        streams[b].digest = saved[b].digest;
      end
    end
  endfunction

  function automatic void report_streams();
    khme_random_stream streams [$];
    list_streams(streams);
    foreach (streams[a]) begin
      tb_note($sformatf("stream %s draws %0d digest %h", streams[a].name, streams[a].draws, streams[a].digest));
    end
  endfunction

  // ==========================================================================
  // Watchdog and test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 600;
    end
    #(watchdog_us * 1000.0);
    tb_error($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Parts of merged runs
  // ==========================================================================

  task automatic stop_traffic();
    u_host.random_enable = 0;
    u_host.loop_enable = 0;
    wait_host_idle();
    wait_moves_idle(30000);
  endtask

  // the review part runs at THRESHOLD 4 with a longer page timer
  task automatic review_settings();
    stop_traffic();
    setting_threshold = 4;
    setting_timer = 60;
    reg_write(REG_THRESHOLD, 8'(setting_threshold));
    reg_write32(REG_PAGE_TIMER, setting_timer);
  endtask

  // ==========================================================================
  // Settings of each run
  // ==========================================================================


  function automatic void select_settings(string name);
    setting_seeds = SEEDS_RESET;
    setting_epoch = 65536;
    setting_threshold = 4;
    setting_timer = 24;
    setting_calibrate = 0;
    setting_hot = 96;
    setting_resident = 256;
    setting_slots = 384;
    case (name)
      "workload": begin
        setting_seeds = SEEDS_WORKLOAD;
        setting_epoch = 2048;
        setting_threshold = 16;
        setting_timer = 400;
        setting_calibrate = 1;
        setting_hot = 48;
        setting_resident = 192;
        setting_slots = 256;
      end
      "starve": begin
        setting_epoch = 512;
        setting_threshold = 8;
        setting_timer = 200;
        setting_hot = 0;
        setting_resident = 128;
        setting_slots = 192;
      end
      "migrate": begin
        setting_threshold = 3;
        setting_timer = 0;
        setting_hot = 160;
        setting_resident = 400;
        setting_slots = 512;
      end
      "store_offsets": begin
        setting_timer = 16;
        setting_hot = 0;
        setting_resident = 64;
        setting_slots = 96;
      end
      "reinsert": begin
        setting_threshold = 6;
        setting_timer = 32;
        setting_hot = 80;
      end
      "forward": begin
        setting_seeds = SEEDS_IDENTITY;
        setting_epoch = 1024;
        setting_threshold = 2;
        setting_timer = 64;
        setting_calibrate = 1;
        setting_hot = 0;
        setting_resident = 32;
        setting_slots = 640;
      end
      "reset_ring": begin
        setting_hot = 64;
        setting_resident = 128;
        setting_slots = 192;
      end
      "random_start": begin
        setting_hot = 64;
        setting_resident = 192;
        setting_slots = 256;
      end
      "retry_burst", "retry_edge": begin
        setting_seeds = SEEDS_IDENTITY;
        setting_epoch = 1024;
        setting_timer = 32;
        setting_calibrate = 1;
        setting_hot = 0;
        setting_resident = 64;
        setting_slots = 512;
      end
      default: ;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    tb_note($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns));
    if ($test$plusargs("random_check")) begin
      check_random_streams();
    end
    if (test_name == "random_start") begin
      power_on_short();
    end else begin
      power_on();
    end
    tb_note($sformatf("core period %0.3f ps as simulated, core reset held %0d cycles",
                      1000.0 * (core_rise[0] - core_rise[1]), core_reset_min_cycles));
    select_settings(test_name);
    configure(setting_seeds, setting_epoch, setting_threshold, setting_timer);
    build_lines(setting_hot, setting_resident, setting_slots);
    idle_window = 1;
    if (setting_calibrate) begin
      set_ctrl(1'b0, 1'b1);
      calibrate_epoch();
    end
    idle_window = 0;
    set_ctrl(1'b1, 1'b1);
    case (test_name)
      "workload":      run_workload();
      "starve":        run_starve();
      "migrate": begin
        reg_write(REG_THRESHOLD, 8'd1);
        run_offer_reserve(14, 4);
        run_offer_reserve(8, 0);
        reg_write(REG_THRESHOLD, 8'd2);
        for (int spacing = 2; spacing <= 5; spacing++) begin
          offer_peak_case(spacing);
        end
        reg_write(REG_THRESHOLD, 8'(setting_threshold));
        reg_write32(REG_PAGE_TIMER, 32'(setting_timer));
        run_migrate();
      end
      "store_offsets": run_store_offsets();
      "reinsert": begin
        run_reinsert();
        review_settings();
        run_review();
      end
      "forward":       run_forward();
      "reset_core": begin
        run_reset_core();
        stop_traffic();
        run_retry_reset();
      end
      "reset_dram": begin
        // first, while the region still has empty slots
        late_pin_write_cases();
        run_reset_dram();
        dram_abort_case(1'b0);
        dram_abort_case(1'b1);
      end
      "reset_ring": begin
        run_retry_readback();
        run_reset_ring();
        run_reset_all();
      end
      "random_start":  run_random_start();
      "retry_burst": begin
        run_retry_burst();
        hold_cases();
        retry_place_cases();
        add_hot_lines(32);
        run_store_only();
      end
      "retry_edge": begin
        landing_log = 1;
        u_ring.log_core_edges = 1;
        calibrate_landing();
        run_retry_edge();
        count_edge_cases();
        run_retry_queue();
        run_retry_toggle();
        store_only_edge_cases();
      end
      default: begin
        tb_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_checks();
    finish_run();
  end

endmodule
