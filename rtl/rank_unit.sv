// Rank of all four bases at one row of a checkpoint block
//
// The first cycle counts the symbols of the rows up to and including the
// row's offset in four partial counts of sixteen rows each and, in parallel,
// adds the block's base counts to C(a). The second cycle adds the partial
// counts to that sum, so the four ranks come out as C(a) + O(a, row). The
// sentinel correction removes one A for rows at or beyond the sentinel.

module rank_unit (
  input  logic         clk,

  input  logic         load,
  input  logic [255:0] block,
  input  logic [63:0]  row_mask,
  input  logic         past_sentinel,
  input  logic [31:0]  count_a,
  input  logic [31:0]  count_c,
  input  logic [31:0]  count_g,
  input  logic [31:0]  count_t,

  output logic [127:0] rank
);

  localparam int GROUPS = 4;
  localparam int GROUP_ROWS = 64 / GROUPS;

  logic [31:0] count_a_past;
  logic [31:0] base_count [4];
  logic [31:0] first_base [4];
  logic [4:0]  symbol_count [4][GROUPS];
  logic [31:0] base_sum [4];
  logic [4:0]  partial_count [4][GROUPS];
  logic [6:0]  prefix_count [4];

  // C(A) less the sentinel, registered since the shadow copy is stable
  always_ff @(posedge clk) begin
    count_a_past <= count_a - 32'd1;
  end

  // Masked popcount per base and group of rows
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int g = 0; g < GROUPS; g++) begin
        symbol_count[a][g] = '0;
        for (int j = GROUP_ROWS * g; j < GROUP_ROWS * (g + 1); j++) begin
          symbol_count[a][g] = symbol_count[a][g] + 5'(row_mask[j] && block[2*j +: 2] == 2'(a));
        end
      end
    end
  end

  // Block counts plus C(a)
  assign first_base[0] = past_sentinel ? count_a_past : count_a;
  assign first_base[1] = count_c;
  assign first_base[2] = count_g;
  assign first_base[3] = count_t;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      base_count[a] = block[128 + 32*a +: 32] + first_base[a];
    end
  end

  // First cycle
  always_ff @(posedge clk) begin
    if (load) begin
      for (int a = 0; a < 4; a++) begin
        base_sum[a] <= base_count[a];
        for (int g = 0; g < GROUPS; g++) begin
          partial_count[a][g] <= symbol_count[a][g];
        end
      end
    end
  end

  // Second cycle
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      prefix_count[a] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        prefix_count[a] = prefix_count[a] + 7'(partial_count[a][g]);
      end
      rank[32*a +: 32] = base_sum[a] + 32'(prefix_count[a]);
    end
  end

endmodule
