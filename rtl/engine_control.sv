// Enable state machine, shadow configuration and event counters.
// The engine starts only when it is idle, so the shadow copy and the tag
// sweep never race reads or index fetches of an earlier run. Clearing the
// enable stops new reads and lets those in flight finish on the shadow copy.

module engine_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,

  // Configuration registers
  input  logic             enable,
  input  logic [1:0]       budget,
  input  logic [1:0]       quality,
  input  logic [31:0]      sentinel_row,
  input  logic [31:0]      last_row,
  input  logic [39:5]      index_base,
  input  logic [31:0]      count_a,
  input  logic [31:0]      count_c,
  input  logic [31:0]      count_g,
  input  logic [31:0]      count_t,
  input  logic             counter_clear,

  // Engine state
  input  logic             contexts_live,
  input  logic             reads_outstanding,
  input  logic             loader_busy,
  input  logic             sweep_busy,

  // Events
  input  logic [LANES-1:0] step_issued,
  input  logic             fill_issued,
  input  logic             hit_sent,
  input  logic             end_sent,

  // Shadow copy
  output logic [1:0]       shadow_budget,
  output logic [1:0]       shadow_quality,
  output logic [31:0]      shadow_sentinel_row,
  output logic [31:0]      shadow_last_row,
  output logic [39:5]      shadow_index_base,
  output logic [31:0]      shadow_count_a,
  output logic [31:0]      shadow_count_c,
  output logic [31:0]      shadow_count_g,
  output logic [31:0]      shadow_count_t,

  output logic             run,
  output logic             accept_new,
  output logic             sweep_start,

  output logic             running,
  output logic             sweeping,
  output logic             draining,
  output logic             busy,
  output logic             wake,

  output logic [31:0]      reads_done_count,
  output logic [31:0]      hits_count,
  output logic [31:0]      steps_count,
  output logic [31:0]      fills_count
);

  typedef enum logic [1:0] {
    STOPPED  = 2'd0,
    SWEEP    = 2'd1,
    RUNNING  = 2'd2,
    DRAINING = 2'd3
  } state_t;

  state_t     state;
  logic       sweep_seen;
  logic       idle;
  logic       load_shadow;
  logic [2:0] step_total;

  assign idle = !contexts_live && !reads_outstanding && !loader_busy;
  assign load_shadow = state == STOPPED && enable && idle;

  // Enable state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STOPPED;
      sweep_seen <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= load_shadow;
      case (state)
        STOPPED: begin
          sweep_seen <= 1'b0;
          if (load_shadow) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_busy) begin
            sweep_seen <= 1'b1;
          end
          if (sweep_seen && !sweep_busy) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!enable) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (idle) begin
            state <= STOPPED;
          end
        end
      endcase
    end
  end

  assign run = state == RUNNING || state == DRAINING;
  assign accept_new = state == RUNNING;
  assign running = state == RUNNING;
  assign sweeping = state == SWEEP;
  assign draining = state == DRAINING;
  assign busy = contexts_live || reads_outstanding;

  // A state change waits for the core's clock
  assign wake = state == SWEEP || state == DRAINING || sweep_busy || enable != (state == RUNNING)
                || counter_clear;

  // Shadow copy
  always_ff @(posedge clk) begin
    if (load_shadow) begin
      shadow_budget <= budget;
      shadow_quality <= quality;
      shadow_sentinel_row <= sentinel_row;
      shadow_last_row <= last_row;
      shadow_index_base <= index_base;
      shadow_count_a <= count_a;
      shadow_count_c <= count_c;
      shadow_count_g <= count_g;
      shadow_count_t <= count_t;
    end
  end

  // Event counters
  always_comb begin
    step_total = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      step_total = step_total + {2'd0, step_issued[lane]};
    end
  end

  // Each counter adds to its low byte, and a wrap of the low byte loads the
  // upper bits from a copy already incremented in an earlier cycle. A wrap
  // comes at most every 64 cycles, so the copy is always current and the
  // count is exact in every cycle.
  localparam int COUNTERS = 4;

  logic [2:0]  event_amount [COUNTERS];
  logic [7:0]  count_low [COUNTERS];
  logic [23:0] count_high [COUNTERS];
  logic [23:0] count_high_next [COUNTERS];
  logic [8:0]  count_low_sum [COUNTERS];

  assign event_amount[0] = {2'd0, end_sent};
  assign event_amount[1] = {2'd0, hit_sent};
  assign event_amount[2] = step_total;
  assign event_amount[3] = {2'd0, fill_issued};

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_low_sum[counter] = {1'b0, count_low[counter]} + 9'(event_amount[counter]);
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset || counter_clear) begin
        count_low[counter] <= '0;
        count_high[counter] <= '0;
        count_high_next[counter] <= 24'd1;
      end else begin
        count_low[counter] <= count_low_sum[counter][7:0];
        if (count_low_sum[counter][8]) begin
          count_high[counter] <= count_high_next[counter];
        end
        count_high_next[counter] <= count_high[counter] + 24'd1;
      end
    end
  end

  assign reads_done_count = {count_high[0], count_low[0]};
  assign hits_count = {count_high[1], count_low[1]};
  assign steps_count = {count_high[2], count_low[2]};
  assign fills_count = {count_high[3], count_low[3]};

endmodule
