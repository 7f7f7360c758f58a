// Rank of all four bases at one row of a checkpoint block
//
// The first cycle counts the symbols up to and including the row's offset
// in the block and, in parallel, adds the block's base counts to C(a). The
// second cycle adds the two, so the four ranks come out as C(a) + O(a, row).
// The sentinel correction removes one A for rows at or beyond the sentinel.

module rank_unit (
  input  logic         clk,

  input  logic         load,
  input  logic [255:0] block,
  input  logic [5:0]   offset,
  input  logic         past_sentinel,
  input  logic [31:0]  count_a,
  input  logic [31:0]  count_c,
  input  logic [31:0]  count_g,
  input  logic [31:0]  count_t,

  output logic [127:0] rank
);

  logic [63:0]  row_mask;
  logic [31:0]  base_count [4];
  logic [31:0]  first_base [4];
  logic [6:0]   symbol_count [4];
  logic [31:0]  base_sum [4];
  logic [6:0]   prefix_count [4];

  // Rows 0 to offset of the block
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      row_mask[j] = j <= int'(offset);
    end
  end

  // Masked popcount per base
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      symbol_count[a] = '0;
      for (int j = 0; j < 64; j++) begin
        symbol_count[a] = symbol_count[a] + 7'(row_mask[j] && block[2*j +: 2] == 2'(a));
      end
    end
  end

  // Block counts plus C(a)
  assign first_base[0] = count_a;
  assign first_base[1] = count_c;
  assign first_base[2] = count_g;
  assign first_base[3] = count_t;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      base_count[a] = block[128 + 32*a +: 32] + first_base[a];
    end
    base_count[0] = base_count[0] - 32'(past_sentinel);
  end

  // First cycle
  always_ff @(posedge clk) begin
    if (load) begin
      for (int a = 0; a < 4; a++) begin
        base_sum[a] <= base_count[a];
        prefix_count[a] <= symbol_count[a];
      end
    end
  end

  // Second cycle
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      rank[32*a +: 32] = base_sum[a] + 32'(prefix_count[a]);
    end
  end

endmodule
