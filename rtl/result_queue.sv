// Emit picker and result records queue of one lane
//
// Contexts that hold a hit or an end record ask to emit. One of them is picked
// a cycle when the queue has room for it, counting the record still being
// formed, and the lane builds its record from the context in the next cycle.
// Records therefore never take an issue slot and are never dropped.

module result_queue #(
  parameter int CONTEXTS = 16,
  parameter int CONTEXT_WIDTH = 4,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic [CONTEXTS-1:0]      emit_request,
  output logic                     emit_grant_valid,
  output logic [CONTEXTS-1:0]      emit_grant,
  output logic [CONTEXT_WIDTH-1:0] emit_grant_index,

  output logic                     record_valid,
  output logic [CONTEXT_WIDTH-1:0] record_context,
  input  logic [127:0]             record_data,

  output logic                     rec_valid,
  output logic [127:0]             rec_data,
  input  logic                     rec_ready,

  output logic                     busy
);

  logic [2:0]          count;
  logic                room;
  logic                any_request;

  // Room for the record being formed too
  assign room = int'(count) + int'(record_valid) < DEPTH;

  round_robin_arbiter #(
    .WIDTH       (CONTEXTS),
    .INDEX_WIDTH (CONTEXT_WIDTH)
  ) u_picker (
    .clk         (clk),
    .reset       (reset),
    .request     (emit_request),
    .advance     (room),
    .grant_valid (any_request),
    .grant       (emit_grant),
    .grant_index (emit_grant_index)
  );

  assign emit_grant_valid = any_request && room;

  // Record forming stage
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_grant_valid) begin
      record_context <= emit_grant_index;
    end
  end

  // Bits 123:98 of a record are always zero and are not stored
  logic [101:0] stored_head;

  register_fifo #(
    .WIDTH       (102),
    .DEPTH       (DEPTH),
    .COUNT_WIDTH (3)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (record_valid),
    .push_data  ({record_data[127:124], record_data[97:0]}),
    .pop        (rec_ready),
    .head_valid (rec_valid),
    .head_data  (stored_head),
    .count      (count)
  );

  assign rec_data = {stored_head[101:98], 26'd0, stored_head[97:0]};

  assign busy = rec_valid || record_valid;

endmodule
