// Capture count load against configuration clock edges

module capture_checks (
  input logic       clk,
  input logic       cfg_clk,
  input logic [1:0] state,
  input logic       capture_mode,
  input logic       handed_over
);

  // state encoding of the capture controller
  localparam logic [1:0] WAIT = 2'd0;

  int unsigned cfg_edges = 0;
  int unsigned edges_at_last_clk = 0;
  int unsigned loads = 0;
  int unsigned launches = 0;

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // The counter loads the pulse count under a two-cycle setup exception, so
  // no configuration clock edge may fall in the clk cycle before the load. A
  // cfg_clk edge is a gated copy of this clk edge and updates the count in
  // the nonblocking region, so the count read here still leaves it out.
  always @(posedge clk) begin
    if (state == WAIT && capture_mode === 1'b1 && handed_over === 1'b1) begin
      loads <= loads + 1;
      if (cfg_edges != edges_at_last_clk) begin
        launches <= launches + 1;
        $display("CAPTURE_CHECKS launch in the cycle before the load at %0t", $realtime);
        $error("capture count loaded one clk cycle after a cfg_clk edge");
      end
    end
    edges_at_last_clk <= cfg_edges;
  end

  final begin
    $display("CAPTURE_CHECKS loads %0d launches %0d", loads, launches);
    if (loads == 0)
      $error("capture count load never checked");
  end

endmodule

bind aln_engine capture_checks u_capture_checks (
  .clk          (u_clocks.u_capture.clk),
  .cfg_clk      (u_clocks.cfg_clk),
  .state        (u_clocks.u_capture.state),
  .capture_mode (u_clocks.u_capture.capture_mode),
  .handed_over  (u_clocks.u_capture.handed_over)
);

