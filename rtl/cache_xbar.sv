// The crossbar takes the requests of every lane to the eight cache banks and
// brings the 256-bit blocks back to the lane channels. Each lane offers all
// slots of its request buffer, and in every cycle the lanes in turn take
// their oldest slot whose banks no fill, pair or earlier lane holds. The set
// and tag reach the banks in the next cycle through a one-hot mux from copies
// of the slots. Returns pass two register stages, a one-hot AND-OR per lane
// channel in the middle of the bank block and a plain copy at the lane inputs.

module cache_xbar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [LANES*4-1:0]   req_valid,
  input  logic [LANES*16-1:0]  req_ctx,
  input  logic [LANES*4-1:0]   req_need0,
  input  logic [LANES*104-1:0] req_block0,
  input  logic [LANES*4-1:0]   req_need1,
  input  logic [LANES*104-1:0] req_block1,
  input  logic [LANES*32-1:0]  req_banks,
  input  logic [LANES*4-1:0]   req_pair,
  output logic [LANES*4-1:0]   req_grant,

  output logic [LANES*2-1:0]   ret_valid,
  output logic [LANES*4-1:0]   ret_ctx,
  output logic [LANES*2-1:0]   ret_hit,
  output logic [LANES*256-1:0] ret_data0,
  output logic [LANES*256-1:0] ret_data1,
  output logic [LANES-1:0]     ret_pair_first,

  output logic [7:0]           lookup_valid,
  output logic [63:0]          lookup_set,
  output logic [119:0]         lookup_tag,
  output logic [71:0]          lookup_dest,
  input  logic [7:0]           bank_fill_busy,
  input  logic                 bank_blocked,

  input  logic [7:0]           out_valid,
  input  logic [7:0]           out_hit,
  input  logic [71:0]          out_dest,
  input  logic [2047:0]        out_data
);

  localparam int BANKS = 8;
  localparam int CHANNELS = LANES * 2;
  localparam int SLOTS = 4;
  localparam int REQUESTS = LANES * SLOTS;

  // Request decode, one entry per lane slot
  logic [2:0]          bank0 [REQUESTS];
  logic [2:0]          bank1 [REQUESTS];
  logic [7:0]          set0 [REQUESTS];
  logic [7:0]          set1 [REQUESTS];
  logic [14:0]         tag0 [REQUESTS];
  logic [14:0]         tag1 [REQUESTS];
  logic [3:0]          context_id [REQUESTS];
  logic [BANKS-1:0]    bank_mask [REQUESTS];
  logic [REQUESTS-1:0] pair;

  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      bank0[request] = req_block0[request*26 +: 3];
      bank1[request] = req_block1[request*26 +: 3];
      set0[request] = req_block0[request*26+3 +: 8];
      set1[request] = req_block1[request*26+3 +: 8];
      tag0[request] = req_block0[request*26+11 +: 15];
      tag1[request] = req_block1[request*26+11 +: 15];
      context_id[request] = req_ctx[request*4 +: 4];
      bank_mask[request] = req_banks[request*BANKS +: BANKS];
      pair[request] = req_pair[request];
    end
  end

  // Bank reservations
  logic [LANES-1:0] second_valid;
  logic [2:0]       second_bank [LANES];
  logic [7:0]       second_set [LANES];
  logic [14:0]      second_tag [LANES];
  logic [3:0]       second_ctx [LANES];
  logic [BANKS-1:0] fill_next;
  logic [BANKS-1:0] reserved;
  logic [BANKS-1:0] busy_single;
  logic [BANKS-1:0] busy_pair;

  // A single lookup granted now reads its bank at the next edge but one, and a
  // pair also at the edge after that. bank_fill_busy comes two cycles ahead of the
  // fill write, so it blocks pairs at once and everything one cycle later.
  assign busy_single = fill_next | reserved;
  assign busy_pair = busy_single | bank_fill_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_next <= '0;
      reserved <= '0;
    end else begin
      fill_next <= bank_fill_busy;
      reserved <= '0;
      for (int request = 0; request < REQUESTS; request++) begin
        if (req_grant[request] && pair[request]) begin
          reserved[bank0[request]] <= 1'b1;
        end
      end
    end
  end

  // Requesters
  // A slot competes only when no fill or pair holds a bank it needs and its
  // lane is not receiving the second half of a pair.
  logic [REQUESTS-1:0] eligible;

  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      logic [BANKS-1:0] busy;
      busy = pair[request] ? busy_pair : busy_single;
      eligible[request] = req_valid[request] && !second_valid[request/SLOTS] && !bank_blocked && !(|(bank_mask[request] & busy));
    end
  end

  // Bank conflicts between slots of different lanes
  logic [REQUESTS-1:0] conflict [REQUESTS];

  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      for (int other = 0; other < REQUESTS; other++) begin
        conflict[request][other] = |(bank_mask[request] & bank_mask[other]);
      end
    end
  end

  // Lane rotation
  // The first lane in the rotation moves on by one every cycle, common to all
  // banks.
  logic [1:0] rotation;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
    end else if (rotation == 2'(LANES - 1)) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // Greedy grant
  // Lanes are served in the rotating order, each taking its oldest eligible
  // slot that needs no bank granted to an earlier lane. We build the grant
  // for every rotation in parallel and pick one by the rotation register, so
  // the chain from one lane to the next is a single conflict check.
  logic [REQUESTS-1:0] order_grant [LANES];

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      order_grant[first] = '0;
      for (int position = 0; position < LANES; position++) begin
        int  lane;
        logic older_free;
        lane = (first + position) % LANES;
        older_free = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic free;
          free = eligible[lane*SLOTS+slot];
          for (int other = 0; other < REQUESTS; other++) begin
            if (other / SLOTS != lane && ((other / SLOTS + LANES - first) % LANES) < position) begin
              free = free && !(order_grant[first][other] && conflict[lane*SLOTS+slot][other]);
            end
          end
          order_grant[first][lane*SLOTS+slot] = free && !older_free;
          older_free = older_free | free;
        end
      end
    end
  end

  always_comb begin
    req_grant = order_grant[0];
    for (int first = 1; first < LANES; first++) begin
      if (rotation == 2'(first)) begin
        req_grant = order_grant[first];
      end
    end
  end

  // Checks run once a reset has acted
  // From a random start the reset can read as released before its
  // synchronizer has seen rst_n. A flag that starts clear and that only the
  // reset sets keeps the checks off until then. It drives nothing else.
  logic reset_seen = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen && reset === 1'b0;

  // Slot bank vectors follow the slot fields
  for (genvar request = 0; request < REQUESTS; request++) begin : g_request_check
    logic [BANKS-1:0] decoded;

    always_comb begin
      decoded = '0;
      if (req_need0[request]) begin
        decoded[bank0[request]] = 1'b1;
      end
      if (req_need1[request]) begin
        decoded[bank1[request]] = 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!checks_on)
      req_valid[request] |-> (bank_mask[request] == decoded
        && pair[request] == (req_need0[request] && req_need1[request] && bank0[request] == bank1[request])));
  end

  // Pair seconds
  logic [LANES-1:0] lane_pair;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pair[lane] = |(req_grant[lane*SLOTS +: SLOTS] & pair[lane*SLOTS +: SLOTS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= '0;
    end else begin
      second_valid <= lane_pair;
    end
  end

  // The second half is loaded as an AND-OR of the granted pair in every cycle
  // but the one that sends it, so the late grant reaches a data input and not
  // a clock gate enable. The bank mux reads it one cycle later.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  bank;
      logic [7:0]  set;
      logic [14:0] tag;
      logic [3:0]  context_out;
      bank = '0;
      set = '0;
      tag = '0;
      context_out = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic take;
        take = req_grant[lane*SLOTS+slot] && pair[lane*SLOTS+slot];
        bank = bank | ({3{take}} & bank1[lane*SLOTS+slot]);
        set = set | ({8{take}} & set1[lane*SLOTS+slot]);
        tag = tag | ({15{take}} & tag1[lane*SLOTS+slot]);
        context_out = context_out | ({4{take}} & context_id[lane*SLOTS+slot]);
      end
      if (!second_valid[lane]) begin
        second_bank[lane] <= bank;
        second_set[lane] <= set;
        second_tag[lane] <= tag;
        second_ctx[lane] <= context_out;
      end
    end
  end

  // Slot copies, read in the next cycle while the lane moves on
  logic [7:0]          copy_set0 [REQUESTS];
  logic [7:0]          copy_set1 [REQUESTS];
  logic [14:0]         copy_tag0 [REQUESTS];
  logic [14:0]         copy_tag1 [REQUESTS];
  logic [3:0]          copy_ctx [REQUESTS];
  logic [REQUESTS-1:0] copy_pair;

  always_ff @(posedge clk) begin
    for (int request = 0; request < REQUESTS; request++) begin
      if (req_valid[request]) begin
        copy_set0[request] <= set0[request];
        copy_set1[request] <= set1[request];
        copy_tag0[request] <= tag0[request];
        copy_tag1[request] <= tag1[request];
        copy_ctx[request] <= context_id[request];
        copy_pair[request] <= pair[request];
      end
    end
  end

  // Lookup selects, registered per bank so that the grant drives no wide mux
  logic [REQUESTS-1:0] choose_block0 [BANKS];
  logic [REQUESTS-1:0] choose_block1 [BANKS];
  logic [LANES-1:0]    choose_second [BANKS];
  logic [REQUESTS-1:0] next_block0 [BANKS];
  logic [REQUESTS-1:0] next_block1 [BANKS];
  logic [LANES-1:0]    next_second [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int request = 0; request < REQUESTS; request++) begin
        next_block0[bank][request] = req_grant[request] && req_need0[request] && bank0[request] == 3'(bank);
        next_block1[bank][request] = req_grant[request] && req_need1[request] && bank1[request] == 3'(bank) && !pair[request];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        next_second[bank][lane] = second_valid[lane] && second_bank[lane] == 3'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        lookup_valid[bank] <= 1'b0;
        choose_block0[bank] <= '0;
        choose_block1[bank] <= '0;
        choose_second[bank] <= '0;
      end else begin
        lookup_valid[bank] <= |{next_block0[bank], next_block1[bank], next_second[bank]};
        choose_block0[bank] <= next_block0[bank];
        choose_block1[bank] <= next_block1[bank];
        choose_second[bank] <= next_second[bank];
      end
    end
  end

  // Lookup data, one-hot AND-OR from registers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0]  set;
      logic [14:0] tag;
      logic [8:0]  dest;
      set = '0;
      tag = '0;
      dest = '0;
      for (int request = 0; request < REQUESTS; request++) begin
        logic pick0;
        logic pick1;
        pick0 = choose_block0[bank][request];
        pick1 = choose_block1[bank][request];
        set = set | ({8{pick0}} & copy_set0[request]) | ({8{pick1}} & copy_set1[request]);
        tag = tag | ({15{pick0}} & copy_tag0[request]) | ({15{pick1}} & copy_tag1[request]);
        dest = dest | ({9{pick0}} & {2'(request / SLOTS), 1'b0, copy_ctx[request], copy_pair[request], 1'b0});
        dest = dest | ({9{pick1}} & {2'(request / SLOTS), 1'b1, copy_ctx[request], 2'b00});
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic pick2;
        pick2 = choose_second[bank][lane];
        set = set | ({8{pick2}} & second_set[lane]);
        tag = tag | ({15{pick2}} & second_tag[lane]);
        dest = dest | ({9{pick2}} & {2'(lane), 1'b1, second_ctx[lane], 2'b01});
      end
      lookup_set[bank*8 +: 8] = set;
      lookup_tag[bank*15 +: 15] = tag;
      lookup_dest[bank*9 +: 9] = dest;
    end
  end

  // Return selects follow the lookups down the bank pipeline, so the return mux
  // and its clock gates start from registers and not from a decode of out_dest.
  logic [BANKS-1:0]    route_read [CHANNELS];
  logic [BANKS-1:0]    route_lookup [CHANNELS];
  logic [BANKS-1:0]    select [CHANNELS];
  logic [CHANNELS-1:0] middle_load;
  logic [CHANNELS-1:0] middle_valid;
  logic [CHANNELS-1:0] middle_hit;
  logic [CHANNELS-1:0] middle_first;
  logic [3:0]          middle_ctx [CHANNELS];
  logic [255:0]        middle_data [CHANNELS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        route_lookup[lane*2][bank] = |choose_block0[bank][lane*SLOTS +: SLOTS];
        route_lookup[lane*2+1][bank] = |choose_block1[bank][lane*SLOTS +: SLOTS] || choose_second[bank][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      middle_load <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        route_read[channel] <= '0;
        select[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        route_read[channel] <= route_lookup[channel];
        select[channel] <= route_read[channel];
        middle_load[channel] <= |route_read[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= '0;
    end else begin
      middle_valid <= middle_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic         hit;
      logic         first;
      logic [3:0]   context_out;
      logic [255:0] data;
      hit = 1'b0;
      first = 1'b0;
      context_out = '0;
      data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        hit = hit | (select[channel][bank] & out_hit[bank]);
        first = first | (select[channel][bank] & out_dest[bank*9+1]);
        context_out = context_out | ({4{select[channel][bank]}} & out_dest[bank*9+2 +: 4]);
        data = data | ({256{select[channel][bank]}} & out_data[bank*256 +: 256]);
      end
      if (middle_load[channel]) begin
        middle_hit[channel] <= hit;
        middle_first[channel] <= first;
        middle_ctx[channel] <= context_out;
        middle_data[channel] <= data;
      end
    end
  end

  // Every bank output goes to the one channel that its lookup named
  logic [BANKS-1:0] routed;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      routed[bank] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        routed[bank] = routed[bank] | select[channel][bank];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on) routed == out_valid);

  // One grant per lane at most
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (!checks_on) $onehot0(req_grant[lane*SLOTS +: SLOTS]));
  end

  // Lane input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= '0;
      ret_pair_first <= '0;
    end else begin
      ret_valid <= middle_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        ret_pair_first[lane] <= middle_valid[lane*2] && middle_first[lane*2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (middle_valid[lane*2] || middle_valid[lane*2+1]) begin
        ret_hit[lane*2] <= middle_hit[lane*2];
        ret_hit[lane*2+1] <= middle_hit[lane*2+1];
        if (middle_valid[lane*2]) begin
          ret_ctx[lane*4 +: 4] <= middle_ctx[lane*2];
        end else begin
          ret_ctx[lane*4 +: 4] <= middle_ctx[lane*2+1];
        end
      end
      if (middle_valid[lane*2]) begin
        ret_data0[lane*256 +: 256] <= middle_data[lane*2];
      end
      if (middle_valid[lane*2+1]) begin
        ret_data1[lane*256 +: 256] <= middle_data[lane*2+1];
      end
    end
  end

endmodule
