// ============================================================================
// khme_tb_ring.sv
// Ring master: register packets and forwarded traffic
// ============================================================================

module khme_tb_ring
  import khme_ref_pkg::*;
#(
  parameter bit [5:0] STATION = 6'h01
) (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  longint     core_edge,

  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic [7:0] ring_in_data,
  output logic       ring_in_last,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_last
);

  timeunit 1ns;
  timeprecision 1fs;

  khme_random_stream stream = new("ring", STREAM_RING);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int out_ready_percent;
  int gap_percent;
  bit write_ack_zero_allowed;

  // ==========================================================================
  // Packets
  // ==========================================================================

  typedef enum int {PACKET_OWN, PACKET_FORWARD} packet_kind_t;

  typedef struct {
    int           id;
    packet_kind_t kind;
    bit           write;
    bit [7:0]     bytes [$];
  } packet_t;

  typedef struct {
    bit [7:0] data;
    bit       last;
    int       id;
  } ring_byte_t;

  ring_byte_t send_queue [$];
  packet_t    expected [$];
  bit [7:0]   received [$];

  int         next_id;
  int         completed_id;
  bit [7:0]   response_data [int];
  bit         response_lost [int];

  // core edges bounding each request's action in the core
  longint     sent_edge [int];
  longint     answer_edge [int];

  // ring edge of each request's last byte, and the core edge count at each
  // ring edge
  longint     last_byte_ring_edge [int];
  longint     core_edge_at_ring [longint];
  bit         log_core_edges;

  longint     ring_edge;
  int         pin_low_edges;
  int         edges_since_release;
  longint     packets_forwarded;
  longint     malformed_sent;
  bit         out_held;
  bit [8:0]   out_payload;

  initial begin
    out_ready_percent = 100;
    gap_percent = 0;
    write_ack_zero_allowed = 0;
    next_id = 0;
    completed_id = -1;
    ring_edge = 0;
    log_core_edges = 0;
    pin_low_edges = 0;
    edges_since_release = 0;
    packets_forwarded = 0;
    malformed_sent = 0;
    out_held = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_in_last = 0;
    ring_out_ready = 0;
  end

  function automatic int queue_packet(packet_kind_t kind, bit write, bit [7:0] bytes [$], bit [3:0] last_at);
    packet_t packet;
    packet.id = next_id;
    packet.kind = kind;
    packet.write = write;
    packet.bytes = bytes;
    expected.push_back(packet);
    foreach (bytes[k]) begin
      ring_byte_t item;
      item.data = bytes[k];
      item.last = (k == int'(last_at));
      item.id = next_id;
      send_queue.push_back(item);
    end
    next_id++;
    return next_id - 1;
  endfunction

  // register access of this station
  function automatic int request(bit write, bit [15:0] address, bit [7:0] data);
    bit [7:0] bytes [$];
    bytes.push_back({1'b0, write, STATION});
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(data);
    return queue_packet(PACKET_OWN, write, bytes, 4'd3);
  endfunction

  // a packet that must leave unchanged
  function automatic int forward(bit [1:0] op, bit [5:0] station, bit [15:0] address, bit [7:0] data);
    bit [7:0] bytes [$];
    bytes.push_back({op, station});
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(data);
    return queue_packet(PACKET_FORWARD, 1'b0, bytes, 4'd3);
  endfunction

  // short packet ending early, forwarded byte by byte
  function automatic int malformed(int length, bit [7:0] first, khme_random_stream source);
    bit [7:0] bytes [$];
    bytes.push_back(first);
    for (int k = 1; k < length; k++) begin
      bytes.push_back(8'(source.next()));
    end
    malformed_sent++;
    return queue_packet(PACKET_FORWARD, 1'b0, bytes, 4'(length - 1));
  endfunction

  function automatic bit done(int id);
    return completed_id >= id;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && expected.size() == 0;
  endfunction

  // ==========================================================================
  // Edge
  // ==========================================================================

  always @(posedge clk_ring) begin
    ring_edge++;
    if (log_core_edges) begin
      core_edge_at_ring[ring_edge] = core_edge;
    end
    if (rst_ring_n !== 1'b1) begin
      edges_since_release = 0;
      pin_low_edges++;
      out_held = 0;
      drop_all();
      // The station's error count restarts with the ring reset.
      malformed_sent = 0;
      if (pin_low_edges >= 5 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
        tb_error("ring port not idle while the ring side is in reset");
      end
    end else begin
      if (pin_low_edges > 0) begin
        edges_since_release++;
        if (edges_since_release <= 2 && pin_low_edges >= 2 &&
            (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
          tb_error("ring port active before the ring side left reset");
        end
        if (edges_since_release >= 3) begin
          pin_low_edges = 0;
        end
      end
      if (out_held && (ring_out_valid !== 1'b1 || {ring_out_data, ring_out_last} !== out_payload)) begin
        tb_error("ring output byte changed before it was taken");
      end
      out_held = ring_out_valid === 1'b1 && !ring_out_ready;
      out_payload = {ring_out_data, ring_out_last};
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (send_queue.size() > 0 && send_queue[0].last) begin
          sent_edge[send_queue[0].id] = core_edge;
          last_byte_ring_edge[send_queue[0].id] = ring_edge;
        end
        void'(send_queue.pop_front());
      end
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        receive(ring_out_data, ring_out_last);
      end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1 && pin_low_edges == 0) begin
        tb_error("ring output valid unknown");
      end
    end
  end

  task automatic drop_all();
    while (expected.size() > 0) begin
      packet_t packet;
      packet = expected.pop_front();
      response_lost[packet.id] = 1;
      response_data[packet.id] = 8'h00;
      completed_id = packet.id;
    end
    send_queue.delete();
    received.delete();
  endtask

  task automatic receive(bit [7:0] data, bit last);
    packet_t packet;
    if (received.size() == 0 && expected.size() > 0) begin
      answer_edge[expected[0].id] = core_edge;
    end
    received.push_back(data);
    if (!last) begin
      if (received.size() > 8) begin
        tb_error("ring output packet longer than 8 bytes");
        received.delete();
      end
      return;
    end
    if (expected.size() == 0) begin
      tb_error($sformatf("ring output packet with nothing expected, first byte %h", received[0]));
      received.delete();
      return;
    end
    packet = expected.pop_front();
    if (packet.kind == PACKET_FORWARD) begin
      packets_forwarded++;
      if (received != packet.bytes) begin
        tb_error($sformatf("ring packet %0d not forwarded unchanged: sent %p, got %p", packet.id, packet.bytes, received));
      end
    end else begin
      bit [7:0] head;
      head = {packet.write ? 2'd3 : 2'd2, STATION};
      if (received.size() != 4 || received[0] != head || received[1] != packet.bytes[1] ||
          received[2] != packet.bytes[2]) begin
        tb_error($sformatf("ring response %0d wrong: request %p, got %p", packet.id, packet.bytes, received));
      end else if (packet.write && received[3] != packet.bytes[3] &&
                   !(write_ack_zero_allowed && received[3] == 8'h00)) begin
        tb_error($sformatf("ring write acknowledge %0d changed the data: request %p, got %p",
                           packet.id, packet.bytes, received));
      end
      response_data[packet.id] = (received.size() >= 4) ? received[3] : 8'h00;
      response_lost[packet.id] = 0;
    end
    completed_id = packet.id;
    received.delete();
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge clk_ring) begin
    if (rst_ring_n !== 1'b1) begin
      ring_in_valid <= 1'b0;
      ring_out_ready <= 1'b0;
    end else begin
      ring_out_ready <= stream.range(99) < out_ready_percent;
      if (send_queue.size() > 0 && (ring_in_valid || stream.range(99) >= gap_percent)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= send_queue[0].data;
        ring_in_last <= send_queue[0].last;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

endmodule
