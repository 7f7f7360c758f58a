// Mode select in front of one group's clock gates, built from kit cells
//
// Each test source reaches the gate enables through an AND term whose other
// input is a mode pin or its inverse, so that holding the mode pins cuts the
// other modes' sources at a fixed cell. Synthesis would otherwise merge the
// select into gates where a held mode pin no longer cuts them.

module clock_enable_select #(
  parameter bit CONTROL = 1'b0
) (
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic group_enable,
  input  logic capture_window,
  input  logic awake,
  input  logic lane_func_enable,
  output logic shared_enable,
  output logic lane_enable,
  output logic control_enable
);

  logic test_mode_n;
  logic scan_en_n;
  logic test_enable;
  logic shared_func_enable;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .Y (test_mode_n),
    .A (test_mode)
  );

  INVx1_ASAP7_75t_R u_scan_en_n (
    .Y (scan_en_n),
    .A (scan_en)
  );

  // Sequencer in shift, capture window in capture
  AO22x1_ASAP7_75t_R u_test_select (
    .Y  (test_enable),
    .A1 (scan_en),
    .A2 (group_enable),
    .B1 (scan_en_n),
    .B2 (capture_window)
  );

  // Shared gate on the wake logic, held open in self-test
  OR2x2_ASAP7_75t_R u_shared_wake (
    .Y (shared_func_enable),
    .A (awake),
    .B (mbist_mode)
  );

  AO22x1_ASAP7_75t_R u_shared_select (
    .Y  (shared_enable),
    .A1 (test_mode),
    .A2 (test_enable),
    .B1 (test_mode_n),
    .B2 (shared_func_enable)
  );

  // Lane gate on lane activity outside test mode
  AO22x1_ASAP7_75t_R u_lane_select (
    .Y  (lane_enable),
    .A1 (test_mode),
    .A2 (test_enable),
    .B1 (test_mode_n),
    .B2 (lane_func_enable)
  );

  // Control gate always open outside test mode
  if (CONTROL) begin : g_control
    OR2x2_ASAP7_75t_R u_control_select (
      .Y (control_enable),
      .A (test_mode_n),
      .B (test_enable)
    );
  end else begin : g_no_control
    assign control_enable = 1'b0;
  end

endmodule
