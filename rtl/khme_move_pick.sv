// ============================================================================
// khme_move_pick.sv
// Round-robin pick of one entry out of 32
// ============================================================================

module khme_move_pick (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] request,
  input  logic        advance,
  input  logic [30:0] taken,

  output logic [31:0] pick_onehot,
  output logic [4:0]  pick_index
);

  logic [31:0] above_q;
  logic [31:0] masked;
  logic [31:0] masked_first;
  logic [31:0] plain_first;
  logic [31:0] masked_lower;
  logic [31:0] plain_lower;
  logic [31:0] taken_lower;

  // OR of all lower bits, as a five-level prefix network
  function automatic logic [31:0] lower_or(input logic [30:0] x);
    logic [31:0] y;
    y = {x, 1'b0};
    y = y | {y[30:0], 1'b0};
    y = y | {y[29:0], 2'b0};
    y = y | {y[27:0], 4'b0};
    y = y | {y[23:0], 8'b0};
    y = y | {y[15:0], 16'b0};
    lower_or = y;
  endfunction

  // ---------------------------------------------------------------------------
  // First request at or above the pointer, else the first of all
  // ---------------------------------------------------------------------------

  assign masked = request & above_q;

  assign masked_lower = lower_or(masked[30:0]);
  assign plain_lower  = lower_or(request[30:0]);

  assign masked_first = masked & ~masked_lower;
  assign plain_first  = request & ~plain_lower;
  assign pick_onehot  = (|masked) ? masked_first : plain_first;

  always_comb begin
    pick_index = '0;
    for (int e = 0; e < 32; e++) begin
      pick_index = pick_index | ({5{pick_onehot[e]}} & 5'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer, kept as the mask of entries above the last one taken
  // ---------------------------------------------------------------------------

  assign taken_lower = lower_or(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance) begin
      above_q <= taken_lower;
    end
  end

endmodule
