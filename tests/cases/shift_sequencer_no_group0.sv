// Shift sequencer with a fault for the failing case of the group pulse
// checker. Group 0 never opens, so its gates get no shift pulse.

module shift_sequencer #(
  parameter int GROUPS = 4,
  parameter int START_DELAY = 8
) (
  input  logic              test_clk,
  input  logic              shift_mode,
  input  logic              handed_over,
  output logic [GROUPS-1:0] group_enable
);

  logic [3:0] wait_count;
  logic       active;
  logic [1:0] count;

  // Group 0 opens a fixed number of test clock cycles after scan_en rises.
  // The root switch hands over within that time, but at a moment that
  // depends on the phase of clk, so we count from scan_en, which the tester
  // drives on test_clk, and the first shift pulse never moves.
  always_ff @(posedge test_clk) begin
    if (!shift_mode) begin
      wait_count <= '0;
    end else if (wait_count != 4'(START_DELAY)) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  always_ff @(posedge test_clk) begin
    active <= shift_mode && wait_count == 4'(START_DELAY);
    if (!active) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = active && count == g[1:0] && g != 0;
    end
  end

  // Hand-over before the first group opens
  always_ff @(posedge test_clk) begin
    if (active && shift_mode) begin
      assert (handed_over) else $error("shift started before the root switch passed test_clk");
    end
  end

endmodule
