// Child intervals, substitution and pruning rules, and the choice of child
//
// The ranks come in as C(a) + O(a, k-1) and C(a) + O(a, l), which are k_a - 1
// and l_a, so a child is non-empty when the first is below the second. A base
// other than the read's base costs one mismatch and needs a low quality bin.
// The exact base goes first, then A, C, G, T, and the others are returned as
// the mask of remaining candidates.

module extend_unit (
  input  logic [127:0] lower_rank,
  input  logic [127:0] upper_rank,
  input  logic [1:0]   read_base,
  input  logic [1:0]   quality,
  input  logic [1:0]   next_bound,
  input  logic [1:0]   mismatches,
  input  logic [3:0]   allowed,
  input  logic [1:0]   cfg_budget,
  input  logic [1:0]   cfg_qual,

  output logic         any_candidate,
  output logic         more_candidates,
  output logic [3:0]   remaining,
  output logic [31:0]  child_lower,
  output logic [31:0]  child_upper,
  output logic [1:0]   child_mismatches
);

  logic [3:0] candidates;
  logic [3:0] non_empty;
  logic [3:0] exact;
  logic [2:0] exact_cost;
  logic [2:0] substitute_cost;
  logic       exact_fits;
  logic       substitute_fits;
  logic [3:0] first_seen;
  logic [3:0] lowest;
  logic [3:0] choice;

  // Interval and rule checks
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      non_empty[a] = lower_rank[32*a +: 32] < upper_rank[32*a +: 32];
      exact[a] = read_base == 2'(a);
    end
  end

  assign exact_cost = 3'(mismatches) + 3'(next_bound);
  assign substitute_cost = exact_cost + 3'd1;
  assign exact_fits = exact_cost <= 3'(cfg_budget);
  assign substitute_fits = substitute_cost <= 3'(cfg_budget) && quality <= cfg_qual;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      candidates[a] = non_empty[a] && allowed[a] && (exact[a] ? exact_fits : substitute_fits);
    end
  end

  // Exact base first, then A, C, G, T
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int a = 0; a < 4; a++) begin
      first_seen[a] = seen;
      seen = seen | candidates[a];
    end
  end

  assign lowest = candidates & ~first_seen;
  assign choice = (|(candidates & exact)) ? exact : lowest;
  assign remaining = candidates & ~choice;
  assign any_candidate = |candidates;
  assign more_candidates = |remaining;

  // Selected child
  always_comb begin
    child_lower = '0;
    child_upper = '0;
    for (int a = 0; a < 4; a++) begin
      if (choice[a]) begin
        child_lower = child_lower | lower_rank[32*a +: 32];
        child_upper = child_upper | upper_rank[32*a +: 32];
      end
    end
  end

  assign child_mismatches = (|(candidates & exact)) ? mismatches : mismatches + 2'd1;

endmodule
