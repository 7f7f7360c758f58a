// Group select for staggered scan shift, one group per test clock cycle

module shift_sequencer #(
  parameter int GROUPS = 4
) (
  input  logic              test_clk,
  input  logic              handed_over,
  output logic [GROUPS-1:0] group_enable
);

  logic       active;
  logic [1:0] count;

  // Held at group 0 until the root switch passes the test clock, so every
  // group starts its shift on the same count after each capture.
  always_ff @(posedge test_clk) begin
    active <= handed_over;
    if (!active) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = active && count == g[1:0];
    end
  end

endmodule
