// Read stream loader.
// Each packet claims the lowest free context of the next lane in turn that
// has one, writes its read-store words two a beat through a small write
// buffer, and then starts the context. A packet with a bad length or a
// misplaced tlast still claims a context, is dropped up to its tlast, and ends
// with a format-error record through the lane.

module read_loader #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  persist_reset,
  input  logic                  sleep_pending,
  input  logic                  accept_new,

  // Read stream
  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,

  // Lanes
  input  logic [LANES*16-1:0]   free_mask,
  output logic [LANES-1:0]      claim_valid,
  output logic [3:0]            claim_ctx,
  output logic [31:0]           claim_id,
  output logic [7:0]            claim_length,
  output logic [LANES-1:0]      store_we,
  output logic [3:0]            store_ctx,
  output logic [3:0]            store_word,
  output logic [63:0]           store_wdata,
  input  logic [LANES-1:0]      store_ready,
  output logic [LANES-1:0]      start_valid,
  output logic [3:0]            start_ctx,
  output logic [LANES-1:0]      fmt_valid,
  output logic [3:0]            fmt_ctx,

  output logic                  loader_busy,
  output logic [LANES-1:0]      lane_claim_pending
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    CLAIM   = 3'd1,
    RESERVE = 3'd6,
    DATA    = 3'd2,
    DISCARD = 3'd3,
    FINISH  = 3'd4,
    FORMAT  = 3'd5
  } state_t;

  // Input stage
  logic                 in_packet;
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic                 beat_last;
  logic                 beat_first;
  logic                 take_ready;
  logic                 beat_take;
  logic                 beat_consume;
  logic                 beat_valid_next;

  // Parser
  state_t               state;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           context_index;
  logic [3:0]           beat_count;
  logic [3:0]           beat_index;
  logic [3:0]           word_total;
  logic                 header_bad;
  logic                 header_last;

  // Write buffer
  logic [1:0]           buffer_count;
  logic [63:0]          buffer_word [2];
  logic                 buffer_select;
  logic [3:0]           buffer_word_index;
  logic                 buffer_write;
  logic                 buffer_load;
  logic                 second_word;

  // Lane choice
  logic [LANE_BITS-1:0] next_lane;
  logic [LANES-1:0]     lane_has_free;
  logic                 pick_valid;
  logic [LANE_BITS-1:0] pick_lane;
  logic [3:0]           pick_context;
  logic [15:0]          pick_mask;

  // Header fields
  logic [7:0]           length;
  logic [3:0]           words;
  logic                 length_bad;

  // Beat register
  // A beat taken at the port is held here until the parser consumes it. The
  // in-packet flag follows tlast at the port and survives a core reset, so
  // the rest of a packet cut by the reset is recognised and dropped.
  assign beat_take = s_axis_tvalid && take_ready;
  assign beat_valid_next = beat_take || (beat_valid && !beat_consume);

  always_ff @(posedge clk) begin
    if (persist_reset) begin
      in_packet <= 1'b0;
    end else if (beat_take) begin
      in_packet <= !s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_first <= !in_packet;
    end
  end

  // The port flop drives nothing else, and the logic inside reads a copy.
  // Ready falls before the clock stops for sleep, so no beat meets a stopped
  // loader.
  always_ff @(posedge clk) begin
    if (reset || reset_early || sleep_pending) begin
      s_axis_tready <= 1'b0;
      take_ready <= 1'b0;
    end else begin
      s_axis_tready <= !beat_valid_next && (accept_new || (beat_take ? !s_axis_tlast : in_packet));
      take_ready <= !beat_valid_next && (accept_new || (beat_take ? !s_axis_tlast : in_packet));
    end
  end

  // Header decode
  assign length = beat_data[39:32];
  assign length_bad = length == 8'd0 || length > 8'd150;

  always_comb begin
    words = 4'd0;
    for (int w = 0; w < 15; w++) begin
      if (length > 8'(10 * w)) begin
        words = 4'(w + 1);
      end
    end
  end

  // Lane and context choice
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      lane_has_free[g] = |free_mask[16*g +: 16];
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = next_lane;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      for (int g = 0; g < LANES; g++) begin
        if (lane_has_free[g] && (int'(next_lane) + offset == g || int'(next_lane) + offset == g + LANES)) begin
          pick_valid = 1'b1;
          pick_lane = LANE_BITS'(g);
        end
      end
    end
  end

  assign pick_mask = free_mask[16*pick_lane +: 16];

  always_comb begin
    pick_context = 4'd0;
    for (int c = 15; c >= 0; c--) begin
      if (pick_mask[c]) begin
        pick_context = 4'(c);
      end
    end
  end

  // Parser
  // The choice is registered and the claim follows a cycle later, so the
  // lane's clock gate opens in time and the free masks of distant lanes have
  // a whole cycle. A reserved context stays free, since only the loader
  // claims contexts.
  assign second_word = {beat_index, 1'b1} < {1'b0, word_total};

  always_comb begin
    beat_consume = 1'b0;
    buffer_load = 1'b0;
    case (state)
      IDLE: begin
        beat_consume = beat_valid && (!beat_first || pick_valid);
      end
      DATA: begin
        buffer_load = beat_valid && buffer_count == 2'd0;
        beat_consume = buffer_load;
      end
      DISCARD: begin
        beat_consume = beat_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      next_lane <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid && beat_first && pick_valid) begin
            state <= RESERVE;
            next_lane <= int'(pick_lane) == LANES - 1 ? '0 : pick_lane + 1'b1;
          end
        end
        RESERVE: begin
          state <= CLAIM;
        end
        CLAIM: begin
          if (!header_bad) begin
            state <= DATA;
          end else if (header_last) begin
            state <= FORMAT;
          end else begin
            state <= DISCARD;
          end
        end
        DATA: begin
          if (buffer_load) begin
            if (beat_index == beat_count - 4'd1) begin
              state <= beat_last ? FINISH : DISCARD;
            end else if (beat_last) begin
              state <= FORMAT;
            end
          end
        end
        DISCARD: begin
          if (beat_valid && beat_last) begin
            state <= FORMAT;
          end
        end
        default: begin
          if (buffer_count == 2'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Packet fields
  always_ff @(posedge clk) begin
    if (state == IDLE && beat_valid && beat_first && pick_valid) begin
      lane <= pick_lane;
      context_index <= pick_context;
      claim_id <= beat_data[31:0];
      claim_length <= length;
      word_total <= words;
      beat_count <= 4'((int'(words) + 1) / 2);
      header_bad <= length_bad || beat_last;
      header_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLAIM) begin
      beat_index <= 4'd0;
    end else if (buffer_load) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // Write buffer
  // The beat moves here at once, so the input stage is free for the next
  // beat while the two words wait for free cycles of the lane's store.
  assign buffer_write = buffer_count != 2'd0 && store_ready[lane];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
    end else if (buffer_load) begin
      buffer_count <= second_word ? 2'd2 : 2'd1;
    end else if (buffer_write) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_word[0] <= beat_data[63:0];
      buffer_word[1] <= beat_data[127:64];
      buffer_select <= 1'b0;
      buffer_word_index <= {beat_index[2:0], 1'b0};
    end else if (buffer_write) begin
      buffer_select <= 1'b1;
      buffer_word_index <= buffer_word_index + 4'd1;
    end
  end

  // Lane outputs
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      claim_valid[g] = state == CLAIM && lane == LANE_BITS'(g);
      store_we[g] = buffer_count != 2'd0 && lane == LANE_BITS'(g);
      start_valid[g] = state == FINISH && buffer_count == 2'd0 && lane == LANE_BITS'(g);
      fmt_valid[g] = state == FORMAT && buffer_count == 2'd0 && lane == LANE_BITS'(g);
      lane_claim_pending[g] = (state == RESERVE || state == CLAIM) && lane == LANE_BITS'(g);
    end
  end

  assign claim_ctx = context_index;
  assign store_ctx = context_index;
  assign store_word = buffer_word_index;
  assign store_wdata = buffer_word[buffer_select];
  assign start_ctx = context_index;
  assign fmt_ctx = context_index;

  assign loader_busy = state != IDLE || beat_valid || in_packet;

endmodule
