diff --git a/rtl/aln_engine.sv b/rtl/aln_engine.sv
index 577ab61..729f4b8 100644
--- a/rtl/aln_engine.sv
+++ b/rtl/aln_engine.sv
@@ -141,6 +141,7 @@ module aln_engine #(
   logic [LANES-1:0]      fmt_valid;
   logic [3:0]            fmt_ctx;
   logic                  loader_busy;
+  logic                  loader_ready;
   logic [LANES-1:0]      lane_claim_pending;
 
   // Lanes to crossbar, four buffer slots a lane
@@ -294,6 +295,7 @@ module aln_engine #(
     .contexts_live            (contexts_live),
     .reads_outstanding        (reads_outstanding),
     .loader_busy              (loader_busy),
+    .loader_ready             (loader_ready),
     .sweep_busy               (sweep_any),
     .step_issued              (step_issued),
     .fill_issued              (fill_issued),
@@ -348,6 +350,7 @@ module aln_engine #(
     .fmt_valid          (fmt_valid),
     .fmt_ctx            (fmt_ctx),
     .loader_busy        (loader_busy),
+    .loader_ready       (loader_ready),
     .lane_claim_pending (lane_claim_pending)
   );
 
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index c2e58e6..364f088 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -37,6 +37,7 @@ module config_regs #(
   input  logic             contexts_live,
   input  logic             reads_outstanding,
   input  logic             loader_busy,
+  input  logic             loader_ready,
   input  logic             sweep_busy,
   input  logic [LANES-1:0] step_issued,
   input  logic             fill_issued,
@@ -414,6 +415,7 @@ module config_regs #(
     .contexts_live       (contexts_live),
     .reads_outstanding   (reads_outstanding),
     .loader_busy         (loader_busy),
+    .loader_ready        (loader_ready),
     .sweep_busy          (sweep_busy),
     .step_issued         (step_issued),
     .fill_issued         (fill_issued),
diff --git a/rtl/engine_control.sv b/rtl/engine_control.sv
index a730b99..3d6fb0a 100644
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
@@ -26,6 +27,7 @@ module engine_control #(
   input  logic             contexts_live,
   input  logic             reads_outstanding,
   input  logic             loader_busy,
+  input  logic             loader_ready,
   input  logic             sweep_busy,
 
   // Events
@@ -97,7 +99,7 @@ module engine_control #(
             sweep_seen <= 1'b1;
           end
           if (sweep_seen && !sweep_busy) begin
-            state <= RUNNING;
+            state <= enable ? RUNNING : DRAINING;
           end
         end
         RUNNING: begin
@@ -105,8 +107,11 @@ module engine_control #(
             state <= DRAINING;
           end
         end
+        // The loader's ready is registered, so it is still high in the
+        // first DRAINING cycle, and a header that it takes then must keep
+        // the engine out of STOPPED.
         default: begin
-          if (idle) begin
+          if (idle && !loader_ready) begin
             state <= STOPPED;
           end
         end
diff --git a/rtl/read_loader.sv b/rtl/read_loader.sv
index 4967acb..5c7671e 100644
--- a/rtl/read_loader.sv
+++ b/rtl/read_loader.sv
@@ -38,6 +38,7 @@ module read_loader #(
   output logic [3:0]            fmt_ctx,
 
   output logic                  loader_busy,
+  output logic                  loader_ready,
   output logic [LANES-1:0]      lane_claim_pending
 );
 
@@ -326,4 +327,8 @@ module read_loader #(
 
   assign loader_busy = state != IDLE || beat_valid || in_packet;
 
+  // The engine control leaves DRAINING only in a cycle in which the port can
+  // take no beat.
+  assign loader_ready = take_ready;
+
 endmodule
