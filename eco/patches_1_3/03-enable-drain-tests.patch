diff --git a/tb/enable_drain_tb.sv b/tb/enable_drain_tb.sv
new file mode 100644
index 0000000..0520e29
--- /dev/null
+++ b/tb/enable_drain_tb.sv
@@ -0,0 +1,795 @@
+`timescale 1ns/1ps
+
+// Read headers met by a falling enable, and the drain and restart after it
+module enable_drain_tb;
+
+  // register offsets
+  localparam logic [11:0] CONTROL = 12'h000;
+  localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] SEARCH = 12'h008;
+  localparam logic [11:0] SENTINEL_ROW = 12'h00C;
+  localparam logic [11:0] LAST_ROW = 12'h010;
+  localparam logic [11:0] INDEX_BASE_LO = 12'h014;
+  localparam logic [11:0] INDEX_BASE_HI = 12'h018;
+  localparam logic [11:0] COUNT_A = 12'h020;
+
+  localparam logic [31:0] ENABLED = 32'h0000_0101;
+  localparam logic [31:0] DISABLED = 32'h0000_0100;
+
+  localparam int MAX_BEATS = 4096;
+  localparam int MAX_READS = 1024;
+  localparam int MAX_HITS = 8192;
+  localparam int KIND_NORMAL = 0;
+
+  // Bounds in core cycles. A read of the case takes at most 166 steps, and
+  // a step waits at most one index read of up to 20 cycles.
+  localparam int READ_BOUND = 20000;
+  localparam int STOP_BOUND = 1000;
+  localparam int START_BOUND = 1500;
+  localparam int SWEEP_CYCLES = 256;
+  localparam int HOLD_CYCLES = 100;
+
+  // clocks and static inputs
+  logic        clk = 0;
+  logic        test_clk = 0;
+  logic        rst_n = 0;
+  logic        cfg_rst_n = 0;
+
+  // design ports
+  logic         cfg_phase;
+  logic [127:0] s_axis_tdata = '0;
+  logic         s_axis_tvalid = 0;
+  logic         s_axis_tready;
+  logic         s_axis_tlast = 0;
+  logic [127:0] m_axis_tdata;
+  logic         m_axis_tvalid;
+  logic         m_axis_tlast;
+  logic [39:0]  m_axi_araddr;
+  logic [2:0]   m_axi_arid;
+  logic [7:0]   m_axi_arlen;
+  logic [2:0]   m_axi_arsize;
+  logic [1:0]   m_axi_arburst;
+  logic         m_axi_arvalid;
+  logic         m_axi_arready;
+  logic [255:0] m_axi_rdata;
+  logic [2:0]   m_axi_rid;
+  logic [1:0]   m_axi_rresp;
+  logic         m_axi_rlast;
+  logic         m_axi_rvalid;
+  logic         m_axi_rready;
+  logic [11:0]  s_axil_awaddr = '0;
+  logic         s_axil_awvalid = 0;
+  logic         s_axil_awready;
+  logic [31:0]  s_axil_wdata = '0;
+  logic         s_axil_wvalid = 0;
+  logic         s_axil_wready;
+  logic [1:0]   s_axil_bresp;
+  logic         s_axil_bvalid;
+  logic [11:0]  s_axil_araddr = '0;
+  logic         s_axil_arvalid = 0;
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
+    .s_axis_tdata   (s_axis_tdata),
+    .s_axis_tvalid  (s_axis_tvalid),
+    .s_axis_tready  (s_axis_tready),
+    .s_axis_tlast   (s_axis_tlast),
+    .m_axis_tdata   (m_axis_tdata),
+    .m_axis_tvalid  (m_axis_tvalid),
+    .m_axis_tready  (1'b1),
+    .m_axis_tlast   (m_axis_tlast),
+    .m_axi_araddr   (m_axi_araddr),
+    .m_axi_arid     (m_axi_arid),
+    .m_axi_arlen    (m_axi_arlen),
+    .m_axi_arsize   (m_axi_arsize),
+    .m_axi_arburst  (m_axi_arburst),
+    .m_axi_arvalid  (m_axi_arvalid),
+    .m_axi_arready  (m_axi_arready),
+    .m_axi_rdata    (m_axi_rdata),
+    .m_axi_rid      (m_axi_rid),
+    .m_axi_rresp    (m_axi_rresp),
+    .m_axi_rlast    (m_axi_rlast),
+    .m_axi_rvalid   (m_axi_rvalid),
+    .m_axi_rready   (m_axi_rready),
+    .s_axil_awaddr  (s_axil_awaddr),
+    .s_axil_awvalid (s_axil_awvalid),
+    .s_axil_awready (s_axil_awready),
+    .s_axil_wdata   (s_axil_wdata),
+    .s_axil_wstrb   (4'hF),
+    .s_axil_wvalid  (s_axil_wvalid),
+    .s_axil_wready  (s_axil_wready),
+    .s_axil_bresp   (s_axil_bresp),
+    .s_axil_bvalid  (s_axil_bvalid),
+    .s_axil_bready  (1'b1),
+    .s_axil_araddr  (s_axil_araddr),
+    .s_axil_arvalid (s_axil_arvalid),
+    .s_axil_arready (s_axil_arready),
+    .s_axil_rdata   (s_axil_rdata),
+    .s_axil_rresp   (s_axil_rresp),
+    .s_axil_rvalid  (s_axil_rvalid),
+    .s_axil_rready  (1'b1),
+    .test_mode      (1'b0),
+    .scan_en        (1'b0),
+    .scan_in        (16'd0),
+    .scan_out       (scan_out),
+    .mbist_mode     (1'b0),
+    .mbist_start    (1'b0),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail)
+  );
+
+  logic serving = 0;
+  int   memory_violations;
+
+  axi_index_memory memory (
+    .clk        (clk),
+    .checking   (serving),
+    .araddr     (m_axi_araddr),
+    .arid       (m_axi_arid),
+    .arlen      (m_axi_arlen),
+    .arsize     (m_axi_arsize),
+    .arburst    (m_axi_arburst),
+    .arvalid    (m_axi_arvalid),
+    .arready    (m_axi_arready),
+    .rdata      (m_axi_rdata),
+    .rid        (m_axi_rid),
+    .rresp      (m_axi_rresp),
+    .rlast      (m_axi_rlast),
+    .rvalid     (m_axi_rvalid),
+    .rready     (m_axi_rready),
+    .violations (memory_violations)
+  );
+
+  always #0.4165 clk = ~clk;
+
+  initial begin
+    #0.311;
+    forever #1.25 test_clk = ~test_clk;
+  end
+
+  // case files: the first batch of the search case, on the small index
+  logic [131:0] beats [0:MAX_BEATS-1];
+  logic [127:0] reads [0:MAX_READS-1];
+  logic [71:0]  hits [0:MAX_HITS-1];
+  logic [127:0] batches [0:7];
+  logic [31:0]  meta [0:7];
+  logic [31:0]  small_config [0:7];
+  int           beat_count = 0;
+  int           read_count = 0;
+  int           first_beat [0:MAX_READS-1];
+  int           usable [$];
+  int           next_usable = 0;
+
+  function automatic logic [31:0] read_id(int read);
+    return reads[read][31:0];
+  endfunction
+
+  function automatic int first_hit(int read);
+    return int'(reads[read][47:32]);
+  endfunction
+
+  function automatic int hit_total(int read);
+    return int'(reads[read][63:48]);
+  endfunction
+
+  function automatic int read_kind(int read);
+    return int'(reads[read][83:80]);
+  endfunction
+
+  function automatic int read_batch(int read);
+    return int'(reads[read][87:84]);
+  endfunction
+
+  function automatic int read_length(int read);
+    return int'(reads[read][111:104]);
+  endfunction
+
+  task automatic load_case();
+    int packet;
+    $readmemh("tests/cases/search/meta.hex", meta);
+    $readmemh("tests/cases/search/beats.hex", beats);
+    $readmemh("tests/cases/search/reads.hex", reads);
+    $readmemh("tests/cases/search/hits.hex", hits);
+    $readmemh("tests/cases/search/batches.hex", batches);
+    $readmemh("tests/cases/index/small_config.hex", small_config);
+    beat_count = int'(meta[0]);
+    read_count = int'(meta[1]);
+    packet = 0;
+    for (int beat = 0; beat < beat_count; beat++) begin
+      if (beat == 0 || beats[beat - 1][128])
+        first_beat[packet] = beat;
+      if (beats[beat][128])
+        packet++;
+    end
+    if (packet != read_count)
+      fail($sformatf("search case: %0d packets for %0d reads", packet, read_count));
+
+    // Reads of several beats from the first batch, whose end record carries no flag
+    for (int read = 0; read < read_count; read++) begin
+      if (read_batch(read) == 0 && read_kind(read) == KIND_NORMAL && read_length(read) > 20)
+        usable.push_back(read);
+    end
+    if (usable.size() < 8)
+      fail($sformatf("search case: %0d usable reads", usable.size()));
+  endtask
+
+  function automatic int take_read();
+    int read;
+    read = usable[next_usable];
+    next_usable = (next_usable + 1) % usable.size();
+    return read;
+  endfunction
+
+  // run settings and failures
+  string  test_name = "disable";
+  int     seed = 1;
+  int     failures = 0;
+  int     trial_failures = 0;
+  longint cycle = 0;
+  string  trial = "";
+
+  function automatic void fail(string text);
+    failures++;
+    trial_failures++;
+    if (failures <= 60)
+      $display("BENCH FAIL: %s%s (cycle %0d)", trial, text, cycle);
+  endfunction
+
+  // read scoreboard, cleared for each trial
+  bit     accepted [0:MAX_READS-1];
+  bit     ended [0:MAX_READS-1];
+  int     hit_pointer [0:MAX_READS-1];
+  longint accept_cycle [0:MAX_READS-1];
+  longint end_cycle [0:MAX_READS-1];
+  int     records = 0;
+
+  task automatic clear_scoreboard();
+    for (int read = 0; read < MAX_READS; read++) begin
+      accepted[read] = 0;
+      ended[read] = 0;
+      hit_pointer[read] = 0;
+      accept_cycle[read] = -1;
+      end_cycle[read] = -1;
+    end
+  endtask
+
+  function automatic void take_record(logic [127:0] record);
+    int read;
+    logic [71:0] expected;
+    read = int'(record[15:0]);
+    records++;
+    if (read >= read_count || read_id(read) != record[31:0]) begin
+      fail($sformatf("record with unknown read ID %h", record[31:0]));
+      return;
+    end
+    if (!accepted[read]) begin
+      fail($sformatf("record for read %0d, whose header was never accepted: %h", read, record));
+      return;
+    end
+    if (ended[read]) begin
+      fail($sformatf("record for read %0d after its end record: %h", read, record));
+      return;
+    end
+    if (!record[127]) begin
+      expected = hits[first_hit(read) + hit_pointer[read]];
+      if (hit_pointer[read] >= hit_total(read) || record[126:98] != '0
+          || {record[97:96], record[95:64], record[63:32]} != expected[65:0])
+        fail($sformatf("read %0d: hit %0d is k=%0d l=%0d z=%0d, the model gives %0d hits", read,
+                       hit_pointer[read], record[63:32], record[95:64], record[97:96], hit_total(read)));
+      hit_pointer[read]++;
+      return;
+    end
+    if (record[126:32] != '0)
+      fail($sformatf("read %0d: end record %h with flags or fields set", read, record));
+    else if (hit_pointer[read] != hit_total(read))
+      fail($sformatf("read %0d: end record after %0d of %0d hits", read, hit_pointer[read],
+                     hit_total(read)));
+    ended[read] = 1;
+    end_cycle[read] = cycle;
+  endfunction
+
+  // Read stream source
+  // A packet waits in the queue until its header's cycle comes, so that the
+  // header meets the port for the first time in the edge of that cycle. Its
+  // beats then stay valid until taken, as the stream protocol asks.
+  int     send_queue [$];
+  longint send_cycle [$];
+  int     sending = -1;
+  int     send_beat = 0;
+
+  always @(negedge clk) begin
+    if (sending < 0 && send_queue.size() > 0 && send_cycle[0] <= cycle + 1) begin
+      sending = send_queue.pop_front();
+      void'(send_cycle.pop_front());
+      send_beat = first_beat[sending];
+    end
+    s_axis_tvalid <= sending >= 0;
+    if (sending >= 0) begin
+      s_axis_tdata <= beats[send_beat][127:0];
+      s_axis_tlast <= beats[send_beat][128];
+    end
+  end
+
+  task automatic send_read(input int read, input longint at_cycle);
+    send_queue.push_back(read);
+    send_cycle.push_back(at_cycle);
+  endtask
+
+  function automatic bit stream_idle();
+    return sending < 0 && send_queue.size() == 0;
+  endfunction
+
+  // Headers may not be accepted between the moment STATUS has shown the
+  // engine not running after the enable fell, and the next enable.
+  bit     closed = 0;
+  longint closed_cycle = 0;
+
+  // monitor: samples outputs before each rising edge
+  longint write_cycle = 0;
+  always @(posedge clk) begin
+    cycle++;
+    if (serving && $isunknown({s_axis_tready, m_axis_tvalid, m_axi_arvalid, m_axi_rready}))
+      fail("unknown value on a stream or AR control output");
+    if (m_axis_tvalid === 1'b1)
+      take_record(m_axis_tdata);
+    if (s_axis_tvalid && s_axis_tready === 1'b1 && sending >= 0) begin
+      if (send_beat == first_beat[sending]) begin
+        accepted[sending] = 1;
+        accept_cycle[sending] = cycle;
+        if (closed) begin
+          fail($sformatf("header of read %0d accepted while the engine drains or is stopped, %0d cycles after STATUS showed it not running",
+                         sending, cycle - closed_cycle));
+        end
+      end
+      if (beats[send_beat][128])
+        sending = -1;
+      else
+        send_beat++;
+    end
+    if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1)
+      write_cycle = cycle;
+  end
+
+  // AXI4-Lite master, writes and reads on their own channels
+  task automatic cfg_edge();
+    do
+      @(posedge clk);
+    while (cfg_phase !== 1'b1);
+  endtask
+
+  // A write whose address and data the slave takes together in the edge of
+  // cycle at, or in the next cfg_clk edge when at is 0. We drive them half a
+  // cycle before, at a cfg_clk edge with both readies high.
+  task automatic reg_write_at(input logic [11:0] address, input logic [31:0] data, input longint at);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (at > 0 && cycle + 1 < at)
+      @(negedge clk);
+    while (!(cfg_phase === 1'b1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (at > 0 && cycle + 1 != at)
+      fail($sformatf("write of %h to %h meets the slave in cycle %0d, not %0d", data, address,
+                     cycle + 1, at));
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_awvalid = 1;
+    s_axil_wvalid = 1;
+    @(posedge clk);
+    @(negedge clk);
+    if (write_cycle != cycle)
+      fail($sformatf("write of %h to %h not taken in one edge", data, address));
+    s_axil_awvalid = 0;
+    s_axil_wvalid = 0;
+    waited = 0;
+    do begin
+      cfg_edge();
+      waited++;
+    end while (s_axil_bvalid !== 1'b1 && waited < 100);
+    if (s_axil_bresp !== 2'b00)
+      fail($sformatf("write of %h to %h answered %b", data, address, s_axil_bresp));
+  endtask
+
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
+    reg_write_at(address, data, 0);
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
+    int waited;
+    cfg_edge();
+    @(negedge clk);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1;
+    waited = 0;
+    do begin
+      cfg_edge();
+      waited++;
+    end while (s_axil_arready !== 1'b1 && waited < 100);
+    @(negedge clk);
+    s_axil_arvalid = 0;
+    do begin
+      cfg_edge();
+      waited++;
+    end while (s_axil_rvalid !== 1'b1 && waited < 200);
+    data = s_axil_rdata;
+    if (s_axil_rresp !== 2'b00 || waited >= 200)
+      fail($sformatf("read of %h answered %b", address, s_axil_rresp));
+  endtask
+
+  // STATUS poller
+  // Reads STATUS back to back while polling is set. Running must not show
+  // after STATUS has shown the engine not running since the enable fell, and
+  // in a sweep case it must not show at all until the next enable.
+  bit          polling = 0;
+  bit          poller_busy = 0;
+  bit          watch_closed = 0;
+  bit          never_running = 0;
+  logic [31:0] status_seen = '0;
+  longint      status_cycle = 0;
+  int          status_reads = 0;
+  int          running_seen = 0;
+
+  initial begin
+    logic [31:0] value;
+    forever begin
+      wait (polling);
+      poller_busy = 1;
+      if (!polling) begin
+        poller_busy = 0;
+        continue;
+      end
+      reg_read(STATUS, value);
+      status_seen = value;
+      status_cycle = cycle;
+      status_reads++;
+      if (value[0] && (closed || never_running)) begin
+        running_seen++;
+        if (running_seen <= 3)
+          fail($sformatf("STATUS %h shows running after the enable fell", value));
+      end
+      if (watch_closed && !value[0] && !closed) begin
+        closed = 1;
+        closed_cycle = cycle;
+      end
+      poller_busy = 0;
+    end
+  end
+
+  task automatic stop_polling();
+    polling = 0;
+    #0;
+    wait (!poller_busy);
+  endtask
+
+  // STATUS[3:0] equal to value in a read that the poller took after the call
+  task automatic wait_state(input logic [3:0] value, input int limit, output bit reached);
+    longint start;
+    start = cycle;
+    polling = 1;
+    reached = 0;
+    while (cycle - start < limit) begin
+      @(posedge clk);
+      if (status_cycle > start && status_seen[3:0] == value) begin
+        reached = 1;
+        break;
+      end
+    end
+  endtask
+
+  // engine set-up
+  task automatic power_up();
+    stop_polling();
+    @(negedge clk);
+    rst_n = 0;
+    cfg_rst_n = 0;
+    sending = -1;
+    send_queue.delete();
+    send_cycle.delete();
+    repeat (30)
+      @(posedge clk);
+    serving = 1;
+    @(negedge clk);
+    rst_n = 1;
+    cfg_rst_n = 1;
+    repeat (12)
+      @(posedge clk);
+  endtask
+
+  task automatic program_index();
+    logic [39:0] base;
+    base = memory.image_base(int'(batches[0][105:104]));
+    for (int base_index = 0; base_index < 4; base_index++)
+      reg_write(COUNT_A + 12'(4 * base_index), small_config[base_index]);
+    reg_write(SENTINEL_ROW, small_config[4]);
+    reg_write(LAST_ROW, small_config[5]);
+    reg_write(INDEX_BASE_LO, base[31:0]);
+    reg_write(INDEX_BASE_HI, {24'd0, base[39:32]});
+    reg_write(SEARCH, {26'd0, batches[0][101:100], 2'd0, batches[0][97:96]});
+  endtask
+
+  task automatic wait_running(input string where);
+    bit reached;
+    wait_state(4'b0001, START_BOUND, reached);
+    if (!reached)
+      fail($sformatf("engine not running %0d cycles after the enable %s, STATUS %h", START_BOUND,
+                     where, status_seen));
+  endtask
+
+  task automatic wait_ended(input int read, input string what, output bit done);
+    longint start;
+    start = cycle;
+    while (!ended[read] && cycle - start < READ_BOUND)
+      @(posedge clk);
+    done = ended[read];
+    if (!done && accepted[read])
+      fail($sformatf("%s read %0d, whose header was accepted in cycle %0d, has no end record after %0d cycles",
+                     what, read, accept_cycle[read], READ_BOUND));
+    else if (!done)
+      fail($sformatf("%s read %0d not accepted %0d cycles after the restart", what, read, READ_BOUND));
+  endtask
+
+  task automatic wait_memory_idle();
+    longint start;
+    bit busy;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      busy = 0;
+      for (int id = 0; id < 8; id++)
+        busy |= memory.pending[id];
+    end while (busy && cycle - start < READ_BOUND);
+  endtask
+
+  // Fresh engine, running and awake after one read
+  task automatic start_trial(input string name, output int warm_read);
+    bit done;
+    trial = {name, ": "};
+    trial_failures = 0;
+    wait_memory_idle();
+    power_up();
+    clear_scoreboard();
+    closed = 0;
+    watch_closed = 0;
+    never_running = 0;
+    running_seen = 0;
+    program_index();
+    reg_write(CONTROL, ENABLED);
+    wait_running("at the start");
+    stop_polling();
+    warm_read = take_read();
+    send_read(warm_read, 0);
+    wait_ended(warm_read, "warm-up", done);
+  endtask
+
+  // After the enable fell: every accepted read ends, the engine stops, a new
+  // enable starts it again and serves the waiting header and one more read.
+  task automatic finish_trial(input int read, input longint event_cycle, input bit reprogram,
+                              output string summary);
+    bit done;
+    bit reached;
+    int further;
+    longint stopped_cycle;
+
+    // settle
+    polling = 1;
+    while (!closed && cycle - event_cycle < START_BOUND)
+      @(posedge clk);
+    if (!closed)
+      fail($sformatf("STATUS %h still shows running %0d cycles after the enable fell", status_seen,
+                     START_BOUND));
+    repeat (4)
+      @(posedge clk);
+
+    if (accepted[read])
+      wait_ended(read, "accepted", done);
+    wait_state(4'b0000, SWEEP_CYCLES + STOP_BOUND, reached);
+    stopped_cycle = cycle;
+    if (!reached)
+      fail($sformatf("engine not stopped: STATUS %h, %0d cycles after the enable fell", status_seen,
+                     cycle - event_cycle));
+
+    // A stopped engine stays stopped, and every read it took has ended
+    while (reached && cycle - stopped_cycle < HOLD_CYCLES) begin
+      @(posedge clk);
+      if (status_cycle > stopped_cycle && status_seen[3:0] != 4'b0000) begin
+        fail($sformatf("STATUS %h %0d cycles after it showed the engine stopped", status_seen,
+                       cycle - stopped_cycle));
+        reached = 0;
+      end
+    end
+    for (int other = 0; other < read_count; other++) begin
+      if (accepted[other] && !ended[other])
+        fail($sformatf("read %0d, whose header was accepted in cycle %0d, has no end record %0d cycles after the enable fell",
+                       other, accept_cycle[other], cycle - event_cycle));
+    end
+    summary = accepted[read]
+        ? $sformatf("header accepted in cycle %0d, %s", accept_cycle[read] - event_cycle,
+                    ended[read] ? $sformatf("ended %0d cycles later", end_cycle[read] - accept_cycle[read])
+                                : "never ended")
+        : "header not accepted before the restart";
+    summary = {summary, reached ? $sformatf(", stopped by cycle %0d", stopped_cycle - event_cycle)
+                                : $sformatf(", STATUS %h and not stopped", status_seen)};
+
+    // restart
+    stop_polling();
+    if (reprogram)
+      program_index();
+    closed = 0;
+    watch_closed = 0;
+    never_running = 0;
+    reg_write(CONTROL, ENABLED);
+    wait_running("after the drain");
+    stop_polling();
+    further = take_read();
+    send_read(further, 0);
+    wait_ended(read, "waiting", done);
+    wait_ended(further, "further", done);
+    if (!stream_idle())
+      fail("read stream still holds beats after the restart");
+    summary = {summary, done && ended[read] ? ", restart served both reads" : ", restart failed"};
+  endtask
+
+  function automatic string verdict();
+    return trial_failures == 0 ? "pass" : $sformatf("FAIL (%0d errors)", trial_failures);
+  endfunction
+
+  // Case A: CONTROL = 0x100 taken in cycle 0 by an idle running engine, and
+  // a header offered in cycle offset
+  task automatic test_disable();
+    int first;
+    int last;
+    int warm_read;
+    int read;
+    longint at;
+    string summary;
+    first = 0;
+    last = 8;
+    void'($value$plusargs("first=%d", first));
+    void'($value$plusargs("last=%d", last));
+    for (int offset = first; offset <= last; offset++) begin
+      start_trial($sformatf("disable, header offered in cycle %0d", offset), warm_read);
+
+      // The write meets the slave in the next cfg_clk edge at least two
+      // cycles ahead, so that the header's cycle is known before it.
+      @(negedge clk);
+      at = cycle + (cfg_phase === 1'b1 ? 3 : 2);
+      read = take_read();
+      send_read(read, at + offset);
+      watch_closed = 1;
+      polling = 1;
+      reg_write_at(CONTROL, DISABLED, at);
+      finish_trial(read, at, 0, summary);
+      $display("TRIAL disable offset %0d: %s: %s", offset, summary, verdict());
+    end
+  endtask
+
+  // Case B: the enable set and cleared again inside the tag sweep, with a
+  // read offered all the while
+  task automatic test_sweep();
+    int first;
+    int last;
+    int read;
+    longint at;
+    string summary;
+    first = 6;
+    last = 14;
+    void'($value$plusargs("first=%d", first));
+    void'($value$plusargs("last=%d", last));
+    for (int delay = first; delay <= last; delay += 2) begin
+      trial = $sformatf("sweep, enable cleared %0d cycles after it was set: ", delay);
+      trial_failures = 0;
+      wait_memory_idle();
+      power_up();
+      clear_scoreboard();
+      closed = 0;
+      running_seen = 0;
+      program_index();
+      read = take_read();
+      send_read(read, 0);
+      repeat (20)
+        @(posedge clk);
+      // STATUS is sampled once in four cfg_clk cycles, so each trial moves
+      // the enable by one cfg_clk cycle against the poller.
+      watch_closed = 1;
+      never_running = 1;
+      polling = 1;
+      repeat (2 * (((delay - first) / 2) % 4))
+        @(posedge clk);
+      @(negedge clk);
+      at = cycle + (cfg_phase === 1'b1 ? 3 : 2);
+      reg_write_at(CONTROL, ENABLED, at);
+      reg_write_at(CONTROL, DISABLED, at + delay);
+      finish_trial(read, at + delay, 0, summary);
+      $display("TRIAL sweep delay %0d: %s, %0d STATUS reads showed running: %s", delay, summary,
+               running_seen, verdict());
+    end
+  endtask
+
+  // Variant: cfg_rst_n alone clears the enable, and a header is offered
+  // offset edges after the pin falls, with the pin falling in either phase
+  // of cfg_clk
+  task automatic test_cfg_reset();
+    int first;
+    int last;
+    int warm_read;
+    int read;
+    longint fall;
+    string summary;
+    first = 1;
+    last = 14;
+    void'($value$plusargs("first=%d", first));
+    void'($value$plusargs("last=%d", last));
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = first; offset <= last; offset++) begin
+        start_trial($sformatf("configuration reset in phase %0d, header in edge %0d", phase, offset),
+                    warm_read);
+        @(negedge clk);
+        while (cfg_phase !== 1'(phase))
+          @(negedge clk);
+        fall = cycle;
+        read = take_read();
+        send_read(read, fall + offset);
+        cfg_rst_n = 0;
+        repeat (24)
+          @(posedge clk);
+        @(negedge clk);
+        cfg_rst_n = 1;
+        repeat (10)
+          @(posedge clk);
+        watch_closed = 1;
+        polling = 1;
+        finish_trial(read, fall, 1, summary);
+        $display("TRIAL cfg_reset phase %0d edge %0d: %s: %s", phase, offset, summary, verdict());
+      end
+    end
+  endtask
+
+  // watchdog
+  initial begin
+    #4ms;
+    fail("watchdog: run longer than 4 ms");
+    finish_run();
+  end
+
+  task automatic finish_run();
+    trial = "";
+    if (memory_violations > 0)
+      fail($sformatf("%0d index memory errors", memory_violations));
+    $display("enable drain %s: %0d records, %0d STATUS reads", test_name, records, status_reads);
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
+    memory.configure(4, 20, 100, seed);
+    load_case();
+    case (test_name)
+      "disable": test_disable();
+      "sweep": test_sweep();
+      "cfg_reset": test_cfg_reset();
+      default: fail({"unknown test ", test_name});
+    endcase
+    finish_run();
+  end
+
+endmodule
