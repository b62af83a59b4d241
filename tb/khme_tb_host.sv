// ============================================================================
// khme_tb_host.sv
// Host request driver with random and directed traffic
// ============================================================================

module khme_tb_host
  import khme_ref_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_edge,
  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic [39:0] host_req_line,
  output logic        host_req_store,
  output logic        host_req_flash
);

  timeunit 1ns;
  timeprecision 1fs;

  khme_random_stream stream = new("host", STREAM_HOST);
  khme_random_stream victim_stream = new("victims", STREAM_VICTIMS);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // random traffic
  bit        random_enable;
  int        valid_percent;
  int        store_percent;
  int        hot_percent;
  int        resident_percent;
  bit [39:0] hot_lines [$];
  bit [39:0] resident_lines [$];
  bit [39:0] cold_base;
  int        cold_span;
  bit        refresh_hot;

  // a fixed loop of lines, one per cycle
  bit        loop_enable;
  bit [39:0] loop_lines [$];
  int        loop_position;

  // directed traffic: each request waits for its edge
  typedef struct {
    bit [39:0] line;
    bit        store;
    longint    at_edge;
    int        id;
  } directed_t;
  directed_t directed [$];
  int        next_id;

  // victim loads: for a while after each page is taken, one victim still
  // waiting for its demote in each cycle with no directed request queued
  localparam longint VICTIM_LOAD_CYCLES = 80;

  bit     victim_enable;
  longint victim_pages_seen;
  longint victim_page_edge;

  // ==========================================================================
  // Observed
  // ==========================================================================

  longint accepted_count;
  longint offered_cycles;
  longint ready_low_cycles;
  longint accepted_edge [int];
  int     last_accepted_id;

  bit        current_valid;
  bit        current_flash;
  bit        current_directed;
  directed_t current;

  initial begin
    random_enable = 0;
    loop_enable = 0;
    loop_position = 0;
    valid_percent = 100;
    store_percent = 10;
    hot_percent = 60;
    resident_percent = 20;
    cold_base = 40'h00_1000_0000;
    cold_span = 1 << 20;
    refresh_hot = 1;
    next_id = 0;
    victim_enable = 0;
    victim_pages_seen = 0;
    victim_page_edge = -1000;
    accepted_count = 0;
    offered_cycles = 0;
    ready_low_cycles = 0;
    last_accepted_id = -1;
    current_valid = 0;
    current_flash = 0;
    current_directed = 0;
    current.line = 0;
    current.store = 0;
    current.at_edge = 0;
    current.id = -1;
    host_req_valid = 0;
    host_req_line = 0;
    host_req_store = 0;
    host_req_flash = 0;
  end

  function automatic void push(bit [39:0] line, bit store, longint at_edge, int id);
    note_hand_over();
    queue_request(line, store, at_edge, id);
  endfunction

  function automatic void queue_request(bit [39:0] line, bit store, longint at_edge, int id);
    directed_t item;
    item.line = line;
    item.store = store;
    item.at_edge = at_edge;
    item.id = id;
    directed.push_back(item);
  endfunction

  function automatic int take_ids(int count);
    next_id += count;
    return next_id - count;
  endfunction

  function automatic bit idle();
    return !current_valid && directed.size() == 0;
  endfunction

  function automatic bit [39:0] random_line();
    int pick;
    pick = stream.range(99);
    // a hot line already moved to DRAM makes room for a new one, so the
    // supply of lines to migrate never runs out
    if (pick < hot_percent && hot_lines.size() > 0) begin
      int position;
      position = stream.range(hot_lines.size() - 1);
      if (refresh_hot && !memory.line_in_flash(hot_lines[position]) && stream.range(3) == 0) begin
        hot_lines[position] = {8'h5C, stream.next()};
      end
      return hot_lines[position];
    end
    if (pick < hot_percent + resident_percent && resident_lines.size() > 0) begin
      return resident_lines[stream.range(resident_lines.size() - 1)];
    end
    return cold_base + 40'(stream.range(cold_span - 1));
  endfunction

  // A DRAM edge can share the time step of this falling edge, so a victim
  // read counts only from the next step, whichever process runs first.
  function automatic void load_victim();
    bit [39:0] victims [$];
    if (memory.pages != victim_pages_seen) begin
      victim_page_edge = core_edge;
    end
    victim_pages_seen = memory.pages;
    if (!victim_enable || core_edge - victim_page_edge >= VICTIM_LOAD_CYCLES || directed.size() > 0) begin
      return;
    end
    foreach (memory.held[slot]) begin
      khme_move_rec move;
      move = memory.held[slot];
      if (move.occupied && move.victim_read && move.victim_read_time < $realtime && !move.demoted) begin
        victims.push_back(move.victim);
      end
    end
    if (victims.size() > 0) begin
      queue_request(victims[victim_stream.range(victims.size() - 1)], 1'b0, 0, take_ids(1));
    end
  endfunction

  // ==========================================================================
  // Hand-over timing
  // ==========================================================================

  // A request or traffic setting handed over in the time step of a falling
  // edge counts in that cycle or the next by process order, so the bench
  // flags it. Time 0 is left out, where the model sets its own defaults.
  realtime step_time = -1.0;
  realtime hand_over_time = -1.0;

  function automatic void check_hand_over();
    if (hand_over_time == step_time && step_time > 0.0) begin
      tb_error("request or traffic setting handed to the host model at a falling edge of clk_core");
    end
  endfunction

  function automatic void note_hand_over();
    hand_over_time = $realtime;
    check_hand_over();
  endfunction

  always @(random_enable or loop_enable or victim_enable or valid_percent or store_percent or hot_percent or
           resident_percent) begin
    note_hand_over();
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      // held in reset with the block: nothing is transferred
    end else if (host_req_valid === 1'b1) begin
      offered_cycles++;
      if (host_req_ready !== 1'b1) begin
        ready_low_cycles++;
      end
    end
    if (rst_core_n === 1'b1 && host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      accepted_count++;
      if (current_directed) begin
        accepted_edge[current.id] = core_edge;
        last_accepted_id = current.id;
      end
      current_valid = 0;
      current_directed = 0;
    end
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  // A request keeps its line, opcode and tier until it is taken. The victim
  // load is queued in this step, ahead of the pick, so it can go out in the
  // same cycle.
  always @(negedge clk_core) begin
    step_time = $realtime;
    check_hand_over();
    load_victim();
    if (!current_valid) begin
      if (directed.size() > 0 && directed[0].at_edge <= core_edge) begin
        current = directed.pop_front();
        current_valid = 1;
        current_directed = 1;
      end else if (loop_enable && loop_lines.size() > 0) begin
        current.line = loop_lines[loop_position % loop_lines.size()];
        current.store = 1'b0;
        current.at_edge = core_edge;
        current.id = -1;
        current_valid = 1;
        current_directed = 0;
        loop_position++;
      end else if (random_enable && stream.range(99) < valid_percent) begin
        current.line = random_line();
        current.store = stream.range(99) < store_percent;
        current.at_edge = core_edge;
        current.id = -1;
        current_valid = 1;
        current_directed = 0;
      end
      current_flash = memory.line_in_flash(current.line);
    end
    host_req_valid <= current_valid && rst_core_n === 1'b1;
    host_req_line <= current.line;
    host_req_store <= current.store;
    host_req_flash <= current_flash;
  end

endmodule
