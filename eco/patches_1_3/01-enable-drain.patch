diff --git a/rtl/aln_engine.sv b/rtl/aln_engine.sv
index 577ab61..81edcc4 100644
--- a/rtl/aln_engine.sv
+++ b/rtl/aln_engine.sv
@@ -141,6 +141,7 @@ module aln_engine #(
   logic [LANES-1:0]      fmt_valid;
   logic [3:0]            fmt_ctx;
   logic                  loader_busy;
+  logic                  loader_pending;
   logic [LANES-1:0]      lane_claim_pending;
 
   // Lanes to crossbar, four buffer slots a lane
@@ -293,7 +294,7 @@ module aln_engine #(
     .s_axil_rready            (s_axil_rready),
     .contexts_live            (contexts_live),
     .reads_outstanding        (reads_outstanding),
-    .loader_busy              (loader_busy),
+    .loader_busy              (loader_pending),
     .sweep_busy               (sweep_any),
     .step_issued              (step_issued),
     .fill_issued              (fill_issued),
@@ -348,6 +349,7 @@ module aln_engine #(
     .fmt_valid          (fmt_valid),
     .fmt_ctx            (fmt_ctx),
     .loader_busy        (loader_busy),
+    .loader_pending     (loader_pending),
     .lane_claim_pending (lane_claim_pending)
   );
 
diff --git a/rtl/engine_control.sv b/rtl/engine_control.sv
index a730b99..1f57314 100644
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -1,7 +1,8 @@
 // Enable state machine, shadow configuration and event counters.
 // The engine starts only when it is idle, so the shadow copy and the tag
 // sweep never race reads or index fetches of an earlier run. Clearing the
-// enable stops new reads and lets those in flight finish on the shadow copy.
+// enable, in the sweep as well, stops new reads and lets those in flight
+// finish on the shadow copy.
 
 module engine_control #(
   parameter int LANES = 4
@@ -74,6 +75,9 @@ module engine_control #(
   logic       load_shadow;
   logic [2:0] step_total;
 
+  // loader_busy also carries the loader's registered ready. The ready is still
+  // high in the first DRAINING cycle, and a header it takes must keep the
+  // engine out of STOPPED.
   assign idle = !contexts_live && !reads_outstanding && !loader_busy;
   assign load_shadow = state == STOPPED && enable && idle;
 
@@ -97,7 +101,7 @@ module engine_control #(
             sweep_seen <= 1'b1;
           end
           if (sweep_seen && !sweep_busy) begin
-            state <= RUNNING;
+            state <= enable ? RUNNING : DRAINING;
           end
         end
         RUNNING: begin
diff --git a/rtl/read_loader.sv b/rtl/read_loader.sv
index 4967acb..19de697 100644
--- a/rtl/read_loader.sv
+++ b/rtl/read_loader.sv
@@ -38,6 +38,7 @@ module read_loader #(
   output logic [3:0]            fmt_ctx,
 
   output logic                  loader_busy,
+  output logic                  loader_pending,
   output logic [LANES-1:0]      lane_claim_pending
 );
 
@@ -326,4 +327,9 @@ module read_loader #(
 
   assign loader_busy = state != IDLE || beat_valid || in_packet;
 
+  // The engine control leaves DRAINING only once the port can take no beat.
+  // The wake logic takes loader_busy without the ready, so a running engine
+  // can still sleep.
+  assign loader_pending = loader_busy || take_ready;
+
 endmodule
