`timescale 1ns/1ps

// Scan shift of the netlist through all sixteen chains, staggered by group
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int PER_GROUP = CHAINS / GROUPS;
  localparam int MAX_SHIFTS = 8192;

  // the shift sequencer opens group 0 on this test_clk edge after scan_en rises
  localparam int FIRST_PULSE_EDGE = 10;

  logic        clk = 0;
  logic        test_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic         cfg_phase;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         mbist_done;
  logic         mbist_fail;

  aln_engine dut (
    .clk            (clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    (256'd0),
    .m_axi_rid      (3'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // pattern in, chain outputs seen
  logic [15:0] pattern [0:MAX_SHIFTS-1];
  logic [15:0] seen [0:MAX_SHIFTS-1];
  int          shifts = 0;
  int          start_edge = 60;
  int          clock_edges = 0;
  string       pattern_file;
  string       seen_file;

  // 1.2 GHz core clock, 400 MHz test clock
  always #0.4165 clk = ~clk;
  always #1.25 test_clk = ~test_clk;

  always @(posedge test_clk)
    clock_edges++;

  task automatic write_seen();
    int file;
    file = $fopen(seen_file, "w");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot write %s", seen_file);
      $finish;
    end
    for (int shift = 0; shift < shifts; shift++)
      $fdisplay(file, "%b", seen[shift]);
    $fclose(file);
  endtask

  initial begin
    int edge_number;
    int pulse;
    int group;
    int done_groups;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("seen=%s", seen_file)
        || !$value$plusargs("shifts=%d", shifts)) begin
      $display("SHIFT FAIL: +pattern, +seen and +shifts are needed");
      $finish;
    end
    void'($value$plusargs("start_edge=%d", start_edge));
    if (shifts < 1 || shifts >= MAX_SHIFTS) begin
      $display("SHIFT FAIL: %0d shifts out of range", shifts);
      $finish;
    end
    $readmemb(pattern_file, pattern);

    // power-up reset in functional mode
    repeat (30)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;

    // The tester raises test_mode and scan_en together just after a test_clk
    // edge, on a fixed edge so that the activity window can be set ahead.
    wait (clock_edges >= start_edge);
    #0.3;
    test_mode = 1;
    scan_en = 1;
    scan_in = pattern[0];
    $display("SHIFT start_ns %0d", longint'($realtime));

    // Each group takes its chains' next bits right after its own pulse
    edge_number = 0;
    done_groups = 0;
    while (done_groups < GROUPS) begin
      @(posedge test_clk);
      edge_number++;
      #0.3;
      for (group = 0; group < GROUPS; group++) begin
        if (edge_number < FIRST_PULSE_EDGE + group)
          continue;
        if ((edge_number - FIRST_PULSE_EDGE - group) % GROUPS != 0)
          continue;
        pulse = (edge_number - FIRST_PULSE_EDGE - group) / GROUPS;
        if (pulse >= shifts)
          continue;
        for (int chain = group * PER_GROUP; chain < (group + 1) * PER_GROUP; chain++) begin
          seen[pulse][chain] = scan_out[chain];
          scan_in[chain] = pulse + 1 < shifts ? pattern[pulse + 1][chain] : 1'b0;
        end
        if (pulse == shifts - 1)
          done_groups++;
      end
    end
    $display("SHIFT end_ns %0d", longint'($realtime));
    write_seen();
    $display("SHIFT DONE %0d shifts", shifts);
    $finish;
  end

endmodule
