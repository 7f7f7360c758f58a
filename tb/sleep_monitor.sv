// Sleep delay monitor, run as a second top beside the RTL bench
module sleep_monitor;
  int     expected_quiet;
  longint edges = 0;
  longint last_wake = -1;
  longint last_record = -1;
  int     sleeps = 0;
  int     wrong = 0;
  bit     was_awake = 0;

  initial begin
    if (!$value$plusargs("sleep_quiet=%d", expected_quiet))
      expected_quiet = 16;
  end

  // Values are sampled at each rising edge, before the design's registers
  // take their new values, so a wake term seen at edge E is followed by
  // quiet cycles from E + 1 on, and awake first reads low after the last.
  always @(posedge aln_engine_tb.clk) begin
    edges++;
    if (was_awake && aln_engine_tb.dut.awake === 1'b0) begin
      sleeps++;
      if (last_wake < 0 || edges - last_wake - 1 != expected_quiet)
        wrong++;
      $display("SLEEP_MONITOR sleep at cycle %0d: %0d quiet cycles, %0d cycles after the last record",
               aln_engine_tb.cycle, edges - last_wake - 1, last_record < 0 ? -1 : edges - last_record - 1);
    end
    was_awake = aln_engine_tb.dut.awake === 1'b1;
    if (aln_engine_tb.dut.u_clocks.wake_any !== 1'b0)
      last_wake = edges;
    if (aln_engine_tb.m_axis_tvalid === 1'b1 && aln_engine_tb.m_axis_tready === 1'b1)
      last_record = edges;
  end

  final
    $display("SLEEP_MONITOR sleeps %0d off %0d expected %0d", sleeps, wrong, expected_quiet);
endmodule
