diff -ruN a/rtl/head_ctrl.sv b/rtl/head_ctrl.sv
--- a/rtl/head_ctrl.sv
+++ b/rtl/head_ctrl.sv
@@ -22,6 +22,10 @@
     input  logic [11:0]       head_load_value,
     input  logic              table_clear,
 
+    input  logic              hdr_valid,
+    input  logic [11:0]       hdr_sid,
+    input  logic              vrd_valid,
+
     input  logic              rls_busy,
     input  logic              rls_done,
     input  logic              busy_next,
@@ -129,8 +133,35 @@
         end
     end
 
-    assign skip_copy = skip_ready_copy & {(GROUPS + 1){cfg_active}};
-    assign head_skip = cfg_active && skip_ready;
+    // Hold the head while a copy of it arrives
+    // hdr_sid keeps the identifier from the search until the next header,
+    // which comes at least R + 2 cycles after the verdict. A table clear needs
+    // no term, because no skip can come before the next verdict.
+    logic arriving;
+    (* keep *) logic head_wait;
+    (* keep *) logic skip_open;
+    (* keep *) logic [GROUPS:0] skip_open_copy;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            arriving <= 1'b0;
+        end else if (!cfg_active || vrd_valid) begin
+            arriving <= 1'b0;
+        end else if (hdr_valid) begin
+            arriving <= 1'b1;
+        end
+    end
+
+    assign head_wait = (hdr_valid || arriving) && hdr_sid == head;
+
+    // Gate the skip decisions after their flip-flops
+    // The gated nets carry keep, so that synthesis leaves the gate apart from
+    // the logic that reads them.
+    assign skip_open = skip_ready && !head_wait;
+    assign skip_open_copy = skip_ready_copy & {(GROUPS + 1){!head_wait}};
+
+    assign skip_copy = skip_open_copy & {(GROUPS + 1){cfg_active}};
+    assign head_skip = cfg_active && skip_open;
     assign head_advance = retire || head_skip;
 
     // Start the next DTU in the cycle of the last read
@@ -223,7 +254,7 @@
         end else begin
             event_skip <= head_skip;
             retire_formed_ahead: assert (retire == (rls_done && read_current));
-            skip_formed_ahead: assert (head_skip == (cfg_active && !releasable && !rls_busy
+            skip_formed_ahead: assert (head_skip == (cfg_active && !releasable && !rls_busy && !head_wait
                                                      && (expired_good || (draining && held_any))));
             copies_agree: assert (retire_copy == {(GROUPS + 1){retire}} && skip_copy == {(GROUPS + 1){head_skip}});
             third_copies_agree: assert (head_loaded || head_plus_three == {GROUPS{head_plus_two + 12'd1}});
diff -ruN a/rtl/rtxq_queue.sv b/rtl/rtxq_queue.sv
--- a/rtl/rtxq_queue.sv
+++ b/rtl/rtxq_queue.sv
@@ -167,6 +167,9 @@
         .head_load       (head_load),
         .head_load_value (head_load_value),
         .table_clear     (table_clear),
+        .hdr_valid       (hdr_valid),
+        .hdr_sid         (hdr_sid),
+        .vrd_valid       (vrd_valid),
         .rls_busy        (rls_busy),
         .rls_done        (rls_done),
         .busy_next       (busy_next),
