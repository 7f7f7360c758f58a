// Round-robin grant of one request a cycle

module round_robin_arbiter #(
  parameter int WIDTH = 16,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  // Requests above the last grant win first
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;
  logic [WIDTH-1:0] upper_seen;
  logic [WIDTH-1:0] lower_seen;

  assign upper_request = request & above_last;

  always_comb begin
    logic upper_any;
    logic lower_any;
    upper_any = 1'b0;
    lower_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_seen[i] = upper_any;
      lower_seen[i] = lower_any;
      upper_any = upper_any | upper_request[i];
      lower_any = lower_any | request[i];
    end
    upper_first = upper_request & ~upper_seen;
    lower_first = request & ~lower_seen;
  end

  assign grant = (|upper_request) ? upper_first : lower_first;
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
    end
  end

  // Pointer update
  // The requests below a bit of the chosen vector are exactly the grants
  // below it, so the prefix already formed gives the new pointer.
  logic [WIDTH-1:0] above_grant;

  assign above_grant = (|upper_request) ? upper_seen : lower_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '1;
    end else if (advance && grant_valid) begin
      above_last <= above_grant;
    end
  end

endmodule
