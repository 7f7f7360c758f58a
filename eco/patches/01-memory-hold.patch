diff --git a/rtl/aln_engine.sv b/rtl/aln_engine.sv
--- a/rtl/aln_engine.sv
+++ b/rtl/aln_engine.sv
@@ -109,6 +109,7 @@ module aln_engine #(
   logic                  cfg_reset_early;
   logic [1:0]            capture_pulses_minus_one;
   logic [LANES-1:0]      lane_activity;
+  logic                  memory_hold;
 
   // Shadow configuration
   logic [1:0]            shadow_budget;
@@ -258,7 +259,8 @@ module aln_engine #(
     .persist_reset            (persist_reset),
     .cfg_reset                (cfg_reset),
     .cfg_reset_early          (cfg_reset_early),
-    .cfg_phase                (cfg_phase)
+    .cfg_phase                (cfg_phase),
+    .memory_hold              (memory_hold)
   );
 
   // Configuration
@@ -425,7 +427,8 @@ module aln_engine #(
       .store_bist_check  (bist_check),
       .store_bist_expect (bist_expect),
       .store_bist_clear  (bist_clear),
-      .store_bist_fail   (bist_fail[2*BANKS + LANES + g])
+      .store_bist_fail   (bist_fail[2*BANKS + LANES + g]),
+      .memory_hold       (memory_hold)
     );
   end
 
@@ -500,7 +503,8 @@ module aln_engine #(
       .bist_expect    (bist_expect),
       .bist_clear     (bist_clear),
       .data_bist_fail (bist_fail[b]),
-      .tag_bist_fail  (bist_fail[BANKS + b])
+      .tag_bist_fail  (bist_fail[BANKS + b]),
+      .memory_hold    (memory_hold)
     );
   end
 
diff --git a/rtl/cache_bank.sv b/rtl/cache_bank.sv
--- a/rtl/cache_bank.sv
+++ b/rtl/cache_bank.sv
@@ -43,7 +43,9 @@ module cache_bank #(
   input  logic         bist_expect,
   input  logic         bist_clear,
   output logic         data_bist_fail,
-  output logic         tag_bist_fail
+  output logic         tag_bist_fail,
+
+  input  logic         memory_hold
 );
 
   logic [7:0]   sweep_set;
@@ -97,7 +99,8 @@ module cache_bank #(
     .bist_check  (bist_check),
     .bist_expect (bist_expect),
     .bist_clear  (bist_clear),
-    .bist_fail   (data_bist_fail)
+    .bist_fail   (data_bist_fail),
+    .memory_hold (memory_hold)
   );
 
   sram_256x32 u_tag (
@@ -115,7 +118,8 @@ module cache_bank #(
     .bist_check  (bist_check),
     .bist_expect (bist_expect),
     .bist_clear  (bist_clear),
-    .bist_fail   (tag_bist_fail)
+    .bist_fail   (tag_bist_fail),
+    .memory_hold (memory_hold)
   );
 
   // Tag sweep
diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -6,7 +6,8 @@
 // gates by the wake logic in functional mode, every gate by the shift sequencer
 // in shift and by the capture window in capture. The configuration clock is a
 // gate below the control gate that passes every other pulse, and every pulse
-// in shift and during a power-up reset.
+// in shift and during a power-up reset. The memory hold from the sequencer
+// keeps every macro from reading or writing while the chains shift.
 
 module clock_control #(
   parameter int LANES = 4
@@ -35,7 +36,9 @@ module clock_control #(
   output logic             persist_reset,
   output logic             cfg_reset,
   output logic             cfg_reset_early,
-  output logic             cfg_phase
+  output logic             cfg_phase,
+
+  output logic             memory_hold
 );
 
   localparam int GROUPS = 4;
@@ -65,6 +68,7 @@ module clock_control #(
   logic              cfg_reset_synced;
   logic              cfg_reset_synced_early;
   logic              divider_phase;
+  logic              sequencer_hold;
 
   assign select_test = test_mode && scan_en;
   assign capture_mode = test_mode && !scan_en;
@@ -87,9 +91,13 @@ module clock_control #(
     .test_clk     (test_clk),
     .shift_mode   (select_test),
     .handed_over  (test_active),
