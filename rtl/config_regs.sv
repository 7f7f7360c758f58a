// Configuration registers behind the AXI4-Lite slave, with the engine control.
// The slave runs on the configuration clock and holds one write and one read
// at a time. A write goes ahead of a held read only if its address and data
// were both taken before the read address, otherwise the read goes first or in
// the same cycle and returns the old value. The engine control on the core
// clock keeps the shadow copy, the enable state machine and the event counters.

module config_regs #(
  parameter int LANES = 4
) (
  input  logic             cfg_clk,
  input  logic             cfg_reset,
  input  logic             cfg_reset_early,
  input  logic             clk,
  input  logic             core_reset,

  // AXI4-Lite slave
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // Engine state and events
  input  logic             contexts_live,
  input  logic             reads_outstanding,
  input  logic             loader_busy,
  input  logic             sweep_busy,
  input  logic [LANES-1:0] step_issued,
  input  logic             fill_issued,
  input  logic             hit_sent,
  input  logic             end_sent,

  // Memory test results
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [4:0]       mbist_first_fail,
  input  logic [23:0]      mbist_fail_map,

  // To the core
  output logic [1:0]       shadow_budget,
  output logic [1:0]       shadow_quality,
  output logic [31:0]      shadow_sentinel_row,
  output logic [31:0]      shadow_last_row,
  output logic [39:5]      shadow_index_base,
  output logic [31:0]      shadow_count_a,
  output logic [31:0]      shadow_count_c,
  output logic [31:0]      shadow_count_g,
  output logic [31:0]      shadow_count_t,
  output logic             run,
  output logic             accept_new,
  output logic             sweep_start,
  output logic             core_wake,
  output logic [1:0]       capture_pulses_minus_one
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENT_VALUE = 32'h414C4E01;

  // Word offsets
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SEARCH = 10'h002;
  localparam logic [9:0] SENTINEL_ROW = 10'h003;
  localparam logic [9:0] LAST_ROW = 10'h004;
  localparam logic [9:0] INDEX_BASE_LO = 10'h005;
  localparam logic [9:0] INDEX_BASE_HI = 10'h006;
  localparam logic [9:0] COUNT_A = 10'h008;
  localparam logic [9:0] COUNT_C = 10'h009;
  localparam logic [9:0] COUNT_G = 10'h00A;
  localparam logic [9:0] COUNT_T = 10'h00B;
  localparam logic [9:0] READS_DONE = 10'h010;
  localparam logic [9:0] HITS = 10'h011;
  localparam logic [9:0] STEPS = 10'h012;
  localparam logic [9:0] FILLS = 10'h013;
  localparam logic [9:0] COUNTER_CLEAR = 10'h014;
  localparam logic [9:0] MBIST_RESULT = 10'h018;
  localparam logic [9:0] MBIST_FAIL_MAP = 10'h019;
  localparam logic [9:0] IDENT = 10'h03F;

  logic        slave_reset;

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        read_before_write;
  logic        write_held;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_exec;
  logic        read_exec;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [31:0] write_mask;
  logic        write_mapped;
  logic [31:0] read_value;
  logic        read_mapped;

  // Registers
  logic        enable;
  logic [1:0]  capture_pulses;
  logic [1:0]  budget;
  logic [1:0]  quality;
  logic [31:0] sentinel_row;
  logic [31:0] last_row;
  logic [31:5] index_base_low;
  logic [7:0]  index_base_high;
  logic [31:0] count_a;
  logic [31:0] count_c;
  logic [31:0] count_g;
  logic [31:0] count_t;
  logic        counter_clear;

  logic        running;
  logic        sweeping;
  logic        draining;
  logic        busy;
  logic        engine_wake;
  logic [31:0] reads_done_count;
  logic [31:0] hits_count;
  logic [31:0] steps_count;
  logic [31:0] fills_count;

  assign slave_reset = cfg_reset || cfg_reset_early;

  // Address and data holding
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign write_held = aw_full && w_full;
  assign read_exec = ar_full && !s_axil_rvalid && (read_before_write || !write_held);
  assign write_exec = write_held && !s_axil_bvalid && !(ar_full && read_before_write && !read_exec);
  assign aw_full_next = aw_take || (aw_full && !write_exec);
  assign w_full_next = w_take || (w_full && !write_exec);
  assign ar_full_next = ar_take || (ar_full && !read_exec);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // Order of a held read and a held write
  // A read taken while the write still lacks its address or data is older,
  // and so is any read still held when a write completes.
  always_ff @(posedge cfg_clk) begin
    if (write_exec) begin
      read_before_write <= 1'b1;
    end else if (ar_take) begin
      read_before_write <= !write_held;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  // Handshake outputs
  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= !aw_full_next;
      s_axil_wready <= !w_full_next;
      s_axil_arready <= !ar_full_next;
      s_axil_bvalid <= write_exec || (s_axil_bvalid && !s_axil_bready);
      s_axil_rvalid <= read_exec || (s_axil_rvalid && !s_axil_rready);
    end
  end

  // Write decode
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{w_strobe[b]}};
    end
  end

  always_comb begin
    case (aw_word)
      CONTROL, STATUS, SEARCH, SENTINEL_ROW, LAST_ROW, INDEX_BASE_LO, INDEX_BASE_HI,
      COUNT_A, COUNT_C, COUNT_G, COUNT_T, READS_DONE, HITS, STEPS, FILLS,
      COUNTER_CLEAR, MBIST_RESULT, MBIST_FAIL_MAP, IDENT: begin
        write_mapped = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  // The response fields are reset too, so that no port is unknown in reset
  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      s_axil_bresp <= OKAY;
    end else if (write_exec) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // Register file
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      enable <= 1'b0;
      capture_pulses <= 2'd1;
      budget <= 2'd0;
      quality <= 2'd0;
      sentinel_row <= 32'd0;
      last_row <= 32'd0;
      index_base_low <= 27'd0;
      index_base_high <= 8'd0;
      count_a <= 32'd0;
      count_c <= 32'd0;
      count_g <= 32'd0;
      count_t <= 32'd0;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_exec && aw_word == COUNTER_CLEAR && w_strobe[0] && w_data[0];
      if (write_exec) begin
        case (aw_word)
          CONTROL: begin
            if (w_strobe[0]) begin
              enable <= w_data[0];
            end
            if (w_strobe[1]) begin
              capture_pulses <= w_data[9:8];
            end
          end
          SEARCH: begin
            if (w_strobe[0]) begin
              budget <= w_data[1:0];
              quality <= w_data[5:4];
            end
          end
          SENTINEL_ROW: begin
            sentinel_row <= (sentinel_row & ~write_mask) | (w_data & write_mask);
          end
          LAST_ROW: begin
            last_row <= (last_row & ~write_mask) | (w_data & write_mask);
          end
          INDEX_BASE_LO: begin
            index_base_low <= (index_base_low & ~write_mask[31:5]) | (w_data[31:5] & write_mask[31:5]);
          end
          INDEX_BASE_HI: begin
            if (w_strobe[0]) begin
              index_base_high <= w_data[7:0];
            end
          end
          COUNT_A: begin
            count_a <= (count_a & ~write_mask) | (w_data & write_mask);
          end
          COUNT_C: begin
            count_c <= (count_c & ~write_mask) | (w_data & write_mask);
          end
          COUNT_G: begin
            count_g <= (count_g & ~write_mask) | (w_data & write_mask);
          end
          COUNT_T: begin
            count_t <= (count_t & ~write_mask) | (w_data & write_mask);
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign capture_pulses_minus_one = capture_pulses;

  // Wake of the core
  // Only the enable and the counter clear reach the core outside the shadow
  // load. Their write wakes it a cfg_clk period before the register changes,
  // so the core sees every cycle of the clear pulse.
  assign core_wake = (write_exec && (aw_word == CONTROL || aw_word == COUNTER_CLEAR)) || engine_wake;

  // Read decode
  // Counters and status come from the core clock, which is synchronous and
  // twice as fast, so they are read directly.
  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (ar_word)
      CONTROL: begin
        read_value[0] = enable;
        read_value[9:8] = capture_pulses;
      end
      STATUS: begin
        read_value[5:0] = {mbist_fail, mbist_done, draining, busy, sweeping, running};
      end
      SEARCH: begin
        read_value[1:0] = budget;
        read_value[5:4] = quality;
      end
      SENTINEL_ROW: begin
        read_value = sentinel_row;
      end
      LAST_ROW: begin
        read_value = last_row;
      end
      INDEX_BASE_LO: begin
        read_value[31:5] = index_base_low;
      end
      INDEX_BASE_HI: begin
        read_value[7:0] = index_base_high;
      end
      COUNT_A: begin
        read_value = count_a;
      end
      COUNT_C: begin
        read_value = count_c;
      end
      COUNT_G: begin
        read_value = count_g;
      end
      COUNT_T: begin
        read_value = count_t;
      end
      READS_DONE: begin
        read_value = reads_done_count;
      end
      HITS: begin
        read_value = hits_count;
      end
      STEPS: begin
        read_value = steps_count;
      end
      FILLS: begin
        read_value = fills_count;
      end
      COUNTER_CLEAR: begin
        read_value = 32'd0;
      end
      MBIST_RESULT: begin
        read_value[0] = mbist_done;
        read_value[1] = mbist_fail;
        read_value[12:8] = mbist_first_fail;
      end
      MBIST_FAIL_MAP: begin
        read_value[23:0] = mbist_fail_map;
      end
      IDENT: begin
        read_value = IDENT_VALUE;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= OKAY;
    end else if (read_exec) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  // Core side
  engine_control #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (clk),
    .reset               (core_reset),
    .enable              (enable),
    .budget              (budget),
    .quality             (quality),
    .sentinel_row        (sentinel_row),
    .last_row            (last_row),
    .index_base          ({index_base_high, index_base_low}),
    .count_a             (count_a),
    .count_c             (count_c),
    .count_g             (count_g),
    .count_t             (count_t),
    .counter_clear       (counter_clear),
    .contexts_live       (contexts_live),
    .reads_outstanding   (reads_outstanding),
    .loader_busy         (loader_busy),
    .sweep_busy          (sweep_busy),
    .step_issued         (step_issued),
    .fill_issued         (fill_issued),
    .hit_sent            (hit_sent),
    .end_sent            (end_sent),
    .shadow_budget       (shadow_budget),
    .shadow_quality      (shadow_quality),
    .shadow_sentinel_row (shadow_sentinel_row),
    .shadow_last_row     (shadow_last_row),
    .shadow_index_base   (shadow_index_base),
    .shadow_count_a      (shadow_count_a),
    .shadow_count_c      (shadow_count_c),
    .shadow_count_g      (shadow_count_g),
    .shadow_count_t      (shadow_count_t),
    .run                 (run),
    .accept_new          (accept_new),
    .sweep_start         (sweep_start),
    .running             (running),
    .sweeping            (sweeping),
    .draining            (draining),
    .busy                (busy),
    .wake                (engine_wake),
    .reads_done_count    (reads_done_count),
    .hits_count          (hits_count),
    .steps_count         (steps_count),
    .fills_count         (fills_count)
  );

endmodule
