// Trace receiver of one port
//
// Twenty lanes are captured on both edges of the forwarded clock, and each
// clock cycle gives one 40-bit beat. Unlocked, we look for two idle records in
// a row at one beat phase; locked, we assemble four beats into a record and
// judge it. Valid records go to the rx FIFO, idle ones are skipped, and a
// framing, parity or core range error drops the lock.
module lsc_trace_rx
  import lsc_pkg::*;
(
  input  logic                   rx_clk,
  input  logic [19:0]            rx_data,
  input  logic                   core_rst_n,
  input  logic                   scan_mode,

  output logic                   rx_rst_n,
  output logic                   locked,
  output logic                   record_valid,
  input  logic                   record_ready,
  output logic [RECORD_BITS-1:0] record
);

  localparam int LOCK_WORDS = 8;

  // capture flops, fed straight by the lanes
  logic [19:0] capture_rise;
  logic [19:0] capture_fall;

  always_ff @(posedge rx_clk) begin
    capture_rise <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    capture_fall <= rx_data;
  end

  // rx domain reset
  lsc_reset_sync u_reset_sync (
    .clk      (rx_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_rst_n)
  );

  // beat of this cycle, falling half on top
  logic [39:0] beat;

  always_ff @(posedge rx_clk) begin
    beat <= {capture_fall, capture_rise};
  end

  // lock search
  logic [3:0] search_count;
  logic [1:0] expected_phase;
  logic       matches_expected;
  logic       matches_first;

  assign expected_phase = search_count[1:0];
  assign matches_expected = beat == IDLE_RECORD[40*expected_phase +: 40];
  assign matches_first = beat == IDLE_RECORD[39:0];

  // record assembly and judgement
  logic [1:0]   phase;
  logic [119:0] assembly;
  logic         complete;
  logic         idle;
  logic         parity_odd;
  logic         core_in_range;
  logic         error;

  assign record = {beat, assembly};
  assign complete = locked && phase == 2'd3;
  assign idle = record == IDLE_RECORD;
  assign parity_odd = ^record;
  assign core_in_range = record[CORE_LSB +: 4] < 4'(CORES);

  always_comb begin
    if (!record[VALID_BIT]) begin
      error = !idle;
    end else begin
      error = parity_odd || !core_in_range;
    end
  end

  assign record_valid = complete && record[VALID_BIT] && !error;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      locked <= 1'b0;
      search_count <= '0;
      phase <= '0;
    end else if (!locked) begin
      if (matches_expected) begin
        search_count <= search_count + 4'd1;
      end else if (matches_first) begin
        search_count <= 4'd1;
      end else begin
        search_count <= '0;
      end
      if (matches_expected && search_count == 4'(LOCK_WORDS - 1)) begin
        locked <= 1'b1;
      end
      phase <= '0;
    end else begin
      if (complete && error) begin
        locked <= 1'b0;
      end
      search_count <= '0;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge rx_clk) begin
    assembly <= {beat, assembly[119:40]};
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (rx_clk),
    .rst_n  (rx_rst_n),
    .enabled(checks_on)
  );

  // The link honours stop and the core side pops far faster than records
  // arrive, so the FIFO never refuses a record.
  fifo_takes_record: assert property (@(posedge rx_clk) disable iff (!checks_on || rx_rst_n !== 1'b1)
    record_valid |-> record_ready);

endmodule
