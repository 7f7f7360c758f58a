diff --git a/tb/memory_hold_tb.sv b/tb/memory_hold_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/memory_hold_tb.sv
@@ -0,0 +1,492 @@
+`timescale 1ns/1ps
+
+// Macro contents across scan shift, with random traffic at every macro
+module memory_hold_tb;
+
+  localparam int BANKS = 8;
+  localparam int LANES = 2;
+  localparam int MACROS = 2 * BANKS + 2 * LANES;
+  localparam int WORDS = 256;
+
+  // The longest chain has 1,473 flops, so every group gets some more pulses
+  // than one load and unload of it.
+  localparam int SHIFT_PULSES = 1510;
+  localparam int GROUPS = 4;
+  localparam int FIRST_PULSE_EDGE = 10;
+
+  // clocks and static inputs
+  real         period_ns = 0.833;
+  logic        clk = 0;
+  logic        test_clk = 0;
+  logic        rst_n = 0;
+  logic        cfg_rst_n = 0;
+  logic        test_mode = 0;
+  logic        scan_en = 0;
+
+  logic         cfg_phase;
+  logic         s_axis_tready;
+  logic [127:0] m_axis_tdata;
+  logic         m_axis_tvalid;
+  logic         m_axis_tlast;
+  logic [39:0]  m_axi_araddr;
+  logic [2:0]   m_axi_arid;
+  logic [7:0]   m_axi_arlen;
+  logic [2:0]   m_axi_arsize;
+  logic [1:0]   m_axi_arburst;
+  logic         m_axi_arvalid;
+  logic         m_axi_rready;
+  logic         s_axil_awready;
+  logic         s_axil_wready;
+  logic [1:0]   s_axil_bresp;
+  logic         s_axil_bvalid;
+  logic         s_axil_arready;
+  logic [31:0]  s_axil_rdata;
+  logic [1:0]   s_axil_rresp;
+  logic         s_axil_rvalid;
+  logic [15:0]  scan_out;
+  logic         mbist_done;
+  logic         mbist_fail;
+
+  aln_engine dut (
+    .clk            (clk),
+    .test_clk       (test_clk),
+    .rst_n          (rst_n),
+    .cfg_rst_n      (cfg_rst_n),
+    .cfg_phase      (cfg_phase),
+    .s_axis_tdata   (128'd0),
+    .s_axis_tvalid  (1'b0),
+    .s_axis_tready  (s_axis_tready),
+    .s_axis_tlast   (1'b0),
+    .m_axis_tdata   (m_axis_tdata),
+    .m_axis_tvalid  (m_axis_tvalid),
+    .m_axis_tready  (1'b0),
+    .m_axis_tlast   (m_axis_tlast),
+    .m_axi_araddr   (m_axi_araddr),
+    .m_axi_arid     (m_axi_arid),
+    .m_axi_arlen    (m_axi_arlen),
+    .m_axi_arsize   (m_axi_arsize),
+    .m_axi_arburst  (m_axi_arburst),
+    .m_axi_arvalid  (m_axi_arvalid),
+    .m_axi_arready  (1'b0),
+    .m_axi_rdata    (256'd0),
+    .m_axi_rid      (3'd0),
+    .m_axi_rresp    (2'd0),
+    .m_axi_rlast    (1'b0),
+    .m_axi_rvalid   (1'b0),
+    .m_axi_rready   (m_axi_rready),
+    .s_axil_awaddr  (12'd0),
+    .s_axil_awvalid (1'b0),
+    .s_axil_awready (s_axil_awready),
+    .s_axil_wdata   (32'd0),
+    .s_axil_wstrb   (4'd0),
+    .s_axil_wvalid  (1'b0),
+    .s_axil_wready  (s_axil_wready),
+    .s_axil_bresp   (s_axil_bresp),
+    .s_axil_bvalid  (s_axil_bvalid),
+    .s_axil_bready  (1'b0),
+    .s_axil_araddr  (12'd0),
+    .s_axil_arvalid (1'b0),
+    .s_axil_arready (s_axil_arready),
+    .s_axil_rdata   (s_axil_rdata),
+    .s_axil_rresp   (s_axil_rresp),
+    .s_axil_rvalid  (s_axil_rvalid),
+    .s_axil_rready  (1'b0),
+    .test_mode      (test_mode),
+    .scan_en        (scan_en),
+    .scan_in        (16'd0),
+    .scan_out       (scan_out),
+    .mbist_mode     (1'b0),
+    .mbist_start    (1'b0),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail)
+  );
+
+  // clocks
+  realtime clk_edge_time = 0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+      clk_edge_time = $realtime;
+    end
+  end
+
+  initial begin
+    #0.311;
+    forever begin
+      #1.25;
+      test_clk = ~test_clk;
+    end
+  end
+
+  // run settings and failures
+  string test_name = "shift";
+  int    seed = 1;
+  int    failures = 0;
+  logic [63:0] random_state;
+
+  function automatic void fail(string text);
+    failures++;
+    if (failures <= 20)
+      $display("BENCH FAIL: %s at %0t", text, $realtime);
+  endfunction
+
+  function automatic logic [31:0] next_random();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 7);
+    random_state = random_state ^ (random_state << 17);
+    return random_state[31:0];
+  endfunction
+
+  // Macro ports
+  // Macros are numbered as the BIST fail map: data arrays of the banks,
+  // their tag arrays, the lanes' stacks and the lanes' read stores. The RTL
+  // has no chains, so we force the wrapper inputs ce, we, addr and wdata for
+  // the whole run and let the bench stand in for the chain data.
+  logic         drive_ce [MACROS];
+  logic         drive_we [MACROS];
+  logic [7:0]   drive_addr [MACROS];
+  logic [255:0] drive_wdata [MACROS];
+  logic [255:0] read_data [MACROS];
+  logic         pin_ce [MACROS];
+  logic         pin_we [MACROS];
+  int           width [MACROS];
+
+  initial begin
+    for (int m = 0; m < MACROS; m++) begin
+      drive_ce[m] = 0;
+      drive_we[m] = 0;
+      drive_addr[m] = '0;
+      drive_wdata[m] = '0;
+    end
+  end
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    logic data_clk;
+    logic tag_clk;
+
+    initial begin
+      width[b] = 256;
+      width[BANKS + b] = 32;
+      force dut.g_bank[b].u_bank.u_data.ce = drive_ce[b];
+      force dut.g_bank[b].u_bank.u_data.we = drive_we[b];
+      force dut.g_bank[b].u_bank.u_data.addr = drive_addr[b];
+      force dut.g_bank[b].u_bank.u_data.wdata = drive_wdata[b];
+      force dut.g_bank[b].u_bank.u_tag.ce = drive_ce[BANKS + b];
+      force dut.g_bank[b].u_bank.u_tag.we = drive_we[BANKS + b];
+      force dut.g_bank[b].u_bank.u_tag.addr = drive_addr[BANKS + b];
+      force dut.g_bank[b].u_bank.u_tag.wdata = drive_wdata[BANKS + b][31:0];
+    end
+
+    assign data_clk = dut.g_bank[b].u_bank.u_data.clk;
+    assign tag_clk = dut.g_bank[b].u_bank.u_tag.clk;
+    assign read_data[b] = 256'(dut.g_bank[b].u_bank.u_data.rdata);
+    assign read_data[BANKS + b] = 256'(dut.g_bank[b].u_bank.u_tag.rdata);
+    assign pin_ce[b] = dut.g_bank[b].u_bank.u_data.u_ram.ce_in;
+    assign pin_we[b] = dut.g_bank[b].u_bank.u_data.u_ram.we_in;
+    assign pin_ce[BANKS + b] = dut.g_bank[b].u_bank.u_tag.u_ram.ce_in;
+    assign pin_we[BANKS + b] = dut.g_bank[b].u_bank.u_tag.u_ram.we_in;
+
+    always @(posedge data_clk)
+      macro_edge(b);
+
+    always @(posedge tag_clk)
+      macro_edge(BANKS + b);
+  end
+
+  for (genvar g = 0; g < LANES; g++) begin : g_lane
+    localparam int STACK = 2 * BANKS + g;
+    localparam int STORE = 2 * BANKS + LANES + g;
+
+    logic stack_clk;
+    logic store_clk;
+
+    initial begin
+      width[STACK] = 128;
+      width[STORE] = 64;
+      force dut.g_lane[g].u_lane.u_stack.ce = drive_ce[STACK];
+      force dut.g_lane[g].u_lane.u_stack.we = drive_we[STACK];
+      force dut.g_lane[g].u_lane.u_stack.addr = drive_addr[STACK];
+      force dut.g_lane[g].u_lane.u_stack.wdata = drive_wdata[STACK][127:0];
+      force dut.g_lane[g].u_lane.u_store.ce = drive_ce[STORE];
+      force dut.g_lane[g].u_lane.u_store.we = drive_we[STORE];
+      force dut.g_lane[g].u_lane.u_store.addr = drive_addr[STORE];
+      force dut.g_lane[g].u_lane.u_store.wdata = drive_wdata[STORE][63:0];
+    end
+
+    assign stack_clk = dut.g_lane[g].u_lane.u_stack.clk;
+    assign store_clk = dut.g_lane[g].u_lane.u_store.clk;
+    assign read_data[STACK] = 256'(dut.g_lane[g].u_lane.u_stack.rdata);
+    assign read_data[STORE] = 256'(dut.g_lane[g].u_lane.u_store.rdata);
+    assign pin_ce[STACK] = dut.g_lane[g].u_lane.u_stack.u_ram.ce_in;
+    assign pin_we[STACK] = dut.g_lane[g].u_lane.u_stack.u_ram.we_in;
+    assign pin_ce[STORE] = dut.g_lane[g].u_lane.u_store.u_ram.ce_in;
+    assign pin_we[STORE] = dut.g_lane[g].u_lane.u_store.u_ram.we_in;
+
+    always @(posedge stack_clk)
+      macro_edge(STACK);
+
+    always @(posedge store_clk)
+      macro_edge(STORE);
+  end
+
+  // Expected contents
+  // Every macro clock edge outside shift takes the driven access, since the
+  // hold must not touch functional or capture cycles. An edge in shift must
+  // find both macro enables low.
+  logic [255:0] expected [MACROS][WORDS];
+  bit           known [MACROS][WORDS];
+  bit           reading = 0;
+  bit           read_pending [MACROS];
+  logic [7:0]   read_address [MACROS];
+  int           words_checked [MACROS];
+  int           shift_edges [MACROS];
+  int           shift_writes [MACROS];
+  int           pin_errors = 0;
+  int           word_errors = 0;
+
+  function automatic logic [255:0] mask(int m, logic [255:0] value);
+    return value & ({256{1'b1}} >> (256 - width[m]));
+  endfunction
+
+  function automatic void macro_edge(int m);
+    if (test_mode === 1'b1 && scan_en === 1'b1) begin
+      shift_edges[m]++;
+      if (drive_ce[m] && drive_we[m])
+        shift_writes[m]++;
+      if (pin_ce[m] !== 1'b0 || pin_we[m] !== 1'b0) begin
+        pin_errors++;
+        fail($sformatf("macro %0d: ce_in %b we_in %b on a shift pulse", m, pin_ce[m], pin_we[m]));
+      end
+      return;
+    end
+    if (read_pending[m]) begin
+      words_checked[m]++;
+      if (mask(m, read_data[m]) !== expected[m][read_address[m]]) begin
+        word_errors++;
+        fail($sformatf("macro %0d word %0d reads %h, expected %h", m, read_address[m],
+                       mask(m, read_data[m]), expected[m][read_address[m]]));
+      end
+      read_pending[m] = 0;
+    end
+    if (drive_ce[m] && drive_we[m]) begin
+      expected[m][drive_addr[m]] = mask(m, drive_wdata[m]);
+      known[m][drive_addr[m]] = 1;
+    end else if (drive_ce[m] && reading) begin
+      read_pending[m] = 1;
+      read_address[m] = drive_addr[m];
+    end
+  endfunction
+
+  // Traffic
+  // Accesses change on the falling edge of the clock that pulses the macros
+  // at the time, so that no change meets a macro clock edge. Enables are
+  // high three times in four, so most pulses would write.
+  bit traffic = 0;
+
+  function automatic void random_access(int m);
+    logic [31:0] value;
+    value = next_random();
+    drive_ce[m] = value[1:0] != 2'b00;
+    drive_we[m] = value[3:2] != 2'b00;
+    drive_addr[m] = value[15:8];
+    for (int part = 0; part < 8; part++)
+      drive_wdata[m][32*part +: 32] = next_random();
+  endfunction
+
+  always @(negedge clk) begin
+    if (traffic && !(test_mode === 1'b1 && scan_en === 1'b1)) begin
+      for (int m = 0; m < MACROS; m++)
+        random_access(m);
+    end
+  end
+
+  always @(negedge test_clk) begin
+    if (traffic && test_mode === 1'b1 && scan_en === 1'b1) begin
+      for (int m = 0; m < MACROS; m++)
+        random_access(m);
+    end
+  end
+
+  // Fill and read back
+  // Both run in reset, where every lane and shared gate passes clk, so that
+  // each macro sees every access.
+  task automatic fill_all();
+    logic [255:0] word_data;
+    for (int word = 0; word < WORDS; word++) begin
+      @(negedge clk);
+      for (int m = 0; m < MACROS; m++) begin
+        for (int part = 0; part < 8; part++)
+          word_data[32*part +: 32] = next_random();
+        drive_ce[m] = 1;
+        drive_we[m] = 1;
+        drive_addr[m] = 8'(word);
+        drive_wdata[m] = word_data;
+      end
+    end
+    @(negedge clk);
+    for (int m = 0; m < MACROS; m++) begin
+      drive_ce[m] = 0;
+      drive_we[m] = 0;
+    end
+    @(negedge clk);
+    for (int m = 0; m < MACROS; m++) begin
+      for (int word = 0; word < WORDS; word++) begin
+        if (!known[m][word]) begin
+          fail($sformatf("macro %0d word %0d never written in the fill", m, word));
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic read_all();
+    reading = 1;
+    for (int word = 0; word < WORDS; word++) begin
+      @(negedge clk);
+      for (int m = 0; m < MACROS; m++) begin
+        drive_ce[m] = 1;
+        drive_we[m] = 0;
+        drive_addr[m] = 8'(word);
+      end
+    end
+    @(negedge clk);
+    for (int m = 0; m < MACROS; m++)
+      drive_ce[m] = 0;
+    repeat (2)
+      @(negedge clk);
+    reading = 0;
+    for (int m = 0; m < MACROS; m++) begin
+      if (words_checked[m] != WORDS)
+        fail($sformatf("macro %0d: %0d of %0d words read back", m, words_checked[m], WORDS));
+    end
+  endtask
+
+  // Mode changes
+  // The tester drives test_mode and scan_en just after a rising test_clk
+  // edge. We also keep the change clear of clk edges, which the bench could
+  // otherwise order either way against the macro clocks.
+  task automatic tester_edge();
+    do begin
+      @(posedge test_clk);
+      #0.3;
+    end while ($realtime - clk_edge_time < 0.05 || $realtime - clk_edge_time > period_ns / 2.0 - 0.05);
+  endtask
+
+  task automatic shift(input int edges);
+    tester_edge();
+    test_mode = 1;
+    scan_en = 1;
+    repeat (edges)
+      @(posedge test_clk);
+    #0.3;
+    scan_en = 0;
+  endtask
+
+  task automatic power_up_reset();
+    rst_n = 0;
+    cfg_rst_n = 0;
+    repeat (30)
+      @(posedge clk);
+  endtask
+
+  // A whole load of every chain from a quiet functional mode, then capture
+  // with traffic, which the hold must let through
+  task automatic test_shift();
+    power_up_reset();
+    fill_all();
+    @(negedge clk);
+    rst_n = 1;
+    cfg_rst_n = 1;
+    repeat (20)
+      @(posedge clk);
+    traffic = 1;
+    shift(FIRST_PULSE_EDGE - 1 + GROUPS * SHIFT_PULSES);
+    repeat (20)
+      @(posedge test_clk);
+    traffic = 0;
+    tester_edge();
+    test_mode = 0;
+    @(negedge clk);
+    for (int m = 0; m < MACROS; m++)
+      drive_ce[m] = 0;
+    rst_n = 0;
+    repeat (30)
+      @(posedge clk);
+    read_all();
+  endtask
+
+  // Shift entered and left with random accesses in every cycle, in reset so
+  // that every gate passes clk outside shift. The exit goes straight back to
+  // functional mode, whose first accesses must land.
+  task automatic test_in_flight();
+    power_up_reset();
+    fill_all();
+    traffic = 1;
+    repeat (50)
+      @(posedge clk);
+    shift(FIRST_PULSE_EDGE - 1 + GROUPS * SHIFT_PULSES + 2);
+    test_mode = 0;
+    repeat (50)
+      @(posedge clk);
+    traffic = 0;
+    @(negedge clk);
+    for (int m = 0; m < MACROS; m++)
+      drive_ce[m] = 0;
+    repeat (5)
+      @(posedge clk);
+    read_all();
+  endtask
+
+  // watchdog
+  initial begin
+    #100us;
+    fail("watchdog: run longer than 100 us");
+    finish_run();
+  end
+
+  task automatic finish_run();
+    int edges;
+    int writes;
+    edges = 0;
+    writes = 0;
+    for (int m = 0; m < MACROS; m++) begin
+      edges += shift_edges[m];
+      writes += shift_writes[m];
+      if (shift_edges[m] < SHIFT_PULSES)
+        fail($sformatf("macro %0d saw %0d shift pulses, fewer than %0d", m, shift_edges[m], SHIFT_PULSES));
+    end
+    $display("memory hold: %0d shift pulses at the macros, %0d with a write driven, %0d enables not held, %0d words wrong",
+             edges, writes, pin_errors, word_errors);
+    if (failures > 0) begin
+      $display("BENCH FAIL: %0d errors", failures);
+      $error("testbench found errors");
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
+    for (int m = 0; m < MACROS; m++) begin
+      read_pending[m] = 0;
+      words_checked[m] = 0;
+      shift_edges[m] = 0;
+      shift_writes[m] = 0;
+      for (int word = 0; word < WORDS; word++)
+        known[m][word] = 0;
+    end
+    case (test_name)
+      "shift": test_shift();
+      "in_flight": test_in_flight();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
diff --git a/tb/shift_pulses_tb.sv b/tb/shift_pulses_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/shift_pulses_tb.sv
@@ -0,0 +1,473 @@
+`timescale 1ns/1ps
+
+// Group clock pulses at shift entry and exit, and the memory hold around them
+module shift_pulses_tb;
+
+  localparam logic [11:0] CONTROL = 12'h000;
+  localparam logic [1:0]  OKAY = 2'b00;
+
+  localparam int GROUPS = 4;
+  localparam int GATES = 2 * GROUPS + 1;
+  localparam int FIRST_PULSE_EDGE = 10;
+
+  // clocks and static inputs
+  real         period_ns = 0.833;
+  logic        clk = 0;
+  logic        test_clk = 0;
+  logic        rst_n = 0;
+  logic        cfg_rst_n = 0;
+  logic        test_mode = 0;
+  logic        scan_en = 0;
+
+  logic         cfg_phase;
+  logic         s_axis_tready;
+  logic [127:0] m_axis_tdata;
+  logic         m_axis_tvalid;
+  logic         m_axis_tlast;
+  logic [39:0]  m_axi_araddr;
+  logic [2:0]   m_axi_arid;
+  logic [7:0]   m_axi_arlen;
+  logic [2:0]   m_axi_arsize;
+  logic [1:0]   m_axi_arburst;
+  logic         m_axi_arvalid;
+  logic         m_axi_rready;
+  logic [11:0]  s_axil_awaddr = '0;
+  logic         s_axil_awvalid = 0;
+  logic         s_axil_awready;
+  logic [31:0]  s_axil_wdata = '0;
+  logic [3:0]   s_axil_wstrb = '0;
+  logic         s_axil_wvalid = 0;
+  logic         s_axil_wready;
+  logic [1:0]   s_axil_bresp;
+  logic         s_axil_bvalid;
+  logic         s_axil_bready = 0;
+  logic [11:0]  s_axil_araddr = '0;
+  logic         s_axil_arvalid = 0;
+  logic         s_axil_arready;
+  logic [31:0]  s_axil_rdata;
+  logic [1:0]   s_axil_rresp;
+  logic         s_axil_rvalid;
+  logic         s_axil_rready = 0;
+  logic [15:0]  scan_out;
+  logic         mbist_done;
+  logic         mbist_fail;
+
+  aln_engine dut (
+    .clk            (clk),
+    .test_clk       (test_clk),
+    .rst_n          (rst_n),
+    .cfg_rst_n      (cfg_rst_n),
+    .cfg_phase      (cfg_phase),
+    .s_axis_tdata   (128'd0),
+    .s_axis_tvalid  (1'b0),
+    .s_axis_tready  (s_axis_tready),
+    .s_axis_tlast   (1'b0),
+    .m_axis_tdata   (m_axis_tdata),
+    .m_axis_tvalid  (m_axis_tvalid),
+    .m_axis_tready  (1'b0),
+    .m_axis_tlast   (m_axis_tlast),
+    .m_axi_araddr   (m_axi_araddr),
+    .m_axi_arid     (m_axi_arid),
+    .m_axi_arlen    (m_axi_arlen),
+    .m_axi_arsize   (m_axi_arsize),
+    .m_axi_arburst  (m_axi_arburst),
+    .m_axi_arvalid  (m_axi_arvalid),
+    .m_axi_arready  (1'b0),
+    .m_axi_rdata    (256'd0),
+    .m_axi_rid      (3'd0),
+    .m_axi_rresp    (2'd0),
+    .m_axi_rlast    (1'b0),
+    .m_axi_rvalid   (1'b0),
+    .m_axi_rready   (m_axi_rready),
+    .s_axil_awaddr  (s_axil_awaddr),
+    .s_axil_awvalid (s_axil_awvalid),
+    .s_axil_awready (s_axil_awready),
+    .s_axil_wdata   (s_axil_wdata),
+    .s_axil_wstrb   (s_axil_wstrb),
+    .s_axil_wvalid  (s_axil_wvalid),
+    .s_axil_wready  (s_axil_wready),
+    .s_axil_bresp   (s_axil_bresp),
+    .s_axil_bvalid  (s_axil_bvalid),
+    .s_axil_bready  (s_axil_bready),
+    .s_axil_araddr  (s_axil_araddr),
+    .s_axil_arvalid (s_axil_arvalid),
+    .s_axil_arready (s_axil_arready),
+    .s_axil_rdata   (s_axil_rdata),
+    .s_axil_rresp   (s_axil_rresp),
+    .s_axil_rvalid  (s_axil_rvalid),
+    .s_axil_rready  (s_axil_rready),
+    .test_mode      (test_mode),
+    .scan_en        (scan_en),
+    .scan_in        (16'd0),
+    .scan_out       (scan_out),
+    .mbist_mode     (1'b0),
+    .mbist_start    (1'b0),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail)
+  );
+
+  // clocks
+  realtime clk_edge_time = 0;
+  realtime clk_rise_time = -1;
+  realtime test_clk_rise_time = -1;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+      clk_edge_time = $realtime;
+      if (clk)
+        clk_rise_time = $realtime;
+    end
+  end
+
+  initial begin
+    #0.311;
+    forever begin
+      #1.25;
+      test_clk = ~test_clk;
+      if (test_clk)
+        test_clk_rise_time = $realtime;
+    end
+  end
+
+  // run settings and failures
+  string test_name = "pulses";
+  int    seed = 1;
+  int    failures = 0;
+
+  function automatic void fail(string text);
+    failures++;
+    if (failures <= 20)
+      $display("BENCH FAIL: %s at %0t", text, $realtime);
+  endfunction
+
+  // Group clocks
+  // Gates 0 to 3 are the lane gates, 4 to 7 the shared gates and 8 the
+  // control gate, which is in group 3.
+  logic [GATES-1:0] gate_clk;
+  logic             any_gate_clk;
+  logic             memory_hold;
+
+  assign gate_clk[GROUPS-1:0] = dut.u_clocks.lane_clk;
+  assign gate_clk[2*GROUPS-1:GROUPS] = dut.u_clocks.shared_clk;
+  assign gate_clk[2*GROUPS] = dut.u_clocks.control_clk;
+  assign any_gate_clk = |gate_clk;
+  assign memory_hold = dut.u_clocks.memory_hold;
+
+  function automatic int gate_group(int gate);
+    return (gate == 2 * GROUPS) ? GROUPS - 1 : gate % GROUPS;
+  endfunction
+
+  // Windows
+  // In shift, test_clk edges are counted from the one before scan_en rose.
+  // In capture, every pulse after scan_en's fall must be on a clk edge, in
+  // one run of exactly the programmed number of pulses on every gate.
+  localparam int OFF = 0;
+  localparam int SHIFT = 1;
+  localparam int CAPTURE = 2;
+
+  int      window = OFF;
+  int      shift_edge = 0;
+  int      shift_pulses [GATES];
+  int      capture_pulses [GATES];
+  realtime first_capture [GATES];
+  realtime last_capture [GATES];
+  int      windows_checked = 0;
+  int      shifts = 0;
+  int      hold_errors = 0;
+  int      hold_changes = 0;
+
+  always @(posedge test_clk) begin
+    if (window == SHIFT)
+      shift_edge++;
+  end
+
+  function automatic void gate_edge(int gate);
+    if (window == SHIFT) begin
+      shift_pulses[gate]++;
+      if (shift_edge < FIRST_PULSE_EDGE || (shift_edge - FIRST_PULSE_EDGE) % GROUPS != gate_group(gate))
+        fail($sformatf("gate %0d pulsed on shift edge %0d, off its group's schedule", gate, shift_edge));
+      if (test_clk_rise_time != $realtime)
+        fail($sformatf("gate %0d pulsed in shift off a test_clk edge", gate));
+    end else if (window == CAPTURE) begin
+      if (test_clk_rise_time == $realtime)
+        fail($sformatf("gate %0d passed a test_clk pulse after scan_en fell", gate));
+      else if (clk_rise_time != $realtime)
+        fail($sformatf("gate %0d pulsed in capture off a clk edge", gate));
+      if (capture_pulses[gate] == 0)
+        first_capture[gate] = $realtime;
+      last_capture[gate] = $realtime;
+      capture_pulses[gate]++;
+    end
+  endfunction
+
+  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
+    always @(posedge gate_clk[gate])
+      gate_edge(gate);
+  end
+
+  // Memory hold
+  // The hold may change only on a falling test_clk edge, half a period from
+  // every shift pulse, while every group clock is low and in no time step
+  // where a group clock changes. Every shift pulse finds it high, and every
+  // capture or functional pulse finds it low. Time 0 only settles the
+  // initial values.
+  realtime hold_change_time = -1;
+  realtime gate_change_time = -1;
+  realtime test_clk_fall_time = -1;
+
+  always @(negedge test_clk)
+    test_clk_fall_time = $realtime;
+
+  always @(memory_hold) begin
+    hold_change_time = $realtime;
+    if ($realtime > 0)
+      hold_changes++;
+    hold_on_falling_edge: assert ($realtime == 0 || test_clk_fall_time == $realtime) else begin
+      hold_errors++;
+      fail($sformatf("memory_hold changed to %b off a falling test_clk edge", memory_hold));
+    end
+    hold_between_pulses: assert ($realtime == 0 || (gate_clk === '0 && gate_change_time != $realtime)) else begin
+      hold_errors++;
+      fail($sformatf("memory_hold changed to %b with group clocks %b, in a pulse or at its edge", memory_hold,
+                     gate_clk));
+    end
+  end
+
+  always @(gate_clk) begin
+    gate_change_time = $realtime;
+    hold_still_at_edges: assert ($realtime == 0 || hold_change_time != $realtime) else begin
+      hold_errors++;
+      fail("memory_hold changed in the time step of a group clock edge");
+    end
+  end
+
+  always @(posedge any_gate_clk) begin
+    hold_only_in_shift: assert (memory_hold === (test_mode === 1'b1 && scan_en === 1'b1)) else begin
+      hold_errors++;
+      fail($sformatf("memory_hold %b on a group pulse with test_mode %b scan_en %b", memory_hold, test_mode,
+                     scan_en));
+    end
+  end
+
+  // AXI4-Lite on the edges of cfg_clk
+  task automatic cfg_edge();
+    do
+      @(posedge clk);
+    while (cfg_phase !== 1'b1);
+  endtask
+
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
+    bit address_done;
+    bit data_done;
+
+    cfg_edge();
+    @(negedge clk);
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1;
+    s_axil_bready = 1;
+    address_done = 0;
+    data_done = 0;
+    while (!(address_done && data_done)) begin
+      cfg_edge();
+      if (s_axil_awvalid && s_axil_awready === 1'b1)
+        address_done = 1;
+      if (s_axil_wvalid && s_axil_wready === 1'b1)
+        data_done = 1;
+      @(negedge clk);
+      if (address_done)
+        s_axil_awvalid = 0;
+      if (data_done)
+        s_axil_wvalid = 0;
+    end
+    do
+      cfg_edge();
+    while (s_axil_bvalid !== 1'b1);
+    if (s_axil_bresp !== OKAY)
+      fail($sformatf("write of %h to %h answered %b", data, address, s_axil_bresp));
+    @(negedge clk);
+    s_axil_bready = 0;
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
+    cfg_edge();
+    @(negedge clk);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1;
+    s_axil_rready = 1;
+    do
+      cfg_edge();
+    while (s_axil_arready !== 1'b1);
+    @(negedge clk);
+    s_axil_arvalid = 0;
+    do
+      cfg_edge();
+    while (s_axil_rvalid !== 1'b1);
+    data = s_axil_rdata;
+    @(negedge clk);
+    s_axil_rready = 0;
+  endtask
+
+  // Mode changes
+  // The tester drives test_mode and scan_en just after a rising test_clk
+  // edge, here also kept clear of clk edges so that the bench never orders
+  // a mode change against a pulse in the same time step.
+  task automatic tester_edge();
+    do begin
+      @(posedge test_clk);
+      #0.3;
+    end while ($realtime - clk_edge_time < 0.05 || $realtime - clk_edge_time > period_ns / 2.0 - 0.05);
+  endtask
+
+  task automatic clear_counts();
+    for (int gate = 0; gate < GATES; gate++) begin
+      shift_pulses[gate] = 0;
+      capture_pulses[gate] = 0;
+    end
+  endtask
+
+  // Shift for a number of test_clk edges after scan_en rises. Group g of
+  // the last pulse is (edges - 10) mod 4.
+  task automatic shift(input int edges);
+    int expected;
+
+    tester_edge();
+    clear_counts();
+    shifts++;
+    shift_edge = 0;
+    window = SHIFT;
+    test_mode = 1;
+    scan_en = 1;
+    repeat (edges)
+      @(posedge test_clk);
+    #0.3;
+    scan_en = 0;
+    window = CAPTURE;
+    for (int gate = 0; gate < GATES; gate++) begin
+      expected = (edges - FIRST_PULSE_EDGE - gate_group(gate)) / GROUPS + 1;
+      if (shift_pulses[gate] != expected)
+        fail($sformatf("gate %0d: %0d pulses in %0d shift edges, expected %0d", gate, shift_pulses[gate], edges,
+                       expected));
+    end
+  endtask
+
+  // Capture count on every gate, over 20 test_clk cycles, more than the
+  // tester waits after scan_en falls
+  task automatic check_capture(input int pulses, input string where);
+    repeat (20)
+      @(posedge test_clk);
+    windows_checked++;
+    for (int gate = 0; gate < GATES; gate++) begin
+      if (capture_pulses[gate] != pulses)
+        fail($sformatf("%s: gate %0d gave %0d capture pulses, expected %0d", where, gate, capture_pulses[gate],
+                       pulses));
+      else if (first_capture[gate] != first_capture[0] || last_capture[gate] != last_capture[0])
+        fail($sformatf("%s: gate %0d pulsed on other clk edges than gate 0", where, gate));
+      else if (last_capture[gate] - first_capture[gate] > (pulses - 1) * period_ns + 0.01)
+        fail($sformatf("%s: gate %0d capture pulses not on consecutive clk edges", where, gate));
+    end
+    window = OFF;
+  endtask
+
+  // Capture straight from functional mode, where the hold must stay low
+  task automatic capture_from_functional(input int pulses);
+    @(negedge clk);
+    clear_counts();
+    window = CAPTURE;
+    test_mode = 1;
+    check_capture(pulses, "capture from functional mode");
+  endtask
+
+  task automatic leave_test_mode();
+    tester_edge();
+    scan_en = 0;
+    test_mode = 0;
+    repeat (20)
+      @(posedge clk);
+  endtask
+
+  task automatic power_up();
+    rst_n = 0;
+    cfg_rst_n = 0;
+    repeat (30)
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1;
+    cfg_rst_n = 1;
+    repeat (20)
+      @(posedge clk);
+  endtask
+
+  // Every capture count, each exit after another group's pulse, a shift
+  // between two captures and a shift with both resets asserted
+  task automatic test_pulses();
+    logic [31:0] data;
+
+    power_up();
+    for (int pulses = 1; pulses <= 4; pulses++) begin
+      reg_write(CONTROL, 32'(pulses - 1) << 8);
+      reg_read(CONTROL, data);
+      if (data[9:8] !== 2'(pulses - 1))
+        fail($sformatf("CONTROL[9:8] reads %0d, expected %0d", data[9:8], pulses - 1));
+      capture_from_functional(pulses);
+      for (int last_group = 0; last_group < GROUPS; last_group++) begin
+        shift(FIRST_PULSE_EDGE + 4 * (pulses + 2) + last_group);
+        check_capture(pulses, $sformatf("capture after a shift ending on group %0d", last_group));
+      end
+      leave_test_mode();
+    end
+
+    // In test mode the raw resets reach the logic. The RTL has no chains,
+    // so CONTROL keeps its count through a shift in core reset, and the
+    // configuration reset brings it back to two pulses.
+    tester_edge();
+    rst_n = 0;
+    shift(FIRST_PULSE_EDGE + 4 * 5 + 1);
+    check_capture(4, "capture after a shift in core reset");
+    tester_edge();
+    cfg_rst_n = 0;
+    shift(FIRST_PULSE_EDGE + 4 * 5 + 2);
+    check_capture(2, "capture after a shift in both resets");
+    leave_test_mode();
+  endtask
+
+  // watchdog
+  initial begin
+    #100us;
+    fail("watchdog: run longer than 100 us");
+    finish_run();
+  end
+
+  task automatic finish_run();
+    $display("shift pulses: %0d capture windows checked, %0d shifts, %0d hold changes, %0d hold errors",
+             windows_checked, shifts, hold_changes, hold_errors);
+    if (windows_checked == 0)
+      fail("no capture window checked");
+    if (hold_changes != 2 * shifts)
+      fail($sformatf("memory_hold changed %0d times in %0d shifts", hold_changes, shifts));
+    if (failures > 0) begin
+      $display("BENCH FAIL: %0d errors", failures);
+      $error("testbench found errors");
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    clear_counts();
+    case (test_name)
+      "pulses": test_pulses();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
