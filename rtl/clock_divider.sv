// Divide-by-two clock with bypasses for scan shift and power-up reset

module clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic power_up,
  input  logic bypass,
  output logic clk_out,
  output logic phase
);

  logic toggle;
  logic power_up_bypass;
  logic select_clk;
  logic select_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // Power-up bypass
  // During a power-up reset the configuration logic needs clock edges to be
  // reset, so clk passes straight through. The select changes only on a
  // falling edge of clk. On the way in the divided clock is cut while clk is
  // low, and on the way out the toggle is still held at 0, so neither switch
  // makes a short pulse.
  always_ff @(negedge clk) begin
    power_up_bypass <= power_up;
  end

  assign select_clk = bypass || power_up_bypass;
  assign select_toggle = !select_clk;

  // The generated clock is defined on this cell's output
  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (toggle),
    .A2 (select_toggle),
    .B1 (clk),
    .B2 (select_clk)
  );

  assign phase = toggle;

endmodule
