diff --git a/constraints/aln_engine.sdc b/constraints/aln_engine.sdc
index 45d08a1..d9022a3 100644
--- a/constraints/aln_engine.sdc
+++ b/constraints/aln_engine.sdc
@@ -27,6 +27,19 @@ if {$constraint_mode eq "flow"} {
   set_case_analysis 0 [get_pins u_clocks.u_root_mux.u_or/B]
 }
 
+# Test mode at the gate selects
+# The gate selects read test_mode from the root mux's two stages on clk,
+# joined with its test_active in an OR cell, so case analysis on the pin
+# stops short of them. In the sign-off modes we hold the OR's output as the
+# mode pins would, at 1 in shift and capture and at 0 in functional and
+# self-test mode. The flow leaves it free, so that the paths from the second
+# stage into the gate enables are timed on clk there.
+if {$constraint_mode in {shift capture}} {
+  set_case_analysis 1 [get_pins u_clocks.u_gate_test_mode/Y]
+} elseif {$constraint_mode ne "flow"} {
+  set_case_analysis 0 [get_pins u_clocks.u_gate_test_mode/Y]
+}
+
 # Core clock
 set clk_period 833
 create_clock -name clk -period $clk_period [get_ports clk]
@@ -168,7 +181,10 @@ set_false_path -hold -from $asynchronous_inputs
 # The flow leaves the mode pins free, so that scan paths get hold repair
 # and scan_en gets its buffer tree, while the signoff modes hold them by
 # case analysis. They are static while any clock pulses, so we bound them
