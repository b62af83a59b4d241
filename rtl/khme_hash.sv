// ============================================================================
// khme_hash.sv
// H3 hash of the line address with seed matrix
// ============================================================================

module khme_hash #(
  parameter int HASH_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic [39:0] acc_line,
  input  logic        cfg_wr_valid,
  input  logic [15:0] cfg_wr_addr,
  input  logic [7:0]  cfg_wr_data,
  input  logic [15:0] cfg_rd_addr,
  output logic [7:0]  seed_rd_data,
  output logic [10:0] index_q
);

  localparam int SEED_BITS  = 440;
  localparam int SEED_BYTES = 55;

  // Reset pattern: bits 440*HASH_ID and up of the output stream of a 32-bit
  // Galois LFSR (x^32 + x^22 + x^2 + x + 1) started from 1.
  function automatic logic [SEED_BITS-1:0] seed_reset_value(input int hash_id);
    logic [31:0]          state;
    logic [SEED_BITS-1:0] pattern;
    state = 32'h0000_0001;
    pattern = '0;
    for (int n = 0; n < SEED_BITS * (hash_id + 1); n++) begin
      state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
      if (n >= SEED_BITS * hash_id) begin
        pattern[n - SEED_BITS * hash_id] = state[0];
      end
    end
    return pattern;
  endfunction

  localparam logic [SEED_BITS-1:0] SEED_RESET = seed_reset_value(HASH_ID);
  localparam logic [1:0]           HASH_SEL   = 2'(HASH_ID);

  logic [SEED_BITS-1:0] seed_q;

  // seed register writes
  logic       wr_hit;
  logic [5:0] wr_byte;

  assign wr_byte = cfg_wr_addr[5:0];
  assign wr_hit  = cfg_wr_valid
                 & (cfg_wr_addr[15:8] == 8'h01)
                 & (cfg_wr_addr[7:6] == HASH_SEL)
                 & (wr_byte < 6'(SEED_BYTES));

  // One enable per byte, so no tool has to size a computed part-select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_q <= SEED_RESET;
    end else begin
      for (int b = 0; b < SEED_BYTES; b++) begin
        if (wr_hit && (wr_byte == 6'(b))) begin
          seed_q[b * 8 +: 8] <= cfg_wr_data;
        end
      end
    end
  end

  // seed read back
  logic       rd_hit;
  logic [5:0] rd_byte;

  assign rd_byte = cfg_rd_addr[5:0];
  assign rd_hit  = (cfg_rd_addr[15:8] == 8'h01)
                 & (cfg_rd_addr[7:6] == HASH_SEL)
                 & (rd_byte < 6'(SEED_BYTES));

  always_comb begin
    seed_rd_data = 8'h00;
    for (int b = 0; b < SEED_BYTES; b++) begin
      if (rd_hit && (rd_byte == 6'(b))) begin
        seed_rd_data = seed_q[b * 8 +: 8];
      end
    end
  end

  // index bit j is the parity of the line masked by matrix row j
  logic [10:0] index_next;

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      index_next[j] = ^(acc_line & seed_q[j * 40 +: 40]);
    end
  end

  // The index is loaded every cycle and has no reset, which keeps the hash
  // path free of gates after the parity tree. The rows use it only when the
  // access register, which is reset, is valid.
  logic unused_valid;

  assign unused_valid = acc_valid;

  always_ff @(posedge clk) begin
    index_q <= index_next;
  end

endmodule
