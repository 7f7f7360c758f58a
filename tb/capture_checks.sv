// Capture count load against configuration clock edges

module capture_checks (
  input logic       clk,
  input logic       cfg_clk,
  input logic [1:0] state,
  input logic       capture_mode,
  input logic       handed_over
);

  // state encoding of the capture controller
  localparam logic [1:0] WAIT = 2'd0;

  int unsigned cfg_edges = 0;
  int unsigned edges_at_last_clk = 0;
  int unsigned loads = 0;
  int unsigned launches = 0;

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // The counter loads the pulse count under a two-cycle setup exception, so
  // no configuration clock edge may fall in the clk cycle before the load. A
  // cfg_clk edge is a gated copy of this clk edge and updates the count in
  // the nonblocking region, so the count read here still leaves it out.
  always @(posedge clk) begin
    if (state == WAIT && capture_mode === 1'b1 && handed_over === 1'b1) begin
      loads <= loads + 1;
      if (cfg_edges != edges_at_last_clk) begin
        launches <= launches + 1;
        $display("CAPTURE_CHECKS launch in the cycle before the load at %0t", $realtime);
        $error("capture count loaded one clk cycle after a cfg_clk edge");
      end
    end
    edges_at_last_clk <= cfg_edges;
  end

  final begin
    $display("CAPTURE_CHECKS loads %0d launches %0d", loads, launches);
    if (loads == 0)
      $error("capture count load never checked");
  end

endmodule

bind aln_engine capture_checks u_capture_checks (
  .clk          (u_clocks.u_capture.clk),
  .cfg_clk      (u_clocks.cfg_clk),
  .state        (u_clocks.u_capture.state),
  .capture_mode (u_clocks.u_capture.capture_mode),
  .handed_over  (u_clocks.u_capture.handed_over)
);
