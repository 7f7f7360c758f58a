// The miss unit keeps up to eight index reads in flight, one per table entry, with
// the entry index as the AXI ID. It takes one bank miss per cycle, merges it with an
// entry of the same block or opens a new one, and tells the lane that the context
// waits. A good response fills its bank and then wakes the waiters, an error wakes
// them with the error flag. The ID scoreboard survives a core reset alone, so that
// responses to reads issued before it are taken and dropped.

module miss_unit #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  persist_reset,
  input  logic                  sleep_pending,

  input  logic [39:0]           cfg_index_base,

  input  logic [7:0]            miss_valid,
  input  logic [207:0]          miss_block,
  input  logic [15:0]           miss_lane,
  input  logic [31:0]           miss_ctx,

  output logic [LANES*16-1:0]   miss_record,
  output logic [LANES*16-1:0]   wake,
  output logic [LANES*16-1:0]   wake_error,
  input  logic [LANES*16-1:0]   waiter_clear,

  output logic [7:0]            fill_request,
  output logic [7:0]            fill_valid,
  output logic [7:0]            fill_set,
  output logic [14:0]           fill_tag,
  output logic [255:0]          fill_data,

  output logic [39:0]           m_axi_araddr,
  output logic [2:0]            m_axi_arid,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,

  input  logic [255:0]          m_axi_rdata,
  input  logic [2:0]            m_axi_rid,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,

  output logic                  reads_outstanding,
  output logic                  busy,
  output logic                  fill_issued
);

  localparam int ENTRIES = 8;
  localparam int WAITERS = LANES * 16;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_GAP,
    FILL_WRITE,
    FILL_WAKE
  } fill_state_t;

  // Miss table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_issued;
  logic [25:0]        entry_block [ENTRIES];
  logic [34:0]        entry_address [ENTRIES];
  logic [WAITERS-1:0] entry_waiters [ENTRIES];

  // Scoreboard, cleared only by both resets
  logic [ENTRIES-1:0] outstanding;
  logic [ENTRIES-1:0] stale;

  // Bank miss pick, round robin
  logic [2:0]  miss_pointer;
  logic        pick_valid;
  logic [2:0]  pick_bank;

  always_comb begin
    pick_valid = 1'b0;
    pick_bank = '0;
    for (int step = 0; step < 8; step++) begin
      logic [2:0] bank;
      bank = miss_pointer + 3'(step);
      if (!pick_valid && miss_valid[bank]) begin
        pick_valid = 1'b1;
        pick_bank = bank;
      end
    end
  end

  logic        taken_valid;
  logic [25:0] taken_block;
  logic [5:0]  taken_waiter;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
      miss_pointer <= '0;
    end else begin
      taken_valid <= pick_valid;
      if (pick_valid) begin
        miss_pointer <= pick_bank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      taken_block <= miss_block[pick_bank*26 +: 26];
      taken_waiter <= {miss_lane[pick_bank*2 +: 2], miss_ctx[pick_bank*4 +: 4]};
    end
  end

  // Merge or allocate
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic               merge;
  logic               allocate;
  logic [2:0]         merge_entry;
  logic [2:0]         allocate_entry;
  logic [WAITERS-1:0] waiter_bit;

  always_comb begin
    merge_entry = '0;
    allocate_entry = '0;
    allocate = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] && entry_block[entry] == taken_block;
      free[entry] = !entry_valid[entry] && !outstanding[entry] && !(ar_pending && ar_pending_id == 3'(entry));
      if (match[entry]) begin
        merge_entry = 3'(entry);
      end
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        allocate_entry = 3'(entry);
        allocate = 1'b1;
      end
    end
    merge = taken_valid && |match;
    allocate = taken_valid && !(|match) && allocate;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      waiter_bit[waiter] = taken_waiter == 6'(waiter);
    end
  end

  // AR issue
  // The port flops drive nothing else, and the logic inside reads copies.
  logic               ar_pending;
  logic [2:0]         ar_pending_id;
  logic [ENTRIES-1:0] candidate;
  logic               issue;
  logic [2:0]         issue_entry;

  always_comb begin
    candidate = entry_valid & ~entry_issued;
    issue_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        issue_entry = 3'(entry);
      end
    end
    issue = !reset && |candidate && (!ar_pending || m_axi_arready);
  end

  always_ff @(posedge clk) begin
    if (persist_reset) begin
      m_axi_arvalid <= 1'b0;
      ar_pending <= 1'b0;
    end else if (issue) begin
      m_axi_arvalid <= 1'b1;
      ar_pending <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (persist_reset) begin
      m_axi_arid <= '0;
      ar_pending_id <= '0;
      m_axi_araddr <= '0;
    end else if (issue) begin
      m_axi_arid <= issue_entry;
      ar_pending_id <= issue_entry;
      m_axi_araddr <= {entry_address[issue_entry], 5'd0};
    end
  end

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_issued <= 1'b0;
    end else begin
      fill_issued <= ar_pending && m_axi_arready;
    end
  end

  // R input register, kept across a core reset like the scoreboard
  logic         response_valid;
  logic [2:0]   response_id;
  logic         response_slave_error;
  logic         response_last;
  logic         response_release;
  logic         response_ready;

  always_ff @(posedge clk) begin
    if (persist_reset) begin
      response_valid <= 1'b0;
    end else if (m_axi_rvalid && response_ready) begin
      response_valid <= 1'b1;
    end else if (response_release) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid && response_ready) begin
      response_id <= m_axi_rid;
      response_slave_error <= m_axi_rresp[1];
      response_last <= m_axi_rlast;
      fill_data <= m_axi_rdata;
    end
  end

  // Ready is registered, so it rises only in a cycle after one without it, once
  // the input register is known to be free. The early reset leads the core
  // reset by one cycle, so ready is low in every cycle of the reset. Ready
  // also falls before the clock stops for sleep.
  always_ff @(posedge clk) begin
    if (reset_early || sleep_pending) begin
      m_axi_rready <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      m_axi_rready <= !response_ready && (!response_valid || response_release);
      response_ready <= !response_ready && (!response_valid || response_release);
    end
  end

  // Response decode
  fill_state_t fill_state;
  logic        response_new;
  logic        response_known;
  logic        response_stale;
  logic        response_bad;
  logic        response_error;
  logic        response_fill;
  logic        response_drop;
  logic [2:0]  fill_entry;
  logic [2:0]  fill_bank;
  logic        wake_now;

  always_comb begin
    response_new = response_valid && fill_state == FILL_IDLE;
    response_known = outstanding[response_id];
    response_stale = stale[response_id];
    response_bad = response_slave_error || !response_last;
    response_drop = response_new && (!response_known || response_stale || reset);
    response_error = response_new && response_known && !response_stale && !reset && response_bad;
    response_fill = response_new && response_known && !response_stale && !reset && !response_bad;
    wake_now = fill_state == FILL_WAKE && !reset;
    response_release = response_drop || response_error || (response_valid && reset) || fill_state == FILL_WRITE;
  end

  // Fill sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
      fill_request <= '0;
      fill_valid <= '0;
    end else begin
      fill_request <= '0;
      fill_valid <= '0;
      case (fill_state)
        FILL_IDLE: begin
          if (response_fill) begin
            fill_state <= FILL_REQUEST;
            fill_request[entry_block[response_id][2:0]] <= 1'b1;
          end
        end
        FILL_REQUEST: begin
          fill_state <= FILL_GAP;
        end
        FILL_GAP: begin
          fill_state <= FILL_WRITE;
          fill_valid[fill_bank] <= 1'b1;
        end
        FILL_WRITE: begin
          fill_state <= FILL_WAKE;
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (response_fill) begin
      fill_entry <= response_id;
      fill_bank <= entry_block[response_id][2:0];
      fill_set <= entry_block[response_id][10:3];
      fill_tag <= entry_block[response_id][25:11];
    end
  end

  // Table update
  logic [ENTRIES-1:0] release_entry;

  always_comb begin
    release_entry = '0;
    if (response_error) begin
      release_entry[response_id] = 1'b1;
    end
    if (wake_now) begin
      release_entry[fill_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_issued <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (release_entry[entry]) begin
          entry_valid[entry] <= 1'b0;
        end else if (allocate && allocate_entry == 3'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_issued[entry] <= 1'b0;
        end
        if (issue && issue_entry == 3'(entry)) begin
          entry_issued[entry] <= 1'b1;
        end
      end
    end
  end

  // A context that is freed or claimed leaves every entry, so that a fill of
  // its old read never wakes the next read in that context.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && allocate_entry == 3'(entry)) begin
        entry_block[entry] <= taken_block;
        entry_address[entry] <= cfg_index_base[39:5] + 35'(taken_block);
      end
      if (allocate && allocate_entry == 3'(entry)) begin
        entry_waiters[entry] <= waiter_bit & ~waiter_clear;
      end else if (merge && merge_entry == 3'(entry)) begin
        entry_waiters[entry] <= (entry_waiters[entry] | waiter_bit) & ~waiter_clear;
      end else begin
        entry_waiters[entry] <= entry_waiters[entry] & ~waiter_clear;
      end
    end
  end

  // Scoreboard
  // An ID is outstanding from its AR handshake until its response. A core reset
  // also marks the ID still waiting in the AR register as stale.
  logic [ENTRIES-1:0] request_bit;
  logic [ENTRIES-1:0] accept_bit;
  logic [ENTRIES-1:0] response_bit;

  always_comb begin
    request_bit = '0;
    if (ar_pending) begin
      request_bit[ar_pending_id] = 1'b1;
    end
    accept_bit = request_bit & {ENTRIES{m_axi_arready}};
    response_bit = '0;
    if (response_new && response_known) begin
      response_bit[response_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (persist_reset) begin
      outstanding <= '0;
      stale <= '0;
    end else if (reset) begin
      outstanding <= (outstanding | accept_bit) & ~response_bit;
      stale <= (stale | outstanding | request_bit) & ~response_bit;
    end else begin
      outstanding <= (outstanding | accept_bit) & ~response_bit;
      stale <= stale & ~response_bit;
    end
  end

  assign reads_outstanding = |outstanding || ar_pending;
  assign busy = reads_outstanding || |entry_valid || taken_valid || response_valid || fill_state != FILL_IDLE;

  // Lane pulses
  logic [WAITERS-1:0] merge_bits [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge_bits[entry] = entry_waiters[entry] | ({WAITERS{merge && merge_entry == 3'(entry)}} & waiter_bit);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_record <= '0;
      wake <= '0;
      wake_error <= '0;
    end else begin
      miss_record <= {WAITERS{merge || allocate}} & waiter_bit;
      wake <= {WAITERS{wake_now}} & merge_bits[fill_entry] & ~waiter_clear;
      wake_error <= {WAITERS{response_error}} & merge_bits[response_id] & ~waiter_clear;
    end
  end

endmodule
