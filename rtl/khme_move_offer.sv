// ============================================================================
// khme_move_offer.sv
// Free entry pick and outbound line reserve
// ============================================================================

module khme_move_offer (
  input  logic [31:0] entry_free,
  input  logic [31:0] entry_copy_need,
  input  logic [4:0]  media_out_free,

  output logic [4:0]  free_index,
  output logic        out_line_free
);

  logic [31:0] free_lower;
  logic [15:0][1:0] count2;
  logic [7:0][2:0]  count4;
  logic [3:0][3:0]  count8;
  logic [1:0][4:0]  count16;
  logic [5:0]  copy_need_count;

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
  // Lowest free entry
  // ---------------------------------------------------------------------------

  assign free_lower = lower_or(entry_free[30:0]);

  always_comb begin
    free_index = '0;
    for (int e = 0; e < 32; e++) begin
      free_index = free_index | ({5{entry_free[e] && !free_lower[e]}} & 5'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Outbound line reserve
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count2[i] = {1'b0, entry_copy_need[2*i]} + {1'b0, entry_copy_need[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      count8[i] = {1'b0, count4[2*i]} + {1'b0, count4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count16[i] = {1'b0, count8[2*i]} + {1'b0, count8[2*i+1]};
    end
    copy_need_count = {1'b0, count16[0]} + {1'b0, count16[1]};
  end

  // Each live entry before its victim copy holds one outbound line in reserve.
  assign out_line_free = {1'b0, media_out_free} > copy_need_count;

endmodule
