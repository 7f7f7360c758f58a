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

  // Assertion and release both pass two stages, because every register
  // behind it resets synchronously.
  always_ff @(posedge clk) begin
    sync_first <= !reset_n_in;
    sync_second <= sync_first;
    reset_delayed <= sync_second;
  end

  // The early copy leads by one cycle, so port readies can fall in the
  // first cycle of reset and rise only after it ends.
  assign reset_early = test_mode ? !reset_n_in : sync_second;
  assign reset = test_mode ? !reset_n_in : reset_delayed;

endmodule
