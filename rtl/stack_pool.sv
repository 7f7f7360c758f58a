// Free map of the lane's stack pool
//
// Up to three free entries wait in a short queue and are already cleared
// from the map, so a spill can use the head at once. The lowest free entry
// of the map is found a cycle ahead into a candidate register, and the
// candidate moves into the queue whenever the last place is empty, which
// depends on registers only. A take merely moves the queue along. A released
// entry returns to the map a cycle after the release. A pool with an empty
// queue counts as empty, and the spill is then dropped as truncation.

module stack_pool (
  input  logic       clk,
  input  logic       reset,

  input  logic       take,
  input  logic       release_valid,
  input  logic [7:0] release_entry,

  output logic       entry_valid,
  output logic [7:0] entry
);

  localparam int PLACES = 3;

  logic [255:0]      free_map;
  logic [255:0]      search_map;
  logic [255:0]      fetch_bits;
  logic              candidate_valid;
  logic [15:0]       candidate_group;
  logic [15:0]       candidate_member;
  logic [7:0]        candidate_entry;
  logic [15:0]       group_free;
  logic [15:0]       group_seen;
  logic [15:0]       group_first;
  logic [15:0]       group_map;
  logic [15:0]       member_seen;
  logic [15:0]       member_first;
  logic [3:0]        group_index;
  logic [3:0]        member_index;
  logic              fetch;
  logic [PLACES-1:0] place_valid;
  logic [7:0]        place_entry [PLACES];
  logic              returned_valid;
  logic [7:0]        returned_entry;

  // Candidate fetched in this cycle
  assign fetch = !place_valid[PLACES-1] && candidate_valid;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      fetch_bits[i] = fetch && candidate_group[i / 16] && candidate_member[i % 16];
    end
  end

  // Lowest free entry after this fetch, first by group of 16 then within
  // the group
  assign search_map = free_map & ~fetch_bits;

  always_comb begin
    logic group_any;
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |search_map[16*g +: 16];
    end
    group_any = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_seen[g] = group_any;
      group_any = group_any | group_free[g];
    end
    group_first = group_free & ~group_seen;
    group_map = '0;
    group_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group_map = group_map | search_map[16*g +: 16];
        group_index = group_index | 4'(g);
      end
    end
  end

  always_comb begin
    logic member_any;
    member_any = 1'b0;
    for (int m = 0; m < 16; m++) begin
      member_seen[m] = member_any;
      member_any = member_any | group_map[m];
    end
    member_first = group_map & ~member_seen;
    member_index = '0;
    for (int m = 0; m < 16; m++) begin
      if (member_first[m]) begin
        member_index = member_index | 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |group_free;
    end
  end

  always_ff @(posedge clk) begin
    candidate_group <= group_first;
    candidate_member <= member_first;
    candidate_entry <= {group_index, member_index};
  end

  // Released entries land a cycle late, which keeps the step's late
  // decisions off the 256 map flops
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_entry <= release_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (returned_valid && returned_entry == 8'(i)) begin
          free_map[i] <= 1'b1;
        end else if (fetch_bits[i]) begin
          free_map[i] <= 1'b0;
        end
      end
    end
  end

  // Queue of ready entries, the head first
  logic [PLACES-1:0] moved_valid;
  logic [7:0]        moved_entry [PLACES];

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      if (take && place < PLACES - 1) begin
        moved_valid[place] = place_valid[(place < PLACES - 1) ? place + 1 : place];
        moved_entry[place] = place_entry[(place < PLACES - 1) ? place + 1 : place];
      end else if (take) begin
        moved_valid[place] = 1'b0;
        moved_entry[place] = place_entry[place];
      end else begin
        moved_valid[place] = place_valid[place];
        moved_entry[place] = place_entry[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= '0;
    end else begin
      for (int place = 0; place < PLACES; place++) begin
        place_valid[place] <= moved_valid[place] || (fetch && (place == 0 || moved_valid[(place > 0) ? place - 1 : 0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (moved_valid[place]) begin
        place_entry[place] <= moved_entry[place];
      end else begin
        place_entry[place] <= candidate_entry;
      end
    end
  end

  assign entry_valid = place_valid[0];
  assign entry = place_entry[0];

endmodule
