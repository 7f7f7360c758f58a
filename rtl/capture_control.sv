// Pulse window for at-speed capture.
// After scan enable falls and the root switch has handed over to the core
// clock, we open every group gate for exactly the programmed number of core
// clock pulses, then keep them closed until the next shift. The count is
// taken from the configuration register, which holds still during capture.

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

  // The handover flag is cleared at once when shift starts, so a shift
  // between two captures always brings the controller back to WAIT.
  always_ff @(posedge clk) begin
    if (!capture_mode || !handed_over) begin
      state <= WAIT;
      remaining <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          state <= PULSE;
          remaining <= pulses_minus_one;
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

  assign window = state == PULSE;

endmodule
