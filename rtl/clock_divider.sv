// Divide-by-two clock with a bypass for scan shift

module clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic bypass,
  output logic clk_out,
  output logic phase
);

  logic toggle;
  logic bypass_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  assign bypass_n = !bypass;

  // The generated clock is defined on this cell's output
  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (toggle),
    .A2 (bypass_n),
    .B1 (clk),
    .B2 (bypass)
  );

  assign phase = toggle;

endmodule
