// ============================================================================
// khme_host.sv
// Host request registers and hit response
// ============================================================================

module khme_host (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [39:0]  host_req_line,
  input  logic         host_req_store,
  input  logic         host_req_flash,
  output logic         host_rsp_valid,
  output logic         host_rsp_hit,

  input  logic         sketch_stall,
  input  logic         rsp_hit_q,
  input  logic         ctrl_count,
  input  logic         ctrl_store_only,

  output logic         acc_valid,
  output logic [39:0]  acc_line,
  output logic         acc_store,
  output logic         acc_flash,
  output logic         acc_count,
  output logic [159:0] acc_line_copy,
  output logic [159:0] acc_line_victim,
  output logic [159:0] acc_line_hash,

  output logic         pin_accept,
  output logic [39:0]  pin_line,
  output logic         pin_store,

  output logic         event_accept,
  output logic         event_stall
);

  logic         ready_q;
  logic         stall_q;
  logic         valid_q;
  logic [39:0]  line_q;
  logic         store_q;
  logic         flash_q;
  logic         count_q;
  logic [159:0] line_copy_q;
  logic [159:0] line_victim_q;
  logic [159:0] line_hash_q;
  logic         valid1_q;
  logic         valid2_q;
  logic         rsp_valid_q;
  logic         hit_out_q;

  // ---------------------------------------------------------------------------
  // Ready and stall
  // ---------------------------------------------------------------------------

  // The ready is a port flop, so it follows sketch_stall one edge late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      ready_q <= !sketch_stall;
      stall_q <= sketch_stall;
    end
  end

  assign host_req_ready = ready_q;
  assign pin_accept     = host_req_valid & ready_q;
  assign pin_line       = host_req_line;
  assign pin_store      = host_req_store;

  // ---------------------------------------------------------------------------
  // Edge 0 request registers
  // ---------------------------------------------------------------------------

  // The line is copied per in-flight table quarter, apart for the hot and
  // the victim compare, and once per hash unit, so no compare or hash tree
  // waits on a shared buffer tree. CTRL.count and CTRL.store_only are taken
  // with the request, so an access accepted at the landing edge of a CTRL
  // write sees the old bits of both.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      line_q      <= '0;
      store_q     <= 1'b0;
      flash_q     <= 1'b0;
      count_q     <= 1'b0;
      line_copy_q   <= '0;
      line_victim_q <= '0;
      line_hash_q   <= '0;
    end else begin
      valid_q <= pin_accept;
      if (pin_accept) begin
        line_q      <= host_req_line;
        store_q     <= host_req_store;
        flash_q     <= host_req_flash;
        count_q     <= ctrl_count & (host_req_store | !ctrl_store_only);
        line_copy_q   <= {4{host_req_line}};
        line_victim_q <= {4{host_req_line}};
        line_hash_q   <= {4{host_req_line}};
      end
    end
  end

  assign acc_valid     = valid_q;
  assign acc_line      = line_q;
  assign acc_store     = store_q;
  assign acc_flash     = flash_q;
  assign acc_count     = count_q;
  assign acc_line_copy   = line_copy_q;
  assign acc_line_victim = line_victim_q;
  assign acc_line_hash   = line_hash_q;

  // ---------------------------------------------------------------------------
  // Response at edge 3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q      <= 1'b0;
      valid2_q      <= 1'b0;
      rsp_valid_q   <= 1'b0;
      hit_out_q     <= 1'b0;
    end else begin
      valid1_q      <= valid_q;
      valid2_q      <= valid1_q;
      rsp_valid_q   <= valid2_q;
      hit_out_q     <= valid2_q & rsp_hit_q;
    end
  end

  assign host_rsp_valid = rsp_valid_q;
  assign host_rsp_hit   = hit_out_q;

  // events
  assign event_accept = valid_q;
  assign event_stall  = stall_q;

endmodule
