diff --git a/rtl/kersantite_hme.sv b/rtl/kersantite_hme.sv
--- a/rtl/kersantite_hme.sv
+++ b/rtl/kersantite_hme.sv
@@ -142,6 +142,7 @@ module kersantite_hme #(
   logic            cand_flash;
   logic            acc_hot_match_q;
   logic            ctrl_migrate;
+  logic            ctrl_retry_off;
   logic            offer_valid;
   logic            offer_ready;
   logic [39:0]     offer_line;
@@ -520,6 +521,7 @@ module kersantite_hme #(
     .pin_store           (pin_store),
     .pin_line            (pin_line),
     .ctrl_migrate        (ctrl_migrate),
+    .ctrl_retry_off      (ctrl_retry_off),
     .page_timer          (page_timer),
     .page_base           (page_base),
     .page_base_load      (page_base_load),
@@ -770,6 +772,7 @@ module kersantite_hme #(
     .seed_rd_data   (seed_rd_data),
     .ctrl_migrate   (ctrl_migrate),
     .ctrl_count     (ctrl_count),
+    .ctrl_retry_off (ctrl_retry_off),
     .threshold      (threshold),
     .epoch_len      (epoch_len),
     .page_timer     (page_timer),
diff --git a/rtl/khme_move.sv b/rtl/khme_move.sv
--- a/rtl/khme_move.sv
+++ b/rtl/khme_move.sv
@@ -16,6 +16,7 @@ module khme_move (
   input  logic [39:0]   pin_line,
 
   input  logic          ctrl_migrate,
+  input  logic          ctrl_retry_off,
   input  logic [31:0]   page_timer,
   input  logic [33:0]   page_base,
   input  logic          page_base_load,
@@ -398,6 +399,7 @@ module khme_move (
     .pin_accept          (pin_accept),
     .pin_store           (pin_store),
     .pin_line            (pin_line),
+    .retry_off           (ctrl_retry_off),
     .entry_want_finish   (entry_want_finish),
     .entry_want_demote   (entry_want_demote),
     .entry_want_promote  (entry_want_promote),
diff --git a/rtl/khme_move_commit.sv b/rtl/khme_move_commit.sv
--- a/rtl/khme_move_commit.sv
+++ b/rtl/khme_move_commit.sv
@@ -13,6 +13,7 @@ module khme_move_commit (
   input  logic          pin_accept,
   input  logic          pin_store,
   input  logic [39:0]   pin_line,
+  input  logic          retry_off,
 
   input  logic [31:0]   entry_want_finish,
   input  logic [31:0]   entry_want_demote,
@@ -360,7 +361,7 @@ module khme_move_commit (
       commit_valid_q  <= 1'b0;
     end else begin
       upd_valid_q     <= present && slot_update_q[cur_q];
-      retry_valid_q   <= present && cur_finish;
+      retry_valid_q   <= present && cur_finish && !retry_off;
       promote_valid_q <= present && (slot_kind_q[cur_q] == KIND_PROMOTE);
       commit_valid_q  <= present;
       if (cur_valid) begin
diff --git a/rtl/khme_registers.sv b/rtl/khme_registers.sv
--- a/rtl/khme_registers.sv
+++ b/rtl/khme_registers.sv
@@ -22,6 +22,7 @@ module khme_registers (
 
   output logic        ctrl_migrate,
   output logic        ctrl_count,
+  output logic        ctrl_retry_off,
   output logic [7:0]  threshold,
   output logic [31:0] epoch_len,
   output logic [31:0] page_timer,
@@ -139,7 +140,7 @@ module khme_registers (
   // Settings
   // ---------------------------------------------------------------------------
 
-  logic [1:0]  ctrl_q;
+  logic [2:0]  ctrl_q;
   logic [7:0]  threshold_q;
   logic [31:0] epoch_len_q;
   logic [31:0] page_timer_q;
@@ -148,7 +149,7 @@ module khme_registers (
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ctrl_q       <= 2'b00;
+      ctrl_q       <= 3'b000;
       threshold_q  <= 8'h10;
       epoch_len_q  <= 32'h0001_0000;
       page_timer_q <= 32'h0000_1000;
@@ -158,7 +159,7 @@ module khme_registers (
       page_load_q <= 1'b0;
       if (wr_pulse_q) begin
         case (addr_q)
-          ADDR_CTRL:           ctrl_q             <= data_q[1:0];
+          ADDR_CTRL:           ctrl_q             <= data_q[2:0];
           ADDR_THRESHOLD:      threshold_q        <= data_q;
           ADDR_EPOCH_LEN:      epoch_len_q[7:0]   <= data_q;
           16'h0005:            epoch_len_q[15:8]  <= data_q;
@@ -185,6 +186,7 @@ module khme_registers (
 
   assign ctrl_migrate   = ctrl_q[0];
   assign ctrl_count     = ctrl_q[1];
+  assign ctrl_retry_off = ctrl_q[2];
   assign threshold      = threshold_q;
   assign epoch_len      = epoch_len_q;
   assign page_timer     = page_timer_q;
@@ -282,7 +284,7 @@ module khme_registers (
 
   always_comb begin
     case (addr_q)
-      ADDR_CTRL:           local_rd = {6'd0, ctrl_q};
+      ADDR_CTRL:           local_rd = {5'd0, ctrl_q};
       ADDR_THRESHOLD:      local_rd = threshold_q;
       ADDR_STATUS:         local_rd = {5'd0, page_streaming, dram_up, 1'b1};
       ADDR_OCCUPANCY:      local_rd = {2'd0, occupancy};
