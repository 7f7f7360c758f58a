`timescale 1ns/1ps

// Self-checking top-level testbench of aln_engine
module aln_engine_tb;

  // register offsets
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SEARCH = 12'h008;
  localparam logic [11:0] SENTINEL_ROW = 12'h00C;
  localparam logic [11:0] LAST_ROW = 12'h010;
  localparam logic [11:0] INDEX_BASE_LO = 12'h014;
  localparam logic [11:0] INDEX_BASE_HI = 12'h018;
  localparam logic [11:0] COUNT_A = 12'h020;
  localparam logic [11:0] READS_DONE = 12'h040;
  localparam logic [11:0] HITS = 12'h044;
  localparam logic [11:0] STEPS = 12'h048;
  localparam logic [11:0] FILLS = 12'h04C;
  localparam logic [11:0] COUNTER_CLEAR = 12'h050;
  localparam logic [11:0] MBIST_RESULT = 12'h060;
  localparam logic [11:0] MBIST_FAIL_MAP = 12'h064;
  localparam logic [11:0] IDENT = 12'h0FC;
  localparam logic [31:0] IDENT_VALUE = 32'h414C_4E01;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // read kinds of the case files
  localparam int KIND_NORMAL = 0;
  localparam int KIND_FORMAT = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_MAYBE_ERROR = 3;
  localparam int KIND_MAYBE_TRUNCATED = 4;

  // cycles for a reset to reach the port registers
  localparam int CORE_RESET_LAG = 8;
  localparam int CFG_RESET_LAG = 12;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_READS = 1024;
  localparam int MAX_HITS = 8192;
  localparam int MAX_BATCHES = 8;

  // delays of the pair read after the long read, two 12-cycle pair steps
  localparam int PAIR_DELAY_FIRST = 16;

  // clocks and static inputs
  real         period_ns = 0.833;
  logic        clk = 0;
  logic        test_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic        mbist_mode = 0;
  logic        mbist_start = 0;

  // design ports
  logic         cfg_phase;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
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
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic [15:0]  scan_out;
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
    .m_axis_tready  (m_axis_tready),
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
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  logic checking = 0;
  int   memory_violations;

  axi_index_memory memory (
    .clk        (clk),
    .checking   (checking && (rst_n || cfg_rst_n)),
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

  // case files
  logic [131:0] beats [0:MAX_BEATS-1];
  logic [127:0] reads [0:MAX_READS-1];
  logic [71:0]  hits [0:MAX_HITS-1];
  logic [127:0] batches [0:MAX_BATCHES-1];
  logic [35:0]  errors [0:15];
  logic [31:0]  meta [0:7];
  logic [31:0]  small_config [0:7];
  logic [31:0]  large_config [0:7];
  logic [31:0]  full_a_config [0:7];
  logic [31:0]  full_b_config [0:7];
  int           beat_count = 0;
  int           read_count = 0;
  int           batch_count = 0;
  int           error_count = 0;
  int           beat_read [0:MAX_BEATS-1];
  bit           beat_first [0:MAX_BEATS-1];

  // run settings
  string test_name = "search";
  int    seed = 1;
  int    lanes = 2;
  int    failures = 0;
  longint cycle = 0;
  longint idle_cycles = 0;
  int    progress_limit = 60000;
  longint cycle_limit = 400000;

  // read scoreboard
  bit header_accepted [0:MAX_READS-1];
  bit packet_done [0:MAX_READS-1];
  bit ended [0:MAX_READS-1];
  bit excused [0:MAX_READS-1];
  bit cut [0:MAX_READS-1];
  bit skipped [0:MAX_READS-1];
  int hit_pointer [0:MAX_READS-1];
  longint accept_cycle [0:MAX_READS-1];
  longint offer_cycle [0:MAX_READS-1];
  longint end_cycle [0:MAX_READS-1];
  int open_reads [0:MAX_BATCHES-1];
  int hits_received = 0;
  int ends_received = 0;
  int truncated_ends = 0;
  int error_ends = 0;
  int format_ends = 0;

  // stream source
  int  stream_index = 0;
  int  stream_limit = 0;
  int  gap_percent = 0;
  bit  source_valid = 0;
  bit  no_accept = 0;
  logic [63:0] source_random = 64'h1234_5678_9ABC_DEF1;

  // result sink
  int  sink_percent = 100;
  bit  sink_long_low = 0;
  bit  sink_block = 0;
  int  sink_low_min = 300;
  int  sink_low_max = 1500;
  int  sink_high_min = 10;
  int  sink_high_max = 80;
  int  sink_phase_left = 0;
  bit  sink_phase_high = 1;
  bit  sink_ready = 0;
  bit  result_waiting = 0;
  logic [127:0] result_held = '0;
  logic [63:0] sink_random = 64'hCAFE_F00D_1357_2468;

  // reset tracking
  int rst_low_cycles = 0;
  int cfg_low_cycles = 0;

  // last AXI4-Lite handshake times
  realtime write_accept_time = 0;
  realtime read_accept_time = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.311;
    forever begin
      #1.25;
      test_clk = ~test_clk;
    end
  end

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // failures and the end of a run
  task automatic finish_run();
    if (failures > 0 || memory_violations > 0) begin
      $display("BENCH FAIL: %0d bench errors, %0d index memory errors", failures,
               memory_violations);
      $error("testbench found errors");
    end else begin
      $display("records: %0d hits, %0d ends (%0d format, %0d memory error, %0d truncated)",
               hits_received, ends_received, format_ends, error_ends, truncated_ends);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
  endfunction

  // read table fields
  function automatic logic [31:0] read_id(int read);
    return reads[read][31:0];
  endfunction

  function automatic int first_hit(int read);
    return int'(reads[read][47:32]);
  endfunction

  function automatic int hit_total(int read);
    return int'(reads[read][63:48]);
  endfunction

  function automatic int hit_prefix(int read);
    return int'(reads[read][79:64]);
  endfunction

  function automatic int read_kind(int read);
    return int'(reads[read][83:80]);
  endfunction

  function automatic int read_batch(int read);
    return int'(reads[read][87:84]);
  endfunction

  function automatic int model_steps(int read);
    return int'(reads[read][103:88]);
  endfunction

  function automatic int read_length(int read);
    return int'(reads[read][111:104]);
  endfunction

  function automatic int header_beat(int read);
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat_first[beat] && beat_read[beat] == read)
        return beat;
    end
    return beat_count;
  endfunction

  function automatic int batch_first_beat(int batch);
    return int'(batches[batch][31:0]);
  endfunction

  function automatic int batch_beats(int batch);
    return int'(batches[batch][63:32]);
  endfunction

  function automatic int batch_first_read(int batch);
    return int'(batches[batch][79:64]);
  endfunction

  function automatic int batch_reads(int batch);
    return int'(batches[batch][95:80]);
  endfunction

  // records of one read
  function automatic void take_hit(int read, logic [127:0] record);
    int limit;
    int found;
    logic [71:0] expected;
    logic [71:0] received;

    if (record[123:98] != '0 || record[126:124] != 3'b000)
      fail($sformatf("read %0d: hit record with reserved bits set %h", read, record));
    received = {record[97:96], record[95:64], record[63:32]};
    limit = read_kind(read) == KIND_ERROR ? hit_prefix(read) : hit_total(read);
    found = -1;
    for (int position = hit_pointer[read]; position < limit; position++) begin
      expected = hits[first_hit(read) + position];
      if (expected[65:0] == received[65:0]) begin
        found = position;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("read %0d (ID %h): unexpected hit k=%0d l=%0d z=%0d, expected hit %0d of %0d",
                     read, read_id(read), record[63:32], record[95:64], record[97:96],
                     hit_pointer[read], limit));
      if (hit_pointer[read] < limit) begin
        expected = hits[first_hit(read) + hit_pointer[read]];
        $display("  expected k=%0d l=%0d z=%0d", expected[31:0], expected[63:32], expected[65:64]);
      end
      return;
    end
    if (found != hit_pointer[read])
      skipped[read] = 1;
    hit_pointer[read] = found + 1;
    hits_received++;
  endfunction

  function automatic void take_end(int read, logic [127:0] record);
    bit format_flag;
    bit error_flag;
    bit truncated_flag;
    bit complete;
    int kind;

    kind = read_kind(read);
    format_flag = record[124];
    error_flag = record[125];
    truncated_flag = record[126];
    complete = !skipped[read] && hit_pointer[read] == hit_total(read);
    if (record[123:32] != '0)
      fail($sformatf("read %0d: end record with nonzero fields %h", read, record));
    if (format_flag)
      format_ends++;
    if (error_flag)
      error_ends++;
    if (truncated_flag)
      truncated_ends++;

    case (kind)
      KIND_FORMAT: begin
        if (!format_flag || error_flag || truncated_flag || hit_pointer[read] != 0)
          fail($sformatf("read %0d: format error expected, end flags %b", read, record[126:124]));
      end
      KIND_ERROR: begin
        if (!error_flag || format_flag || truncated_flag)
          fail($sformatf("read %0d: memory error expected, end flags %b", read, record[126:124]));
        else if (skipped[read] || hit_pointer[read] != hit_prefix(read))
          fail($sformatf("read %0d: %0d hits before the error, expected %0d", read,
                         hit_pointer[read], hit_prefix(read)));
      end
      KIND_MAYBE_ERROR: begin
        if (format_flag || truncated_flag)
          fail($sformatf("read %0d: unexpected end flags %b", read, record[126:124]));
        else if (!error_flag && !complete)
          fail($sformatf("read %0d: ended after %0d of %0d hits without a flag", read,
                         hit_pointer[read], hit_total(read)));
      end
      KIND_MAYBE_TRUNCATED: begin
        if (format_flag || error_flag)
          fail($sformatf("read %0d: unexpected end flags %b", read, record[126:124]));
        else if (!truncated_flag && !complete)
          fail($sformatf("read %0d: ended after %0d of %0d hits without a flag", read,
                         hit_pointer[read], hit_total(read)));
      end
      default: begin
        if (record[126:124] != 3'b000)
          fail($sformatf("read %0d (ID %h): unexpected end flags %b", read, read_id(read),
                         record[126:124]));
        else if (!complete)
          fail($sformatf("read %0d (ID %h): ended after %0d of %0d hits (gaps %0d)", read,
                         read_id(read), hit_pointer[read], hit_total(read), skipped[read]));
      end
    endcase
    ended[read] = 1;
    end_cycle[read] = cycle;
    ends_received++;
    if (!excused[read])
      open_reads[read_batch(read)]--;
  endfunction

  function automatic void take_record(logic [127:0] record);
    int read;
    read = int'(record[15:0]);
    if (read >= read_count || read_id(read) != record[31:0]) begin
      fail($sformatf("record with unknown read ID %h: %h", record[31:0], record));
      return;
    end
    if (!header_accepted[read]) begin
      fail($sformatf("record for read %0d before its header was sent", read));
      return;
    end
    if (cut[read] && read_kind(read) != KIND_FORMAT) begin
      fail($sformatf("record for read %0d, whose packet a reset cut", read));
      return;
    end
    if (ended[read]) begin
      fail($sformatf("record for read %0d after its end record: %h", read, record));
      return;
    end
    if (record[127])
      take_end(read, record);
    else
      take_hit(read, record);
  endfunction

  // monitor: samples outputs before each rising edge
  always @(posedge clk) begin
    bit progress;
    bit both_reset;

    cycle++;
    progress = 0;
    both_reset = !rst_n && !cfg_rst_n;
    rst_low_cycles = rst_n ? 0 : rst_low_cycles + 1;
    cfg_low_cycles = cfg_rst_n ? 0 : cfg_low_cycles + 1;

    if (checking) begin
      // unknown controls
      if ($isunknown({cfg_phase, s_axis_tready, m_axis_tvalid, m_axi_arvalid, m_axi_rready,
                      s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                      s_axil_rvalid, mbist_done, mbist_fail}))
        fail($sformatf("unknown value on a control output: cfg_phase %b s_axis_tready %b m_axis_tvalid %b m_axi_arvalid %b m_axi_rready %b s_axil %b%b%b%b%b mbist %b%b",
                       cfg_phase, s_axis_tready, m_axis_tvalid, m_axi_arvalid, m_axi_rready,
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                       s_axil_rvalid, mbist_done, mbist_fail));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail("unknown result data");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arid}))
        fail("unknown AR payload");

      // ports of a domain in reset accept nothing
      if (rst_low_cycles > CORE_RESET_LAG) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high during core reset");
        if (m_axi_rready !== 1'b0)
          fail("m_axi_rready high during core reset");
      end
      if (cfg_low_cycles > CFG_RESET_LAG) begin
        if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
          fail("AXI4-Lite ready or valid high during configuration reset");
      end
      if (both_reset && rst_low_cycles > CORE_RESET_LAG) begin
        if (m_axis_tvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
          fail("output valid high while both resets are asserted");
      end

      // result stream rules
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1)
        fail("m_axis_tlast low with tvalid");
      if (result_waiting && !both_reset) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid dropped before tready");
        else if (m_axis_tdata !== result_held)
          fail("m_axis_tdata changed before tready");
      end
    end

    // result handshake
    if (m_axis_tvalid === 1'b1 && sink_ready) begin
      progress = 1;
      if (checking)
        take_record(m_axis_tdata);
    end
    result_waiting = m_axis_tvalid === 1'b1 && !sink_ready;
    result_held = m_axis_tdata;

    // read stream handshake
    if (source_valid && beat_first[stream_index] && offer_cycle[beat_read[stream_index]] == 0)
      offer_cycle[beat_read[stream_index]] = cycle;
    if (source_valid && s_axis_tready === 1'b1) begin
      progress = 1;
      if (no_accept)
        fail($sformatf("s_axis beat %0d accepted while the engine must not take reads",
                       stream_index));
      if (beat_first[stream_index]) begin
        header_accepted[beat_read[stream_index]] = 1;
        accept_cycle[beat_read[stream_index]] = cycle;
      end
      if (beats[stream_index][128])
        packet_done[beat_read[stream_index]] = 1;
      stream_index++;
      source_valid = 0;
    end
    if (!source_valid && stream_index < stream_limit)
      source_valid = random_range(source_random, 0, 99) >= gap_percent;

    // result sink readiness
    if (sink_long_low) begin
      if (sink_phase_left <= 0) begin
        sink_phase_high = !sink_phase_high;
        if (sink_phase_high)
          sink_phase_left = random_range(sink_random, sink_high_min, sink_high_max);
        else
          sink_phase_left = random_range(sink_random, sink_low_min, sink_low_max);
      end
      sink_phase_left--;
      sink_ready = sink_phase_high;
    end else begin
      sink_ready = random_range(sink_random, 0, 99) < sink_percent;
    end
    if (sink_block)
      sink_ready = 0;

    // watchdog
    if (m_axi_arvalid === 1'b1 && m_axi_arready)
      progress = 1;
    if (m_axi_rvalid && m_axi_rready === 1'b1)
      progress = 1;
    if (s_axil_arvalid && s_axil_arready === 1'b1)
      progress = 1;
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (idle_cycles > progress_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", progress_limit));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Inputs change on the falling edge. cfg_clk comes from a divider flop inside
  // the design, so an input changed on the rising edge would race its flops.
  always @(negedge clk) begin
    s_axis_tvalid <= source_valid;
    if (stream_index < beat_count) begin
      s_axis_tdata <= beats[stream_index][127:0];
      s_axis_tlast <= beats[stream_index][128];
    end
    m_axis_tready <= sink_ready;
  end

  // AXI4-Lite on the edges of cfg_clk
  task automatic cfg_edge();
    do
      @(posedge clk);
    while (cfg_phase !== 1'b1);
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;

    cfg_edge();
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      cfg_edge();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done)
        write_accept_time = $realtime;
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
    end
    do
      cfg_edge();
    while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 0;
  endtask

  task automatic reg_read_response(input logic [11:0] address, output logic [31:0] data,
                                   output logic [1:0] response);
    cfg_edge();
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    do
      cfg_edge();
    while (s_axil_arready !== 1'b1);
    read_accept_time = $realtime;
    @(negedge clk);
    s_axil_arvalid = 0;
    do
      cfg_edge();
    while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    reg_write_strobe(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_read_response(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // engine control
  function automatic logic [31:0] config_word(int image, int position);
    case (image)
      0: return small_config[position];
      1: return large_config[position];
      2: return full_a_config[position];
      default: return full_b_config[position];
    endcase
  endfunction

  task automatic program_index(input int image, input int budget, input int threshold);
    logic [39:0] base;
    base = memory.image_base(image);
    for (int base_index = 0; base_index < 4; base_index++)
      reg_write(COUNT_A + 12'(4 * base_index), config_word(image, base_index));
    reg_write(SENTINEL_ROW, config_word(image, 4));
    reg_write(LAST_ROW, config_word(image, 5));
    reg_write(INDEX_BASE_LO, base[31:0]);
    reg_write(INDEX_BASE_HI, {24'd0, base[39:32]});
    reg_write(SEARCH, {26'd0, 2'(threshold), 2'd0, 2'(budget)});
  endtask

  task automatic program_batch(input int batch);
    program_index(int'(batches[batch][105:104]), int'(batches[batch][97:96]),
                  int'(batches[batch][101:100]));
  endtask

  // the loader may take reads only after an enable
  task automatic enable_engine();
    reg_write(CONTROL, 32'h0000_0101);
    no_accept = 0;
  endtask

  task automatic disable_engine();
    reg_write(CONTROL, 32'h0000_0100);
    no_accept = 1;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    do
      reg_read(STATUS, status);
    while ((status & mask) !== value);
  endtask

  task automatic wait_stopped();
    wait_status(32'hF, 32'h0);
  endtask

  task automatic send_batch(input int batch);
    stream_limit = batch_first_beat(batch) + batch_beats(batch);
  endtask

  task automatic wait_batch(input int batch);
    while (open_reads[batch] > 0)
      @(posedge clk);
  endtask

  task automatic wait_header(input int read);
    while (!header_accepted[read])
      @(posedge clk);
  endtask

  task automatic wait_results_drained();
    repeat (50)
      @(posedge clk);
    while (m_axis_tvalid === 1'b1)
      @(posedge clk);
  endtask

  task automatic run_batch(input int batch);
    send_batch(batch);
    wait_batch(batch);
  endtask

  // reads cut or ended by a reset need no end record
  task automatic excuse_reads_in_flight();
    for (int read = 0; read < read_count; read++) begin
      if (header_accepted[read] && !ended[read] && !excused[read]) begin
        excused[read] = 1;
        open_reads[read_batch(read)]--;
        if (!packet_done[read])
          cut[read] = 1;
      end
    end
  endtask

  task automatic set_memory(input int minimum, input int maximum, input int ready_percent);
    memory.configure(minimum, maximum, ready_percent, seed);
  endtask

  task automatic check_counters(input int tolerance);
    logic [31:0] value;
    int expected_steps;
    reg_read(READS_DONE, value);
    if (int'(value) < ends_received - tolerance || int'(value) > ends_received)
      fail($sformatf("READS_DONE %0d, end records received %0d", value, ends_received));
    reg_read(HITS, value);
    if (int'(value) < hits_received - tolerance || int'(value) > hits_received)
      fail($sformatf("HITS %0d, hit records received %0d", value, hits_received));
    reg_read(FILLS, value);
    if (int'(value) != memory.requests && tolerance == 0)
      fail($sformatf("FILLS %0d, index reads seen %0d", value, memory.requests));
    expected_steps = 0;
    for (int read = 0; read < read_count; read++) begin
      if (read_kind(read) == KIND_NORMAL && ended[read] && !excused[read])
        expected_steps += model_steps(read);
    end
    reg_read(STEPS, value);
    if (int'(value) < expected_steps && tolerance == 0)
      fail($sformatf("STEPS %0d below the model's %0d", value, expected_steps));
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    int packet;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "reads.hex"}, reads);
    $readmemh({folder, "hits.hex"}, hits);
    $readmemh({folder, "batches.hex"}, batches);
    $readmemh({folder, "errors.hex"}, errors);
    beat_count = int'(meta[0]);
    read_count = int'(meta[1]);
    batch_count = int'(meta[3]);
    error_count = int'(meta[4]);
    packet = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      beat_read[beat] = packet;
      beat_first[beat] = beat == 0 || beats[beat - 1][128];
      if (beats[beat][128])
        packet++;
    end
    if (packet != read_count)
      fail($sformatf("case %s: %0d packets for %0d reads", name, packet, read_count));
    for (int batch = 0; batch < batch_count; batch++)
      open_reads[batch] = batch_reads(batch);
    for (int entry = 0; entry < error_count; entry++) begin
      memory.add_error(memory.small_base + 40'(errors[entry][31:0]) * 40'd32,
                       int'(errors[entry][35:32]));
    end
  endtask

  // power-up reset with both domains
  task automatic power_up();
    no_accept = 1;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (CORE_RESET_LAG + 2)
      @(posedge clk);
    checking = 1;
    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (10)
      @(posedge clk);
  endtask

  // runs

  task automatic run_batches(input int first, input int last);
    for (int batch = first; batch <= last; batch++) begin
      if (batch > first) begin
        wait_results_drained();
        disable_engine();
        wait_stopped();
      end
      program_batch(batch);
      enable_engine();
      run_batch(batch);
    end
  endtask

  task automatic test_search();
    set_memory(0, 60, 80);
    gap_percent = 30;
    sink_percent = 70;
    load_case("search");
    power_up();
    run_batches(0, batch_count - 3);

    // short reads back to back fill every context of both lanes
    wait_results_drained();
    disable_engine();
    wait_stopped();
    program_batch(batch_count - 2);
    enable_engine();
    gap_percent = 0;
    run_batch(batch_count - 2);
    wait_results_drained();
    check_pair_hold(batch_count - 1);
    check_counters(0);
  endtask

  // A same-bank pair holds its bank for one more cycle, and no other. The
  // long read and the pair read go to different lanes, and while they
  // overlap the long read's steps need none of the pair read's banks, so
  // the long read's time from header to end record must not depend on when
  // the pair read starts. Its sixth step needs bank 4, and the delays cover
  // two periods of the pair read's pair steps. A sweep follows each lone
  // long read, which moves the lanes' turn, so the pair read runs in both.
  task automatic check_pair_hold(input int batch);
    int read;
    longint reference;
    longint latency;

    disable_engine();
    wait_stopped();
    program_batch(batch);
    enable_engine();
    gap_percent = 0;
    sink_percent = 100;

    // both reads fill their blocks
    read = batch_first_read(batch);
    for (int warm = 0; warm < 2; warm++) begin
      stream_limit = header_beat(read + 1);
      while (!ended[read])
        @(posedge clk);
      repeat (20)
        @(posedge clk);
      read++;
    end

    for (int sweep = 0; sweep < 2; sweep++) begin
      stream_limit = header_beat(read + 1);
      while (!ended[read])
        @(posedge clk);
      repeat (20)
        @(posedge clk);
      if (sweep == 0) begin
        reference = end_cycle[read] - accept_cycle[read];
        $display("FIGURE pair_reference_cycles %0d", reference);
      end else if (end_cycle[read] - accept_cycle[read] != reference) begin
        fail($sformatf("long read alone took %0d cycles, before %0d",
                       end_cycle[read] - accept_cycle[read], reference));
      end
      read++;

      for (int delay = PAIR_DELAY_FIRST; delay < PAIR_DELAY_FIRST + 24; delay++) begin
        stream_limit = header_beat(read + 1);
        wait_header(read);
        repeat (delay)
          @(posedge clk);
        stream_limit = header_beat(read + 2);
        while (!ended[read] || !ended[read + 1])
          @(posedge clk);
        latency = end_cycle[read] - accept_cycle[read];
        if (latency != reference)
          fail($sformatf("long read took %0d cycles with the pair read %0d cycles later, alone %0d",
                         latency, delay, reference));
        repeat (20)
          @(posedge clk);
        read += 2;
      end
    end
  endtask

  task automatic test_misses();
    set_memory(0, 2, 100);
    gap_percent = 0;
    sink_percent = 100;
    load_case("misses");
    power_up();
    run_batches(0, batch_count - 1);
    wait_results_drained();
    check_counters(0);
  endtask

  task automatic test_pool();
    set_memory(2, 20, 90);
    gap_percent = 5;
    sink_percent = 90;
    load_case("pool");
    power_up();
    run_batches(0, batch_count - 1);
    wait_results_drained();
    check_counters(0);
    $display("FIGURE truncated_reads %0d", truncated_ends);
    if (truncated_ends == 0)
      fail("no read ended truncated although the stack pool was oversubscribed");
  endtask

  task automatic test_backpressure();
    set_memory(2, 30, 90);
    gap_percent = 20;
    sink_long_low = 1;
    load_case("backpressure");
    power_up();
    run_batches(0, batch_count - 1);
    sink_long_low = 0;
    sink_percent = 100;
    wait_results_drained();
    check_counters(0);
  endtask

  task automatic test_errors();
    set_memory(0, 40, 80);
    gap_percent = 20;
    sink_percent = 80;
    load_case("errors");
    power_up();
    program_batch(0);
    enable_engine();
    wait_status(32'h1, 32'h1);

    // responses on IDs that are not outstanding are dropped
    for (int id = 0; id < 8; id += 3)
      memory.add_spurious(id);
    repeat (100)
      @(posedge clk);
    if (memory.spurious_ids.size() != 0 || memory.spurious_presented)
      fail("responses on IDs that are not outstanding were not accepted");
    run_batch(0);

    // Copies of one read reach an error block one after another, and the
    // response time is close to their spacing, so errors also land between
    // the lookup and the writeback of a copy that joined the outstanding read.
    set_memory(8, 12, 100);
    run_batch(1);
    wait_results_drained();
    check_counters(0);
    if (format_ends != 7 || error_ends == 0)
      fail($sformatf("%0d format errors and %0d memory errors reported", format_ends, error_ends));
  endtask

  task automatic test_capacity();
    set_memory(50, 300, 70);
    gap_percent = 20;
    sink_percent = 80;
    load_case("capacity");
    power_up();
    run_batches(0, 0);
    check_held_half(1);
    wait_results_drained();
    check_counters(0);
  endtask

  // The first step of a read ending in A needs block 0 and the block of row
  // C(C), which share a cache line in the large index. The batch's reads run
  // one at a time, so a read that finds the upper block in the line and
  // misses block 0 must replay with the upper half kept and never read the
  // upper block.
  task automatic check_held_half(input int batch);
    logic [39:0] lower_address;
    logic [39:0] upper_address;
    int first;
    int met;

    lower_address = memory.large_base;
    upper_address = memory.large_base + 40'(large_config[1] >> 6) * 40'd32;
    wait_results_drained();
    disable_engine();
    wait_stopped();
    set_memory(4, 20, 100);
    program_batch(batch);
    enable_engine();
    first = batch_first_read(batch);
    met = 0;
    for (int read = first; read < first + batch_reads(batch); read++) begin
      memory.clear_fetched();
      stream_limit = header_beat(read + 1);
      while (!ended[read])
        @(posedge clk);
      if (memory.fetched.exists(lower_address)) begin
        met++;
        if (memory.fetched.exists(upper_address))
          fail($sformatf("read %0d fetched block %0d again after it hit beside a miss", read,
                         large_config[1] >> 6));
      end
    end
    if (met != 2)
      fail($sformatf("%0d reads missed block 0 beside a held upper block, expected 2", met));
  endtask

  task automatic test_workload();
    logic [31:0] steps_before;
    logic [31:0] steps_after;
    logic [31:0] fills_before;
    logic [31:0] fills_after;
    realtime start_time;
    realtime end_time;
    int first;
    int count;
    real cycles;
    real rate;

    set_memory(6, 16, 100);
    gap_percent = 0;
    sink_percent = 100;
    load_case("workload");
    power_up();
    program_batch(0);
    enable_engine();
    run_batch(0);

    // sustained window while reads still load
    first = batch_first_read(1);
    count = batch_reads(1);
    send_batch(1);
    wait_header(first + 70);
    reg_read(FILLS, fills_before);
    reg_read(STEPS, steps_before);
    start_time = read_accept_time;
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    wait_header(first + count - 4);
    reg_read(STEPS, steps_after);
    end_time = read_accept_time;
    reg_read(FILLS, fills_after);
    $display("FIGURE workload_end_ns %0d", longint'(end_time));
    cycles = (end_time - start_time) / period_ns;
    rate = real'(steps_after - steps_before) / (cycles * real'(lanes));
    $display("FIGURE lane_ext_per_cycle %0.3f", rate);
    if (fills_after != fills_before)
      fail($sformatf("%0d index reads during the warm window", fills_after - fills_before));
    wait_batch(1);
    wait_results_drained();

    // one exact read on an idle engine
    repeat (100)
      @(posedge clk);
    reg_read(STEPS, steps_before);
    run_batch(2);
    repeat (40)
      @(posedge clk);
    reg_read(STEPS, steps_after);
    $display("FIGURE exact_read_slots %0d", steps_after - steps_before);
    if (steps_after - steps_before != model_steps(batch_first_read(2)))
      fail($sformatf("exact read took %0d steps, the model %0d", steps_after - steps_before,
                     model_steps(batch_first_read(2))));
    check_counters(0);

    // counters clear together
    reg_write(COUNTER_CLEAR, 32'h1);
    expect_register(READS_DONE, 32'h0);
    expect_register(HITS, 32'h0);
    expect_register(STEPS, 32'h0);
    expect_register(FILLS, 32'h0);
  endtask

  task automatic test_idle();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    int write_delay;
    int read_delay;
    logic [63:0] order_random;

    order_random = 64'h0F1E_2D3C_4B5A_6978 ^ 64'(seed);
    set_memory(4, 20, 100);
    load_case("search");
    power_up();

    // reset values and access rules
    expect_register(IDENT, IDENT_VALUE);
    expect_register(CONTROL, 32'h0000_0100);
    expect_register(STATUS, 32'h0);
    expect_register(SEARCH, 32'h0);
    expect_register(READS_DONE, 32'h0);
    expect_register(STEPS, 32'h0);
    expect_register(MBIST_RESULT, 32'h0);
    expect_register(MBIST_FAIL_MAP, 32'h0);
    reg_read_response(12'h01C, data, response);
    if (data !== 32'h0 || response !== SLVERR)
      fail($sformatf("unmapped read gave %h with %b", data, response));
    reg_read_response(12'h100, data, response);
    if (data !== 32'h0 || response !== SLVERR)
      fail($sformatf("unmapped read gave %h with %b", data, response));
    reg_write_strobe(12'h034, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("unmapped write answered %b", response));
    reg_write_strobe(IDENT, 32'h0, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write to IDENT answered %b", response));
    expect_register(IDENT, IDENT_VALUE);
    reg_write(SENTINEL_ROW, 32'hFFFF_FFFF);
    reg_write_strobe(SENTINEL_ROW, 32'h1234_5678, 4'b0101, response);
    expect_register(SENTINEL_ROW, 32'hFF34_FF78);
    reg_write(INDEX_BASE_LO, 32'hFFFF_FFFF);
    expect_register(INDEX_BASE_LO, 32'hFFFF_FFE0);
    reg_write(INDEX_BASE_HI, 32'hFFFF_FFFF);
    expect_register(INDEX_BASE_HI, 32'h0000_00FF);
    reg_write_strobe(INDEX_BASE_HI, 32'h0, 4'b1110, response);
    expect_register(INDEX_BASE_HI, 32'h0000_00FF);
    reg_write(SEARCH, 32'hFFFF_FFFF);
    expect_register(SEARCH, 32'h0000_0033);
    reg_write_strobe(SEARCH, 32'h0, 4'b1110, response);
    expect_register(SEARCH, 32'h0000_0033);
    for (int base_index = 0; base_index < 4; base_index++) begin
      reg_write(COUNT_A + 12'(4 * base_index), 32'h1357_9BDF ^ 32'(base_index << 4));
      reg_write_strobe(COUNT_A + 12'(4 * base_index), 32'h0, 4'(1 << base_index), response);
      expect_register(COUNT_A + 12'(4 * base_index),
                      (32'h1357_9BDF ^ 32'(base_index << 4)) & ~(32'hFF << (8 * base_index)));
    end
    reg_write(CONTROL, 32'h0000_0300);
    expect_register(CONTROL, 32'h0000_0300);
    reg_write_strobe(CONTROL, 32'h0000_0001, 4'b1110, response);
    expect_register(CONTROL, 32'h0000_0000);
    reg_write_strobe(CONTROL, 32'h0000_0300, 4'b0001, response);
    expect_register(CONTROL, 32'h0000_0000);
    reg_write(CONTROL, 32'h0000_0100);
    expect_register(COUNTER_CLEAR, 32'h0);

    // a write and a read of one register in flight together
    old_value = 32'h0000_0033;
    for (int trial = 0; trial < 8; trial++) begin
      new_value = {26'd0, 2'(trial >> 2), 2'd0, 2'(trial)};
      write_delay = random_range(order_random, 0, 3);
      read_delay = random_range(order_random, 0, 3);
      fork
        begin
          repeat (write_delay)
            cfg_edge();
          reg_write(SEARCH, new_value);
        end
        begin
          repeat (read_delay)
            cfg_edge();
          reg_read(SEARCH, seen);
        end
      join
      if (write_accept_time < read_accept_time) begin
        if (seen !== new_value)
          fail($sformatf("read after an accepted write saw %h, expected %h", seen, new_value));
      end else if (seen !== old_value) begin
        fail($sformatf("read accepted at %0t, write at %0t, saw %h, expected the old %h",
                       read_accept_time, write_accept_time, seen, old_value));
      end
      old_value = new_value;
    end

    // idle engine with register traffic
    program_index(0, 1, 1);
    enable_engine();
    wait_status(32'h1, 32'h1);
    repeat (200)
      @(posedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int access = 0; access < 600; access++) begin
      case (access % 4)
        0: reg_read(STATUS, data);
        1: reg_read(STEPS, data);
        2: reg_write(SEARCH, 32'h11);
        default: reg_read(IDENT, data);
      endcase
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_register(STATUS, 32'h1);
    expect_register(FILLS, 32'h0);
    expect_register(STEPS, 32'h0);
    if (memory.requests != 0)
      fail("index reads on an idle engine");
    reg_write(COUNTER_CLEAR, 32'h1);

    // Shift and capture for every pulse count. Capture comes straight from
    // functional mode, where CONTROL[9:8] holds the written count, and then
    // after a shift. A read whose header alone was sent keeps the loader in
    // its packet, so s_axis_tready is high into test mode, and the resets
    // that end test mode cut it.
    for (int pulses = 1; pulses <= 4; pulses++) begin
      reg_write(CONTROL, 32'(pulses - 1) << 8 | 32'h1);
      expect_register(CONTROL, 32'(pulses - 1) << 8 | 32'h1);
      no_accept = 0;
      wait_status(32'h1, 32'h1);
      stream_index = header_beat(pulses - 1);
      stream_limit = stream_index + 1;
      wait_header(pulses - 1);

      // a register read last, so that test mode comes at the cfg_clk phase
      // that the capture count checker was written for
      wait_status(32'h1, 32'h1);
      checking = 0;
      capture_and_check(pulses, 1);
      shift_and_check(80);
      capture_and_check(pulses, 0);
      shift_and_check(24);
      capture_and_check(pulses, 0);
      leave_test_mode(1);
      excuse_reads_in_flight();
    end

    // reads in functional mode again
    stream_index = batch_first_beat(batch_count - 2);
    program_batch(batch_count - 2);
    enable_engine();
    run_batch(batch_count - 2);
    wait_results_drained();
    check_counters(0);
  endtask

  // The tester drives test_mode and scan_en just after a rising test_clk edge
  task automatic tester_edge();
    @(posedge test_clk);
    #0.3;
  endtask

  // In shift, cfg_phase changes with every pulse of group 3, which first
  // comes on edge 13 when scan_en rises after edge 0. Once the chains are
  // stitched, its flop shifts chain data instead, which may repeat a value,
  // so a netlist with chains (seen as activity on scan_out, which the RTL
  // ties low) is only held to changing on group 3's edges alone.
  bit chains_seen;

  task automatic shift_and_check(input int edges);
    logic previous;
    bit expected;
    bit chains;
    int changes;
    int first_held;

    tester_edge();
    test_mode = 1;
    scan_en = 1;
    @(negedge test_clk);
    previous = cfg_phase;
    changes = 0;
    chains = 0;
    first_held = 0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge test_clk);
      if (scan_out !== '0)
        chains = 1;
      expected = edge_number >= 13 && (edge_number - 13) % 4 == 0;
      if (expected && cfg_phase === previous && first_held == 0)
        first_held = edge_number;
      if (!expected && cfg_phase !== previous)
        fail($sformatf("shift: cfg_phase changed on test_clk edge %0d", edge_number));
      if (cfg_phase !== previous)
        changes++;
      previous = cfg_phase;
    end
    chains_seen = chains;
    if (!chains && first_held != 0)
      fail($sformatf("shift: cfg_phase held on test_clk edge %0d", first_held));
    if (!chains && changes != (edges - 9) / 4)
      fail($sformatf("shift: cfg_phase changed %0d times in %0d test_clk edges", changes, edges));
  endtask

  // In capture, cfg_phase changes once for each of the CONTROL[9:8] + 1 pulses.
  // CONTROL is on a chain, so after a shift through stitched chains the count
  // is the pattern's, one to four pulses, and the flop of cfg_phase holds
  // chain data, so the first pulse may load the value it already has. We can
  // then only check that the changes come in one run of at most four cycles.
  task automatic capture_and_check(input int pulses, input bit from_functional);
    logic previous;
    int changes;
    int first_change;
    int last_change;
    bit from_pattern;

    if (from_functional) begin
      @(negedge clk);
      test_mode = 1;
    end else begin
      tester_edge();
      scan_en = 0;
    end
    previous = cfg_phase;
    changes = 0;
    first_change = 0;
    last_change = 0;

    // 20 test_clk cycles, more than the tester waits
    for (int step = 0; step < 60; step++) begin
      @(negedge clk);
      if (cfg_phase !== previous) begin
        if (changes == 0)
          first_change = step;
        last_change = step;
        changes++;
      end
      previous = cfg_phase;
    end
    from_pattern = !from_functional && chains_seen;
    if (changes != pulses && from_functional)
      fail($sformatf("capture from functional mode: %0d cfg_phase changes for %0d pulses",
                     changes, pulses));
    if (changes != pulses && !from_functional && !from_pattern)
      fail($sformatf("capture after shift: %0d cfg_phase changes for %0d pulses", changes,
                     pulses));
    if (from_pattern && (changes > 4 || (changes > 0 && last_change - first_change + 1 != changes)))
      fail($sformatf("capture after a chain shift: %0d cfg_phase changes over %0d cycles",
                     changes, last_change - first_change + 1));
  endtask

  // Both resets act at once in test mode, so a short shift clears every
  // group before the clocks return. The loader is in group 0, so without
  // chains s_axis_tready falls with group 0's first pulse, on edge 10,
  // where the bench made it high before.
  task automatic leave_test_mode(input bit check_ready);
    logic ready_before;
    int fell_on;

    tester_edge();
    rst_n = 0;
    cfg_rst_n = 0;
    test_mode = 1;
    scan_en = 1;
    @(negedge test_clk);
    ready_before = s_axis_tready;
    fell_on = 0;
    for (int edge_number = 1; edge_number <= 23; edge_number++) begin
      @(negedge test_clk);
      if (s_axis_tready !== 1'b1 && fell_on == 0)
        fell_on = edge_number;
    end
    if (check_ready && !chains_seen && (ready_before !== 1'b1 || fell_on != 10))
      fail($sformatf("shift in reset: s_axis_tready %b before, fell on test_clk edge %0d, expected 10",
                     ready_before, fell_on));
    tester_edge();
    scan_en = 0;
    test_mode = 0;
    repeat (10)
      @(posedge clk);
    power_up();
  endtask

  task automatic test_core_reset();
    int first;
    int count;
    logic [31:0] data;
    int ends_before;
    int waited;
    int target;
    bit held;

    set_memory(80, 200, 60);
    gap_percent = 10;
    sink_percent = 60;
    load_case("core_reset");
    power_up();
    program_batch(0);
    enable_engine();
    send_batch(0);

    // reset in mid-packet with misses outstanding and both outputs held
    first = batch_first_read(0);
    target = first + 24;
    while (read_length(target) < 120)
      target++;
    stream_limit = header_beat(target);
    sink_block = 1;
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    held = 0;
    while (!held && waited < 40000) begin
      @(posedge clk);
      waited++;
      if (m_axi_arvalid === 1'b1 && !m_axi_arready) begin
        memory.hold_arready = 1;
        repeat (2)
          @(posedge clk);
        held = m_axi_arvalid === 1'b1;
        memory.hold_arready = held;
      end
    end
    gap_percent = 50;
    send_batch(0);
    wait_header(target);
    if (m_axi_arvalid !== 1'b1 || m_axis_tvalid !== 1'b1 || packet_done[target]
        || memory.outstanding_small == 0)
      fail($sformatf("core reset scenario not reached: arvalid %b tvalid %b packet %b misses %0d",
                     m_axi_arvalid, m_axis_tvalid, packet_done[target],
                     memory.outstanding_small));
    @(negedge clk);
    rst_n = 0;
    repeat (30)
      @(posedge clk);

    // access in the first cycle after the reset ends
    @(negedge clk);
    rst_n = 1;
    memory.hold_arready = 0;
    sink_block = 0;
    gap_percent = 10;
    excuse_reads_in_flight();
    ends_before = ends_received;
    @(posedge clk);

    // configuration survives, engine restarts by itself
    expect_register(CONTROL, 32'h0000_0101);
    expect_register(SEARCH, 32'h0000_0011);
    expect_register(LAST_ROW, small_config[5]);
    wait_batch(0);
    run_batch(1);
    wait_results_drained();
    reg_read(READS_DONE, data);
    if (int'(data) > ends_received - ends_before || int'(data) < ends_received - ends_before - 1)
      fail($sformatf("READS_DONE %0d after the core reset, %0d end records", data,
                     ends_received - ends_before));
    count = 0;
    for (int read = 0; read < read_count; read++)
      count += cut[read];
    if (count != 1)
      fail($sformatf("%0d packets cut by the core reset, expected 1", count));
  endtask

  task automatic test_cfg_reset();
    int first;
    logic [31:0] data;
    longint asleep_cycle;

    set_memory(20, 100, 80);
    gap_percent = 10;
    sink_percent = 80;
    load_case("cfg_reset");
    power_up();
    program_batch(0);
    enable_engine();

    // half the batch in flight
    first = batch_first_read(0);
    stream_limit = header_beat(first + 16);
    while (stream_index < stream_limit)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
    if (memory.outstanding_small == 0)
      $display("note: no index read outstanding at the configuration reset");

    // configuration reset alone
    @(negedge clk);
    cfg_rst_n = 0;
    repeat (20)
      @(posedge clk);
    no_accept = 1;
    stream_limit = batch_first_beat(0) + batch_beats(0);
    repeat (10)
      @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1;

    // access in the first cfg_clk cycle after the reset ends
    expect_register(CONTROL, 32'h0000_0100);
    expect_register(SEARCH, 32'h0);
    expect_register(LAST_ROW, 32'h0);

    // reads in flight finish on the shadow copy
    for (int read = first; read < first + 16; read++) begin
      while (!ended[read])
        @(posedge clk);
    end
    wait_stopped();
    no_accept = 0;
    program_batch(0);
    enable_engine();
    wait_batch(0);
    wait_results_drained();
    disable_engine();
    wait_stopped();
    program_batch(1);
    enable_engine();
    run_batch(1);
    wait_results_drained();
    check_counters(0);

    // A stopped engine sleeps, and a configuration reset alone wakes it.
    disable_engine();
    wait_stopped();
    wait_asleep("stopped", asleep_cycle);
    cfg_reset_from_sleep("configuration reset while stopped");
    repeat (30)
      @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1;
    expect_register(CONTROL, 32'h0000_0100);
    wait_asleep("after the configuration reset", asleep_cycle);
  endtask

  task automatic test_enable();
    int first;
    int image;
    logic [31:0] status;
    longint old_request;

    set_memory(60, 200, 80);
    gap_percent = 10;
    sink_percent = 80;
    load_case("enable");
    power_up();
    program_batch(0);
    enable_engine();
    send_batch(0);
    while (stream_index < stream_limit)
      @(posedge clk);
    repeat (30)
      @(posedge clk);
    if (memory.outstanding_small == 0)
      fail("no index read outstanding when the engine is disabled");

    // new index while the old reads finish
    disable_engine();
    program_batch(1);
    enable_engine();
    reg_read(STATUS, status);
    if (status[3:0] !== 4'b1100 && open_reads[0] > 0)
      fail($sformatf("STATUS %h while reads are in flight, expected draining and busy", status));
    send_batch(1);
    first = batch_first_read(1);
    wait_header(first);
    if (memory.outstanding_small != 0)
      fail("reads of the new index accepted while reads of the old index are outstanding");
    old_request = memory.last_request_cycle[0];
    wait_batch(0);
    wait_batch(1);
    if (memory.last_request_cycle[0] != old_request)
      fail("read of the old index after the new index started");
    wait_results_drained();

    // Every cache line is filled from one index, then the reads of a second
    // index with other contents fetch every block after the new sweep.
    set_memory(2, 12, 100);
    gap_percent = 0;
    sink_percent = 100;
    for (int batch = 2; batch < batch_count; batch++) begin
      disable_engine();
      wait_stopped();
      program_batch(batch);
      memory.clear_fetched();
      enable_engine();
      run_batch(batch);
      wait_results_drained();
      image = int'(batches[batch][105:104]);
      if (memory.fetched_blocks(image) != memory.image_blocks(image))
        fail($sformatf("%0d of %0d blocks fetched after the sweep", memory.fetched_blocks(image),
                       memory.image_blocks(image)));
    end
    check_counters(0);
  endtask

  // One self-test from a start pulse off the clock grid, in core cycles to done
  task automatic run_bist(output longint cycles);
    longint start_cycle;
    @(posedge clk);
    #0.37;
    mbist_start = 1;
    start_cycle = cycle;
    while (mbist_done !== 1'b0 && cycle - start_cycle < 20)
      @(posedge clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done stayed high after a start");
    while (mbist_done !== 1'b1)
      @(posedge clk);
    cycles = cycle - start_cycle;
  endtask

  task automatic check_bist_result(input logic [31:0] result, input logic [31:0] fail_map);
    logic [31:0] data;
    if (mbist_fail !== result[1])
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, result[1]));
    expect_register(MBIST_RESULT, result);
    expect_register(MBIST_FAIL_MAP, fail_map);
    reg_read(STATUS, data);
    if (data[5:4] !== result[1:0])
      fail($sformatf("STATUS %h after BIST", data));
  endtask

  task automatic end_bist();
    mbist_start = 0;
    repeat (200) begin
      @(posedge clk);
      if (mbist_done !== 1'b1)
        fail("mbist_done fell");
    end
  endtask

  task automatic test_bist();
    int macros;
    int operations;
    longint plain_cycles;
    longint cycles;
    int frozen;
    int pulses;

    macros = 16 + 2 * lanes;
    operations = macros * 5 * 256;
    mbist_mode = 1;
    progress_limit = 200000;
    set_memory(4, 20, 100);
    load_case("search");
    power_up();
    repeat (19)
      @(posedge clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done high before the start");

    // good macros; March C- writes every word five times and reads it five times
    macro_faults::reads = 0;
    macro_faults::writes = 0;
    run_bist(plain_cycles);
    $display("FIGURE mbist_cycles %0d", cycle);
    if (macro_faults::writes != operations || macro_faults::reads != operations)
      fail($sformatf("BIST made %0d writes and %0d reads, March C- makes %0d of each",
                     macro_faults::writes, macro_faults::reads, operations));
    check_bist_result(32'h0000_0001, 32'h0);
    end_bist();

    // Stuck cells in data bank 3 (macro 3) and in lane 1's read store (the
    // last macro). The odd index of the first failure shows its bit 0.
    macro_faults::stuck_names.push_back("g_bank[3].u_bank.u_data");
    macro_faults::stuck_names.push_back($sformatf("g_lane[%0d].u_lane.u_store", lanes - 1));
    macro_faults::stuck_word = 8'h5A;
    macro_faults::stuck_bit = 7;
    macro_faults::stuck_value = 1;
    macro_faults::stuck_on = 1;
    run_bist(cycles);
    macro_faults::stuck_on = 0;
    if (cycles != plain_cycles)
      fail($sformatf("BIST with stuck cells took %0d cycles, without %0d", cycles, plain_cycles));
    check_bist_result(32'h0000_0303, 32'h1 << 3 | 32'h1 << (macros - 1));
    end_bist();

    // A capture window in the middle of a run stops every clock but its
    // CONTROL[9:8] + 1 pulses, so the run ends later by the cycles held in
    // test mode less the pulses that group 2's controller got.
    pulses = 4;
    frozen = 30;
    reg_write(CONTROL, 32'(pulses - 1) << 8);
    fork
      run_bist(cycles);
      begin
        repeat (1000)
          @(posedge clk);
        @(negedge clk);
        test_mode = 1;
        repeat (frozen)
          @(posedge clk);
        @(negedge clk);
        test_mode = 0;
      end
    join
    if (cycles != plain_cycles + frozen - pulses)
      fail($sformatf("BIST with a capture of %0d pulses in %0d cycles took %0d cycles, expected %0d",
                     pulses, frozen, cycles, plain_cycles + frozen - pulses));
    check_bist_result(32'h0000_0001, 32'h0);
    end_bist();
  endtask

  // Idle cases of the shared clock gates. The engine sleeps 16 cycles after
  // its last activity, and s_axis_tready and m_axi_rready are low while it
  // sleeps, which is how the bench sees it.
  int sleep_reads [$];

  task automatic wait_asleep(input string where, output longint asleep_cycle);
    int low;
    longint start;
    start = cycle;
    low = 0;
    asleep_cycle = -1;
    while (low < 2 && cycle - start < 300) begin
      @(posedge clk);
      low = s_axis_tready === 1'b0 && m_axi_rready === 1'b0 ? low + 1 : 0;
    end
    if (low < 2)
      fail($sformatf("%s: the engine did not sleep within 300 cycles", where));
    else
      asleep_cycle = cycle - 1;
  endtask

  // A reset of either domain wakes the engine from the early copy of its
  // synchronizer, the second of three stages. With cfg_rst_n asserted in
  // cycle t, the wake term holds in t + 2, awake rises at its end, and the
  // miss unit computes m_axi_rready high at the end of t + 3.
  task automatic cfg_reset_from_sleep(input string where);
    int edges;
    @(negedge clk);
    cfg_rst_n = 0;
    edges = 0;
    while (m_axi_rready !== 1'b1 && edges < 8) begin
      @(negedge clk);
      edges++;
    end
    if (edges != 4)
      fail($sformatf("%s: m_axi_rready rose %0d clk edges after cfg_rst_n, expected 4", where, edges));
  endtask

  // the next long read of the pair batch, alone
  task automatic start_sleep_read(output int read);
    read = sleep_reads.pop_front();
    stream_index = header_beat(read);
    stream_limit = header_beat(read + 1);
  endtask

  task automatic run_sleep_read(input string where);
    int read;
    start_sleep_read(read);
    while (!ended[read] && !excused[read])
      @(posedge clk);
    if (!excused[read] && accept_cycle[read] - offer_cycle[read] > 3)
      fail($sformatf("%s: header offered at cycle %0d accepted at %0d", where, offer_cycle[read],
                     accept_cycle[read]));
    wait_results_drained();
  endtask

  task automatic test_sleep();
    int batch;
    int read;
    longint asleep_cycle;
    longint quiet;
    longint response_cycle;
    logic [31:0] data;

    set_memory(4, 20, 100);
    gap_percent = 0;
    sink_percent = 100;
    load_case("search");
    batch = batch_count - 1;
    for (int candidate = batch_first_read(batch);
         candidate < batch_first_read(batch) + batch_reads(batch); candidate++) begin
      if (read_length(candidate) > 4)
        sleep_reads.push_back(candidate);
    end
    power_up();
    program_batch(batch);
    enable_engine();
    wait_status(32'h3, 32'h1);
    run_sleep_read("warm-up");

    // A header offered around the moment the engine falls asleep, from the
    // 16th quiet cycle on, is accepted within four cycles counting the cycle
    // in which tvalid rises.
    read = sleep_reads[0];
    run_sleep_read("sleep time");
    wait_asleep("after a read", asleep_cycle);
    quiet = asleep_cycle >= 0 ? asleep_cycle - end_cycle[read] : 17;
    $display("FIGURE sleep_after_end_record %0d", quiet);
    for (int offset = -4; offset <= 3; offset++) begin
      read = sleep_reads[0];
      run_sleep_read("before an offer");
      while (cycle < end_cycle[read] + quiet + offset - 1)
        @(posedge clk);
      read = sleep_reads[0];
      run_sleep_read($sformatf("offer %0d cycles from sleep", offset));
      if (offset >= 1 && s_axis_tready !== 1'b0 && accept_cycle[read] == offer_cycle[read])
        fail($sformatf("header offered %0d cycles into sleep taken at once", offset));
    end

    // An index read response while the engine sleeps comes only without an
    // outstanding read. It wakes the engine and is taken and dropped.
    wait_asleep("before a response", asleep_cycle);
    memory.add_spurious(5);
    while (m_axi_rvalid !== 1'b1)
      @(posedge clk);
    response_cycle = cycle;
    if (m_axi_rready !== 1'b0)
      fail("m_axi_rready high for a response to a sleeping engine");
    while (memory.spurious_presented && cycle - response_cycle < 4)
      @(posedge clk);
    if (memory.spurious_presented)
      fail("response to a sleeping engine not taken within four cycles");
    run_sleep_read("after a dropped response");

    // An outstanding read keeps the engine awake for as long as it takes.
    disable_engine();
    wait_stopped();
    set_memory(200, 200, 100);
    enable_engine();
    wait_status(32'h3, 32'h1);
    start_sleep_read(read);
    while (m_axi_arvalid !== 1'b1 || !m_axi_arready)
      @(posedge clk);
    repeat (2)
      @(posedge clk);
    while (!ended[read]) begin
      @(posedge clk);
      if (memory.responses == 0 && m_axi_rready !== 1'b1)
        fail("m_axi_rready low while an index read is outstanding");
    end
    set_memory(4, 20, 100);
    wait_results_drained();

    // Register access while asleep. Reads and a write to SEARCH need no wake.
    wait_asleep("before register access", asleep_cycle);
    expect_register(IDENT, IDENT_VALUE);
    expect_register(STATUS, 32'h1);
    reg_read(READS_DONE, data);
    if (int'(data) != ends_received)
      fail($sformatf("READS_DONE %0d while asleep, %0d end records", data, ends_received));
    reg_write(SEARCH, 32'h0);
    expect_register(SEARCH, 32'h0);
    if (s_axis_tready !== 1'b0)
      fail("register access woke the engine");

    // A stopped engine sleeps too, and the tag sweep of a start while
    // asleep clears the cache.
    disable_engine();
    wait_stopped();
    wait_asleep("stopped", asleep_cycle);
    memory.clear_fetched();
    enable_engine();
    wait_status(32'h3, 32'h1);
    run_sleep_read("after a sweep");
    if (memory.fetched.size() == 0)
      fail("a read after the sweep fetched no block");

    // A core reset alone while asleep clears the counters, and the engine
    // starts again by itself and sleeps again.
    wait_asleep("before a core reset", asleep_cycle);
    @(negedge clk);
    rst_n = 0;
    repeat (30)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    expect_register(CONTROL, 32'h0000_0101);
    expect_register(READS_DONE, 32'h0);
    wait_status(32'h3, 32'h1);
    run_sleep_read("after a core reset");
    wait_asleep("after a core reset", asleep_cycle);

    // A configuration reset alone while asleep clears the enable, which the
    // core must see to stop.
    cfg_reset_from_sleep("configuration reset while running");
    repeat (30)
      @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1;
    expect_register(CONTROL, 32'h0000_0100);
    expect_register(SEARCH, 32'h0);
    wait_stopped();
    program_batch(batch);
    enable_engine();
    wait_status(32'h3, 32'h1);
    run_sleep_read("after a configuration reset");

    // Each reset alone in the first cycle after a wake. A header offered in
    // cycle t wakes the engine at the end of t + 1, and the shared registers
    // take their first edge at the end of t + 2.
    for (int domain = 0; domain < 2; domain++) begin
      wait_asleep("before a reset at the wake", asleep_cycle);
      start_sleep_read(read);
      while (offer_cycle[read] == 0)
        @(posedge clk);
      @(posedge clk);
      @(negedge clk);
      if (domain == 0)
        rst_n = 0;
      else
        cfg_rst_n = 0;
      repeat (30)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1;
      cfg_rst_n = 1;
      if (domain == 0) begin
        excuse_reads_in_flight();
      end else begin
        expect_register(CONTROL, 32'h0000_0100);
        while (header_accepted[read] && !ended[read])
          @(posedge clk);
        wait_stopped();
        program_batch(batch);
        enable_engine();
      end
      while (!ended[read] && !excused[read])
        @(posedge clk);
      wait_results_drained();
      wait_status(32'h3, 32'h1);
      run_sleep_read("after a reset at the wake");
    end

    // Shift and capture from a sleeping engine, checked on cfg_phase here
    // and on every gate by the group pulse checker
    wait_asleep("before test mode", asleep_cycle);
    checking = 0;

    // test mode at the cfg_clk phase of the idle run's entries, which the
    // capture count checker does not flag
    cfg_edge();
    @(negedge clk);
    capture_and_check(2, 1);
    shift_and_check(80);
    capture_and_check(2, 0);
    leave_test_mode(0);
    program_batch(batch);
    enable_engine();
    wait_status(32'h3, 32'h1);
    run_sleep_read("after test mode");

    // Self-test entered from a sleeping engine, with every access counted
    wait_asleep("before self-test", asleep_cycle);
    @(negedge clk);
    rst_n = 0;
    mbist_mode = 1;
    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (20)
      @(posedge clk);
    macro_faults::reads = 0;
    macro_faults::writes = 0;
    run_bist(quiet);
    if (macro_faults::writes != (16 + 2 * lanes) * 5 * 256
        || macro_faults::reads != (16 + 2 * lanes) * 5 * 256)
      fail($sformatf("self-test from sleep made %0d writes and %0d reads", macro_faults::writes,
                     macro_faults::reads));
    check_bist_result(32'h0000_0001, 32'h0);
    mbist_start = 0;
    @(negedge clk);
    rst_n = 0;
    repeat (20)
      @(posedge clk);
    mbist_mode = 0;
    repeat (10)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    wait_status(32'h3, 32'h1);
    run_sleep_read("after self-test");
    wait_asleep("after self-test", asleep_cycle);
  endtask

  initial begin
    for (int read = 0; read < MAX_READS; read++) begin
      header_accepted[read] = 0;
      packet_done[read] = 0;
      ended[read] = 0;
      excused[read] = 0;
      cut[read] = 0;
      skipped[read] = 0;
      hit_pointer[read] = 0;
      accept_cycle[read] = 0;
      offer_cycle[read] = 0;
      end_cycle[read] = 0;
    end
    for (int batch = 0; batch < MAX_BATCHES; batch++)
      open_reads[batch] = 0;
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      beat_read[beat] = 0;
      beat_first[beat] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    source_random = source_random ^ 64'(seed);
    sink_random = sink_random ^ (64'(seed) << 7);
    $readmemh("tests/cases/index/small_config.hex", small_config);
    $readmemh("tests/cases/index/large_config.hex", large_config);
    $readmemh("tests/cases/index/full_a_config.hex", full_a_config);
    $readmemh("tests/cases/index/full_b_config.hex", full_b_config);
    $display("run %s seed %0d", test_name, seed);

    case (test_name)
      "search": test_search();
      "misses": test_misses();
      "pool": test_pool();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "capacity": test_capacity();
      "workload": test_workload();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "enable": test_enable();
      "bist": test_bist();
      "sleep": test_sleep();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20)
      @(posedge clk);
    finish_run();
  end

endmodule
