// ============================================================================
// khme_pkg.sv
// Widths shared by every Kersantite-HME unit
// ============================================================================

package khme_pkg;

  // address and location widths
  localparam int LINE_W    = 40;
  localparam int SLOT_W    = 24;
  localparam int PAGE_W    = 34;
  localparam int INDEX_W   = 6;
  localparam int ENTRY_W   = 5;
  localparam int ENTRIES   = 32;
  localparam int BEAT_W    = 128;

  // sketch geometry
  localparam int HASH_W    = 11;
  localparam int WORD_W    = 64;
  localparam int COUNTER_W = 8;
  localparam int STAMP_W   = 3;

  // scan chains
  localparam int CORE_CHAINS = 20;
  localparam int SCAN_CHAINS = 22;

  // directory update operations
  localparam logic [1:0] UPD_RELEASE_EMPTY  = 2'd0;
  localparam logic [1:0] UPD_RELEASE_VICTIM = 2'd1;
  localparam logic [1:0] UPD_DEMOTE         = 2'd2;
  localparam logic [1:0] UPD_PROMOTE        = 2'd3;

endpackage
