// Free map of the lane's stack pool
//
// One free entry is always held ready in a register and is already cleared
// from the map, so a spill can use it at once. When it is taken, the lowest
// free entry of the map replaces it in the next cycle. A pool with no
// entry ready counts as empty, and the spill is then dropped as truncation.

module stack_pool (
  input  logic       clk,
  input  logic       reset,

  input  logic       take,
  input  logic       release_valid,
  input  logic [7:0] release_entry,

  output logic       entry_valid,
  output logic [7:0] entry
);

  logic [255:0] free_map;
  logic [15:0]  group_free;
  logic [15:0]  group_seen;
  logic [3:0]   group_index;
  logic [15:0]  group_map;
  logic [15:0]  member_seen;
  logic [3:0]   member_index;
  logic [7:0]   lowest_index;
  logic         any_free;
  logic         refill;

  // Lowest free entry, first by group of 16 then within the group
  always_comb begin
    logic group_any;
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[16*g +: 16];
    end
    group_any = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_seen[g] = group_any;
      group_any = group_any | group_free[g];
    end
    group_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_free[g] && !group_seen[g]) begin
        group_index = group_index | 4'(g);
      end
    end
  end

  assign group_map = free_map[16*group_index +: 16];

  always_comb begin
    logic member_any;
    member_any = 1'b0;
    for (int m = 0; m < 16; m++) begin
      member_seen[m] = member_any;
      member_any = member_any | group_map[m];
    end
    member_index = '0;
    for (int m = 0; m < 16; m++) begin
      if (group_map[m] && !member_seen[m]) begin
        member_index = member_index | 4'(m);
      end
    end
  end

  assign lowest_index = {group_index, member_index};
  assign any_free = |group_free;
  assign refill = !entry_valid || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      entry_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (release_valid && release_entry == 8'(i)) begin
          free_map[i] <= 1'b1;
        end else if (refill && any_free && lowest_index == 8'(i)) begin
          free_map[i] <= 1'b0;
        end
      end
      if (refill) begin
        entry_valid <= any_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      entry <= lowest_index;
    end
  end

endmodule
