// ============================================================================
// khme_tb_directory.sv
// Directory neighbour: slot grants, updates, host accesses
// ============================================================================

module khme_tb_directory
  import khme_ref_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_edge,

  input  logic        dir_req_valid,
  output logic        dir_req_ready,
  output logic        dir_grant_valid,
  input  logic        dir_grant_ready,
  output logic [23:0] dir_grant_slot,
  output logic [39:0] dir_grant_line,
  output logic        dir_grant_occupied,
  input  logic        dir_upd_valid,
  input  logic [1:0]  dir_upd_op,
  input  logic [39:0] dir_upd_line,
  input  logic [23:0] dir_upd_slot,
  input  logic [33:0] dir_upd_page,
  input  logic [5:0]  dir_upd_index,

  input  logic        host_req_valid,
  input  logic        host_req_ready,
  input  logic [39:0] host_req_line,
  input  logic        host_req_store,
  input  logic        host_req_flash,
  input  logic        host_rsp_valid,
  input  logic        host_rsp_hit
);

  timeunit 1ns;
  timeprecision 1fs;

  khme_random_stream stream = new("directory", STREAM_DIRECTORY);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int  request_ready_percent;
  int  grant_latency_min;
  int  grant_latency_max;
  int  empty_percent;
  bit  grants_enabled;
  bit  hold_grants;
  longint grant_release_edge;
  bit  checks_enabled;
  bit  trace;

  // directed grants, taken ahead of the random choice
  typedef struct {
    bit [23:0] slot;
    bit        occupied;
  } forced_grant_t;
  forced_grant_t forced_grants [$];

  // slots of the DRAM region
  bit [23:0] region [$];

  // ==========================================================================
  // State
  // ==========================================================================

  bit          grant_pending;
  bit          request_held;
  int          grant_countdown;
  longint      request_edge;
  longint      last_grant_edge;
  longint      last_request_edge;
  longint      request_count;
  int          pin_low_edges;
  longint      update_count [4];
  longint      last_update_edge [4];
  bit [39:0]   last_update_line [4];
  bit [23:0]   last_update_slot [4];

  initial begin
    request_ready_percent = 100;
    grant_latency_min = 1;
    grant_latency_max = 6;
    empty_percent = 25;
    grants_enabled = 1;
    hold_grants = 0;
    grant_release_edge = 0;
    checks_enabled = 1;
    trace = $test$plusargs("trace");
    grant_pending = 0;
    request_held = 0;
    grant_countdown = 0;
    request_edge = -1;
    last_grant_edge = -1;
    last_request_edge = -1;
    request_count = 0;
    pin_low_edges = 0;
    for (int k = 0; k < 4; k++) begin
      update_count[k] = 0;
      last_update_edge[k] = -1;
      last_update_line[k] = 0;
      last_update_slot[k] = 0;
    end
    dir_req_ready = 0;
    dir_grant_valid = 0;
    dir_grant_slot = 0;
    dir_grant_line = 0;
    dir_grant_occupied = 0;
  end

  // ==========================================================================
  // Region set-up
  // ==========================================================================

  // region of count slots, every occupied one holding the next resident line
  function automatic void build_region(int count, bit [23:0] base, bit [39:0] resident [$]);
    region.delete();
    for (int k = 0; k < count; k++) begin
      bit [23:0] slot;
      slot = base + 24'(k * 37);
      region.push_back(slot);
      if (k < resident.size()) begin
        memory.place_in_slot(resident[k], slot);
      end
    end
  endfunction

  function automatic void force_grant(bit [23:0] slot, bit occupied);
    forced_grant_t forced;
    forced.slot = slot;
    forced.occupied = occupied;
    forced_grants.push_back(forced);
  endfunction

  function automatic bit pick_slot(khme_random_stream source, bit want_empty, output bit [23:0] slot);
    int start;
    start = source.range(region.size() - 1);
    for (int k = 0; k < region.size(); k++) begin
      bit [23:0] candidate;
      candidate = region[(start + k) % region.size()];
      if (!memory.held.exists(candidate) && (memory.slot_line.exists(candidate) != want_empty)) begin
        slot = candidate;
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Edge: updates first, then grants, then the host access
  // ==========================================================================

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (pin_low_edges == 0) begin
        memory.core_reset(core_edge);
        grant_pending = 0;
        request_held = 0;
        forced_grants.delete();
      end
      pin_low_edges++;
    end else begin
      pin_low_edges = 0;
      if (checks_enabled) begin
        edge_updates();
        edge_grant();
        edge_access();
      end
    end
  end

  task automatic edge_updates();
    if (dir_upd_valid === 1'b1) begin
      int op;
      op = int'(dir_upd_op);
      // only the fields that the operation names must be known
      if ($isunknown(dir_upd_op) ||
          (dir_upd_op != 2'd0 && $isunknown(dir_upd_line)) ||
          (dir_upd_op != 2'd2 && $isunknown(dir_upd_slot)) ||
          (dir_upd_op == 2'd2 && $isunknown({dir_upd_page, dir_upd_index}))) begin
        tb_error($sformatf("directory update op %b with unknown fields: line %h slot %h page %h index %h",
                           dir_upd_op, dir_upd_line, dir_upd_slot, dir_upd_page, dir_upd_index));
      end else begin
        if (trace) begin
          $display("[%0t] edge %0d update op %0d line %h slot %h page %h index %0d", $time, core_edge, op,
                   dir_upd_line, dir_upd_slot, dir_upd_page, dir_upd_index);
        end
        memory.update(core_edge, op, dir_upd_line, dir_upd_slot, dir_upd_page, dir_upd_index);
        update_count[op]++;
        last_update_edge[op] = core_edge;
        last_update_line[op] = dir_upd_line;
        last_update_slot[op] = dir_upd_slot;
      end
    end else if (dir_upd_valid !== 1'b0) begin
      tb_error("directory update valid unknown");
    end
  endtask

  task automatic edge_grant();
    if (request_held && dir_req_valid !== 1'b1) begin
      tb_error("directory request withdrawn before it was taken");
    end
    request_held = dir_req_valid === 1'b1 && dir_req_ready !== 1'b1;
    if (dir_grant_ready === 1'b1 && !grant_pending) begin
      tb_error("dir_grant_ready high with no request outstanding");
    end
    if (dir_req_valid === 1'b1 && dir_req_ready === 1'b1) begin
      if (grant_pending) begin
        tb_error("second directory request while a grant is outstanding");
      end
      grant_pending = 1;
      request_edge = core_edge;
      last_request_edge = core_edge;
      request_count++;
      grant_countdown = stream.range(grant_latency_max, grant_latency_min);
    end else if (dir_req_valid !== 1'b0 && dir_req_valid !== 1'b1) begin
      tb_error("directory request valid unknown");
    end
    if (dir_grant_valid === 1'b1 && dir_grant_ready === 1'b1) begin
      if (trace) begin
        $display("[%0t] edge %0d grant slot %h occupied %b line %h", $time, core_edge, dir_grant_slot,
                 dir_grant_occupied, dir_grant_line);
      end
      memory.grant(core_edge, dir_grant_slot, dir_grant_occupied, dir_grant_line);
      last_grant_edge = core_edge;
      grant_pending = 0;
    end
  endtask

  task automatic edge_access();
    if (host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      if (trace && host_req_store) begin
        $display("[%0t] edge %0d store %h", $time, core_edge, host_req_line);
      end
      memory.access(core_edge, host_req_line, host_req_store, host_req_flash, 1'b1);
    end else if (host_req_ready !== 1'b0 && host_req_ready !== 1'b1) begin
      tb_error("host ready unknown out of reset");
    end
    memory.response_sample(core_edge, host_rsp_valid, host_rsp_hit);
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      dir_req_ready <= 1'b0;
      dir_grant_valid <= 1'b0;
    end else begin
      dir_req_ready <= !grant_pending && (stream.range(99) < request_ready_percent);
      if (grant_pending && !dir_grant_valid) begin
        if (grant_countdown > 0) begin
          grant_countdown--;
        end
        if (grant_countdown == 0 && grants_enabled && !(hold_grants && core_edge < grant_release_edge)) begin
          start_grant();
        end
      end else if (dir_grant_valid && !grant_pending) begin
        dir_grant_valid <= 1'b0;
      end
    end
  end

  task automatic start_grant();
    bit [23:0] slot;
    bit        empty;
    bit        found;
    if (forced_grants.size() > 0) begin
      forced_grant_t forced;
      forced = forced_grants.pop_front();
      slot = forced.slot;
      empty = !forced.occupied;
      found = 1;
    end else begin
      empty = stream.range(99) < empty_percent;
      found = pick_slot(stream, empty, slot);
      if (!found) begin
        empty = !empty;
        found = pick_slot(stream, empty, slot);
      end
    end
    if (!found) begin
      return;
    end
    dir_grant_valid <= 1'b1;
    dir_grant_slot <= slot;
    dir_grant_occupied <= !empty;
    dir_grant_line <= memory.slot_line.exists(slot) ? memory.slot_line[slot] : {stream.next(), 8'h00};
  endtask

endmodule
