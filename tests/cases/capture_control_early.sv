// Capture controller with a fault for the failing case. The window opens in
// WAIT already, and the count is loaded one cycle after the hand-over, so
// the gates pass a pulse in the cycle before the load.

module capture_control (
  input  logic       clk,
  input  logic       capture_mode,
  input  logic       handed_over,
  input  logic [1:0] pulses_minus_one,
  output logic       window
);

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    PULSE = 2'd1,
    DONE  = 2'd2
  } state_t;

  state_t     state;
  logic [1:0] remaining;
  logic       settled;

  // The handover flag is cleared at once when shift starts, so a shift
  // between two captures always brings the controller back to WAIT.
  always_ff @(posedge clk) begin
    if (!capture_mode || !handed_over) begin
      state <= WAIT;
      remaining <= 2'd0;
      settled <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          settled <= 1'b1;
          if (settled) begin
            state <= PULSE;
            remaining <= pulses_minus_one;
          end
        end
        PULSE: begin
          if (remaining == 2'd0) begin
            state <= DONE;
          end else begin
            remaining <= remaining - 2'd1;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign window = state == WAIT || state == PULSE;

endmodule
