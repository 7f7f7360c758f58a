// March C- memory test of every macro in parallel.
// One address sequence drives the BIST ports of all macros, since they are
// all 256 words deep. Each wrapper compares its own read data with the
// expected solid background and keeps a sticky failure flag, which we collect
// into the failure map when the last element ends.

module mbist_ctrl #(
  parameter int MACROS = 24
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              mbist_mode,
  input  logic              start,

  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_check,
  output logic              bist_expect,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail,

  output logic              done,
  output logic              fail,
  output logic [4:0]        first_fail,
  output logic [MACROS-1:0] fail_map
);

  // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam int ELEMENTS = 6;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2,
    DONE  = 2'd3
  } state_t;

  state_t      state;
  logic        start_seen;
  logic        start_rise;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        has_read;
  logic        has_write;
  logic        read_value;
  logic        write_value;
  logic        descending;
  logic        last_address;
  logic        read_now;
  logic        write_now;
  logic        element_end;
  logic        read_pending;
  logic        read_expect;
  logic [1:0]  drain_count;
  logic [4:0]  lowest_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  assign start_rise = mbist_mode && start && !start_seen;

  // Element table
  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign read_now = state == MARCH && has_read && !write_phase;
  assign write_now = state == MARCH && has_write && (write_phase || !has_read);
  assign element_end = last_address && (write_now || (read_now && !has_write));

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE: begin
          if (start_rise) begin
            state <= MARCH;
            done <= 1'b0;
          end
        end
        MARCH: begin
          if (element_end && element == 3'(ELEMENTS - 1)) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drain_count == 2'd3) begin
            state <= DONE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (read_now && has_write) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
      end else begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= 2'd0;
    end else begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // Macro ports
  // Commands leave through registers, and the compare follows one cycle
  // after each read, when the macro's read data is valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      bist_ce <= read_now || write_now;
      bist_we <= write_now;
      read_pending <= read_now;
      bist_check <= read_pending;
      bist_clear <= start_rise;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= write_value;
    read_expect <= read_value;
    bist_expect <= read_expect;
  end

  // Results
  always_comb begin
    lowest_fail = 5'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (bist_fail[m]) begin
        lowest_fail = 5'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_map <= '0;
      fail <= 1'b0;
      first_fail <= 5'd0;
    end else if (state == DRAIN && drain_count == 2'd3) begin
      fail_map <= bist_fail;
      fail <= |bist_fail;
      first_fail <= lowest_fail;
    end
  end

endmodule
