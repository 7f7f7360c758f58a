// Small FIFO whose head is a register, for outputs that leave the lane

module register_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,

  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic             take;

  assign take = pop && valid[0];
  assign head_valid = valid[0];
  assign head_data = entry[0];

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_WIDTH'(valid[i]);
    end
  end

  // Valid bits shift down on a pop, a push fills the first free slot
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take) begin
          if (i == DEPTH - 1) begin
            valid[i] <= push && valid[i];
          end else begin
            valid[i] <= valid[i+1] || (push && valid[i] && !valid[i+1]);
          end
        end else begin
          valid[i] <= valid[i] || (push && (i == 0 || valid[i-1]));
        end
      end
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take) begin
        if (push && valid[i] && (i == DEPTH - 1 || !valid[i+1])) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 1 && valid[i+1]) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end else if (push && !valid[i] && (i == 0 || valid[i-1])) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
