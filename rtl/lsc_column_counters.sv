// Port status, counters and FIRST_ERROR of one column
module lsc_column_counters
  import lsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_port_reset,

  input  logic             sts_locked,
  input  logic [CORES-1:0] sts_out_of_step,
  input  logic             sts_rec_drop,
  input  logic             sts_trace_drop,
  input  logic             sts_lock_loss,
  input  logic             sts_error_valid,
  input  logic [2:0]       sts_error_cause,
  input  logic [3:0]       sts_error_core,

  input  logic             discard,
  input  logic [2:0]       discard_cause,
  input  logic [3:0]       discard_core,
  input  logic             skipped,
  input  logic [3:0]       skipped_core,
  input  logic             compared,
  input  logic             mismatched,

  output logic             port_locked,
  output logic [CORES-1:0] out_of_step,
  output logic [11:0]      first_error,
  output logic [15:0]      rec_drops,
  output logic [15:0]      ref_discards,
  output logic [15:0]      trace_drops,
  output logic [15:0]      mismatches,
  output logic [15:0]      lock_losses,
  output logic [31:0]      compares
);

  logic       clear;
  logic       rec_drop;
  logic       trace_drop;
  logic       lock_loss;
  logic       port_error;
  logic [2:0] port_error_cause;
  logic [3:0] port_error_core;

  assign clear = !rst_n || cfg_port_reset;

  // partition status, registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_locked <= 1'b0;
      out_of_step <= '0;
      rec_drop <= 1'b0;
      trace_drop <= 1'b0;
      lock_loss <= 1'b0;
      port_error <= 1'b0;
    end else begin
      port_locked <= sts_locked;
      out_of_step <= sts_out_of_step;
      rec_drop <= sts_rec_drop;
      trace_drop <= sts_trace_drop;
      lock_loss <= sts_lock_loss;
      port_error <= sts_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_error_cause <= sts_error_cause;
    port_error_core <= sts_error_core;
  end

  // saturating counters
  function automatic logic [15:0] count_up(logic [15:0] value, logic event_seen);
    if (event_seen && value != 16'hFFFF) begin
      count_up = value + 16'd1;
    end else begin
      count_up = value;
    end
  endfunction

  // A discard at the stage and one at the queue can meet in a cycle.
  function automatic logic [15:0] count_two(logic [15:0] value, logic first_seen, logic second_seen);
    if (first_seen && second_seen && value < 16'hFFFE) begin
      count_two = value + 16'd2;
    end else if (first_seen || second_seen) begin
      count_two = count_up(value, 1'b1);
    end else begin
      count_two = value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      rec_drops <= '0;
      ref_discards <= '0;
      trace_drops <= '0;
      mismatches <= '0;
      lock_losses <= '0;
    end else begin
      rec_drops <= count_up(rec_drops, rec_drop);
      ref_discards <= count_two(ref_discards, discard, skipped);
      trace_drops <= count_up(trace_drops, trace_drop);
      mismatches <= count_up(mismatches, mismatched);
      lock_losses <= count_up(lock_losses, lock_loss);
    end
  end

  // COMPARES in two halves. The upper half steps on a flag, formed a cycle
  // ahead, that the lower half is all ones, so no carry runs through all 32
  // bits in one cycle and the count is still exact in every cycle.
  logic low_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      compares <= '0;
      low_full <= 1'b0;
    end else begin
      compares[15:0] <= compares[15:0] + 16'(compared);
      if (compared && low_full) begin
        compares[31:16] <= compares[31:16] + 16'd1;
      end
      if (compared) begin
        low_full <= compares[15:0] == 16'hFFFE;
      end else begin
        low_full <= compares[15:0] == 16'hFFFF;
      end
    end
  end

  // first error, the partition's first in a tie
  logic       error_valid;
  logic [2:0] error_cause;
  logic [3:0] error_core;

  always_ff @(posedge clk) begin
    if (clear) begin
      error_valid <= 1'b0;
      error_cause <= '0;
      error_core <= '0;
    end else if (!error_valid && port_error) begin
      error_valid <= 1'b1;
      error_cause <= port_error_cause;
      error_core <= port_error_core;
    end else if (!error_valid && discard && discard_cause != 3'd0) begin
      error_valid <= 1'b1;
      error_cause <= discard_cause;
      error_core <= discard_core;
    end else if (!error_valid && skipped) begin
      error_valid <= 1'b1;
      error_cause <= 3'd6;
      error_core <= skipped_core;
    end
  end

  assign first_error = {error_core, 4'd0, error_cause, error_valid};

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  a_low_full : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    low_full == &compares[15:0]);

endmodule
