// One-cycle pick of a ready context, round robin
//
// A sleeping context that is woken in this cycle is offered to the picker at
// once, so a fill costs no extra cycle. A wake with an error never makes a
// context pickable, because its read ends instead.

module context_scheduler #(
  parameter int CONTEXTS = 16,
  parameter int CONTEXT_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     allow,
  input  logic [CONTEXTS-1:0]      ready,
  input  logic [CONTEXTS-1:0]      sleeping,
  input  logic [CONTEXTS-1:0]      wake,
  input  logic [CONTEXTS-1:0]      wake_error,

  output logic                     pick_valid,
  output logic [CONTEXTS-1:0]      pick,
  output logic [CONTEXT_WIDTH-1:0] pick_index
);

  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] grant;
  logic                any_eligible;

  // The state flags are registers, so the wake is the only late input here,
  // and allow is applied after the arbiter to keep it off the search.
  assign eligible = ready | (sleeping & wake & ~wake_error);

  round_robin_arbiter #(
    .WIDTH       (CONTEXTS),
    .INDEX_WIDTH (CONTEXT_WIDTH)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (eligible),
    .advance     (allow),
    .grant_valid (any_eligible),
    .grant       (grant),
    .grant_index (pick_index)
  );

  assign pick = allow ? grant : '0;
  assign pick_valid = allow && any_eligible;

endmodule
