// One rank lane: sixteen search contexts sharing a step pipeline
//
// A context is picked in cycle 1 and its fetch request is formed in cycle 2,
// while the read store is read if the context's current word is stale. The
// crossbar and the cache bank take cycles 3 to 7, the two rank units take
// cycles 8 and 9, and cycles 10 and 11 choose the child, push or pop the
// context's stack and write the context back. A step that misses the cache
// keeps the half it did get and is replayed when the miss unit wakes it.

module rank_lane #(
  parameter int RETURN_DELAY = 5
) (
  input  logic         clk,
  input  logic         clk_aux,
  input  logic         reset,

  // Shadow configuration
  input  logic [1:0]   cfg_budget,
  input  logic [1:0]   cfg_qual,
  input  logic [31:0]  cfg_count_a,
  input  logic [31:0]  cfg_count_c,
  input  logic [31:0]  cfg_count_g,
  input  logic [31:0]  cfg_count_t,
  input  logic [31:0]  cfg_sentinel,
  input  logic [31:0]  cfg_last_row,
  input  logic         run,

  // Loader
  input  logic         claim_valid,
  input  logic [3:0]   claim_ctx,
  input  logic [31:0]  claim_id,
  input  logic [7:0]   claim_length,
  output logic [15:0]  free_mask,
  input  logic         store_we,
  input  logic [3:0]   store_ctx,
  input  logic [3:0]   store_word,
  input  logic [63:0]  store_wdata,
  output logic         store_ready,
  input  logic         start_valid,
  input  logic [3:0]   start_ctx,
  input  logic         fmt_valid,
  input  logic [3:0]   fmt_ctx,

  // Requests to the crossbar, one per buffer slot
  output logic [3:0]   req_valid,
  output logic [15:0]  req_ctx,
  output logic [3:0]   req_need0,
  output logic [103:0] req_block0,
  output logic [3:0]   req_need1,
  output logic [103:0] req_block1,
  output logic [31:0]  req_banks,
  output logic [3:0]   req_pair,
  input  logic [3:0]   req_grant,

  // Returns from the crossbar
  input  logic [1:0]   ret_valid,
  input  logic [3:0]   ret_ctx,
  input  logic [1:0]   ret_hit,
  input  logic [255:0] ret_data0,
  input  logic [255:0] ret_data1,
  input  logic         ret_pair_first,

  // Miss unit
  input  logic [15:0]  miss_record,
  input  logic [15:0]  wake,
  input  logic [15:0]  wake_error,
  output logic [15:0]  waiter_clear,

  // Result records
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  // Activity
  output logic         lane_busy,
  output logic         step_issued,
  output logic         hit_sent,
  output logic         read_done,

  // Stack memory test
  input  logic         stack_bist_mode,
  input  logic         stack_bist_ce,
  input  logic         stack_bist_we,
  input  logic [7:0]   stack_bist_addr,
  input  logic         stack_bist_data,
  input  logic         stack_bist_check,
  input  logic         stack_bist_expect,
  input  logic         stack_bist_clear,
  output logic         stack_bist_fail,

  // Read store memory test
  input  logic         store_bist_mode,
  input  logic         store_bist_ce,
  input  logic         store_bist_we,
  input  logic [7:0]   store_bist_addr,
  input  logic         store_bist_data,
  input  logic         store_bist_check,
  input  logic         store_bist_expect,
  input  logic         store_bist_clear,
  output logic         store_bist_fail
);

  localparam int CONTEXTS = 16;
  localparam int HALF_SLOTS = 4;

  // Context states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] BUSY = 3'd3;
  localparam logic [2:0] SLEEP = 3'd4;
  localparam logic [2:0] EMIT_HIT = 3'd5;
  localparam logic [2:0] EMIT_END = 3'd6;
  localparam logic [2:0] RECLAIM = 3'd7;

  // Step modes
  localparam logic [1:0] FRESH = 2'd0;
  localparam logic [1:0] RERANK = 2'd1;
  localparam logic [1:0] START = 2'd2;

  // Context registers
  logic [2:0]  state [CONTEXTS];
  logic [1:0]  mode [CONTEXTS];
  logic [31:0] read_id [CONTEXTS];
  logic [31:0] lower_row [CONTEXTS];
  logic [31:0] upper_row [CONTEXTS];
  logic [3:0]  word [CONTEXTS];
  logic [3:0]  offset [CONTEXTS];
  logic [1:0]  mismatches [CONTEXTS];
  logic [63:0] current_data [CONTEXTS];
  logic [3:0]  current_index [CONTEXTS];
  logic        current_valid [CONTEXTS];
  logic [5:0]  position_fields [CONTEXTS];
  logic [31:0] top_lower [CONTEXTS];
  logic [31:0] top_upper [CONTEXTS];
  logic [3:0]  top_word [CONTEXTS];
  logic [3:0]  top_offset [CONTEXTS];
  logic [1:0]  top_mismatches [CONTEXTS];
  logic [3:0]  top_mask [CONTEXTS];
  logic [7:0]  top_link [CONTEXTS];
  logic        top_link_valid [CONTEXTS];
  logic        top_valid [CONTEXTS];
  logic        half_valid [CONTEXTS];
  logic        half_upper [CONTEXTS];
  logic [1:0]  half_slot [CONTEXTS];
  logic        truncated [CONTEXTS];
  logic        memory_error [CONTEXTS];
  logic        format_error [CONTEXTS];
  logic        wake_pending [CONTEXTS];
  logic        error_pending [CONTEXTS];
  logic        recorded [CONTEXTS];

  // Row flags of the context's interval and of its top entry, kept beside
  // the rows so that cycle 2 needs no wide compare:
  // {same block, l past sentinel, k-1 past sentinel, k = 0}
  logic [3:0]  row_flags [CONTEXTS];
  logic [3:0]  top_flags [CONTEXTS];

  // State flags, registered copies of the state decode for the pickers
  logic [15:0] ready_mask;
  logic [15:0] sleep_mask;
  logic [15:0] emit_request;
  logic [15:0] end_mask;

  // Cycle 1: pick
  logic [15:0] read_needed;
  logic [3:0]  request_valid;
  logic        request_room;
  logic        pick_valid;
  logic [15:0] pick;
  logic [3:0]  pick_index;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (mode[c] == RERANK) begin
        read_needed[c] = !(current_valid[c] && current_index[c] == top_word[c]);
      end else begin
        read_needed[c] = !(current_valid[c] && current_index[c] == word[c]);
      end
    end
  end

  // The step picked now enters the request buffer at the end of cycle 2
  logic s2_valid;
  assign request_room = !request_valid[3] && !(request_valid[2] && s2_valid);

  context_scheduler u_scheduler (
    .clk        (clk),
    .reset      (reset),
    .allow      (run && request_room),
    .ready      (ready_mask),
    .sleeping   (sleep_mask),
    .wake       (wake),
    .wake_error (wake_error),
    .pick_valid (pick_valid),
    .pick       (pick),
    .pick_index (pick_index)
  );

  logic [3:0] s2_ctx;
  logic       s2_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_read <= 1'b0;
    end else begin
      s2_valid <= pick_valid;
      s2_read <= |(pick & read_needed);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s2_ctx <= pick_index;
    end
  end

  // The loader may write the store whenever the lane does not read it
  assign store_ready = !s2_read;
  assign step_issued = s2_valid;

  // Cycle 2: step values and request
  logic [1:0]  s2_mode;
  logic [31:0] s2_lower;
  logic [31:0] s2_upper;
  logic [3:0]  s2_word;
  logic [3:0]  s2_offset;
  logic        s2_lower_zero;
  logic        s2_lower_past;
  logic        s2_upper_past;
  logic        s2_held_lower;
  logic        s2_held_upper;
  logic        s2_same_block;
  logic        s2_need0;
  logic        s2_need1;

  assign s2_mode = mode[s2_ctx];

  always_comb begin
    case (s2_mode)
      START: begin
        s2_lower = '1;
        s2_upper = cfg_last_row;
        s2_word = word[s2_ctx];
        s2_offset = offset[s2_ctx];
      end
      RERANK: begin
        s2_lower = top_lower[s2_ctx];
        s2_upper = top_upper[s2_ctx];
        s2_word = top_word[s2_ctx];
        s2_offset = top_offset[s2_ctx];
      end
      default: begin
        s2_lower = lower_row[s2_ctx];
        s2_upper = upper_row[s2_ctx];
        s2_word = word[s2_ctx];
        s2_offset = offset[s2_ctx];
      end
    endcase
  end

  // Flags of a read's first interval, from the stable shadow copy
  logic [3:0] start_flags;

  always_ff @(posedge clk) begin
    start_flags <= {&cfg_last_row[31:6], cfg_last_row >= cfg_sentinel, 2'b11};
  end

  logic [3:0] s2_flags;

  always_comb begin
    case (s2_mode)
      START: s2_flags = start_flags;
      RERANK: s2_flags = top_flags[s2_ctx];
      default: s2_flags = row_flags[s2_ctx];
    endcase
  end

  // Row k-1 is all ones when k is zero, which no real row reaches
  assign s2_lower_zero = s2_flags[0];
  assign s2_lower_past = s2_flags[1];
  assign s2_upper_past = s2_flags[2];
  assign s2_same_block = s2_flags[3];
  assign s2_held_lower = half_valid[s2_ctx] && !half_upper[s2_ctx];
  assign s2_held_upper = half_valid[s2_ctx] && half_upper[s2_ctx];
  assign s2_need0 = !s2_lower_zero && !s2_held_lower;
  assign s2_need1 = !s2_held_upper && !(s2_need0 && s2_same_block);

  // Banks of the step, one-hot, for the crossbar's arbitration
  logic [7:0] s2_banks;
  logic       s2_pair;

  always_comb begin
    s2_banks = '0;
    if (s2_need0) begin
      s2_banks[s2_lower[8:6]] = 1'b1;
    end
    if (s2_need1) begin
      s2_banks[s2_upper[8:6]] = 1'b1;
    end
  end

  assign s2_pair = s2_need0 && s2_need1 && s2_lower[8:6] == s2_upper[8:6];

  // Request buffer entry: request fields, then what the rank cycles need
  localparam int REQUEST_WIDTH = 77;

  logic [REQUEST_WIDTH-1:0] s2_request;

  assign s2_request = {
    half_slot[s2_ctx],
    s2_held_upper,
    s2_held_lower,
    s2_lower_zero,
    s2_upper_past,
    s2_lower_past,
    s2_upper[5:0],
    s2_lower[5:0],
    s2_upper[31:6],
    s2_need1,
    s2_lower[31:6],
    s2_need0,
    s2_ctx
  };

  // Checks run once a reset has acted
  // From a random start the reset can read as released before its
  // synchronizer has seen rst_n. A flag that starts clear and that only the
  // reset sets keeps the checks off until then. It drives nothing else.
  logic reset_seen = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen && reset === 1'b0;

  // Request buffer
  // Slot 0 holds the oldest request. Every valid slot is offered to the
  // crossbar, which grants at most one of them, and the younger slots move
  // down behind the granted one in the same edge.
  localparam int SLOTS = 4;

  logic [REQUEST_WIDTH-1:0] request [SLOTS];
  logic [7:0]               request_banks [SLOTS];
  logic                     request_pair [SLOTS];
  logic [SLOTS-1:0]         request_taken;
  logic [SLOTS-1:0]         request_shift;
  logic [SLOTS-1:0]         shifted_valid;
  logic [SLOTS-1:0]         push_slot;

  assign request_taken = req_grant & request_valid;

  always_comb begin
    logic taken_below;
    taken_below = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      taken_below = taken_below | request_taken[slot];
      request_shift[slot] = taken_below;
    end
    shifted_valid = (request_shift & (request_valid >> 1)) | (~request_shift & request_valid);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot == 0) begin
        push_slot[slot] = s2_valid && !shifted_valid[slot];
      end else begin
        push_slot[slot] = s2_valid && !shifted_valid[slot] && shifted_valid[slot-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= shifted_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push_slot[slot]) begin
        request[slot] <= s2_request;
        request_banks[slot] <= s2_banks;
        request_pair[slot] <= s2_pair;
      end else if (request_shift[slot] && slot < SLOTS - 1) begin
        request[slot] <= request[(slot < SLOTS - 1) ? slot + 1 : slot];
        request_banks[slot] <= request_banks[(slot < SLOTS - 1) ? slot + 1 : slot];
        request_pair[slot] <= request_pair[(slot < SLOTS - 1) ? slot + 1 : slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      req_ctx[4*slot +: 4] = request[slot][3:0];
      req_need0[slot] = request[slot][4];
      req_block0[26*slot +: 26] = request[slot][30:5];
      req_need1[slot] = request[slot][31];
      req_block1[26*slot +: 26] = request[slot][57:32];
      req_banks[8*slot +: 8] = request_banks[slot];
      req_pair[slot] = request_pair[slot];
    end
  end

  assign req_valid = request_valid;

  // Read store
  logic        store_ce;
  logic        store_write;
  logic [7:0]  store_addr;
  logic [63:0] store_rdata;

  assign store_write = store_we && !s2_read;
  assign store_ce = s2_read || store_write;
  assign store_addr = s2_read ? {s2_ctx, s2_word} : {store_ctx, store_word};

  sram_256x64 u_store (
    .clk         (clk),
    .ce          (store_ce),
    .we          (store_write),
    .addr        (store_addr),
    .wdata       (store_wdata),
    .rdata       (store_rdata),
    .bist_mode   (store_bist_mode),
    .bist_ce     (store_bist_ce),
    .bist_we     (store_bist_we),
    .bist_addr   (store_bist_addr),
    .bist_data   (store_bist_data),
    .bist_check  (store_bist_check),
    .bist_expect (store_bist_expect),
    .bist_clear  (store_bist_clear),
    .bist_fail   (store_bist_fail)
  );

  logic       s3_valid;
  logic       s3_read;
  logic [3:0] s3_ctx;
  logic [3:0] s3_word;
  logic [3:0] s3_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_read <= s2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_ctx <= s2_ctx;
      s3_word <= s2_word;
      s3_offset <= s2_offset;
    end
  end

  // Cycle 3: base, quality and the bound of the next position
  logic [63:0] s3_data;
  logic [3:0]  s3_fields;
  logic [1:0]  s3_bound;

  assign s3_data = s3_read ? store_rdata : current_data[s3_ctx];

  always_comb begin
    s3_fields = s3_data[3:0];
    s3_bound = s3_data[61:60];
    for (int p = 1; p < 10; p++) begin
      if (s3_offset == 4'(p)) begin
        s3_fields = s3_data[6*p +: 4];
        s3_bound = s3_data[6*p-2 +: 2];
      end
    end
  end

  // The granted slot moves into a delay line that meets the returns
  localparam int INFO_WIDTH = 25;
  localparam int LAST = RETURN_DELAY - 1;

  logic [INFO_WIDTH-1:0]   granted_info;
  logic [INFO_WIDTH-1:0]   delay_info [RETURN_DELAY];
  logic [RETURN_DELAY-1:0] delay_valid;
  logic                    granted;

  always_comb begin
    granted_info = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      granted_info = granted_info | ({INFO_WIDTH{request_taken[slot]}} & {request[slot][76:58], request[slot][31], request[slot][4], request[slot][3:0]});
    end
  end

  assign granted = |request_taken;

  // A same-bank pair returns its second block a cycle after the first, and
  // the crossbar grants this lane nothing in the cycle after the pair, so
  // the last stage holds through the bubble behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= granted;
      for (int stage = 1; stage < LAST; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
      if (!ret_pair_first) begin
        delay_valid[LAST] <= delay_valid[LAST-1];
      end
    end
  end

  // The upper rank unit takes channel 1 exactly when the step needs the block
  // of l on its own, so we keep copies of that bit beside the last stage and
  // the wide select starts from local flops instead of the return valid.
  localparam int SELECT_COPIES = 8;

  logic [SELECT_COPIES-1:0] upper_select;

  // Row masks of both rank units, decoded from the offsets a cycle early
  logic [63:0] lower_mask;
  logic [63:0] upper_mask;

  always_ff @(posedge clk) begin
    if (delay_valid[LAST-1] && !ret_pair_first) begin
      upper_select <= {SELECT_COPIES{delay_info[LAST-1][5]}};
      for (int j = 0; j < 64; j++) begin
        lower_mask[j] <= j <= int'(delay_info[LAST-1][11:6]);
        upper_mask[j] <= j <= int'(delay_info[LAST-1][17:12]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      delay_info[0] <= granted_info;
    end
    for (int stage = 1; stage < LAST; stage++) begin
      if (delay_valid[stage-1]) begin
        delay_info[stage] <= delay_info[stage-1];
      end
    end
    if (delay_valid[LAST-1] && !ret_pair_first) begin
      delay_info[LAST] <= delay_info[LAST-1];
    end
  end

  logic [3:0] d8_ctx;
  logic       d8_need0;
  logic       d8_need1;
  logic       d8_lower_past;
  logic       d8_upper_past;
  logic       d8_lower_zero;
  logic       d8_held_lower;
  logic       d8_held_upper;
  logic [1:0] d8_half_slot;

  // The offsets at bits 17:6 went into the row masks a cycle earlier
  assign d8_ctx = delay_info[LAST][3:0];
  assign d8_need0 = delay_info[LAST][4];
  assign d8_need1 = delay_info[LAST][5];
  assign d8_lower_past = delay_info[LAST][18];
  assign d8_upper_past = delay_info[LAST][19];
  assign d8_lower_zero = delay_info[LAST][20];
  assign d8_held_lower = delay_info[LAST][21];
  assign d8_held_upper = delay_info[LAST][22];
  assign d8_half_slot = delay_info[LAST][24:23];

  // Cycle 8: symbol counts
  logic         ret_any;
  logic         ret_last;
  logic         upper_load;
  logic [255:0] upper_block;
  logic         saved_hit0;
  logic         step_hit0;
  logic [127:0] lower_rank;
  logic [127:0] upper_rank;

  assign ret_any = |ret_valid;
  assign ret_last = ret_any && !ret_pair_first;
  assign upper_load = ret_last;
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      upper_block[bit_index] = upper_select[bit_index / (256 / SELECT_COPIES)] ? ret_data1[bit_index] : ret_data0[bit_index];
    end
  end
  assign step_hit0 = ret_valid[0] ? ret_hit[0] : saved_hit0;

  rank_unit u_rank_lower (
    .clk           (clk),
    .load          (ret_valid[0]),
    .block         (ret_data0),
    .row_mask      (lower_mask),
    .past_sentinel (d8_lower_past),
    .count_a       (cfg_count_a),
    .count_c       (cfg_count_c),
    .count_g       (cfg_count_g),
    .count_t       (cfg_count_t),
    .rank          (lower_rank)
  );

  rank_unit u_rank_upper (
    .clk           (clk),
    .load          (upper_load),
    .block         (upper_block),
    .row_mask      (upper_mask),
    .past_sentinel (d8_upper_past),
    .count_a       (cfg_count_a),
    .count_c       (cfg_count_c),
    .count_g       (cfg_count_g),
    .count_t       (cfg_count_t),
    .rank          (upper_rank)
  );

  always_ff @(posedge clk) begin
    if (ret_valid[0]) begin
      saved_hit0 <= ret_hit[0];
    end
  end

  logic       s8_valid;
  logic [3:0] s8_ctx;
  logic       s8_need0;
  logic       s8_need1;
  logic       s8_lower_zero;
  logic       s8_held_lower;
  logic       s8_held_upper;
  logic [1:0] s8_half_slot;
  logic       s8_hit0;
  logic       s8_hit1;

  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= ret_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_last) begin
      s8_ctx <= d8_ctx;
      s8_need0 <= d8_need0;
      s8_need1 <= d8_need1;
      s8_lower_zero <= d8_lower_zero;
      s8_held_lower <= d8_held_lower;
      s8_held_upper <= d8_held_upper;
      s8_half_slot <= d8_half_slot;
      s8_hit0 <= step_hit0;
      s8_hit1 <= ret_hit[1];
    end
  end

  // Held halves live in a few shared slots, since only steps that lose one
  // block of two to a miss need one and 128 bits in every context cost more
  // than the rest of its registers. A step that finds no free slot simply
  // fetches both blocks again on its replay.
  logic [127:0] half_table [HALF_SLOTS];
  logic [HALF_SLOTS-1:0] slot_used;
  logic         slot_free;
  logic [1:0]   free_slot;

  always_comb begin
    slot_used = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (half_valid[c]) begin
        slot_used[half_slot[c]] = 1'b1;
      end
    end
    slot_free = !(&slot_used);
    free_slot = '0;
    for (int slot = HALF_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_used[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  // Cycle 9: ranks, with C(a) alone for k = 0 and the held half from a replay
  logic [127:0] first_counts;
  logic [127:0] held_rank;
  logic [127:0] s8_lower_value;
  logic [127:0] s8_upper_value;
  logic         s8_miss;
  logic         s8_keep_half;

  assign first_counts = {cfg_count_t, cfg_count_g, cfg_count_c, cfg_count_a};
  assign held_rank = half_table[s8_half_slot];

  always_comb begin
    if (s8_lower_zero) begin
      s8_lower_value = first_counts;
    end else if (s8_held_lower) begin
      s8_lower_value = held_rank;
    end else begin
      s8_lower_value = lower_rank;
    end
    if (s8_held_upper) begin
      s8_upper_value = held_rank;
    end else begin
      s8_upper_value = upper_rank;
    end
  end

  assign s8_miss = (s8_need0 && !s8_hit0) || (s8_need1 && !s8_hit1);
  assign s8_keep_half = s8_need0 && s8_need1 && (s8_hit0 != s8_hit1);

  logic         s9_valid;
  logic [3:0]   s9_ctx;
  logic         s9_miss;
  logic         s9_keep_half;
  logic         s9_keep_upper;
  logic [127:0] s9_lower_value;
  logic [127:0] s9_upper_value;
  logic         s9_fresh;
  logic [3:0]   s9_word;
  logic [3:0]   s9_offset;
  logic [1:0]   s9_mismatches;
  logic [3:0]   s9_allowed;
  logic         s9_last_position;
  logic [5:0]   s9_fields;
  logic         s9_top_valid;
  logic         s9_link_valid;
  logic [7:0]   s9_link;

  // Context fields for cycle 10, read a cycle early to keep the context
  // multiplexers off the extend path
  logic [1:0]  s8_mode;
  logic [3:0]  s8_word;
  logic [3:0]  s8_offset;
  logic [1:0]  s8_mismatches;
  logic [3:0]  s8_allowed;

  assign s8_mode = mode[s8_ctx];

  always_comb begin
    case (s8_mode)
      START: begin
        s8_word = word[s8_ctx];
        s8_offset = offset[s8_ctx];
        s8_mismatches = 2'd0;
        s8_allowed = 4'b1111;
      end
      RERANK: begin
        s8_word = top_word[s8_ctx];
        s8_offset = top_offset[s8_ctx];
        s8_mismatches = top_mismatches[s8_ctx];
        s8_allowed = top_mask[s8_ctx];
      end
      default: begin
        s8_word = word[s8_ctx];
        s8_offset = offset[s8_ctx];
        s8_mismatches = mismatches[s8_ctx];
        s8_allowed = 4'b1111;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_ctx <= s8_ctx;
      s9_miss <= s8_miss;
      s9_keep_half <= s8_keep_half;
      s9_keep_upper <= s8_hit1;
      s9_lower_value <= s8_lower_value;
      s9_upper_value <= s8_upper_value;
      s9_fresh <= s8_mode != RERANK;
      s9_word <= s8_word;
      s9_offset <= s8_offset;
      s9_mismatches <= s8_mismatches;
      s9_allowed <= s8_allowed;
      s9_last_position <= s8_word == 4'd0 && s8_offset == 4'd0;
      s9_fields <= position_fields[s8_ctx];
      s9_top_valid <= top_valid[s8_ctx];
      s9_link_valid <= top_link_valid[s8_ctx];
      s9_link <= top_link[s8_ctx];
    end
  end

  // Cycle 10: extend and stack decisions
  logic [31:0] s9_push_lower;
  logic [31:0] s9_push_upper;
  logic [1:0]  s9_read_base;
  logic [1:0]  s9_quality;
  logic [1:0]  s9_next_bound;

  logic [3:0]  s9_push_flags;

  // A push only happens on a fresh step, whose interval is the context's own
  always_comb begin
    if (mode[s9_ctx] == START) begin
      s9_push_lower = '1;
      s9_push_upper = cfg_last_row;
      s9_push_flags = start_flags;
    end else begin
      s9_push_lower = lower_row[s9_ctx];
      s9_push_upper = upper_row[s9_ctx];
      s9_push_flags = row_flags[s9_ctx];
    end
  end

  // Position 0 has no next position, so its bound is zero
  assign s9_read_base = s9_fields[1:0];
  assign s9_quality = s9_fields[3:2];
  assign s9_next_bound = s9_last_position ? 2'd0 : s9_fields[5:4];

  logic        any_candidate;
  logic        more_candidates;
  logic [3:0]  remaining;
  logic [31:0] child_lower;
  logic [31:0] child_upper;
  logic [1:0]  child_mismatches;

  extend_unit u_extend (
    .lower_rank       (s9_lower_value),
    .upper_rank       (s9_upper_value),
    .read_base        (s9_read_base),
    .quality          (s9_quality),
    .next_bound       (s9_next_bound),
    .mismatches       (s9_mismatches),
    .allowed          (s9_allowed),
    .cfg_budget       (cfg_budget),
    .cfg_qual         (cfg_qual),
    .any_candidate    (any_candidate),
    .more_candidates  (more_candidates),
    .remaining        (remaining),
    .child_lower      (child_lower),
    .child_upper      (child_upper),
    .child_mismatches (child_mismatches)
  );

  logic        step_done;
  logic        push_wanted;
  logic        spill;
  logic        truncate;
  logic        push;
  logic        remove;
  logic        refill;
  logic        mask_update;
  logic        pool_valid;
  logic [7:0]  pool_entry;
  logic [3:0]  child_word;
  logic [3:0]  child_offset;

  assign step_done = s9_valid && !s9_miss;
  assign push_wanted = step_done && s9_fresh && more_candidates;
  assign spill = push_wanted && s9_top_valid && pool_valid;
  assign truncate = push_wanted && s9_top_valid && !pool_valid;
  assign push = push_wanted && !truncate;
  assign remove = step_done && !s9_fresh && !more_candidates;
  assign refill = remove && s9_link_valid;
  assign mask_update = step_done && !s9_fresh && more_candidates;

  assign child_word = (s9_offset == 4'd0) ? s9_word - 4'd1 : s9_word;
  assign child_offset = (s9_offset == 4'd0) ? 4'd9 : s9_offset - 4'd1;

  // Stack pool and its memory
  logic         reclaim_active;
  logic         reclaim_wait;
  logic [3:0]   reclaim_ctx;
  logic [7:0]   reclaim_entry;
  logic         reclaim_read;
  logic         stack_ce;
  logic [7:0]   stack_addr;
  logic [127:0] stack_wdata;
  logic [127:0] stack_rdata;
  logic         release_valid;
  logic [7:0]   release_entry;

  // Pool entry layout
  assign stack_wdata = {
    37'd0,
    top_flags[s9_ctx],
    top_link_valid[s9_ctx],
    top_link[s9_ctx],
    top_mask[s9_ctx],
    top_mismatches[s9_ctx],
    top_offset[s9_ctx],
    top_word[s9_ctx],
    top_upper[s9_ctx],
    top_lower[s9_ctx]
  };

  // The memory is accessed before the step's outcome is known, so its pins
  // see registers only. A fresh step that may spill writes the top to the
  // head entry of the pool, which stays free unless the spill happens, and
  // a re-rank step that may empty its top reads the next entry.
  logic stack_write;
  logic stack_read;

  assign stack_write = s9_valid && !s9_miss && s9_fresh && s9_top_valid && pool_valid;
  assign stack_read = s9_valid && !s9_miss && !s9_fresh && s9_link_valid;

  // Chains of ended reads are walked back only in cycles without a step
  assign reclaim_read = reclaim_active && !reclaim_wait && !s9_valid;
  assign stack_ce = stack_write || stack_read || reclaim_read;

  always_comb begin
    if (s9_valid && s9_fresh) begin
      stack_addr = pool_entry;
    end else if (s9_valid) begin
      stack_addr = s9_link;
    end else begin
      stack_addr = reclaim_entry;
    end
  end

  assign release_valid = refill || reclaim_read;
  assign release_entry = s9_valid ? s9_link : reclaim_entry;

  stack_pool u_pool (
    .clk           (clk),
    .reset         (reset),
    .take          (spill),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .entry_valid   (pool_valid),
    .entry         (pool_entry)
  );

  sram_256x128 u_stack (
    .clk         (clk),
    .ce          (stack_ce),
    .we          (stack_write),
    .addr        (stack_addr),
    .wdata       (stack_wdata),
    .rdata       (stack_rdata),
    .bist_mode   (stack_bist_mode),
    .bist_ce     (stack_bist_ce),
    .bist_we     (stack_bist_we),
    .bist_addr   (stack_bist_addr),
    .bist_data   (stack_bist_data),
    .bist_check  (stack_bist_check),
    .bist_expect (stack_bist_expect),
    .bist_clear  (stack_bist_clear),
    .bist_fail   (stack_bist_fail)
  );

  // Cycle 10 registers
  logic        s10_miss;
  logic        s10_any;
  logic        s10_last_position;
  logic        s10_push;
  logic        s10_spill;
  logic        s10_truncate;
  logic        s10_remove;
  logic        s10_refill;
  logic        s10_mask_update;
  logic [3:0]  s10_remaining;
  logic [31:0] s10_child_lower;
  logic [31:0] s10_child_upper;
  logic [1:0]  s10_child_mismatches;
  logic [3:0]  s10_child_word;
  logic [3:0]  s10_child_offset;
  logic [7:0]  s10_pool_entry;
  logic [31:0] s10_push_lower;
  logic [31:0] s10_push_upper;
  logic [3:0]  s10_push_word;
  logic [3:0]  s10_push_offset;
  logic [1:0]  s10_push_mismatches;
  logic [3:0]  s10_push_flags;
  logic [15:0] s10_written;
  logic        s10_to_hit;
  logic        s10_to_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      s10_written <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        s10_written[c] <= s9_valid && s9_ctx == 4'(c);
      end
    end
  end

  // Next state of a step without a miss, decided a cycle ahead. The top
  // flags of a busy context cannot change before its own writeback.
  always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_to_hit <= any_candidate && s9_last_position;
      s10_to_end <= !any_candidate && !(s9_fresh ? s9_top_valid : s9_link_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_miss <= s9_miss;
      s10_any <= any_candidate;
      s10_last_position <= s9_last_position;
      s10_push <= push;
      s10_spill <= spill;
      s10_truncate <= truncate;
      s10_remove <= remove;
      s10_refill <= refill;
      s10_mask_update <= mask_update;
      s10_remaining <= remaining;
      s10_child_lower <= child_lower;
      s10_child_upper <= child_upper;
      s10_child_mismatches <= child_mismatches;
      s10_child_word <= child_word;
      s10_child_offset <= child_offset;
      s10_pool_entry <= pool_entry;
      s10_push_lower <= s9_push_lower;
      s10_push_upper <= s9_push_upper;
      s10_push_word <= s9_word;
      s10_push_offset <= s9_offset;
      s10_push_mismatches <= s9_mismatches;
      s10_push_flags <= s9_push_flags;
    end
  end

  // Cycle 11: new top entry, from the step itself or refilled from the pool
  logic [31:0] new_top_lower;
  logic [31:0] new_top_upper;
  logic [3:0]  new_top_word;
  logic [3:0]  new_top_offset;
  logic [1:0]  new_top_mismatches;
  logic [3:0]  new_top_mask;
  logic [7:0]  new_top_link;
  logic        new_top_link_valid;
  logic [3:0]  new_top_flags;

  always_comb begin
    if (s10_refill) begin
      new_top_flags = stack_rdata[90:87];
      new_top_lower = stack_rdata[31:0];
      new_top_upper = stack_rdata[63:32];
      new_top_word = stack_rdata[67:64];
      new_top_offset = stack_rdata[71:68];
      new_top_mismatches = stack_rdata[73:72];
      new_top_mask = stack_rdata[77:74];
      new_top_link = stack_rdata[85:78];
      new_top_link_valid = stack_rdata[86];
    end else begin
      new_top_lower = s10_push_lower;
      new_top_upper = s10_push_upper;
      new_top_word = s10_push_word;
      new_top_offset = s10_push_offset;
      new_top_mismatches = s10_push_mismatches;
      new_top_mask = s10_remaining;
      new_top_link = s10_pool_entry;
      new_top_link_valid = s10_spill;
      new_top_flags = s10_push_flags;
    end
  end

  // Flags of the child interval
  // They reach the context a cycle after its writeback, which is still
  // before its next cycle 2 even when it is picked at once.
  logic [3:0]  child_flags;
  logic [15:0] child_flags_write;

  always_ff @(posedge clk) begin
    child_flags <= {
      s10_child_lower[31:6] == s10_child_upper[31:6],
      s10_child_upper >= cfg_sentinel,
      s10_child_lower >= cfg_sentinel,
      &s10_child_lower
    };
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      child_flags_write <= '0;
    end else begin
      child_flags_write <= s10_written & {16{!s10_miss && s10_any}};
    end
  end

  // Emit picker and result queue
  logic         emit_grant_valid;
  logic [15:0]  emit_grant;
  logic [3:0]   record_context;
  logic         record_end;
  logic [127:0] record_data;
  logic         queue_busy;

  result_queue u_results (
    .clk              (clk),
    .reset            (reset),
    .emit_request     (emit_request),
    .emit_grant_valid (emit_grant_valid),
    .emit_grant       (emit_grant),
    .emit_grant_index (),
    .record_valid     (),
    .record_context   (record_context),
    .record_data      (record_data),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .busy             (queue_busy)
  );

  always_ff @(posedge clk) begin
    if (emit_grant_valid) begin
      record_end <= |(emit_grant & end_mask);
    end
  end

  always_comb begin
    if (record_end) begin
      record_data = {
        1'b1,
        truncated[record_context],
        memory_error[record_context],
        format_error[record_context],
        92'd0,
        read_id[record_context]
      };
    end else begin
      record_data = {
        30'd0,
        mismatches[record_context],
        upper_row[record_context],
        lower_row[record_context] + 32'd1,
        read_id[record_context]
      };
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_sent <= 1'b0;
      read_done <= 1'b0;
    end else begin
      hit_sent <= rec_valid && rec_ready && !rec_data[127];
      read_done <= rec_valid && rec_ready && rec_data[127];
    end
  end

  // Reclaim of the pool chain left by a read that ended on an error
  logic [15:0] reclaim_mask;
  logic [15:0] reclaim_seen;
  logic [3:0]  reclaim_first;
  logic        reclaim_done;

  always_comb begin
    logic reclaim_any;
    for (int c = 0; c < CONTEXTS; c++) begin
      reclaim_mask[c] = state[c] == RECLAIM;
    end
    reclaim_any = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      reclaim_seen[c] = reclaim_any;
      reclaim_any = reclaim_any | reclaim_mask[c];
    end
    reclaim_first = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reclaim_mask[c] && !reclaim_seen[c]) begin
        reclaim_first = reclaim_first | 4'(c);
      end
    end
  end

  assign reclaim_done = reclaim_active && reclaim_wait && !stack_rdata[86];

  always_ff @(posedge clk) begin
    if (reset) begin
      reclaim_active <= 1'b0;
      reclaim_wait <= 1'b0;
    end else if (!reclaim_active) begin
      reclaim_active <= |reclaim_mask;
    end else if (reclaim_wait) begin
      reclaim_active <= stack_rdata[86];
      reclaim_wait <= 1'b0;
    end else if (reclaim_read) begin
      reclaim_wait <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reclaim_active && |reclaim_mask) begin
      reclaim_ctx <= reclaim_first;
      reclaim_entry <= top_link[reclaim_first];
    end else if (reclaim_wait) begin
      reclaim_entry <= stack_rdata[85:78];
    end
  end

  // Start position of a read of length L: word and offset of L-1
  // The length is registered at the claim and the position a cycle later, and
  // the context takes it in the cycle after that. A start must come at least
  // two cycles after its claim, which the loader's store writes ensure.
  logic [7:0] claim_held_length;
  logic [3:0] start_word;
  logic [3:0] start_offset;
  logic [3:0] claim_word;
  logic [3:0] claim_offset;

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      claim_held_length <= claim_length;
    end
  end

  // Word w holds the position when L > 10w and L <= 10w + 10. The offset
  // L - 1 - 10w needs only the low four bits of L.
  always_comb begin
    start_word = '0;
    start_offset = '0;
    for (int w = 0; w < 15; w++) begin
      logic in_word;
      in_word = claim_held_length > 8'(10 * w) && claim_held_length <= 8'(10 * w + 10);
      start_word = start_word | ({4{in_word}} & 4'(w));
      start_offset = start_offset | ({4{in_word}} & (claim_held_length[3:0] - 4'(10 * w + 1)));
    end
  end

  always_ff @(posedge clk) begin
    claim_word <= start_word;
    claim_offset <= start_offset;
  end

  // Half table write
  logic keep_half;

  assign keep_half = s9_valid && s9_miss && s9_keep_half && slot_free;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HALF_SLOTS; slot++) begin
      if (keep_half && free_slot == 2'(slot)) begin
        half_table[slot] <= s9_keep_upper ? s9_upper_value : s9_lower_value;
      end
    end
  end

  // Context state and data
  // Contexts 8 to 15 run on the second lane clock, which opens with the first
  // and only splits the lane's flops over two shift groups.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic       context_clk;
    logic       picked;
    logic       claimed;
    logic       claim_first;
    logic       claim_second;
    logic       started;
    logic       written;
    logic       emitted;
    logic [2:0] next_state;

    // Registers of this context
    logic [2:0]  state_reg;
    logic        free_mask_reg;
    logic        ready_mask_reg;
    logic        sleep_mask_reg;
    logic        emit_request_reg;
    logic        end_mask_reg;
    logic        wake_pending_reg;
    logic        error_pending_reg;
    logic        recorded_reg;
    logic        waiter_clear_reg;
    logic [31:0] read_id_reg;
    logic [3:0]  word_reg;
    logic [3:0]  offset_reg;
    logic [31:0] lower_row_reg;
    logic [31:0] upper_row_reg;
    logic [1:0]  mismatches_reg;
    logic [1:0]  mode_reg;
    logic        current_valid_reg;
    logic [63:0] current_data_reg;
    logic [3:0]  current_index_reg;
    logic [5:0]  position_fields_reg;
    logic [31:0] top_lower_reg;
    logic [31:0] top_upper_reg;
    logic [3:0]  top_word_reg;
    logic [3:0]  top_offset_reg;
    logic [1:0]  top_mismatches_reg;
    logic [7:0]  top_link_reg;
    logic        top_link_valid_reg;
    logic [3:0]  top_mask_reg;
    logic        top_valid_reg;
    logic        half_valid_reg;
    logic        half_upper_reg;
    logic [1:0]  half_slot_reg;
    logic        truncated_reg;
    logic        format_error_reg;
    logic        memory_error_reg;
    logic [3:0]  row_flags_reg;
    logic [3:0]  top_flags_reg;

    assign state[c] = state_reg;
    assign free_mask[c] = free_mask_reg;
    assign ready_mask[c] = ready_mask_reg;
    assign sleep_mask[c] = sleep_mask_reg;
    assign emit_request[c] = emit_request_reg;
    assign end_mask[c] = end_mask_reg;
    assign wake_pending[c] = wake_pending_reg;
    assign error_pending[c] = error_pending_reg;
    assign recorded[c] = recorded_reg;
    assign waiter_clear[c] = waiter_clear_reg;
    assign read_id[c] = read_id_reg;
    assign word[c] = word_reg;
    assign offset[c] = offset_reg;
    assign lower_row[c] = lower_row_reg;
    assign upper_row[c] = upper_row_reg;
    assign mismatches[c] = mismatches_reg;
    assign mode[c] = mode_reg;
    assign current_valid[c] = current_valid_reg;
    assign current_data[c] = current_data_reg;
    assign current_index[c] = current_index_reg;
    assign position_fields[c] = position_fields_reg;
    assign top_lower[c] = top_lower_reg;
    assign top_upper[c] = top_upper_reg;
    assign top_word[c] = top_word_reg;
    assign top_offset[c] = top_offset_reg;
    assign top_mismatches[c] = top_mismatches_reg;
    assign top_link[c] = top_link_reg;
    assign top_link_valid[c] = top_link_valid_reg;
    assign top_mask[c] = top_mask_reg;
    assign top_valid[c] = top_valid_reg;
    assign half_valid[c] = half_valid_reg;
    assign half_upper[c] = half_upper_reg;
    assign half_slot[c] = half_slot_reg;
    assign truncated[c] = truncated_reg;
    assign format_error[c] = format_error_reg;
    assign memory_error[c] = memory_error_reg;
    assign row_flags[c] = row_flags_reg;
    assign top_flags[c] = top_flags_reg;

    assign context_clk = (c < CONTEXTS / 2) ? clk : clk_aux;
    assign picked = pick[c];
    assign claimed = claim_valid && claim_ctx == 4'(c) && state[c] == FREE;
    assign started = start_valid && start_ctx == 4'(c) && state[c] == LOADING;
    assign written = s10_written[c];
    assign emitted = emit_grant_valid && emit_grant[c];

    // Next state
    always_comb begin
      next_state = state[c];
      case (state[c])
        FREE: begin
          if (claim_valid && claim_ctx == 4'(c)) begin
            next_state = LOADING;
          end
        end
        LOADING: begin
          if (started) begin
            next_state = READY;
          end else if (fmt_valid && fmt_ctx == 4'(c)) begin
            next_state = EMIT_END;
          end
        end
        READY: begin
          if (picked) begin
            next_state = BUSY;
          end
        end
        BUSY: begin
          if (written) begin
            if (s10_miss) begin
              if (error_pending[c] || wake_error[c]) begin
                next_state = EMIT_END;
              end else if ((recorded[c] || miss_record[c]) && !(wake_pending[c] || wake[c])) begin
                next_state = SLEEP;
              end else begin
                next_state = READY;
              end
            end else if (s10_to_hit) begin
              next_state = EMIT_HIT;
            end else if (s10_to_end) begin
              next_state = EMIT_END;
            end else begin
              next_state = READY;
            end
          end
        end
        SLEEP: begin
          if (wake_error[c]) begin
            next_state = EMIT_END;
          end else if (picked) begin
            next_state = BUSY;
          end else if (wake[c]) begin
            next_state = READY;
          end
        end
        EMIT_HIT: begin
          if (emitted) begin
            next_state = top_valid[c] ? READY : EMIT_END;
          end
        end
        EMIT_END: begin
          if (emitted) begin
            next_state = (top_valid[c] && top_link_valid[c]) ? RECLAIM : FREE;
          end
        end
        default: begin
          if (reclaim_done && reclaim_ctx == 4'(c)) begin
            next_state = FREE;
          end
        end
      endcase
    end

    // Decoded flags of the next state
    // Each flag is formed from the transitions into its state, so that the
    // late pick, emit and writeback inputs pass few gates.
    logic miss_end;
    logic miss_sleep;
    logic written_busy;
    logic freed;
    logic next_free;
    logic next_ready;
    logic next_sleep;
    logic next_hit;
    logic next_end;

    assign miss_end = error_pending[c] || wake_error[c];
    assign miss_sleep = (recorded[c] || miss_record[c]) && !(wake_pending[c] || wake[c]);
    assign written_busy = written && state[c] == BUSY;
    assign freed = (state[c] == EMIT_END && emitted && !(top_valid[c] && top_link_valid[c]))
        || (state[c] == RECLAIM && reclaim_done && reclaim_ctx == 4'(c));

    assign next_free = (state[c] == FREE && !(claim_valid && claim_ctx == 4'(c))) || freed;
    assign next_ready = started
        || (state[c] == READY && !picked)
        || (written_busy && (s10_miss ? !miss_end && !miss_sleep : !s10_to_hit && !s10_to_end))
        || (state[c] == SLEEP && !wake_error[c] && !picked && wake[c])
        || (state[c] == EMIT_HIT && emitted && top_valid[c]);
    assign next_sleep = (written_busy && s10_miss && !miss_end && miss_sleep)
        || (state[c] == SLEEP && !wake_error[c] && !picked && !wake[c]);
    assign next_hit = (written_busy && !s10_miss && s10_to_hit)
        || (state[c] == EMIT_HIT && !emitted);
    assign next_end = (state[c] == LOADING && !started && fmt_valid && fmt_ctx == 4'(c))
        || (written_busy && (s10_miss ? miss_end : s10_to_end))
        || (state[c] == SLEEP && wake_error[c])
        || (state[c] == EMIT_HIT && emitted && !top_valid[c])
        || (state[c] == EMIT_END && !emitted);

    // State and its decoded flags
    always_ff @(posedge context_clk) begin
      if (reset) begin
        state_reg <= FREE;
        free_mask_reg <= 1'b1;
        ready_mask_reg <= 1'b0;
        sleep_mask_reg <= 1'b0;
        emit_request_reg <= 1'b0;
        end_mask_reg <= 1'b0;
      end else begin
        state_reg <= next_state;
        free_mask_reg <= next_free;
        ready_mask_reg <= next_ready;
        sleep_mask_reg <= next_sleep;
        emit_request_reg <= next_hit || next_end;
        end_mask_reg <= next_end;
      end
    end

    // Start position load, two cycles behind the claim
    always_ff @(posedge context_clk) begin
      if (reset) begin
        claim_first <= 1'b0;
        claim_second <= 1'b0;
      end else begin
        claim_first <= claimed;
        claim_second <= claim_first;
      end
    end

    start_after_position: assert property (@(posedge context_clk) disable iff (!checks_on)
      started |-> !claim_first);

    // Miss handshake bits
    always_ff @(posedge context_clk) begin
      if (reset) begin
        wake_pending_reg <= 1'b0;
        error_pending_reg <= 1'b0;
        recorded_reg <= 1'b0;
      end else if (picked) begin
        wake_pending_reg <= 1'b0;
        error_pending_reg <= 1'b0;
        recorded_reg <= 1'b0;
      end else begin
        wake_pending_reg <= wake_pending[c] || wake[c];
        error_pending_reg <= error_pending[c] || wake_error[c];
        recorded_reg <= recorded[c] || miss_record[c];
      end
    end

    // A wake already on its way from an older read's table entry may still
    // land after the clear, while the context is free or loading, and the
    // pending bits it sets are dropped at the first pick.
    always_ff @(posedge context_clk) begin
      if (reset) begin
        waiter_clear_reg <= 1'b0;
      end else begin
        waiter_clear_reg <= claimed || freed;
      end
    end

    // Context data
    always_ff @(posedge context_clk) begin
      // Read identity and start position
      if (claimed) begin
        read_id_reg <= claim_id;
      end
      if (claim_second) begin
        word_reg <= claim_word;
        offset_reg <= claim_offset;
      end else if (written && !s10_miss && s10_any && !s10_last_position) begin
        word_reg <= s10_child_word;
        offset_reg <= s10_child_offset;
      end

      // Child interval, which is also the hit interval at position 0
      if (written && !s10_miss && s10_any) begin
        lower_row_reg <= s10_child_lower;
        upper_row_reg <= s10_child_upper;
        mismatches_reg <= s10_child_mismatches;
      end
      if (child_flags_write[c]) begin
        row_flags_reg <= child_flags;
      end

      // Mode of the next step
      if (started) begin
        mode_reg <= START;
      end else if (written && !s10_miss) begin
        mode_reg <= s10_any ? FRESH : RERANK;
      end else if (emitted) begin
        mode_reg <= RERANK;
      end

      // Current read-store word
      if (claimed) begin
        current_valid_reg <= 1'b0;
      end else if (s3_valid && s3_read && s3_ctx == 4'(c)) begin
        current_valid_reg <= 1'b1;
      end
      if (s3_valid && s3_read && s3_ctx == 4'(c)) begin
        current_data_reg <= store_rdata;
        current_index_reg <= s3_word;
      end
      if (s3_valid && s3_ctx == 4'(c)) begin
        position_fields_reg <= {s3_bound, s3_fields};
      end

      // Top stack entry
      if (written && !s10_miss && (s10_push || s10_refill)) begin
        top_lower_reg <= new_top_lower;
        top_upper_reg <= new_top_upper;
        top_word_reg <= new_top_word;
        top_offset_reg <= new_top_offset;
        top_mismatches_reg <= new_top_mismatches;
        top_link_reg <= new_top_link;
        top_link_valid_reg <= new_top_link_valid;
        top_flags_reg <= new_top_flags;
      end
      if (written && !s10_miss && (s10_push || s10_refill || s10_mask_update)) begin
        top_mask_reg <= new_top_mask;
      end
      if (claimed) begin
        top_valid_reg <= 1'b0;
      end else if (written && !s10_miss && s10_push) begin
        top_valid_reg <= 1'b1;
      end else if (written && !s10_miss && s10_remove && !s10_refill) begin
        top_valid_reg <= 1'b0;
      end else if (emitted && state[c] == EMIT_END) begin
        top_valid_reg <= 1'b0;
      end

      // Half result of a step that hit one block and missed the other
      // The flag is reset too, because every context's flag reaches the
      // free-slot pick, and an unknown one from power-up made the bank masks
      // of the first half-result step unknown in the netlist.
      if (reset || claimed) begin
        half_valid_reg <= 1'b0;
      end else if (keep_half && s9_ctx == 4'(c)) begin
        half_valid_reg <= 1'b1;
      end else if (written && !s10_miss) begin
        half_valid_reg <= 1'b0;
      end else if (emitted && state[c] == EMIT_END) begin
        half_valid_reg <= 1'b0;
      end
      if (keep_half && s9_ctx == 4'(c)) begin
        half_upper_reg <= s9_keep_upper;
        half_slot_reg <= free_slot;
      end

      // End record flags
      if (claimed) begin
        truncated_reg <= 1'b0;
      end else if (written && !s10_miss && s10_truncate) begin
        truncated_reg <= 1'b1;
      end
      if (claimed) begin
        format_error_reg <= 1'b0;
      end else if (fmt_valid && fmt_ctx == 4'(c) && state[c] == LOADING) begin
        format_error_reg <= 1'b1;
      end
      if (claimed) begin
        memory_error_reg <= 1'b0;
      end else if (written && s10_miss && (error_pending[c] || wake_error[c])) begin
        memory_error_reg <= 1'b1;
      end else if (state[c] == SLEEP && wake_error[c]) begin
        memory_error_reg <= 1'b1;
      end
    end
  end

  // Activity for the lane clock gate
  logic any_live;

  always_comb begin
    any_live = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      any_live = any_live || state[c] != FREE;
    end
  end

  assign lane_busy = any_live || queue_busy;

  // Returns arrive in grant order
  ret_order: assert property (@(posedge clk) disable iff (!checks_on)
    ret_any |-> (delay_valid[LAST] && ret_ctx == d8_ctx));

endmodule
