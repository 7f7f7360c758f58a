`timescale 1ns/1ps

// Control outputs of a design started from unknown, through reset and the first index reads
module reset_x_tb;

  localparam int CONTROLS = 13;
  localparam int MAX_BEATS = 4096;

  // register offsets
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] SEARCH = 12'h008;
  localparam logic [11:0] SENTINEL_ROW = 12'h00C;
  localparam logic [11:0] LAST_ROW = 12'h010;
  localparam logic [11:0] INDEX_BASE_LO = 12'h014;
  localparam logic [11:0] INDEX_BASE_HI = 12'h018;
  localparam logic [11:0] COUNT_A = 12'h020;

  logic        clk = 0;
  logic        test_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic [15:0] scan_out;

  logic         cfg_phase;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [2:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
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
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // The index memory takes requests only after the reset has acted, as in
  // the main bench, so an unknown arvalid before then is seen here alone.
  logic serving = 0;
  int   memory_violations;

  axi_index_memory memory (
    .clk        (clk),
    .checking   (serving),
    .araddr     (m_axi_araddr),
    .arid       (m_axi_arid),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rdata      (m_axi_rdata),
    .rid        (m_axi_rid),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .violations (memory_violations)
  );

  // settings
  int reset_cycles = 40;
  int check_from = 20;
  int run_cycles = 300;
  int traffic_from = 60;
  int cycle = 0;

  // unknown samples by output
  string names [CONTROLS] = '{"cfg_phase", "s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                              "m_axi_arvalid", "m_axi_rready", "s_axil_awready",
                              "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rvalid", "mbist_done", "mbist_fail"};
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int first_counted [CONTROLS];

  // traffic: the first batch of the misses case on the small index
  logic [131:0] beats [0:MAX_BEATS-1];
  logic [31:0]  meta [0:7];
  logic [31:0]  small_config [0:7];
  int           beat_count = 0;
  int           stream_index = 0;
  bit           streaming = 0;
  bit           configured = 0;
  int           index_reads = 0;
  int           responses = 0;
  int           records = 0;

  always #0.4165 clk = ~clk;
  always #1.25 test_clk = ~test_clk;

  function automatic logic [CONTROLS-1:0] controls();
    return {mbist_fail, mbist_done, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
            s_axil_wready, s_axil_awready, m_axi_rready, m_axi_arvalid, m_axis_tlast,
            m_axis_tvalid, s_axis_tready, cfg_phase};
  endfunction

  // handshakes, counted only when known
  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready)
      index_reads++;
    if (m_axi_rvalid && m_axi_rready === 1'b1)
      responses++;
    if (m_axis_tvalid === 1'b1)
      records++;
    if (streaming && s_axis_tvalid && s_axis_tready === 1'b1)
      stream_index++;
  end

  always @(negedge clk) begin
    s_axis_tvalid <= streaming && stream_index < beat_count;
    if (stream_index < beat_count) begin
      s_axis_tdata <= beats[stream_index][127:0];
      s_axis_tlast <= beats[stream_index][128];
    end
  end

  // AXI4-Lite writes on the edges of cfg_clk
  task automatic cfg_edge();
    do
      @(posedge clk);
    while (cfg_phase !== 1'b1);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    cfg_edge();
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < 100) begin
      cfg_edge();
      waited++;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1;
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
    end
    while (s_axil_bvalid !== 1'b1 && waited < 100) begin
      cfg_edge();
      waited++;
    end
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  // index registers, then the enable
  task automatic configure();
    logic [39:0] base;
    base = memory.small_base;
    for (int base_index = 0; base_index < 4; base_index++)
      reg_write(COUNT_A + 12'(4 * base_index), small_config[base_index]);
    reg_write(SENTINEL_ROW, small_config[4]);
    reg_write(LAST_ROW, small_config[5]);
    reg_write(INDEX_BASE_LO, base[31:0]);
    reg_write(INDEX_BASE_HI, {24'd0, base[39:32]});
    reg_write(SEARCH, 32'h0000_0011);
    reg_write(CONTROL, 32'h0000_0101);
    configured = 1;
    streaming = 1;
  endtask

  // Both resets are applied at time 0, with every other input idle
  initial begin
    logic [CONTROLS-1:0] value;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("traffic_from=%d", traffic_from));
    $readmemh("tests/cases/misses/beats.hex", beats);
    $readmemh("tests/cases/misses/meta.hex", meta);
    $readmemh("tests/cases/index/small_config.hex", small_config);
    beat_count = int'(meta[0]);
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
      last_unknown[output_index] = -1;
      first_counted[output_index] = -1;
    end

    fork
      begin
        wait (cycle >= traffic_from);
        configure();
      end
    join_none

    while (cycle < run_cycles) begin
      @(negedge clk);
      cycle++;
      if (cycle == reset_cycles) begin
        rst_n = 1;
        cfg_rst_n = 1;
        serving = 1;
      end
      value = controls();
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        if (value[output_index] !== 1'b0 && value[output_index] !== 1'b1) begin
          last_unknown[output_index] = cycle;
          if (first_unknown[output_index] < 0)
            first_unknown[output_index] = cycle;
          if (cycle >= check_from) begin
            unknown[output_index]++;
            if (first_counted[output_index] < 0)
              first_counted[output_index] = cycle;
          end
        end
      end
      if (cycle == reset_cycles - 1 || cycle == run_cycles)
        $display("RESETX values at cycle %0d: %b", cycle, value);
    end
    disable fork;

    for (int output_index = 0; output_index < CONTROLS; output_index++)
      $display("RESETX output %s unknown %0d first %0d last %0d counted_from %0d",
               names[output_index], unknown[output_index], first_unknown[output_index],
               last_unknown[output_index], first_counted[output_index]);
    $display("RESETX traffic configured %0d beats %0d of %0d index_reads %0d responses %0d records %0d memory_errors %0d",
             configured, stream_index, beat_count, index_reads, responses, records,
             memory_violations);
    $display("RESETX DONE reset %0d check_from %0d cycles %0d", reset_cycles, check_from,
             run_cycles);
    $finish;
  end

endmodule
