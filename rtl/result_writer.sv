// Result stream writer, round robin over the lanes' result queues

module result_writer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 persist_reset,

  input  logic [LANES-1:0]     rec_valid,
  input  logic [LANES*128-1:0] rec_data,
  output logic [LANES-1:0]     rec_ready,

  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,

  output logic                 hit_sent,
  output logic                 end_sent,
  output logic                 busy
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_valid;
  logic [LANES-1:0]     taken;
  logic [LANES-1:0]     candidates;
  logic                 transfer;
  logic [LANE_BITS-1:0] transfer_lane;
  logic                 hold_valid;
  logic                 hold_valid_next;
  logic [127:0]         hold_data;
  logic                 output_free;
  logic                 output_load;
  logic                 output_valid;
  logic                 output_end;
  logic                 sent;
  logic                 sent_end;

  // Transfers
  // The ready to each lane comes from a register, so the lanes' queues see
  // neither the stream's tready nor the other lanes in the same cycle.
  assign taken = rec_valid & rec_ready;
  assign transfer = |taken;

  always_comb begin
    transfer_lane = '0;
    for (int g = 0; g < LANES; g++) begin
      if (rec_ready[g]) begin
        transfer_lane = LANE_BITS'(g);
      end
    end
  end

  // Next grant
  assign candidates = rec_valid & ~taken;

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = next_lane;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      for (int g = 0; g < LANES; g++) begin
        if (candidates[g] && (int'(next_lane) + offset == g || int'(next_lane) + offset == g + LANES)) begin
          pick_valid = 1'b1;
          pick_lane = LANE_BITS'(g);
        end
      end
    end
  end

  assign output_free = !output_valid || m_axis_tready;
  assign output_load = hold_valid && output_free;
  assign hold_valid_next = transfer || (hold_valid && !output_load);

  // The next grant is formed for both values of tready, which then only
  // selects between them, so the port sees a single gate to the registers
  logic [LANES-1:0]     ready_if_sent;
  logic [LANES-1:0]     ready_if_held;
  logic [LANE_BITS-1:0] following_lane;
  logic                 grant_if_sent;
  logic                 grant_if_held;

  assign grant_if_sent = !transfer && pick_valid;
  assign grant_if_held = !(transfer || (hold_valid && output_valid)) && pick_valid;
  assign following_lane = int'(pick_lane) == LANES - 1 ? '0 : pick_lane + 1'b1;

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      ready_if_sent[g] = grant_if_sent && pick_lane == LANE_BITS'(g);
      ready_if_held[g] = grant_if_held && pick_lane == LANE_BITS'(g);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_ready <= '0;
      next_lane <= '0;
    end else begin
      rec_ready <= m_axis_tready ? ready_if_sent : ready_if_held;
      if (m_axis_tready ? grant_if_sent : grant_if_held) begin
        next_lane <= following_lane;
      end
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      hold_data <= rec_data[128*transfer_lane +: 128];
    end
  end

  // Output register
  // Valid and data survive a core reset alone, so a record on the port
  // completes its handshake. The port flops drive nothing else, and the
  // logic inside reads copies.
  always_ff @(posedge clk) begin
    if (persist_reset) begin
      m_axis_tvalid <= 1'b0;
      output_valid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= 1'b1;
      output_valid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= hold_data;
      output_end <= hold_data[127];
    end
  end

  assign m_axis_tlast = 1'b1;

  // Sent records for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
    end else begin
      sent <= output_valid && m_axis_tready;
    end
    sent_end <= output_end;
  end

  assign busy = hold_valid || output_valid;

  assign hit_sent = sent && !sent_end;
  assign end_sent = sent && sent_end;

endmodule
