// Port hold and the drain that follows a port reset
//
// The hold follows PORT_RESET at once. When the bit falls we wait 8 cycles for
// the ingress count to settle, take the beats accepted so far as our target and
// wait until the router head has passed all of them, or until a host reset has
// flushed the ingress FIFO. Then we wait until every beat of this port that the
// router has sent into the bus has reached our stage, so no reference from
// before the clear can enter the new queue, however long it was held up behind
// another port.
module lsc_hold_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_port_reset,
  input  logic [7:0] ingress_accepted,
  input  logic [7:0] ingress_popped,
  input  logic       ingress_flushed,
  input  logic [7:0] port_sent,
  input  logic       arrived,
  output logic       port_hold,
  output logic       hold,
  output logic       ready
);

  typedef enum logic [2:0] {
    READY,
    HELD,
    SETTLE,
    CATCH_UP,
    ARRIVE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] timer;
  logic [2:0] timer_next;
  logic [7:0] target;
  logic [7:0] popped;
  logic signed [7:0] behind;
  logic       passed;
  logic       flush_seen;
  logic       flushed;
  logic [7:0] sent;
  logic [7:0] arrivals;
  logic       all_arrived;

  // The router's count is registered on arrival, because it comes from the
  // host column. Seeing it a cycle late only ends the drain a cycle later.
  always_ff @(posedge clk) begin
    popped <= ingress_popped;
  end

  // wrapping compare against the target
  assign behind = popped - target;
  assign passed = behind >= 0;

  // Beats of this port sent by the router and seen at our stage. Both counts
  // wrap and only the core reset clears them, so a host reset during a drain
  // leaves them in step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      arrivals <= '0;
    end else begin
      sent <= port_sent;
      if (arrived) begin
        arrivals <= arrivals + 8'd1;
      end
    end
  end

  assign all_arrived = arrivals == sent;

  // A host reset while we drain restarts both ingress counts at 0, so the
  // target means nothing after it. The flush also empties the FIFO, and every
  // beat that had left it is counted in sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      flushed <= 1'b0;
    end else begin
      flush_seen <= ingress_flushed;
      if (state == HELD) begin
        flushed <= 1'b0;
      end else if (flush_seen) begin
        flushed <= 1'b1;
      end
    end
  end

  always_comb begin
    state_next = state;
    timer_next = timer - 3'd1;
    if (cfg_port_reset) begin
      state_next = HELD;
    end else begin
      case (state)
        HELD: begin
          state_next = SETTLE;
          timer_next = 3'd7;
        end
        SETTLE: begin
          if (timer == 3'd0) begin
            state_next = CATCH_UP;
          end
        end
        CATCH_UP: begin
          if (passed || flushed) begin
            state_next = ARRIVE;
          end
        end
        ARRIVE: begin
          if (all_arrived) begin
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
      timer <= 3'd0;
      ready <= 1'b1;
    end else begin
      state <= state_next;
      timer <= timer_next;
      ready <= state_next == READY;
    end
  end

  // The partition's pin takes a copy of the hold a cycle later, so that its
  // register can sit beside the partition with nothing in front of it but
  // wire. The column's own clears are registered from the hold as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      port_hold <= 1'b0;
    end else begin
      hold <= state_next != READY;
      port_hold <= hold;
    end
  end

  // drain target
  always_ff @(posedge clk) begin
    if (state == SETTLE && timer == 3'd0) begin
      target <= ingress_accepted;
    end
  end

endmodule
