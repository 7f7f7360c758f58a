// Integrated clock gate of the kit, test enable unused

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enables are folded into enable by the sequencer and the
  // capture controller, so the cell's own test pin stays low.
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
