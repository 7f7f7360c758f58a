// AXI4 read slave that serves the index images and checks the master's rules
module axi_index_memory (
  input  logic         clk,
  input  logic         checking,
  input  logic [39:0]  araddr,
  input  logic [2:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  output int           violations
);

  localparam int IMAGES = 4;
  localparam int SMALL_BLOCKS = 1024;
  localparam int LARGE_BLOCKS = 4096;
  localparam int FULL_BLOCKS = 2048;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // error kinds, as the case files give them
  localparam int ERROR_SLVERR = 0;
  localparam int ERROR_DECERR = 1;
  localparam int ERROR_NO_LAST = 2;
  localparam int ERROR_FIRST_ONLY = 3;

  logic [255:0] small_image [0:SMALL_BLOCKS-1];
  logic [255:0] large_image [0:LARGE_BLOCKS-1];
  logic [255:0] full_a_image [0:FULL_BLOCKS-1];
  logic [255:0] full_b_image [0:FULL_BLOCKS-1];
  logic [39:0]  small_base = 40'h0A_FFFF_C000;
  logic [39:0]  large_base = 40'hF0_0001_0000;
  logic [39:0]  full_a_base = 40'h00_0000_0000;
  logic [39:0]  full_b_base = 40'h7F_FFFF_0000;

  // behaviour knobs
  int latency_min = 4;
  int latency_max = 20;
  int arready_percent = 100;
  bit hold_arready = 0;
  int error_kind [logic [39:0]];

  // outstanding reads, one per ID
  bit          pending [8];
  logic [39:0] pending_address [8];
  longint      pending_due [8];
  bit          presented [8];

  // responses on IDs that are not outstanding
  int spurious_ids [$];
  bit spurious_presented = 0;

  // figures for the testbench
  int     outstanding_small = 0;
  int     outstanding_large = 0;
  int     requests = 0;
  int     responses = 0;
  int     error_responses = 0;
  longint last_request_cycle [IMAGES];
  bit     fetched [logic [39:0]];
  longint cycle = 0;

  // driven state, applied at the falling edge
  logic         arready_next = 0;
  logic         rvalid_next = 0;
  logic [255:0] rdata_next = '0;
  logic [2:0]   rid_next = '0;
  logic [1:0]   rresp_next = '0;
  logic         rlast_next = 0;

  // previous cycle of AR, for the stability rule
  logic         ar_waiting = 0;
  logic [39:0]  ar_address_held = '0;
  logic [2:0]   ar_id_held = '0;

  logic [63:0]  random_state = 64'h2545_F491_4F6C_DD1D;

  initial begin
    violations = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    for (int image = 0; image < IMAGES; image++)
      last_request_cycle[image] = 0;
    for (int id = 0; id < 8; id++) begin
      pending[id] = 0;
      presented[id] = 0;
      pending_address[id] = '0;
      pending_due[id] = 0;
    end
    $readmemh("tests/cases/index/small.hex", small_image);
    $readmemh("tests/cases/index/large.hex", large_image);
    $readmemh("tests/cases/index/full_a.hex", full_a_image);
    $readmemh("tests/cases/index/full_b.hex", full_b_image);
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic configure(int minimum, int maximum, int ready_percent, int seed);
    latency_min = minimum;
    latency_max = maximum;
    arready_percent = ready_percent;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
  endtask

  task automatic add_spurious(int id);
    spurious_ids.push_back(id);
  endtask

  task automatic add_error(logic [39:0] address, int kind);
    error_kind[address] = kind;
  endtask

  // distinct block addresses fetched since the last clear
  task automatic clear_fetched();
    fetched.delete();
  endtask

  function automatic int fetched_blocks(int image);
    int count;
    count = 0;
    foreach (fetched[address]) begin
      if (image_of(address) == image)
        count++;
    end
    return count;
  endfunction

  function automatic logic [39:0] image_base(int image);
    case (image)
      0: return small_base;
      1: return large_base;
      2: return full_a_base;
      default: return full_b_base;
    endcase
  endfunction

  function automatic int image_blocks(int image);
    case (image)
      0: return SMALL_BLOCKS;
      1: return LARGE_BLOCKS;
      default: return FULL_BLOCKS;
    endcase
  endfunction

  function automatic int image_of(logic [39:0] address);
    for (int image = 0; image < IMAGES; image++) begin
      if (address >= image_base(image)
          && address < image_base(image) + 40'(image_blocks(image) * 32))
        return image;
    end
    return -1;
  endfunction

  function automatic logic [255:0] block_data(logic [39:0] address);
    int block;
    block = int'((address - image_base(image_of(address))) >> 5);
    case (image_of(address))
      0: return small_image[block];
      1: return large_image[block];
      2: return full_a_image[block];
      3: return full_b_image[block];
      default: return '0;
    endcase
  endfunction

  task automatic violation(string text);
    violations++;
    $display("BENCH FAIL: index memory: %s (cycle %0d)", text, cycle);
  endtask

  always @(posedge clk) begin
    int candidates [$];
    int chosen;
    int image;
    logic [39:0] address;

    cycle++;
    candidates.delete();

    // AR rules, from the values before this edge
    if (checking && arvalid === 1'b1) begin
      if (arlen !== 8'd0)
        violation($sformatf("ARLEN %0d", arlen));
      if (arsize !== 3'd5)
        violation($sformatf("ARSIZE %0d", arsize));
      if (arburst !== 2'b01)
        violation($sformatf("ARBURST %0d", arburst));
    end
    if (checking && ar_waiting) begin
      if (arvalid !== 1'b1)
        violation("arvalid dropped before arready");
      else if (araddr !== ar_address_held || arid !== ar_id_held)
        violation("AR payload changed before arready");
    end

    // AR handshake
    if (arvalid === 1'b1 && arready) begin
      address = araddr;
      image = image_of(address);
      if (checking)
        requests++;
      if (checking && pending[arid])
        violation($sformatf("ID %0d reused while outstanding", arid));
      if (checking && address[4:0] != 5'd0)
        violation($sformatf("unaligned address %h", address));
      if (checking && image < 0)
        violation($sformatf("address %h outside every index image", address));
      if (checking)
        fetched[address] = 1;
      pending[arid] = 1;
      presented[arid] = 0;
      pending_address[arid] = address;
      pending_due[arid] = cycle + longint'(random_range(latency_min, latency_max));
      if (image == 0)
        outstanding_small++;
      if (image == 1)
        outstanding_large++;
      if (image >= 0)
        last_request_cycle[image] = cycle;
    end
    ar_waiting = (arvalid === 1'b1) && !arready;
    ar_address_held = araddr;
    ar_id_held = arid;

    // R handshake
    if (rvalid && rready === 1'b1 && spurious_presented) begin
      spurious_presented = 0;
      rvalid_next = 0;
    end else if (rvalid && rready === 1'b1) begin
      image = image_of(pending_address[rid]);
      if (image == 0)
        outstanding_small--;
      if (image == 1)
        outstanding_large--;
      pending[rid] = 0;
      presented[rid] = 0;
      responses++;
      rvalid_next = 0;
    end

    // next response, any due ID in random order
    if (!rvalid_next) begin
      for (int id = 0; id < 8; id++) begin
        if (pending[id] && !presented[id] && pending_due[id] <= cycle)
          candidates.push_back(id);
      end
      if (spurious_ids.size() > 0 && !pending[spurious_ids[0]]
          && !(arvalid === 1'b1 && arid == 3'(spurious_ids[0]))) begin
        chosen = spurious_ids.pop_front();
        spurious_presented = 1;
        rvalid_next = 1;
        rid_next = 3'(chosen);
        rdata_next = {next_random(), next_random(), next_random(), next_random(),
                      next_random(), next_random(), next_random(), next_random()};
        rresp_next = RESP_OKAY;
        rlast_next = 1;
      end else if (candidates.size() > 0) begin
        chosen = candidates[random_range(0, candidates.size() - 1)];
        address = pending_address[chosen];
        presented[chosen] = 1;
        rvalid_next = 1;
        rid_next = 3'(chosen);
        rdata_next = block_data(address);
        rresp_next = RESP_OKAY;
        rlast_next = 1;
        if (image_of(address) < 0)
          rresp_next = RESP_DECERR;
        if (error_kind.exists(address)) begin
          error_responses++;
          rdata_next = {next_random(), next_random(), next_random(), next_random(),
                        next_random(), next_random(), next_random(), next_random()};
          case (error_kind[address])
            ERROR_SLVERR: rresp_next = RESP_SLVERR;
            ERROR_DECERR: rresp_next = RESP_DECERR;
            ERROR_NO_LAST: rlast_next = 0;
            default: begin
              rresp_next = RESP_SLVERR;
              error_kind.delete(address);
            end
          endcase
        end
      end
    end

    // no transfer before the design's reset has acted
    arready_next = checking && !hold_arready && (random_range(0, 99) < arready_percent);
  end

  always @(negedge clk) begin
    arready <= arready_next;
    rvalid <= rvalid_next;
    rid <= rid_next;
    rdata <= rdata_next;
    rresp <= rresp_next;
    rlast <= rlast_next;
  end

endmodule
