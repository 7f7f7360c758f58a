// Aligner engine top level.
// Reads enter through the loader into the rank lanes, whose steps fetch
// checkpoint blocks through the crossbar from eight cache banks. Misses go
// to the miss unit and the index read master, and records leave through the
// result writer. The clocking unit supplies the gated lane and group clocks,
// the configuration clock and the synchronized resets, and stops the shared
// logic while no unit has anything to do.

module aln_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  // Read stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Result stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // Index read master
  output logic [39:0]  m_axi_araddr,
  output logic [2:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [2:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Configuration
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int BANKS = 8;
  localparam int MACROS = 2 * BANKS + 2 * LANES;

  // Shift groups of the common logic
  // Each group holds a lane gate and a shared gate. The common units are
  // spread so that the four groups carry about the same number of flops.
  // With two lanes the second halves of the lanes fill groups 2 and 3, and
  // the crossbar and most banks go there (flops from synthesis, per group
  // about 5,450 to 5,600).
  localparam int BANK_GROUP_TWO [BANKS] = '{0, 1, 1, 2, 3, 3, 3, 3};
  localparam int BANK_GROUP_MORE [BANKS] = '{0, 0, 0, 0, 2, 2, 3, 3};
  localparam int LOADER_GROUP = 0;
  localparam int WRITER_GROUP = (LANES == 2) ? 3 : 0;
  localparam int XBAR_GROUP = (LANES == 2) ? 2 : 1;
  localparam int MISS_GROUP = (LANES == 2) ? 3 : 2;
  localparam int MBIST_GROUP = (LANES == 2) ? 2 : 3;

  // Clocks and resets
  logic [3:0]            lane_clk;
  logic [3:0]            shared_clk;
  logic                  control_clk;
  logic                  cfg_clk;
  logic                  awake;
  logic                  sleep_pending;
  logic                  shared_wake;
  logic                  stream_valid_seen;
  logic                  response_valid_seen;
  logic                  miss_busy;
  logic                  writer_busy;
  logic                  config_wake;
  logic                  core_reset;
  logic                  core_reset_early;
  logic                  persist_reset;
  logic                  cfg_reset;
  logic                  cfg_reset_early;
  logic [1:0]            capture_pulses_minus_one;
  logic [LANES-1:0]      lane_activity;

  // Shadow configuration
  logic [1:0]            shadow_budget;
  logic [1:0]            shadow_quality;
  logic [31:0]           shadow_sentinel_row;
  logic [31:0]           shadow_last_row;
  logic [39:5]           shadow_index_base;
  logic [31:0]           shadow_count_a;
  logic [31:0]           shadow_count_c;
  logic [31:0]           shadow_count_g;
  logic [31:0]           shadow_count_t;
  logic                  run;
  logic                  accept_new;
  logic                  sweep_start;

  // Loader to lanes
  logic [LANES*16-1:0]   free_mask;
  logic [LANES-1:0]      claim_valid;
  logic [3:0]            claim_ctx;
  logic [31:0]           claim_id;
  logic [7:0]            claim_length;
  logic [LANES-1:0]      store_we;
  logic [3:0]            store_ctx;
  logic [3:0]            store_word;
  logic [63:0]           store_wdata;
  logic [LANES-1:0]      store_ready;
  logic [LANES-1:0]      start_valid;
  logic [3:0]            start_ctx;
  logic [LANES-1:0]      fmt_valid;
  logic [3:0]            fmt_ctx;
  logic                  loader_busy;
  logic [LANES-1:0]      lane_claim_pending;

  // Lanes to crossbar, four buffer slots a lane
  logic [LANES*4-1:0]    req_valid;
  logic [LANES*16-1:0]   req_ctx;
  logic [LANES*4-1:0]    req_need0;
  logic [LANES*104-1:0]  req_block0;
  logic [LANES*4-1:0]    req_need1;
  logic [LANES*104-1:0]  req_block1;
  logic [LANES*32-1:0]   req_banks;
  logic [LANES*4-1:0]    req_pair;
  logic [LANES*4-1:0]    req_grant;
  logic [LANES*2-1:0]    ret_valid;
  logic [LANES*4-1:0]    ret_ctx;
  logic [LANES*2-1:0]    ret_hit;
  logic [LANES*256-1:0]  ret_data0;
  logic [LANES*256-1:0]  ret_data1;
  logic [LANES-1:0]      ret_pair_first;

  // Crossbar to banks
  logic [BANKS-1:0]      lookup_valid;
  logic [BANKS*8-1:0]    lookup_set;
  logic [BANKS*15-1:0]   lookup_tag;
  logic [BANKS*9-1:0]    lookup_dest;
  logic [BANKS-1:0]      out_valid;
  logic [BANKS-1:0]      out_hit;
  logic [BANKS*9-1:0]    out_dest;
  logic [BANKS*256-1:0]  out_data;
  logic [BANKS-1:0]      sweep_busy;
  logic                  sweep_any;

  // Misses and fills
  logic [BANKS-1:0]      miss_valid;
  logic [BANKS*26-1:0]   miss_block;
  logic [BANKS*2-1:0]    miss_lane;
  logic [BANKS*4-1:0]    miss_ctx;
  logic [LANES*16-1:0]   miss_record;
  logic [LANES*16-1:0]   wake;
  logic [LANES*16-1:0]   wake_error;
  logic [LANES*16-1:0]   waiter_clear;
  logic [BANKS-1:0]      fill_request;
  logic [BANKS-1:0]      fill_valid;
  logic [7:0]            fill_set;
  logic [14:0]           fill_tag;
  logic [255:0]          fill_data;
  logic                  reads_outstanding;
  logic                  fill_issued;

  // Records
  logic [LANES-1:0]      rec_valid;
  logic [LANES*128-1:0]  rec_data;
  logic [LANES-1:0]      rec_ready;
  logic                  hit_sent;
  logic                  end_sent;

  // Activity
  logic [LANES-1:0]      lane_busy;
  logic [LANES-1:0]      step_issued;
  logic [LANES-1:0]      lane_hit_sent;
  logic [LANES-1:0]      lane_read_done;
  logic                  contexts_live;

  // Memory test
  logic                  mbist_start_synced;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic                  bist_clear;
  logic [MACROS-1:0]     bist_fail;
  logic                  mbist_done_internal;
  logic                  mbist_fail_internal;
  logic [4:0]            mbist_first_fail;
  logic [MACROS-1:0]     mbist_fail_map;
  logic [23:0]           mbist_fail_map_register;

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // Clocking and resets
  assign lane_activity = lane_busy | lane_claim_pending;

  // Wake terms
  // The stream valids pass a flop beside their pins like every other input.
  always_ff @(posedge control_clk) begin
    stream_valid_seen <= s_axis_tvalid;
    response_valid_seen <= m_axi_rvalid;
  end

  assign shared_wake = stream_valid_seen || loader_busy || response_valid_seen || miss_busy || writer_busy
                || config_wake;

  clock_control #(
    .LANES (LANES)
  ) u_clocks (
    .clk                      (clk),
    .test_clk                 (test_clk),
    .rst_n                    (rst_n),
    .cfg_rst_n                (cfg_rst_n),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .mbist_mode               (mbist_mode),
    .lane_activity            (lane_activity),
    .wake                     (shared_wake),
    .capture_pulses_minus_one (capture_pulses_minus_one),
    .lane_clk                 (lane_clk),
    .shared_clk               (shared_clk),
    .control_clk              (control_clk),
    .cfg_clk                  (cfg_clk),
    .awake                    (awake),
    .sleep_pending            (sleep_pending),
    .core_reset               (core_reset),
    .core_reset_early         (core_reset_early),
    .persist_reset            (persist_reset),
    .cfg_reset                (cfg_reset),
    .cfg_reset_early          (cfg_reset_early),
    .cfg_phase                (cfg_phase)
  );

  // Configuration
  assign contexts_live = !(&free_mask);

  config_regs #(
    .LANES (LANES)
  ) u_config (
    .cfg_clk                  (cfg_clk),
    .cfg_reset                (cfg_reset),
    .cfg_reset_early          (cfg_reset_early),
    .clk                      (shared_clk[3]),
    .core_reset               (core_reset),
    .s_axil_awaddr            (s_axil_awaddr),
    .s_axil_awvalid           (s_axil_awvalid),
    .s_axil_awready           (s_axil_awready),
    .s_axil_wdata             (s_axil_wdata),
    .s_axil_wstrb             (s_axil_wstrb),
    .s_axil_wvalid            (s_axil_wvalid),
    .s_axil_wready            (s_axil_wready),
    .s_axil_bresp             (s_axil_bresp),
    .s_axil_bvalid            (s_axil_bvalid),
    .s_axil_bready            (s_axil_bready),
    .s_axil_araddr            (s_axil_araddr),
    .s_axil_arvalid           (s_axil_arvalid),
    .s_axil_arready           (s_axil_arready),
    .s_axil_rdata             (s_axil_rdata),
    .s_axil_rresp             (s_axil_rresp),
    .s_axil_rvalid            (s_axil_rvalid),
    .s_axil_rready            (s_axil_rready),
    .contexts_live            (contexts_live),
    .reads_outstanding        (reads_outstanding),
    .loader_busy              (loader_busy),
    .sweep_busy               (sweep_any),
    .step_issued              (step_issued),
    .fill_issued              (fill_issued),
    .hit_sent                 (hit_sent),
    .end_sent                 (end_sent),
    .mbist_done               (mbist_done_internal),
    .mbist_fail               (mbist_fail_internal),
    .mbist_first_fail         (mbist_first_fail),
    .mbist_fail_map           (mbist_fail_map_register),
    .shadow_budget            (shadow_budget),
    .shadow_quality           (shadow_quality),
    .shadow_sentinel_row      (shadow_sentinel_row),
    .shadow_last_row          (shadow_last_row),
    .shadow_index_base        (shadow_index_base),
    .shadow_count_a           (shadow_count_a),
    .shadow_count_c           (shadow_count_c),
    .shadow_count_g           (shadow_count_g),
    .shadow_count_t           (shadow_count_t),
    .run                      (run),
    .accept_new               (accept_new),
    .sweep_start              (sweep_start),
    .core_wake                (config_wake),
    .capture_pulses_minus_one (capture_pulses_minus_one)
  );

  // Read stream
  read_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk                (shared_clk[LOADER_GROUP]),
    .reset              (core_reset),
    .reset_early        (core_reset_early),
    .persist_reset      (persist_reset),
    .sleep_pending      (sleep_pending),
    .accept_new         (accept_new),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .free_mask          (free_mask),
    .claim_valid        (claim_valid),
    .claim_ctx          (claim_ctx),
    .claim_id           (claim_id),
    .claim_length       (claim_length),
    .store_we           (store_we),
    .store_ctx          (store_ctx),
    .store_word         (store_word),
    .store_wdata        (store_wdata),
    .store_ready        (store_ready),
    .start_valid        (start_valid),
    .start_ctx          (start_ctx),
    .fmt_valid          (fmt_valid),
    .fmt_ctx            (fmt_ctx),
    .loader_busy        (loader_busy),
    .lane_claim_pending (lane_claim_pending)
  );

  // Rank lanes
  // Each lane has a second clock for half of its contexts, from the lane gate
  // of another group when there are fewer than four lanes.
  for (genvar g = 0; g < LANES; g++) begin : g_lane
    localparam int AUX_GROUP = (g + LANES < 4) ? g + LANES : g;

    rank_lane u_lane (
      .clk               (lane_clk[g]),
      .clk_aux           (lane_clk[AUX_GROUP]),
      .reset             (core_reset),
      .cfg_budget        (shadow_budget),
      .cfg_qual          (shadow_quality),
      .cfg_count_a       (shadow_count_a),
      .cfg_count_c       (shadow_count_c),
      .cfg_count_g       (shadow_count_g),
      .cfg_count_t       (shadow_count_t),
      .cfg_sentinel      (shadow_sentinel_row),
      .cfg_last_row      (shadow_last_row),
      .run               (run),
      .claim_valid       (claim_valid[g]),
      .claim_ctx         (claim_ctx),
      .claim_id          (claim_id),
      .claim_length      (claim_length),
      .free_mask         (free_mask[16*g +: 16]),
      .store_we          (store_we[g]),
      .store_ctx         (store_ctx),
      .store_word        (store_word),
      .store_wdata       (store_wdata),
      .store_ready       (store_ready[g]),
      .start_valid       (start_valid[g]),
      .start_ctx         (start_ctx),
      .fmt_valid         (fmt_valid[g]),
      .fmt_ctx           (fmt_ctx),
      .req_valid         (req_valid[4*g +: 4]),
      .req_ctx           (req_ctx[16*g +: 16]),
      .req_need0         (req_need0[4*g +: 4]),
      .req_block0        (req_block0[104*g +: 104]),
      .req_need1         (req_need1[4*g +: 4]),
      .req_block1        (req_block1[104*g +: 104]),
      .req_banks         (req_banks[32*g +: 32]),
      .req_pair          (req_pair[4*g +: 4]),
      .req_grant         (req_grant[4*g +: 4]),
      .ret_valid         (ret_valid[2*g +: 2]),
      .ret_ctx           (ret_ctx[4*g +: 4]),
      .ret_hit           (ret_hit[2*g +: 2]),
      .ret_data0         (ret_data0[256*g +: 256]),
      .ret_data1         (ret_data1[256*g +: 256]),
      .ret_pair_first    (ret_pair_first[g]),
      .miss_record       (miss_record[16*g +: 16]),
      .wake              (wake[16*g +: 16]),
      .wake_error        (wake_error[16*g +: 16]),
      .waiter_clear      (waiter_clear[16*g +: 16]),
      .rec_valid         (rec_valid[g]),
      .rec_data          (rec_data[128*g +: 128]),
      .rec_ready         (rec_ready[g]),
      .lane_busy         (lane_busy[g]),
      .step_issued       (step_issued[g]),
      .hit_sent          (lane_hit_sent[g]),
      .read_done         (lane_read_done[g]),
      .stack_bist_mode   (mbist_mode),
      .stack_bist_ce     (bist_ce),
      .stack_bist_we     (bist_we),
      .stack_bist_addr   (bist_addr),
      .stack_bist_data   (bist_data),
      .stack_bist_check  (bist_check),
      .stack_bist_expect (bist_expect),
      .stack_bist_clear  (bist_clear),
      .stack_bist_fail   (bist_fail[2*BANKS + g]),
      .store_bist_mode   (mbist_mode),
      .store_bist_ce     (bist_ce),
      .store_bist_we     (bist_we),
      .store_bist_addr   (bist_addr),
      .store_bist_data   (bist_data),
      .store_bist_check  (bist_check),
      .store_bist_expect (bist_expect),
      .store_bist_clear  (bist_clear),
      .store_bist_fail   (bist_fail[2*BANKS + LANES + g])
    );
  end

  // Crossbar
  cache_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (shared_clk[XBAR_GROUP]),
    .reset          (core_reset),
    .req_valid      (req_valid),
    .req_ctx        (req_ctx),
    .req_need0      (req_need0),
    .req_block0     (req_block0),
    .req_need1      (req_need1),
    .req_block1     (req_block1),
    .req_banks      (req_banks),
    .req_pair       (req_pair),
    .req_grant      (req_grant),
    .ret_valid      (ret_valid),
    .ret_ctx        (ret_ctx),
    .ret_hit        (ret_hit),
    .ret_data0      (ret_data0),
    .ret_data1      (ret_data1),
    .ret_pair_first (ret_pair_first),
    .lookup_valid   (lookup_valid),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .lookup_dest    (lookup_dest),
    .bank_fill_busy (fill_request),
    .bank_blocked   (sweep_any),
    .out_valid      (out_valid),
    .out_hit        (out_hit),
    .out_dest       (out_dest),
    .out_data       (out_data)
  );

  // Cache banks
  assign sweep_any = |sweep_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int GROUP = (LANES == 2) ? BANK_GROUP_TWO[b] : BANK_GROUP_MORE[b];

    cache_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (shared_clk[GROUP]),
      .reset          (core_reset),
      .lookup_valid   (lookup_valid[b]),
      .lookup_set     (lookup_set[8*b +: 8]),
      .lookup_tag     (lookup_tag[15*b +: 15]),
      .lookup_dest    (lookup_dest[9*b +: 9]),
      .fill_valid     (fill_valid[b]),
      .fill_set       (fill_set),
      .fill_tag       (fill_tag),
      .fill_data      (fill_data),
      .sweep_start    (sweep_start),
      .sweep_busy     (sweep_busy[b]),
      .out_valid      (out_valid[b]),
      .out_hit        (out_hit[b]),
      .out_dest       (out_dest[9*b +: 9]),
      .out_data       (out_data[256*b +: 256]),
      .miss_valid     (miss_valid[b]),
      .miss_block     (miss_block[26*b +: 26]),
      .miss_lane      (miss_lane[2*b +: 2]),
      .miss_ctx       (miss_ctx[4*b +: 4]),
      .bist_mode      (mbist_mode),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .data_bist_fail (bist_fail[b]),
      .tag_bist_fail  (bist_fail[BANKS + b])
    );
  end

  // Misses and index reads
  miss_unit #(
    .LANES (LANES)
  ) u_miss (
    .clk               (shared_clk[MISS_GROUP]),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .persist_reset     (persist_reset),
    .sleep_pending     (sleep_pending),
    .cfg_index_base    ({shadow_index_base, 5'd0}),
    .miss_valid        (miss_valid),
    .miss_block        (miss_block),
    .miss_lane         (miss_lane),
    .miss_ctx          (miss_ctx),
    .miss_record       (miss_record),
    .wake              (wake),
    .wake_error        (wake_error),
    .waiter_clear      (waiter_clear),
    .fill_request      (fill_request),
    .fill_valid        (fill_valid),
    .fill_set          (fill_set),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .reads_outstanding (reads_outstanding),
    .busy              (miss_busy),
    .fill_issued       (fill_issued)
  );

  // Result stream
  result_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk           (shared_clk[WRITER_GROUP]),
    .reset         (core_reset),
    .persist_reset (persist_reset),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .hit_sent      (hit_sent),
    .end_sent      (end_sent),
    .busy          (writer_busy)
  );

  // Memory test
  sync_2ff u_mbist_start_sync (
    .clk (shared_clk[3]),
    .d   (mbist_start),
    .q   (mbist_start_synced)
  );

  mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk         (shared_clk[MBIST_GROUP]),
    .reset       (core_reset),
    .mbist_mode  (mbist_mode),
    .start       (mbist_start_synced),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .done        (mbist_done_internal),
    .fail        (mbist_fail_internal),
    .first_fail  (mbist_first_fail),
    .fail_map    (mbist_fail_map)
  );

  assign mbist_fail_map_register = 24'(mbist_fail_map);

  always_ff @(posedge shared_clk[3]) begin
    mbist_done <= mbist_done_internal;
    mbist_fail <= mbist_fail_internal;
  end

  // No port transfer into a stopped register
  // AXI4 keeps the valids low during a reset, so the check needs no released
  // reset of its own.
  stopped_port_transfer: assert property (@(posedge control_clk) disable iff (test_mode !== 1'b0)
    (awake === 1'b0 && mbist_mode === 1'b0) |-> !(s_axis_tvalid && s_axis_tready)
      && !(m_axi_rvalid && m_axi_rready));

endmodule
