// Column logic behind one port partition
//
// The column takes its port's references off the reference bus, queues them,
// compares each with the oldest record of its core in the window bank and
// retires that record to the partition. It also merges the port's trace beats
// and mismatch reports into the chains toward the host column and the log,
// keeps the port's counters, and holds the port while a port reset drains.
module lsc_column
  import lsc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_enable,

  // settings
  input  logic             cfg_port_reset,
  input  logic [CORES-1:0] cfg_core_enable,
  input  logic [4:0]       cfg_field_mask,

  // ingress progress
  input  logic [7:0]       ingress_accepted,
  input  logic [7:0]       ingress_popped,
  input  logic             ingress_flushed,
  input  logic [7:0]       port_sent,

  // partition
  output logic             port_hold,
  input  logic             win_valid,
  input  logic [3:0]       win_core,
  input  logic [159:0]     win_record,
  output logic             ret_valid,
  output logic [3:0]       ret_core,
  input  logic             port_egr_valid,
  output logic             port_egr_ready,
  input  logic [255:0]     port_egr_data,
  input  logic             port_egr_last,
  input  logic             sts_locked,
  input  logic [CORES-1:0] sts_out_of_step,
  input  logic             sts_rec_drop,
  input  logic             sts_trace_drop,
  input  logic             sts_lock_loss,
  input  logic             sts_error_valid,
  input  logic [2:0]       sts_error_cause,
  input  logic [3:0]       sts_error_core,

  // reference bus
  input  logic             ref_in_valid,
  output logic             ref_in_ready,
  input  logic [2:0]       ref_in_port,
  input  logic [159:0]     ref_in_record,
  output logic             ref_out_valid,
  input  logic             ref_out_ready,
  output logic [2:0]       ref_out_port,
  output logic [159:0]     ref_out_record,

  // egress chain
  input  logic             egr_in_valid,
  output logic             egr_in_ready,
  input  logic [255:0]     egr_in_data,
  input  logic [2:0]       egr_in_dest,
  input  logic             egr_in_last,
  output logic             egr_out_valid,
  input  logic             egr_out_ready,
  output logic [255:0]     egr_out_data,
  output logic [2:0]       egr_out_dest,
  output logic             egr_out_last,

  // report chain
  input  logic             rpt_in_valid,
  output logic             rpt_in_ready,
  input  logic [331:0]     rpt_in_data,
  output logic             rpt_out_valid,
  input  logic             rpt_out_ready,
  output logic [331:0]     rpt_out_data,

  // status
  output logic             sts_ready,
  output logic             sts_port_locked,
  output logic [CORES-1:0] sts_oos,
  output logic [11:0]      sts_first_error,
  output logic [15:0]      cnt_rec_drops,
  output logic [15:0]      cnt_ref_discards,
  output logic [15:0]      cnt_trace_drops,
  output logic [15:0]      cnt_mismatches,
  output logic [15:0]      cnt_lock_losses,
  output logic [31:0]      cnt_compares
);

  logic             queue_room;
  logic             queue_write;
  logic             queue_accept;
  logic [159:0]     queue_record;
  logic             arrived;
  logic             discard;
  logic [2:0]       discard_cause;
  logic [3:0]       discard_core;
  logic [CORES-1:0] core_ready;
  logic             pick_valid;
  logic [CORES-1:0] pick_core;
  logic [159:0]     compare_reference;
  logic [CORES-1:0] written;
  logic [CORES-1:0] read_block;
  logic             read_valid;
  logic [CORES-1:0] read_core;
  logic             skipped;
  logic [3:0]       skipped_core;
  logic [159:0]     read_record;
  logic             compared;
  logic             mismatched;
  logic             report_valid;
  logic [331:0]     report_data;
  logic             report_taken;
  logic             hold;
  logic             stage_hold;
  logic             queue_clear;
  logic             bank_clear;
  logic             comparator_clear;

  // The core reset is registered here, once for the column's own registers
  // and once for each unit, all in the same cycle. Each unit's copy then
  // sits beside the unit, where one register for the whole column had to
  // reach from the partition row to the north strip through slew buffers
  // (placed setup -202.3 ps, run T16). The keep attribute stops synthesis
  // merging the copies.
  (* keep *) logic column_rst_n;
  (* keep *) logic stage_rst_n;
  (* keep *) logic queue_rst_n;
  (* keep *) logic bank_rst_n;
  (* keep *) logic comparator_rst_n;
  (* keep *) logic egress_rst_n;
  (* keep *) logic report_rst_n;
  (* keep *) logic counters_rst_n;

  always_ff @(posedge clk_core) begin
    column_rst_n <= rst_n;
    stage_rst_n <= rst_n;
    queue_rst_n <= rst_n;
    bank_rst_n <= rst_n;
    comparator_rst_n <= rst_n;
    egress_rst_n <= rst_n;
    report_rst_n <= rst_n;
    counters_rst_n <= rst_n;
  end

  // port reset drain
  lsc_hold_control u_hold (
    .clk             (clk_core),
    .rst_n           (column_rst_n),
    .cfg_port_reset  (cfg_port_reset),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent),
    .arrived         (arrived),
    .port_hold       (port_hold),
    .hold            (hold),
    .ready           (sts_ready)
  );

  // Each unit gets its own registered copy of the hold, with the reset
  // folded in, so its clear tree starts at one register beside it. These
  // copies and the partition's pin follow the hold a cycle late, which is
  // harmless because the hold lasts many cycles.
  always_ff @(posedge clk_core) begin
    if (!column_rst_n) begin
      stage_hold <= 1'b0;
    end else begin
      stage_hold <= hold;
    end
  end

  always_ff @(posedge clk_core) begin
    queue_clear <= !column_rst_n || hold;
    bank_clear <= !column_rst_n || hold;
    comparator_clear <= !column_rst_n || hold;
  end

  // references
  lsc_ref_stage #(
    .PORT(PORT)
  ) u_ref_stage (
    .clk           (clk_core),
    .rst_n         (stage_rst_n),
    .test_enable   (test_enable),
    .port_hold     (stage_hold),
    .core_enable   (cfg_core_enable),
    .out_of_step   (sts_oos),
    .in_valid      (ref_in_valid),
    .in_ready      (ref_in_ready),
    .in_port       (ref_in_port),
    .in_record     (ref_in_record),
    .out_valid     (ref_out_valid),
    .out_ready     (ref_out_ready),
    .out_port      (ref_out_port),
    .out_record    (ref_out_record),
    .queue_room    (queue_room),
    .queue_write   (queue_write),
    .queue_accept  (queue_accept),
    .queue_record  (queue_record),
    .arrived       (arrived),
    .discard       (discard),
    .discard_cause (discard_cause),
    .discard_core  (discard_core)
  );

  lsc_ref_queue u_queue (
    .clk               (clk_core),
    .rst_n             (queue_rst_n),
    .test_enable       (test_enable),
    .clear             (queue_clear),
    .write             (queue_write),
    .write_accept      (queue_accept),
    .write_record      (queue_record),
    .room              (queue_room),
    .core_ready        (core_ready),
    .pick_valid        (pick_valid),
    .pick_core         (pick_core),
    .compare_reference (compare_reference)
  );

  // window
  lsc_window_bank u_bank (
    .clk         (clk_core),
    .rst_n       (bank_rst_n),
    .test_enable (test_enable),
    .clear       (bank_clear),
    .write_valid (win_valid),
    .write_core  (win_core),
    .write_record(win_record),
    .written     (written),
    .read_block  (read_block),
    .read_valid  (read_valid),
    .read_core   (read_core),
    .read_record (read_record)
  );

  // compare and retire
  lsc_comparator #(
    .PORT(PORT)
  ) u_comparator (
    .clk               (clk_core),
    .rst_n             (comparator_rst_n),
    .test_enable       (test_enable),
    .clear             (comparator_clear),
    .field_mask        (cfg_field_mask),
    .out_of_step       (sts_oos),
    .written           (written),
    .read_block        (read_block),
    .core_ready        (core_ready),
    .pick_valid        (pick_valid),
    .pick_core         (pick_core),
    .read_valid        (read_valid),
    .read_core         (read_core),
    .skipped           (skipped),
    .skipped_core      (skipped_core),
    .read_record       (read_record),
    .compare_reference (compare_reference),
    .ret_valid         (ret_valid),
    .ret_core          (ret_core),
    .compared          (compared),
    .mismatched        (mismatched),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .report_taken      (report_taken)
  );

  // chains
  lsc_egress_merge #(
    .PORT(PORT)
  ) u_egress_merge (
    .clk        (clk_core),
    .rst_n      (egress_rst_n),
    .test_enable (test_enable),
    .local_valid(port_egr_valid),
    .local_ready(port_egr_ready),
    .local_data (port_egr_data),
    .local_last (port_egr_last),
    .in_valid   (egr_in_valid),
    .in_ready   (egr_in_ready),
    .in_data    (egr_in_data),
    .in_dest    (egr_in_dest),
    .in_last    (egr_in_last),
    .out_valid  (egr_out_valid),
    .out_ready  (egr_out_ready),
    .out_data   (egr_out_data),
    .out_dest   (egr_out_dest),
    .out_last   (egr_out_last)
  );

  lsc_report_stage u_report_stage (
    .clk        (clk_core),
    .rst_n      (report_rst_n),
    .test_enable (test_enable),
    .local_valid(report_valid),
    .local_data (report_data),
    .local_taken(report_taken),
    .in_valid   (rpt_in_valid),
    .in_ready   (rpt_in_ready),
    .in_data    (rpt_in_data),
    .out_valid  (rpt_out_valid),
    .out_ready  (rpt_out_ready),
    .out_data   (rpt_out_data)
  );

  // status and counters
  lsc_column_counters u_counters (
    .clk            (clk_core),
    .rst_n          (counters_rst_n),
    .cfg_port_reset (cfg_port_reset),
    .sts_locked     (sts_locked),
    .sts_out_of_step(sts_out_of_step),
    .sts_rec_drop   (sts_rec_drop),
    .sts_trace_drop (sts_trace_drop),
    .sts_lock_loss  (sts_lock_loss),
    .sts_error_valid(sts_error_valid),
    .sts_error_cause(sts_error_cause),
    .sts_error_core (sts_error_core),
    .discard        (discard),
    .discard_cause  (discard_cause),
    .discard_core   (discard_core),
    .skipped        (skipped),
    .skipped_core   (skipped_core),
    .compared       (compared),
    .mismatched     (mismatched),
    .port_locked    (sts_port_locked),
    .out_of_step    (sts_oos),
    .first_error    (sts_first_error),
    .rec_drops      (cnt_rec_drops),
    .ref_discards   (cnt_ref_discards),
    .trace_drops    (cnt_trace_drops),
    .mismatches     (cnt_mismatches),
    .lock_losses    (cnt_lock_losses),
    .compares       (cnt_compares)
  );

endmodule