// Pulses of every group's shared and lane gates in shift, capture and
// self-test. In shift the sequencer counts eight test_clk edges from the
// rise of the shift mode, opens on the ninth, and group g's gates pass edge
// 10 + g and every fourth edge after it. A capture window gives every gate
// exactly CONTROL[9:8] + 1 pulses. In self-test every gate passes every clk
// edge, whatever the engine's activity. Outside test mode every shared gate
// passes the clk edge that ends a cycle with either reset asserted in the
// core domain, even when the engine slept before it.
module group_pulse_checks (
  input logic       clk,
  input logic       test_clk,
  input logic       test_mode,
  input logic       mbist_mode,
  input logic       shift_mode,
  input logic       capture_mode,
  input logic [3:0] shared_clk,
  input logic [3:0] lane_clk,
  input logic       control_clk,
  input logic [1:0] pulses_minus_one,
  input logic       core_reset,
  input logic       cfg_reset_core
);

  localparam int FIRST_EDGE = 10;

  // one set of counts for each mode, since the bench ends one window and
  // starts the next in the same time step
  int unsigned shared_pulses [2][4];
  int unsigned lane_pulses [2][4];
  int unsigned test_edges = 0;
  int unsigned shift_windows = 0;
  int unsigned capture_windows = 0;
  int unsigned mbist_cycles = 0;
  int unsigned wrong = 0;
  logic [3:0]  shared_edge = '0;
  logic [3:0]  lane_edge = '0;
  int unsigned mbist_run = 0;
  int unsigned reset_cycles = 0;
  int unsigned reset_missed = 0;
  bit          reset_before = 0;
  bit          control_edge = 0;

  for (genvar g = 0; g < 4; g++) begin : g_count
    always @(posedge shared_clk[g]) begin
      shared_pulses[0][g]++;
      shared_pulses[1][g]++;
      shared_edge[g] = 1'b1;
    end
    always @(posedge lane_clk[g]) begin
      lane_pulses[0][g]++;
      lane_pulses[1][g]++;
      lane_edge[g] = 1'b1;
    end
  end

  always @(posedge control_clk) begin
    control_edge = 1'b1;
  end

  function automatic void clear_counts(int mode);
    for (int g = 0; g < 4; g++) begin
      shared_pulses[mode][g] = 0;
      lane_pulses[mode][g] = 0;
    end
  endfunction

  function automatic void compare(int mode, int unsigned expected [4]);
    string window;
    window = mode == 0 ? "shift" : "capture";
    for (int g = 0; g < 4; g++) begin
      if (shared_pulses[mode][g] != expected[g] || lane_pulses[mode][g] != expected[g]) begin
        wrong++;
        $display("CAPTURE_CHECKS %s: group %0d shared %0d lane %0d pulses, expected %0d at %0t",
                 window, g, shared_pulses[mode][g], lane_pulses[mode][g], expected[g], $realtime);
        $error("group clock pulses differ from the %s schedule", window);
      end
    end
  endfunction

  // shift, checked after every test_clk edge
  always @(posedge shift_mode) begin
    clear_counts(0);
    test_edges = 0;
  end

  always @(posedge test_clk) begin
    if (shift_mode === 1'b1)
      test_edges++;
  end

  always @(negedge test_clk) begin
    int unsigned expected [4];
    if (shift_mode === 1'b1) begin
      for (int g = 0; g < 4; g++)
        expected[g] = test_edges >= FIRST_EDGE + g ? (test_edges - FIRST_EDGE - g) / 4 + 1 : 0;
      compare(0, expected);
    end
  end

  always @(negedge shift_mode) begin
    if (test_edges > 0)
      shift_windows++;
  end

  // Capture, checked when the window ends. The bench leaves test mode by
  // dropping scan_en and test_mode in one time step, which opens and closes
  // a window of no length that no tester makes.
  realtime capture_start = 0;

  always @(posedge capture_mode) begin
    clear_counts(1);
    capture_start = $realtime;
  end

  always @(negedge capture_mode) begin
    int unsigned expected [4];
    if ($realtime > capture_start) begin
      for (int g = 0; g < 4; g++)
        expected[g] = int'(pulses_minus_one) + 1;
      compare(1, expected);
      capture_windows++;
    end
  end

  // Self-test, checked from the second clk edge after mbist_mode rises,
  // since the lane gates take their enable from a flop.
  always @(negedge clk) begin
    mbist_run = mbist_mode === 1'b1 && test_mode === 1'b0 ? mbist_run + 1 : 0;
    if (mbist_run >= 3) begin
      mbist_cycles++;
      if (shared_edge != 4'hF || lane_edge != 4'hF) begin
        wrong++;
        $display("CAPTURE_CHECKS self-test: shared gates %b and lane gates %b passed the clk edge at %0t",
                 shared_edge, lane_edge, $realtime);
        $error("a gate missed a clk edge in self-test");
      end
    end

    // Reset cycles, each checked at the next falling edge. The wake logic
    // opens the shared gates from the early copy of each synchronizer, a
    // cycle before the reset itself, so a sleeping engine is no excuse. An
    // edge that the control gate missed too was held back by the root switch,
    // which hands over to clk a few cycles after test mode.
    if (reset_before && test_mode === 1'b0 && control_edge) begin
      reset_cycles++;
      if (shared_edge != 4'hF) begin
        reset_missed++;
        $display("CAPTURE_CHECKS reset: shared gates %b passed the clk edge at %0t", shared_edge,
                 $realtime);
        $error("a shared gate held back the clk edge that ends a reset cycle");
      end
    end
    reset_before = test_mode === 1'b0 && (core_reset === 1'b1 || cfg_reset_core === 1'b1);

    shared_edge = '0;
    lane_edge = '0;
    control_edge = 1'b0;
  end

  final begin
    $display("CAPTURE_CHECKS groups shift %0d capture %0d wrong %0d self-test %0d reset %0d missed %0d",
             shift_windows, capture_windows, wrong, mbist_cycles, reset_cycles, reset_missed);
    if (shift_windows == 0 || capture_windows == 0)
      $error("group clock pulses never checked in shift or capture");
    if (reset_cycles == 0)
      $error("shared gates never checked in a reset cycle");
  end

endmodule

bind clock_control group_pulse_checks u_group_pulse_checks (
  .clk              (clk),
  .test_clk         (test_clk),
  .test_mode        (test_mode),
  .mbist_mode       (mbist_mode),
  .shift_mode       (select_test),
  .capture_mode     (capture_mode),
  .shared_clk       (shared_clk),
  .lane_clk         (lane_clk),
  .control_clk      (control_clk),
  .pulses_minus_one (capture_pulses_minus_one),
  .core_reset       (core_reset),
  .cfg_reset_core   (cfg_reset_core)
);
