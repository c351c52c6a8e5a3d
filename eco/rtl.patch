diff -ruN a/rtl/dtu_checker.sv b/rtl/dtu_checker.sv
--- a/rtl/dtu_checker.sv
+++ b/rtl/dtu_checker.sv
@@ -18,6 +18,8 @@
 
     output logic        hdr_valid,
     output logic [11:0] hdr_sid,
+    output logic        hdr_next_valid,
+    output logic [11:0] hdr_next_sid,
     output logic        pay_valid,
     output logic [7:0]  pay_data,
     output logic        pay_last,
@@ -71,6 +73,11 @@
     // Header
     logic [3:0] sid_high;
 
+    // The header search and identifier of the next cycle, for a compare that
+    // head control forms a cycle ahead
+    assign hdr_next_valid = take && position == 10'd1;
+    assign hdr_next_sid = hdr_next_valid ? {sid_high, dec_data} : hdr_sid;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sid_high <= 4'd0;
diff -ruN a/rtl/head_ctrl.sv b/rtl/head_ctrl.sv
--- a/rtl/head_ctrl.sv
+++ b/rtl/head_ctrl.sv
@@ -23,6 +23,12 @@
     input  logic [11:0]       head_load_value,
     input  logic              table_clear,
 
+    input  logic              hdr_valid,
+    input  logic [11:0]       hdr_sid,
+    input  logic              hdr_next_valid,
+    input  logic [11:0]       hdr_next_sid,
+    input  logic              vrd_valid,
+
     input  logic              rls_busy,
     input  logic              rls_done,
     input  logic              busy_next,
@@ -132,8 +138,51 @@
         end
     end
 
-    assign skip_copy = skip_ready_copy & {(GROUPS + 1){cfg_active}};
-    assign head_skip = cfg_active && skip_ready;
+    // Hold the head while a copy of it arrives
+    // hdr_sid keeps the identifier from the search until the next header,
+    // which comes at least R + 2 cycles after the verdict. A table clear needs
+    // no term, because no skip can come before the next verdict.
+    // The wait is formed a cycle ahead and held in a flip-flop, so that the
+    // 12-bit compare stays out of loop 2: the identifier of the next cycle is
+    // compared with both heads that the next cycle can hold after a cycle
+    // without a load (HEAD, and HEAD + 1 after an advance), and the advance
+    // picks one of the two results at the end. In the cycle after a head load
+    // the flip-flop compares with the head before the load, but no skip can
+    // come in that cycle (no_step_after_load below), so the gate has nothing
+    // to hold. The assertion wait_formed_ahead checks the flip-flop against
+    // the compare of hdr_sid and HEAD in every other cycle.
+    logic arriving;
+    logic arriving_next;
+    logic same_stay;
+    logic same_advance;
+    logic same_next;
+    logic head_wait;
+    (* keep *) logic skip_open;
+    (* keep *) logic [GROUPS:0] skip_open_copy;
+
+    assign arriving_next = cfg_active && !vrd_valid && (hdr_valid || arriving);
+    assign same_stay = hdr_next_sid == head;
+    assign same_advance = hdr_next_sid == head_plus_one;
+    assign same_next = head_advance ? same_advance : same_stay;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            arriving <= 1'b0;
+            head_wait <= 1'b0;
+        end else begin
+            arriving <= arriving_next;
+            head_wait <= (hdr_next_valid || arriving_next) && same_next;
+        end
+    end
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
@@ -226,8 +275,9 @@
         end else begin
             event_skip <= head_skip;
             retire_formed_ahead: assert (retire == (read_current && (rls_done || (cfg_load && rls_busy))));
-            skip_formed_ahead: assert (head_skip == (cfg_active && !releasable && !rls_busy
+            skip_formed_ahead: assert (head_skip == (cfg_active && !releasable && !rls_busy && !head_wait
                                                      && (expired_good || (draining && held_any))));
+            wait_formed_ahead: assert (head_loaded || head_wait == ((hdr_valid || arriving) && hdr_sid == head));
             copies_agree: assert (retire_copy == {(GROUPS + 1){retire}} && skip_copy == {(GROUPS + 1){head_skip}});
             third_copies_agree: assert (head_loaded || head_plus_three == {GROUPS{head_plus_two + 12'd1}});
             no_step_after_load: assert (!(head_loaded && head_advance));
diff -ruN a/rtl/rtxq.sv b/rtl/rtxq.sv
--- a/rtl/rtxq.sv
+++ b/rtl/rtxq.sv
@@ -216,6 +216,8 @@
     // Check DTUs
     logic        hdr_valid;
     logic [11:0] hdr_sid;
+    logic        hdr_next_valid;
+    logic [11:0] hdr_next_sid;
     logic        pay_valid;
     logic [7:0]  pay_data;
     logic        pay_last;
@@ -237,6 +239,8 @@
         .cfg_active       (cfg_active),
         .hdr_valid        (hdr_valid),
         .hdr_sid          (hdr_sid),
+        .hdr_next_valid   (hdr_next_valid),
+        .hdr_next_sid     (hdr_next_sid),
         .pay_valid        (pay_valid),
         .pay_data         (pay_data),
         .pay_last         (pay_last),
@@ -269,6 +273,8 @@
         .cfg_tick          (cfg_tick),
         .hdr_valid         (hdr_valid),
         .hdr_sid           (hdr_sid),
+        .hdr_next_valid    (hdr_next_valid),
+        .hdr_next_sid      (hdr_next_sid),
         .pay_valid         (pay_valid),
         .pay_data          (pay_data),
         .pay_last          (pay_last),
diff -ruN a/rtl/rtxq_queue.sv b/rtl/rtxq_queue.sv
--- a/rtl/rtxq_queue.sv
+++ b/rtl/rtxq_queue.sv
@@ -16,6 +16,8 @@
 
     input  logic             hdr_valid,
     input  logic [11:0]      hdr_sid,
+    input  logic             hdr_next_valid,
+    input  logic [11:0]      hdr_next_sid,
     input  logic             pay_valid,
     input  logic [7:0]       pay_data,
     input  logic             pay_last,
@@ -169,6 +171,11 @@
         .head_load       (head_load),
         .head_load_value (head_load_value),
         .table_clear     (table_clear),
+        .hdr_valid       (hdr_valid),
+        .hdr_sid         (hdr_sid),
+        .hdr_next_valid  (hdr_next_valid),
+        .hdr_next_sid    (hdr_next_sid),
+        .vrd_valid       (vrd_valid),
         .rls_busy        (rls_busy),
         .rls_done        (rls_done),
         .busy_next       (busy_next),
