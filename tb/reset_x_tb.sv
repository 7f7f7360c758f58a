`timescale 1ns/1ps

// Control outputs of a design started from unknown, through and after reset
module reset_x_tb;

  localparam int CONTROLS = 13;

  logic        clk = 0;
  logic        test_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // settings
  int reset_cycles = 40;
  int check_from = 20;
  int run_cycles = 300;
  int cycle = 0;

  // unknown samples by output
  string names [CONTROLS] = '{"cfg_phase", "s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                              "m_axi_arvalid", "m_axi_rready", "s_axil_awready",
                              "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rvalid", "mbist_done", "mbist_fail"};
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  always #0.4165 clk = ~clk;
  always #1.25 test_clk = ~test_clk;

  function automatic logic [CONTROLS-1:0] controls();
    return {mbist_fail, mbist_done, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
            s_axil_wready, s_axil_awready, m_axi_rready, m_axi_arvalid, m_axis_tlast,
            m_axis_tvalid, s_axis_tready, cfg_phase};
  endfunction

  // Both resets are applied at time 0, with every other input idle
  initial begin
    logic [CONTROLS-1:0] value;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
      last_unknown[output_index] = -1;
    end

    while (cycle < run_cycles) begin
      @(negedge clk);
      cycle++;
      if (cycle == reset_cycles) begin
        rst_n = 1;
        cfg_rst_n = 1;
      end
      value = controls();
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        if (value[output_index] !== 1'b0 && value[output_index] !== 1'b1) begin
          last_unknown[output_index] = cycle;
          if (first_unknown[output_index] < 0)
            first_unknown[output_index] = cycle;
          if (cycle >= check_from)
            unknown[output_index]++;
        end
      end
      if (cycle == reset_cycles - 1 || cycle == run_cycles)
        $display("RESETX values at cycle %0d: %b", cycle, value);
    end

    for (int output_index = 0; output_index < CONTROLS; output_index++)
      $display("RESETX output %s unknown %0d first %0d last %0d", names[output_index],
               unknown[output_index], first_unknown[output_index], last_unknown[output_index]);
    $display("RESETX DONE reset %0d check_from %0d cycles %0d", reset_cycles, check_from,
             run_cycles);
    $finish;
  end

endmodule
