diff --git a/tb/macro_shift_monitor.sv b/tb/macro_shift_monitor.sv
new file mode 100644
index 0000000..8df1c18
--- /dev/null
+++ b/tb/macro_shift_monitor.sv
@@ -0,0 +1,43 @@
+`timescale 1ns/1ps
+
+// Macro accesses while the design's scan_en is high, one line per macro at the end
+
+module macro_shift_monitor (
+  input logic clk,
+  input logic ce_in,
+  input logic we_in
+);
+
+  longint reads = 0;
+  longint writes = 0;
+  longint unknown_write_enable = 0;
+  longint unknown_enable = 0;
+
+  // The upward name finds the enclosing aln_engine instance, whatever the
+  // testbench's top is called. An unknown ce_in is counted apart, because the
+  // model skips it while a real macro may take it as an access.
+  always @(posedge clk) begin
+    if (aln_engine.scan_en === 1'b1) begin
+      if (ce_in === 1'b1) begin
+        if (we_in === 1'b1)
+          writes++;
+        else if (we_in === 1'b0)
+          reads++;
+        else
+          unknown_write_enable++;
+      end else if (ce_in !== 1'b0) begin
+        unknown_enable++;
+      end
+    end
+  end
+
+  final
+    $display("MACRO SHIFT ACCESS reads %0d writes %0d unknown_we %0d unknown_ce %0d at %m",
+             reads, writes, unknown_write_enable, unknown_enable);
+
+endmodule
+
+bind fakeram7_256x256 macro_shift_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
+bind fakeram7_256x32 macro_shift_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
+bind fakeram_256x128 macro_shift_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
+bind fakeram_256x64 macro_shift_monitor u_shift_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
diff --git a/tb/memory_retention_tb.sv b/tb/memory_retention_tb.sv
new file mode 100644
index 0000000..86672d5
--- /dev/null
+++ b/tb/memory_retention_tb.sv
@@ -0,0 +1,282 @@
+`timescale 1ns/1ps
+
+// Macro contents across a full scan load and unload of the netlist
+
+package memory_retention;
+  event fill;
+  event check;
+  int   filled = 0;
+  int   checked = 0;
+endpackage
+
+// Known words into one macro's model array, and the words that differ later
+module memory_retention_check #(
+  parameter int BITS = 32
+) ();
+
+  logic [BITS-1:0] expected [0:255];
+  int unsigned     salt = 0;
+  bit              filled = 0;
+  string           path;
+
+  function automatic logic [BITS-1:0] word_pattern(int unsigned seed, int word);
+    logic [BITS-1:0] value;
+    int unsigned     state;
+    state = (seed ^ (32'(word) * 32'h9E37_79B9)) | 32'd1;
+    for (int slice = 0; slice < BITS / 32; slice++) begin
+      state ^= state << 13;
+      state ^= state >> 17;
+      state ^= state << 5;
+      value[slice * 32 +: 32] = state;
+    end
+    return value;
+  endfunction
+
+  initial begin
+    path = $sformatf("%m");
+    for (int index = 0; index < path.len(); index++)
+      salt = salt * 31 + path[index];
+  end
+
+  // The words go straight into the model's array, not through BIST or
+  // functional writes, because the test is about what shift does to the
+  // contents and should not depend on either write path working first.
+  always @(memory_retention::fill) begin
+    for (int word = 0; word < 256; word++) begin
+      expected[word] = word_pattern(salt, word);
+      u_array.mem[word] = expected[word];
+    end
+    filled = 1;
+    memory_retention::filled++;
+  end
+
+  always @(memory_retention::check) begin
+    int changed;
+    int unknown;
+    int first;
+    changed = 0;
+    unknown = 0;
+    first = -1;
+    for (int word = 0; word < 256; word++) begin
+      if (u_array.mem[word] !== expected[word]) begin
+        changed++;
+        if ($isunknown(u_array.mem[word]))
+          unknown++;
+        if (first < 0)
+          first = word;
+      end
+    end
+    memory_retention::checked++;
+    $display("MEMORY RETENTION filled %0d words 256 changed %0d unknown %0d first %0d at %m",
+             filled, changed, unknown, first);
+  end
+
+endmodule
+
+bind fakeram7_256x256 memory_retention_check #(.BITS(256)) u_retention_check ();
+bind fakeram7_256x32 memory_retention_check #(.BITS(32)) u_retention_check ();
+bind fakeram_256x128 memory_retention_check #(.BITS(128)) u_retention_check ();
+bind fakeram_256x64 memory_retention_check #(.BITS(64)) u_retention_check ();
+
+// Fill, one load and unload through all sixteen chains in the order of the
+// scan shift testbench, then the compare
+module memory_retention_tb;
+
+  localparam int CHAINS = 16;
+  localparam int GROUPS = 4;
+  localparam int PER_GROUP = CHAINS / GROUPS;
+  localparam int MAX_SHIFTS = 8192;
+
+  // the shift sequencer opens group 0 on this test_clk edge after scan_en rises
+  localparam int FIRST_PULSE_EDGE = 10;
+
+  logic        clk = 0;
+  logic        test_clk = 0;
+  logic        rst_n = 0;
+  logic        cfg_rst_n = 0;
+  logic        test_mode = 0;
+  logic        scan_en = 0;
+  logic [15:0] scan_in = '0;
+  logic [15:0] scan_out;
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
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .mbist_mode     (1'b0),
+    .mbist_start    (1'b0),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail)
+  );
+
+  // pattern in, chain outputs seen
+  logic [15:0] pattern [0:MAX_SHIFTS-1];
+  logic [15:0] seen [0:MAX_SHIFTS-1];
+  int          shifts = 0;
+  int          start_edge = 60;
+  int          clock_edges = 0;
+  string       pattern_file;
+  string       seen_file;
+
+  // 1.2 GHz core clock, 400 MHz test clock
+  always #0.4165 clk = ~clk;
+  always #1.25 test_clk = ~test_clk;
+
+  always @(posedge test_clk)
+    clock_edges++;
+
+  task automatic write_seen();
+    int file;
+    file = $fopen(seen_file, "w");
+    if (file == 0) begin
+      $display("RETENTION FAIL: cannot write %s", seen_file);
+      $finish;
+    end
+    for (int shift = 0; shift < shifts; shift++)
+      $fdisplay(file, "%b", seen[shift]);
+    $fclose(file);
+  endtask
+
+  initial begin
+    int edge_number;
+    int pulse;
+    int group;
+    int done_groups;
+
+    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("seen=%s", seen_file)
+        || !$value$plusargs("shifts=%d", shifts)) begin
+      $display("RETENTION FAIL: +pattern, +seen and +shifts are needed");
+      $finish;
+    end
+    void'($value$plusargs("start_edge=%d", start_edge));
+    if (shifts < 1 || shifts >= MAX_SHIFTS) begin
+      $display("RETENTION FAIL: %0d shifts out of range", shifts);
+      $finish;
+    end
+    $readmemb(pattern_file, pattern);
+
+    // power-up reset in functional mode
+    repeat (30)
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1;
+    cfg_rst_n = 1;
+
+    // The words are written in the same step as scan_en rises, between clock
+    // edges, so that no functional access can reach them first.
+    wait (clock_edges >= start_edge);
+    #0.3;
+    ->memory_retention::fill;
+    test_mode = 1;
+    scan_en = 1;
+    scan_in = pattern[0];
+    #0.1;
+    $display("RETENTION filled %0d macros at %0d ns", memory_retention::filled, longint'($realtime));
+
+    // Each group takes its chains' next bits right after its own pulse
+    edge_number = 0;
+    done_groups = 0;
+    while (done_groups < GROUPS) begin
+      @(posedge test_clk);
+      edge_number++;
+      #0.3;
+      for (group = 0; group < GROUPS; group++) begin
+        if (edge_number < FIRST_PULSE_EDGE + group)
+          continue;
+        if ((edge_number - FIRST_PULSE_EDGE - group) % GROUPS != 0)
+          continue;
+        pulse = (edge_number - FIRST_PULSE_EDGE - group) / GROUPS;
+        if (pulse >= shifts)
+          continue;
+        for (int chain = group * PER_GROUP; chain < (group + 1) * PER_GROUP; chain++) begin
+          seen[pulse][chain] = scan_out[chain];
+          scan_in[chain] = pulse + 1 < shifts ? pattern[pulse + 1][chain] : 1'b0;
+        end
+        if (pulse == shifts - 1)
+          done_groups++;
+      end
+    end
+
+    // scan_en falls 0.3 ns after the last shift edge, as the tester drops it.
+    // The compare follows the next falling test_clk edge, where a shift hold
+    // would end, and comes well before the root switch can pass clk for capture.
+    scan_en = 0;
+    @(posedge test_clk);
+    @(negedge test_clk);
+    #0.3;
+    ->memory_retention::check;
+    #0.1;
+    $display("RETENTION checked %0d macros at %0d ns", memory_retention::checked, longint'($realtime));
+    write_seen();
+    $display("RETENTION DONE %0d shifts", shifts);
+    $finish;
+  end
+
+endmodule
