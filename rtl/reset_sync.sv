// Reset synchronizer with test-mode bypass and an early copy for port readies

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_early
);

  logic sync_first;
  logic sync_second;
  logic reset_delayed;
  logic reset_raw;
  logic test_mode_n;

  // Assertion and release both pass two stages, because every register
  // behind it resets synchronously.
  always_ff @(posedge clk) begin
    sync_first <= !reset_n_in;
    sync_second <= sync_first;
    reset_delayed <= sync_second;
  end

  // Test mode bypass
  // The raw reset passes an AND term with test_mode, built from kit cells
  // so that holding test_mode at 0 cuts it at a fixed cell. The early copy
  // leads by one cycle, so port readies can fall in the first cycle of
  // reset and rise only after it ends.
  INVx1_ASAP7_75t_R u_reset_raw (
    .Y (reset_raw),
    .A (reset_n_in)
  );

  INVx1_ASAP7_75t_R u_test_mode_n (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass_early (
    .Y  (reset_early),
    .A1 (test_mode),
    .A2 (reset_raw),
    .B1 (test_mode_n),
    .B2 (sync_second)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (reset),
    .A1 (test_mode),
    .A2 (reset_raw),
    .B1 (test_mode_n),
    .B2 (reset_delayed)
  );

endmodule
