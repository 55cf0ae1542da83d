// Port hold and the drain that follows a port reset
//
// The hold follows PORT_RESET at once. When the bit falls we wait 8 cycles for
// the ingress count to settle, take the beats accepted so far as our target,
// wait until the router head has passed all of them, and then give the bus 16
// more cycles to empty before the port is ready again.
module lsc_hold_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_port_reset,
  input  logic [7:0] ingress_accepted,
  input  logic [7:0] ingress_popped,
  output logic       port_hold,
  output logic       ready
);

  typedef enum logic [2:0] {
    READY,
    HELD,
    SETTLE,
    CATCH_UP,
    EMPTY
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] timer;
  logic [3:0] timer_next;
  logic [7:0] target;
  logic signed [7:0] behind;
  logic       passed;

  // wrapping compare against the target
  assign behind = ingress_popped - target;
  assign passed = behind >= 0;

  always_comb begin
    state_next = state;
    timer_next = timer - 4'd1;
    if (cfg_port_reset) begin
      state_next = HELD;
    end else begin
      case (state)
        HELD: begin
          state_next = SETTLE;
          timer_next = 4'd7;
        end
        SETTLE: begin
          if (timer == 4'd0) begin
            state_next = CATCH_UP;
          end
        end
        CATCH_UP: begin
          if (passed) begin
            state_next = EMPTY;
            timer_next = 4'd15;
          end
        end
        EMPTY: begin
          if (timer == 4'd0) begin
            state_next = READY;
          end
        end
        default: begin
          state_next = READY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      timer <= 4'd0;
      port_hold <= 1'b0;
      ready <= 1'b1;
    end else begin
      state <= state_next;
      timer <= timer_next;
      port_hold <= state_next != READY;
      ready <= state_next == READY;
    end
  end

  // drain target
  always_ff @(posedge clk) begin
    if (state == SETTLE && timer == 4'd0) begin
      target <= ingress_accepted;
    end
  end

endmodule
