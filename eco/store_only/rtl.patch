diff -ruN a/rtl/kersantite_hme.sv b/rtl/kersantite_hme.sv
--- a/rtl/kersantite_hme.sv
+++ b/rtl/kersantite_hme.sv
@@ -144,6 +144,7 @@
   logic            acc_hot_match_q;
   logic            ctrl_migrate;
   logic            ctrl_retry_off;
+  logic            ctrl_store_only;
   logic            offer_valid;
   logic            offer_ready;
   logic [39:0]     offer_line;
@@ -284,6 +285,7 @@
     .sketch_stall    (sketch_stall),
     .rsp_hit_q       (rsp_hit_q),
     .ctrl_count      (ctrl_count),
+    .ctrl_store_only (ctrl_store_only),
     .acc_valid       (acc_valid),
     .acc_line        (acc_line),
     .acc_store       (acc_store),
@@ -778,6 +780,7 @@
     .ctrl_migrate   (ctrl_migrate),
     .ctrl_count     (ctrl_count),
     .ctrl_retry_off (ctrl_retry_off),
+    .ctrl_store_only (ctrl_store_only),
     .threshold      (threshold),
     .epoch_len      (epoch_len),
     .page_timer     (page_timer),
diff -ruN a/rtl/khme_host.sv b/rtl/khme_host.sv
--- a/rtl/khme_host.sv
+++ b/rtl/khme_host.sv
@@ -18,6 +18,7 @@
   input  logic         sketch_stall,
   input  logic         rsp_hit_q,
   input  logic         ctrl_count,
+  input  logic         ctrl_store_only,
 
   output logic         acc_valid,
   output logic [39:0]  acc_line,
@@ -77,8 +78,9 @@
 
   // The line is copied per in-flight table quarter, apart for the hot and
   // the victim compare, and once per hash unit, so no compare or hash tree
-  // waits on a shared buffer tree. CTRL.count is taken with the request, so
-  // an access accepted at the landing edge of a CTRL write sees the old bit.
+  // waits on a shared buffer tree. CTRL.count and CTRL.store_only are taken
+  // with the request, so an access accepted at the landing edge of a CTRL
+  // write sees the old bits of both.
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -96,7 +98,7 @@
         line_q      <= host_req_line;
         store_q     <= host_req_store;
         flash_q     <= host_req_flash;
-        count_q     <= ctrl_count;
+        count_q     <= ctrl_count & (host_req_store | !ctrl_store_only);
         line_copy_q   <= {4{host_req_line}};
         line_victim_q <= {4{host_req_line}};
         line_hash_q   <= {4{host_req_line}};
diff -ruN a/rtl/khme_registers.sv b/rtl/khme_registers.sv
--- a/rtl/khme_registers.sv
+++ b/rtl/khme_registers.sv
@@ -23,6 +23,7 @@
   output logic        ctrl_migrate,
   output logic        ctrl_count,
   output logic        ctrl_retry_off,
+  output logic        ctrl_store_only,
   output logic [7:0]  threshold,
   output logic [31:0] epoch_len,
   output logic [31:0] page_timer,
@@ -140,7 +141,7 @@
   // Settings
   // ---------------------------------------------------------------------------
 
-  logic [2:0]  ctrl_q;
+  logic [3:0]  ctrl_q;
   logic [7:0]  threshold_q;
   logic [31:0] epoch_len_q;
   logic [31:0] page_timer_q;
@@ -149,7 +150,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ctrl_q       <= 3'b000;
+      ctrl_q       <= 4'b0000;
       threshold_q  <= 8'h10;
       epoch_len_q  <= 32'h0001_0000;
       page_timer_q <= 32'h0000_1000;
@@ -159,7 +160,7 @@
       page_load_q <= 1'b0;
       if (wr_pulse_q) begin
         case (addr_q)
-          ADDR_CTRL:           ctrl_q             <= data_q[2:0];
+          ADDR_CTRL:           ctrl_q             <= data_q[3:0];
           ADDR_THRESHOLD:      threshold_q        <= data_q;
           ADDR_EPOCH_LEN:      epoch_len_q[7:0]   <= data_q;
           16'h0005:            epoch_len_q[15:8]  <= data_q;
@@ -187,6 +188,7 @@
   assign ctrl_migrate   = ctrl_q[0];
   assign ctrl_count     = ctrl_q[1];
   assign ctrl_retry_off = ctrl_q[2];
+  assign ctrl_store_only = ctrl_q[3];
   assign threshold      = threshold_q;
   assign epoch_len      = epoch_len_q;
   assign page_timer     = page_timer_q;
@@ -284,7 +286,7 @@
 
   always_comb begin
     case (addr_q)
-      ADDR_CTRL:           local_rd = {5'd0, ctrl_q};
+      ADDR_CTRL:           local_rd = {4'd0, ctrl_q};
       ADDR_THRESHOLD:      local_rd = threshold_q;
       ADDR_STATUS:         local_rd = {5'd0, page_streaming, dram_up, 1'b1};
       ADDR_OCCUPANCY:      local_rd = {2'd0, occupancy};
