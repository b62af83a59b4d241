diff -ruN a/rtl/khme_move.sv b/rtl/khme_move.sv
--- a/rtl/khme_move.sv
+++ b/rtl/khme_move.sv
@@ -204,7 +204,8 @@
                        media_dram_up &&
                        (|entry_free) &&
                        out_line_free &&
-                       open_line_free;
+                       open_line_free &&
+                       !media_flush;
       offer_taken_q <= offer_valid && offer_ready;
     end
   end
diff -ruN a/rtl/khme_registers.sv b/rtl/khme_registers.sv
--- a/rtl/khme_registers.sv
+++ b/rtl/khme_registers.sv
@@ -186,7 +186,7 @@
 
   assign ctrl_migrate   = ctrl_q[0];
   assign ctrl_count     = ctrl_q[1];
-  assign ctrl_retry_off = ctrl_q[2];
+  assign ctrl_retry_off = !ctrl_q[2];
   assign threshold      = threshold_q;
   assign epoch_len      = epoch_len_q;
   assign page_timer     = page_timer_q;
@@ -213,6 +213,21 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Abort flag
+  // ---------------------------------------------------------------------------
+
+  // Set by the first move abort (event 4) and held until the core reset.
+  logic abort_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abort_seen_q <= 1'b0;
+    end else if (event_pulse[4]) begin
+      abort_seen_q <= 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Event counters
   // ---------------------------------------------------------------------------
 
@@ -286,7 +301,7 @@
     case (addr_q)
       ADDR_CTRL:           local_rd = {5'd0, ctrl_q};
       ADDR_THRESHOLD:      local_rd = threshold_q;
-      ADDR_STATUS:         local_rd = {5'd0, page_streaming, dram_up, 1'b1};
+      ADDR_STATUS:         local_rd = {4'd0, abort_seen_q, page_streaming, dram_up, 1'b1};
       ADDR_OCCUPANCY:      local_rd = {2'd0, occupancy};
       ADDR_EPOCH_LEN:      local_rd = epoch_len_q[7:0];
       16'h0005:            local_rd = epoch_len_q[15:8];