-# like the asynchronous inputs and give them no hold repair.
+# like the asynchronous inputs and give them no hold repair. test_mode
+# also rises with clk running when a capture starts from functional mode,
+# and there its path into its first stage on the root clock's falling edge
+# takes the same bound and no hold check.
 if {$constraint_mode eq "flow"} {
   set_input_delay -clock clk 0 $mode_inputs
   set_max_delay -ignore_clock_latency $clk_period -from $mode_inputs
@@ -184,6 +200,18 @@ set_false_path -hold -from $test_side_second -to $clk_side_first
 set_max_delay -ignore_clock_latency $clk_period -from $clk_side_second -to $test_side_first
 set_false_path -hold -from $clk_side_second -to $test_side_first
 
+# Root mux test side into the gate selects in the flow
+# With the OR of the gate selects free, the flow sees test_active, on the
+# falling edge of test_clk, reach the root gates that clk passes. It changes
+# only while the root is quiet during a hand-over, half a test_clk period
+# ahead of the root's next edge, so we bound it like the interlock and drop
+# its hold check.
+if {$constraint_mode eq "flow"} {
+  set gate_test_mode_output [get_pins u_clocks.u_gate_test_mode/Y]
+  set_max_delay -ignore_clock_latency $clk_period -from $test_side_second -through $gate_test_mode_output
+  set_false_path -hold -from $test_side_second -through $gate_test_mode_output
+}
+
 # Memory hold into the macros in capture
 # The hold register on test_clk reaches the macro enables that clk clocks.
 # It falls on the second falling test_clk edge after scan_en falls, the edge
diff --git a/rtl/capture_control.sv b/rtl/capture_control.sv
index 61bc696..841bf7e 100644
--- a/rtl/capture_control.sv
+++ b/rtl/capture_control.sv
@@ -3,13 +3,17 @@
 // clock, we open every group gate for exactly the programmed number of core
 // clock pulses, then keep them closed until the next shift. The count is
 // taken from the configuration register, which holds still during capture.
+// capture_mode must come from a flop on clk (test_mode after the root
+// switch's two stages), so that state and remaining see a start from
+// functional mode on the same edge.
 
 module capture_control (
   input  logic       clk,
   input  logic       capture_mode,
   input  logic       handed_over,
   input  logic [1:0] pulses_minus_one,
-  output logic       window
+  output logic       window,
+  output logic       done
 );
 
   typedef enum logic [1:0] {
@@ -48,5 +52,6 @@ module capture_control (
   end
 
   assign window = state == PULSE;
+  assign done = state == DONE;
 
 endmodule
diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index 0abbc85..a36ae6b 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -4,10 +4,13 @@
 // of the common logic, and group 3 has the control gate for what must run
 // while the engine sleeps. The lane gates open by lane activity and the shared
 // gates by the wake logic in functional mode, every gate by the shift sequencer
-// in shift and by the capture window in capture. The configuration clock is a
-// gate below the control gate that passes every other pulse, and every pulse
-// in shift and during a power-up reset. The memory hold from the sequencer
-// keeps every macro from reading or writing while the chains shift.
+// in shift and by the capture window in capture. The gate selects and the
+// capture controller read test_mode through two stages in the root switch,
+// so a capture entered from functional mode starts on a clk edge. The
+// configuration clock is a gate below the control gate that passes every
+// other pulse, and every pulse in shift and during a power-up reset. The
+// memory hold from the sequencer keeps every macro from reading or writing
+// while the chains shift.
 
 module clock_control #(
   parameter int LANES = 4
@@ -48,11 +51,15 @@ module clock_control #(
 
   logic              select_test;
   logic              capture_mode;
+  logic              capture_start;
   logic              root_clk;
   logic              clk_active;
   logic              test_active;
+  logic              test_mode_root;
+  logic              gate_test_mode;
   logic [GROUPS-1:0] group_enable;
   logic              capture_window;
+  logic              capture_done;
   logic [GROUPS-1:0] shared_enable;
   logic [GROUPS-1:0] lane_enable;
   logic [GROUPS-1:0] control_enable;
@@ -71,17 +78,36 @@ module clock_control #(
   logic              sequencer_hold;
 
   assign select_test = test_mode && scan_en;
+  // The capture controller starts on test_mode's copy on clk. The raw mode
+  // stays for the capture checkers bound to this module.
   assign capture_mode = test_mode && !scan_en;
+  assign capture_start = test_mode_root && !scan_en;
 
   // Root switch
   clock_mux u_root_mux (
-    .clk         (clk),
-    .test_clk    (test_clk),
-    .test_mode   (test_mode),
-    .select_test (select_test),
-    .clk_out     (root_clk),
-    .clk_active  (clk_active),
-    .test_active (test_active)
+    .clk            (clk),
+    .test_clk       (test_clk),
+    .test_mode      (test_mode),
+    .select_test    (select_test),
+    .capture_done   (capture_done),
+    .clk_out        (root_clk),
+    .clk_active     (clk_active),
+    .test_active    (test_active),
+    .test_mode_root (test_mode_root)
+  );
+
+  // Test mode at the gate selects
+  // Each mode's constraints hold this cell's output, since case analysis
+  // can't pass the flops in front of it. The selects go back to their
+  // functional enables at the end of a capture window, while the root
+  // switch holds the clk side shut, so that they have settled when test_mode
+  // falls. test_active covers a shift entered with clk stopped, when the
+  // flops have no edge, and changes only while the root is quiet.
+  AO21x1_ASAP7_75t_R u_gate_test_mode (
+    .Y  (gate_test_mode),
+    .A1 (test_mode_root),
+    .A2 (!capture_done),
+    .B  (test_active)
   );
 
   // Test enables
@@ -100,10 +126,11 @@ module clock_control #(
 
   capture_control u_capture (
     .clk              (clk),
-    .capture_mode     (capture_mode),
+    .capture_mode     (capture_start),
     .handed_over      (clk_active),
     .pulses_minus_one (capture_pulses_minus_one),
-    .window           (capture_window)
+    .window           (capture_window),
+    .done             (capture_done)
   );
 
   // Lane activity
@@ -143,7 +170,7 @@ module clock_control #(
     clock_enable_select #(
       .CONTROL (g == CONTROL_GROUP)
     ) u_select (
-      .test_mode        (test_mode),
+      .test_mode        (gate_test_mode),
       .scan_en          (scan_en),
       .mbist_mode       (mbist_mode),
       .group_enable     (group_enable[g]),
diff --git a/rtl/clock_enable_select.sv b/rtl/clock_enable_select.sv
index 240536f..fe9c814 100644
--- a/rtl/clock_enable_select.sv
+++ b/rtl/clock_enable_select.sv
@@ -1,9 +1,11 @@
 // Mode select in front of one group's clock gates, built from kit cells
 //
 // Each test source reaches the gate enables through an AND term whose other
-// input is a mode pin or its inverse, so that holding the mode pins cuts the
+// input is scan_en, test_mode or an inverse, so that holding them cuts the
 // other modes' sources at a fixed cell. Synthesis would otherwise merge the
-// select into gates where a held mode pin no longer cuts them.
+// select into gates where a held pin no longer cuts them. test_mode here is
+// the pin's copy on the root clock, from an OR cell whose output each mode's
+// constraints hold.
 
 module clock_enable_select #(
   parameter bit CONTROL = 1'b0
diff --git a/rtl/clock_mux.sv b/rtl/clock_mux.sv
index 09b6861..fcf2f28 100644
--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -1,13 +1,16 @@
-// Glitch-free switch between the core clock and the test clock
+// Glitch-free switch between the core clock and the test clock, with test_mode
+// brought onto clk for the capture controller and the gate selects
 
 module clock_mux (
   input  logic clk,
   input  logic test_clk,
   input  logic test_mode,
   input  logic select_test,
+  input  logic capture_done,
   output logic clk_out,
   output logic clk_active,
-  output logic test_active
+  output logic test_active,
+  output logic test_mode_root
 );
 
   logic clk_sync_first;
@@ -16,6 +19,9 @@ module clock_mux (
   logic test_sync_second;
   logic clk_gated;
   logic test_gated;
+  logic test_mode_sync_fall;
+  logic test_mode_sync_rise;
+  logic clk_enable;
 
   // Core clock side
   // A rising select closes this side at once. The test side then needs two
@@ -43,9 +49,31 @@ module clock_mux (
     end
   end
 
+  // Test mode on clk
+  // test_mode can rise and fall while clk runs, for a capture straight from
+  // functional mode. The first stage samples it on the falling edge of clk
+  // and the second on the next rising edge, which the capture controller
+  // and the gate selects read. The clk side passes no pulse between the two
+  // stages, so that no register takes a functional edge after the rise and
+  // the selects have a whole cycle to switch, nor from the end of a capture
+  // window until the first stage falls, so that the registers take their
+  // first functional edge right after the fall while the selects, already
+  // back on their functional enables, have long settled. The first stage
+  // has half a cycle to settle before the clk side's latch closes beside it.
+  always_ff @(negedge clk) begin
+    test_mode_sync_fall <= test_mode;
+  end
+
+  always_ff @(posedge clk) begin
+    test_mode_sync_rise <= test_mode_sync_fall;
+  end
+
+  assign test_mode_root = test_mode_sync_rise;
+  assign clk_enable = clk_sync_second && (!test_mode_sync_fall || (test_mode_sync_rise && !capture_done));
+
   clock_gate u_clk_gate (
     .clk       (clk),
-    .enable    (clk_sync_second),
+    .enable    (clk_enable),
     .gated_clk (clk_gated)
   );
 
