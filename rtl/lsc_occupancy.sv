// Admission, window occupancy and stop of one port
//
// A record popped from the rx FIFO is registered, then admitted or dropped
// against its core's enable, out-of-step mark and window count. Each core's
// count rises on admission and falls on retire, and its stop flop is loaded
// from the new count in the same cycle. The full and high-water compares are
// done on the old count for each of the three possible steps, so the stage
// stays short.
module lsc_occupancy
  import lsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [CORES-1:0]       core_enable,
  input  logic                   host_reset,
  input  logic                   locked,

  input  logic                   pop_valid,
  input  logic [RECORD_BITS-1:0] pop_record,

  input  logic                   retire_valid,
  input  logic [3:0]             retire_core,

  output logic                   win_valid,
  output logic [3:0]             win_core,
  output logic [CORES-1:0]       win_core_select,
  output logic [RECORD_BITS-1:0] win_record,

  output logic [CORES-1:0]       rx_stop,
  output logic [CORES-1:0]       out_of_step,
  output logic                   rec_drop,
  output logic                   lock_loss,
  output logic                   error_valid,
  output logic [2:0]             error_cause,
  output logic [3:0]             error_core
);

  localparam logic [2:0] CAUSE_OVERFLOW = 3'd1;
  localparam logic [2:0] CAUSE_DISABLED = 3'd2;
  localparam logic [2:0] CAUSE_LOCK = 3'd3;

  // popped record
  logic                   popped_valid;
  logic [RECORD_BITS-1:0] popped_record;
  logic [3:0]             popped_core;
  logic [CORES-1:0]       popped_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    popped_record <= pop_record;
    for (int c = 0; c < CORES; c++) begin
      popped_select[c] <= pop_record[CORE_LSB +: 4] == 4'(c);
    end
  end

  assign popped_core = popped_record[CORE_LSB +: 4];

  // admission
  logic [COUNT_BITS-1:0] count [CORES];
  logic [CORES-1:0]      full;
  logic [CORES-1:0]      admit_ok;
  logic [CORES-1:0]      increment;
  logic [CORES-1:0]      decrement;
  logic [CORES-1:0]      overflow;
  logic [CORES-1:0]      disabled;
  logic                  admit;

  assign admit_ok = core_enable & ~out_of_step & ~full;
  assign increment = {CORES{popped_valid}} & popped_select & admit_ok;
  assign overflow = {CORES{popped_valid}} & popped_select & core_enable & ~out_of_step & full;
  assign disabled = {CORES{popped_valid}} & popped_select & ~core_enable;
  assign admit = |increment;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      decrement[c] = retire_valid && retire_core == 4'(c);
    end
  end

  // counts, with the full and high-water compares in the same stage
  // Both neighbours of each count are formed ahead of the step decision, so
  // the retire decode does not run into a carry chain.
  logic [COUNT_BITS-1:0] count_up [CORES];
  logic [COUNT_BITS-1:0] count_down [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      count_up[c] = count[c] + 1'b1;
      count_down[c] = count[c] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (!rst_n) begin
        count[c] <= '0;
        full[c] <= 1'b0;
        rx_stop[c] <= 1'b1;
      end else if (increment[c] && !decrement[c]) begin
        count[c] <= count_up[c];
        full[c] <= count[c] == COUNT_BITS'(WINDOW - 1);
        rx_stop[c] <= !locked || count[c] >= COUNT_BITS'(HIGH_WATER - 1);
      end else if (decrement[c] && !increment[c]) begin
        count[c] <= count_down[c];
        full[c] <= 1'b0;
        rx_stop[c] <= !locked || count[c] >= COUNT_BITS'(HIGH_WATER + 1);
      end else begin
        rx_stop[c] <= !locked || count[c] >= COUNT_BITS'(HIGH_WATER);
      end
    end
  end

  // window write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_core <= '0;
    end else if (admit) begin
      win_core <= popped_core;
    end
  end

  always_ff @(posedge clk) begin
    win_core_select <= popped_select;
    win_record <= popped_record;
  end

  // out of step
  logic locked_previous;
  logic lock_lost;

  assign lock_lost = locked_previous && !locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_previous <= 1'b0;
      out_of_step <= '0;
    end else begin
      locked_previous <= locked;
      if (host_reset || lock_lost) begin
        out_of_step <= '1;
      end else begin
        out_of_step <= out_of_step | overflow;
      end
    end
  end

  // status pulses
  // A lock loss that meets a record error waits one cycle, so both reach
  // the error report.
  logic record_error;
  logic lock_error_waiting;

  assign record_error = |(overflow | disabled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_drop <= 1'b0;
      lock_loss <= 1'b0;
      error_valid <= 1'b0;
      lock_error_waiting <= 1'b0;
    end else begin
      rec_drop <= popped_valid && !admit;
      lock_loss <= lock_lost;
      error_valid <= record_error || lock_lost || lock_error_waiting;
      lock_error_waiting <= record_error && (lock_lost || lock_error_waiting);
    end
  end

  always_ff @(posedge clk) begin
    error_core <= popped_core;
    if (|overflow) begin
      error_cause <= CAUSE_OVERFLOW;
    end else if (|disabled) begin
      error_cause <= CAUSE_DISABLED;
    end else begin
      error_cause <= CAUSE_LOCK;
      error_core <= '0;
    end
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  // checks
  // They compare registered values only, so every simulator samples them
  // alike.
  for (genvar c = 0; c < CORES; c++) begin : g_check
    // The count first reads HIGH_WATER two cycles after the pop, and its
    // stop is already high then.
    stop_after_high_water: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      count[c] == COUNT_BITS'(HIGH_WATER) && $past(count[c]) == COUNT_BITS'(HIGH_WATER - 1) |-> rx_stop[c]);
    stop_with_count: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      $past(rst_n) |-> rx_stop[c] == (!$past(locked) || count[c] >= COUNT_BITS'(HIGH_WATER)));
    full_with_count: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      full[c] == (count[c] == COUNT_BITS'(WINDOW)));
    count_in_window: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      count[c] <= COUNT_BITS'(WINDOW));
    retire_of_held_record: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      $past(rst_n) && $past(decrement[c]) && !$past(increment[c]) |-> $past(count[c]) != '0);
  end

  pop_spacing: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    popped_valid |-> !$past(popped_valid, 1) && !$past(popped_valid, 2) && !$past(popped_valid, 3));

endmodule
