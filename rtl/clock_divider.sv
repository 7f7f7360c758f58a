// Divide-by-two configuration clock from a clock gate on the control clock

module clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic power_up,
  input  logic bypass,
  output logic clk_out,
  output logic phase
);

  logic toggle;
  logic enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // The gate passes every other pulse of its clock, so the configuration
  // clock sits on the same tree as the core flops and needs no tree of its
  // own below a divider flop. In shift, and while both resets hold the
  // toggle during a power-up reset, it passes every pulse, so the
  // configuration flops shift with group 3 and are reset at power-up.
  assign enable = toggle || bypass || power_up;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (clk_out)
  );

  assign phase = toggle;

endmodule
