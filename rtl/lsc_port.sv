// Port partition: trace receiver, rx FIFO, occupancy and compressor
//
// Every port is registered here, apart from the clocks, the lanes (which go
// straight to the capture flops), the core reset (which has a pipeline of its
// own) and the scan pins. The port reset bit resets the clk_core logic and,
// through a synchronizer, the rx domain.
module lsc_port
  import lsc_pkg::*;
(
  input  logic             rx_clk,
  input  logic [19:0]      rx_data,
  output logic [CORES-1:0] rx_stop,

  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic             cfg_port_reset,
  input  logic [CORES-1:0] cfg_core_enable,
  input  logic             cfg_host_reset,

  output logic             win_valid,
  output logic [3:0]       win_core,
  output logic [159:0]     win_record,

  input  logic             ret_valid,
  input  logic [3:0]       ret_core,

  output logic             egr_valid,
  input  logic             egr_ready,
  output logic [255:0]     egr_data,
  output logic             egr_last,

  output logic             sts_locked,
  output logic [CORES-1:0] sts_out_of_step,
  output logic             sts_rec_drop,
  output logic             sts_trace_drop,
  output logic             sts_lock_loss,
  output logic             sts_error_valid,
  output logic [2:0]       sts_error_cause,
  output logic [3:0]       sts_error_core,

  input  logic             scan_en,
  input  logic             scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]       scan_out
);

  localparam int POP_SPACING = 4;
  localparam int BEAT_SPACING = 4;

  // core reset: rst_core_n pipeline and the port reset bit
  logic rst_core_stage;
  logic port_reset_q;
  // rst_n also feeds the rx domain's reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_core) begin
    rst_core_stage <= rst_core_n;
    port_reset_q <= cfg_port_reset;
    rst_n <= rst_core_stage && !port_reset_q;
  end

  // input registers
  logic [CORES-1:0] core_enable_q;
  logic             host_reset_q;
  logic             ret_valid_q;
  logic [3:0]       ret_core_q;
  logic             egr_ready_q;

  always_ff @(posedge clk_core) begin
    core_enable_q <= cfg_core_enable;
    ret_core_q <= ret_core;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      host_reset_q <= 1'b0;
      ret_valid_q <= 1'b0;
      egr_ready_q <= 1'b0;
    end else begin
      host_reset_q <= cfg_host_reset;
      ret_valid_q <= ret_valid;
      egr_ready_q <= egr_ready;
    end
  end

  // receiver and rx FIFO
  logic                   rx_rst_n;
  logic                   rx_locked;
  logic                   rx_record_valid;
  logic                   rx_record_ready;
  logic [RECORD_BITS-1:0] rx_record;

  lsc_trace_rx u_trace_rx (
    .rx_clk       (rx_clk),
    .rx_data      (rx_data),
    .core_rst_n   (rst_n),
    .scan_mode    (scan_mode),
    .rx_rst_n     (rx_rst_n),
    .locked       (rx_locked),
    .record_valid (rx_record_valid),
    .record_ready (rx_record_ready),
    .record       (rx_record)
  );

  logic                   fifo_valid;
  logic                   fifo_ready;
  logic [RECORD_BITS-1:0] fifo_record;

  lsc_rx_fifo u_rx_fifo (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .push_valid  (rx_record_valid),
    .push_ready  (rx_record_ready),
    .push_record (rx_record),
    .clk_core    (clk_core),
    .core_rst_n  (rst_n),
    .pop_valid   (fifo_valid),
    .pop_ready   (fifo_ready),
    .pop_record  (fifo_record),
    .scan_mode   (scan_mode),
    .test_enable (scan_en)
  );

  // lock state into clk_core
  // The lock flop is only cleared by rx_clk edges, so we also require the rx
  // reset to be seen released here; a port whose rx_clk is stopped then reads
  // unlocked rather than unknown.
  logic rx_locked_seen;
  logic rx_released;
  logic locked;

  lsc_sync u_locked_sync (
    .clk     (clk_core),
    .data_in (rx_locked),
    .data_out(rx_locked_seen)
  );

  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_rx_reset_seen (
    .clk      (clk_core),
    .rst_in_n (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_released)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= rx_locked_seen && rx_released;
    end
  end

  assign sts_locked = locked;

  // pop pacing
  logic [1:0] since_pop;
  logic       pop;

  assign fifo_ready = since_pop == 2'(POP_SPACING - 1);
  assign pop = fifo_valid && fifo_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n || pop) begin
      since_pop <= '0;
    end else if (!fifo_ready) begin
      since_pop <= since_pop + 2'd1;
    end
  end

  // occupancy and admission
  logic [CORES-1:0] win_core_select;

  lsc_occupancy u_occupancy (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .core_enable    (core_enable_q),
    .host_reset     (host_reset_q),
    .locked         (locked),
    .pop_valid      (pop),
    .pop_record     (fifo_record),
    .retire_valid   (ret_valid_q),
    .retire_core    (ret_core_q),
    .win_valid      (win_valid),
    .win_core       (win_core),
    .win_core_select(win_core_select),
    .win_record     (win_record),
    .rx_stop        (rx_stop),
    .out_of_step    (sts_out_of_step),
    .rec_drop       (sts_rec_drop),
    .lock_loss      (sts_lock_loss),
    .error_valid    (sts_error_valid),
    .error_cause    (sts_error_cause),
    .error_core     (sts_error_core)
  );

  // compressor
  logic beat_valid;

  lsc_compressor u_compressor (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .clear             (host_reset_q),
    .record_valid      (win_valid),
    .record_core_select(win_core_select),
    .record            (win_record),
    .stop              (rx_stop),
    .beat_valid        (beat_valid),
    .beat_data         (egr_data),
    .beat_last         (egr_last),
    .beat_pop          (egr_valid),
    .trace_drop        (sts_trace_drop)
  );

  // egress send: the beat queue head drives egr_data, and leaves after the
  // cycle in which egr_valid is high
  logic [1:0] since_beat;
  logic       send;

  assign send = beat_valid && egr_ready_q && since_beat == 2'(BEAT_SPACING - 1) && !host_reset_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      since_beat <= 2'(BEAT_SPACING - 1);
    end else begin
      egr_valid <= send;
      if (send) begin
        since_beat <= '0;
      end else if (since_beat != 2'(BEAT_SPACING - 1)) begin
        since_beat <= since_beat + 2'd1;
      end
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
