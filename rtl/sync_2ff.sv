// Two-stage synchronizer for a level from another clock domain

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