-    .group_enable (group_enable)
+    .group_enable (group_enable),
+    .memory_hold  (sequencer_hold)
   );
 
+  // Outside test mode the hold is a constant 0 for timing
+  assign memory_hold = test_mode && sequencer_hold;
+
   capture_control u_capture (
     .clk              (clk),
     .capture_mode     (capture_mode),
diff --git a/rtl/rank_lane.sv b/rtl/rank_lane.sv
--- a/rtl/rank_lane.sv
+++ b/rtl/rank_lane.sv
@@ -97,7 +97,10 @@ module rank_lane #(
   input  logic         store_bist_check,
   input  logic         store_bist_expect,
   input  logic         store_bist_clear,
-  output logic         store_bist_fail
+  output logic         store_bist_fail,
+
+  // Memory hold in scan shift
+  input  logic         memory_hold
 );
 
   localparam int CONTEXTS = 16;
@@ -433,7 +436,8 @@ module rank_lane #(
     .bist_check  (store_bist_check),
     .bist_expect (store_bist_expect),
     .bist_clear  (store_bist_clear),
-    .bist_fail   (store_bist_fail)
+    .bist_fail   (store_bist_fail),
+    .memory_hold (memory_hold)
   );
 
   logic       s3_valid;
@@ -944,7 +948,8 @@ module rank_lane #(
     .bist_check  (stack_bist_check),
     .bist_expect (stack_bist_expect),
     .bist_clear  (stack_bist_clear),
-    .bist_fail   (stack_bist_fail)
+    .bist_fail   (stack_bist_fail),
+    .memory_hold (memory_hold)
   );
 
   // Cycle 10 registers
diff --git a/rtl/shift_sequencer.sv b/rtl/shift_sequencer.sv
--- a/rtl/shift_sequencer.sv
+++ b/rtl/shift_sequencer.sv
@@ -1,4 +1,5 @@
-// Group select for staggered scan shift, one group per test clock cycle
+// Group select for staggered scan shift, one group per test clock cycle, and
+// the memory hold for the time that the groups shift
 
 module shift_sequencer #(
   parameter int GROUPS = 4,
@@ -7,12 +8,14 @@ module shift_sequencer #(
   input  logic              test_clk,
   input  logic              shift_mode,
   input  logic              handed_over,
-  output logic [GROUPS-1:0] group_enable
+  output logic [GROUPS-1:0] group_enable,
+  output logic              memory_hold
 );
 
   logic [3:0] wait_count;
   logic       active;
   logic [1:0] count;
+  logic       hold;
 
   // Group 0 opens a fixed number of test clock cycles after scan_en rises.
   // The root switch hands over within that time, but at a moment that
@@ -41,6 +44,17 @@ module shift_sequencer #(
     end
   end
 
+  // Memory hold
+  // We take the hold on the falling edge, half a period after active, so
+  // that it changes only while every group gate is shut. It rises before the
+  // first group pulse and falls after the first edge that has none. Like
+  // active it has no reset.
+  always_ff @(negedge test_clk) begin
+    hold <= active;
+  end
+
+  assign memory_hold = hold;
+
   // Hand-over before the first group opens
   always_ff @(posedge test_clk) begin
     if (active && shift_mode) begin
diff --git a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -17,7 +17,9 @@ module sram_256x128 (
   input  logic             bist_check,
   input  logic             bist_expect,
   input  logic             bist_clear,
-  output logic             bist_fail
+  output logic             bist_fail,
+
+  input  logic             memory_hold
 );
 
   localparam int WIDTH = 128;
