// Glitch-free switch between the core clock and the test clock

module clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic select_test,
  output logic clk_out,
  output logic clk_active,
  output logic test_active
);

  logic clk_sync_first;
  logic clk_sync_second;
  logic test_sync_first;
  logic test_sync_second;
  logic clk_gated;
  logic test_gated;

  // Core clock side
  // A rising select closes this side at once. The test side then needs two
  // falling test clock edges to open, far longer than a core clock pulse.
  always_ff @(negedge clk or posedge select_test) begin
    if (select_test) begin
      clk_sync_first <= 1'b0;
      clk_sync_second <= 1'b0;
    end else begin
      clk_sync_first <= !test_sync_second;
      clk_sync_second <= clk_sync_first;
    end
  end

  // Test clock side
  // Outside test mode this side is held closed, which also gives the
  // interlock a known state without a test clock.
  always_ff @(negedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      test_sync_first <= 1'b0;
      test_sync_second <= 1'b0;
    end else begin
      test_sync_first <= select_test && !clk_sync_second;
      test_sync_second <= test_sync_first;
    end
  end

  clock_gate u_clk_gate (
    .clk       (clk),
    .enable    (clk_sync_second),
    .gated_clk (clk_gated)
  );

  clock_gate u_test_gate (
    .clk       (test_clk),
    .enable    (test_sync_second),
    .gated_clk (test_gated)
  );

  OR2x2_ASAP7_75t_R u_or (
    .Y (clk_out),
    .A (clk_gated),
    .B (test_gated)
  );

  assign clk_active = clk_sync_second;
  assign test_active = test_sync_second;

endmodule