@@ -29,9 +31,9 @@ module sram_256x128 (
   logic [WIDTH-1:0] ram_rdata;
   logic             mismatch;
 
-  // Port select
-  assign ram_ce = bist_mode ? bist_ce : ce;
-  assign ram_we = bist_mode ? bist_we : we;
+  // Port select, held in scan shift
+  assign ram_ce = (bist_mode ? bist_ce : ce) && !memory_hold;
+  assign ram_we = (bist_mode ? bist_we : we) && !memory_hold;
   assign ram_addr = bist_mode ? bist_addr : addr;
   assign ram_wdata = bist_mode ? {WIDTH{bist_data}} : wdata;
 
diff --git a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -17,7 +17,9 @@ module sram_256x256 (
   input  logic             bist_check,
   input  logic             bist_expect,
   input  logic             bist_clear,
-  output logic             bist_fail
+  output logic             bist_fail,
+
+  input  logic             memory_hold
 );
 
   localparam int WIDTH = 256;
@@ -29,9 +31,9 @@ module sram_256x256 (
   logic [WIDTH-1:0] ram_rdata;
   logic             mismatch;
 
-  // Port select
-  assign ram_ce = bist_mode ? bist_ce : ce;
-  assign ram_we = bist_mode ? bist_we : we;
+  // Port select, held in scan shift
+  assign ram_ce = (bist_mode ? bist_ce : ce) && !memory_hold;
+  assign ram_we = (bist_mode ? bist_we : we) && !memory_hold;
   assign ram_addr = bist_mode ? bist_addr : addr;
   assign ram_wdata = bist_mode ? {WIDTH{bist_data}} : wdata;
 
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -17,7 +17,9 @@ module sram_256x32 (
   input  logic             bist_check,
   input  logic             bist_expect,
   input  logic             bist_clear,
-  output logic             bist_fail
+  output logic             bist_fail,
+
+  input  logic             memory_hold
 );
 
   localparam int WIDTH = 32;
@@ -29,9 +31,9 @@ module sram_256x32 (
   logic [WIDTH-1:0] ram_rdata;
   logic             mismatch;
 
-  // Port select
-  assign ram_ce = bist_mode ? bist_ce : ce;
-  assign ram_we = bist_mode ? bist_we : we;
+  // Port select, held in scan shift
+  assign ram_ce = (bist_mode ? bist_ce : ce) && !memory_hold;
+  assign ram_we = (bist_mode ? bist_we : we) && !memory_hold;
   assign ram_addr = bist_mode ? bist_addr : addr;
   assign ram_wdata = bist_mode ? {WIDTH{bist_data}} : wdata;
 
diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -17,7 +17,9 @@ module sram_256x64 (
   input  logic             bist_check,
   input  logic             bist_expect,
   input  logic             bist_clear,
-  output logic             bist_fail
+  output logic             bist_fail,
+
+  input  logic             memory_hold
 );
 
   localparam int WIDTH = 64;
@@ -29,9 +31,9 @@ module sram_256x64 (
   logic [WIDTH-1:0] ram_rdata;
   logic             mismatch;
 
-  // Port select
-  assign ram_ce = bist_mode ? bist_ce : ce;
-  assign ram_we = bist_mode ? bist_we : we;
+  // Port select, held in scan shift
+  assign ram_ce = (bist_mode ? bist_ce : ce) && !memory_hold;
+  assign ram_we = (bist_mode ? bist_we : we) && !memory_hold;
   assign ram_addr = bist_mode ? bist_addr : addr;
   assign ram_wdata = bist_mode ? {WIDTH{bist_data}} : wdata;
 
diff --git a/constraints/aln_engine.sdc b/constraints/aln_engine.sdc
--- a/constraints/aln_engine.sdc
+++ b/constraints/aln_engine.sdc
@@ -184,6 +184,19 @@ set_false_path -hold -from $test_side_second -to $clk_side_first
 set_max_delay -ignore_clock_latency $clk_period -from $clk_side_second -to $test_side_first
 set_false_path -hold -from $clk_side_second -to $test_side_first
 
+# Memory hold into the macros in capture
+# The hold register on test_clk reaches the macro enables that clk clocks.
+# It falls on the second falling test_clk edge after scan_en falls, the edge
+# that closes the test side of the root switch, so two falling clk edges
+# pass before the switch hands over to clk and one more clk cycle before the
+# first capture pulse. It stays still through capture, so we bound it like
+# the interlock and drop its hold check.
+set memory_hold_register [get_cells u_clocks.u_sequencer.hold*]
+if {$constraint_mode eq "capture"} {
+  set_max_delay -ignore_clock_latency $clk_period -from $memory_hold_register -to [get_clocks clk]
+  set_false_path -hold -from $memory_hold_register -to [get_clocks clk]
+}
+
 # Shift sequencer into the gates in the flow
 # With the mode pins free, the flow sees the sequencer on test_clk drive the
 # group gates that clk passes. In shift both sides are on test_clk, so here
