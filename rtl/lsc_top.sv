// Gaillardia-LSC retire-trace lockstep comparator
//
// Eight port partitions capture the retire trace and write their records into
// the window banks of the columns behind them. Reference records from the
// host pass the router head and flow outward on the reference bus to the
// columns, which compare them with the records, report mismatches to the log
// and send the compressed trace inward to the host egress. The register port
// runs on clk_csr, clk_core divided by two on the block.
module lsc_top
  import lsc_pkg::*;
(
  // clocks and resets
  input  logic                 clk_core,
  output logic                 clk_csr,
  input  logic                 clk_host,
  input  logic                 rst_core_n,
  input  logic                 rst_csr_n,
  input  logic                 rst_host_n,

  // trace port 0
  input  logic                 rx0_clk,
  input  logic [19:0]          rx0_data,
  output logic [CORES-1:0]     rx0_stop,

  // trace port 1
  input  logic                 rx1_clk,
  input  logic [19:0]          rx1_data,
  output logic [CORES-1:0]     rx1_stop,

  // trace port 2
  input  logic                 rx2_clk,
  input  logic [19:0]          rx2_data,
  output logic [CORES-1:0]     rx2_stop,

  // trace port 3
  input  logic                 rx3_clk,
  input  logic [19:0]          rx3_data,
  output logic [CORES-1:0]     rx3_stop,

  // trace port 4
  input  logic                 rx4_clk,
  input  logic [19:0]          rx4_data,
  output logic [CORES-1:0]     rx4_stop,

  // trace port 5
  input  logic                 rx5_clk,
  input  logic [19:0]          rx5_data,
  output logic [CORES-1:0]     rx5_stop,

  // trace port 6
  input  logic                 rx6_clk,
  input  logic [19:0]          rx6_data,
  output logic [CORES-1:0]     rx6_stop,

  // trace port 7
  input  logic                 rx7_clk,
  input  logic [19:0]          rx7_data,
  output logic [CORES-1:0]     rx7_stop,

  // host ingress
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic [2:0]           s_axis_tdest,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // host egress
  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic [2:0]           m_axis_tdest,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  // register port
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // test, with chains 12 and 13 stitched only after placement
  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int REPORT_BITS = 3 + 4 + 5 + 2 * RECORD_BITS;

  // resets
  logic rst_core_sync_n;
  logic rst_core_notice_n;
  logic rst_divider_n;
  logic rst_host_core_n;
  logic rst_host_sync_n;
  logic rst_core_host_n;
  logic rst_csr_async_n;
  logic rst_csr_sync_n;
  logic rst_overlap_n;
  logic rst_overlap_csr_n;
  logic csr_running;
  logic core_only_edge;
  logic stream_core_rst_n;
  logic stream_host_rst_n;

  // settings and status
  logic [PORTS-1:0]                   cfg_port_reset;
  logic [PORTS-1:0][CORES-1:0]        cfg_core_enable;
  logic [PORTS-1:0][4:0]              cfg_field_mask;
  logic                               cfg_host_reset;
  logic [PORTS-1:0]                   sts_ready;
  logic [PORTS-1:0]                   sts_port_locked;
  logic [PORTS-1:0][CORES-1:0]        sts_oos;
  logic [PORTS-1:0][11:0]             sts_first_error;
  logic [PORTS-1:0][15:0]             cnt_rec_drops;
  logic [PORTS-1:0][15:0]             cnt_ref_discards;
  logic [PORTS-1:0][15:0]             cnt_trace_drops;
  logic [PORTS-1:0][15:0]             cnt_mismatches;
  logic [PORTS-1:0][15:0]             cnt_lock_losses;
  logic [PORTS-1:0][31:0]             cnt_compares;

  // partition to column
  logic [PORTS-1:0]                   port_hold;
  logic [PORTS-1:0]                   win_valid;
  logic [PORTS-1:0][3:0]              win_core;
  logic [PORTS-1:0][RECORD_BITS-1:0]  win_record;
  logic [PORTS-1:0]                   ret_valid;
  logic [PORTS-1:0][3:0]              ret_core;
  logic [PORTS-1:0]                   port_egr_valid;
  logic [PORTS-1:0]                   port_egr_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0]    port_egr_data;
  logic [PORTS-1:0]                   port_egr_last;
  logic [PORTS-1:0]                   port_locked;
  logic [PORTS-1:0][CORES-1:0]        port_out_of_step;
  logic [PORTS-1:0]                   port_rec_drop;
  logic [PORTS-1:0]                   port_trace_drop;
  logic [PORTS-1:0]                   port_lock_loss;
  logic [PORTS-1:0]                   port_error_valid;
  logic [PORTS-1:0][2:0]              port_error_cause;
  logic [PORTS-1:0][3:0]              port_error_core;

  // reference bus, by the column that receives
  logic [PORTS-1:0]                   ref_valid;
  logic [PORTS-1:0]                   ref_ready;
  logic [PORTS-1:0][2:0]              ref_port;
  logic [PORTS-1:0][RECORD_BITS-1:0]  ref_record;

  // Nothing lies beyond the outermost columns. Their reference outputs stay
  // idle, because every beat of a branch is taken by one of its columns, and
  // their chain inputs are tied idle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                               west_end_valid;
  logic [2:0]                         west_end_port;
  logic [RECORD_BITS-1:0]             west_end_record;
  logic                               east_end_valid;
  logic [2:0]                         east_end_port;
  logic [RECORD_BITS-1:0]             east_end_record;
  logic                               west_edge_egr_ready;
  logic                               east_edge_egr_ready;
  logic                               west_edge_rpt_ready;
  logic                               east_edge_rpt_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // egress and report chains, by the column that sends
  logic [PORTS-1:0]                   egr_valid;
  logic [PORTS-1:0]                   egr_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0]    egr_data;
  logic [PORTS-1:0][2:0]              egr_dest;
  logic [PORTS-1:0]                   egr_last;
  logic [PORTS-1:0]                   rpt_valid;
  logic [PORTS-1:0]                   rpt_ready;
  logic [PORTS-1:0][REPORT_BITS-1:0]  rpt_data;

  // ingress, router and log
  logic                               head_valid;
  logic                               head_ready;
  logic [2:0]                         head_port;
  logic [RECORD_BITS-1:0]             head_record;
  logic [7:0]                         ingress_accepted;
  logic [7:0]                         ingress_popped;
  logic                               ingress_flushed;
  logic [PORTS-1:0][7:0]              port_sent;
  logic                               log_pop;
  logic [4:0]                         log_count;
  logic [15:0]                        log_lost;
  logic [REPORT_BITS-1:0]             log_oldest;

  // scan chains through the partitions
  logic [PORTS:0][3:0]                core_chain;
  logic [PORTS-1:0][4:0]              port_scan_out;

  // core reset
  lsc_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  // The divider stops three clk_core cycles after the register port is told
  // of a core reset, so the port sees the notice on one more clk_csr edge and
  // drops its ready signals before its clock stops.
  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_core_notice (
    .clk      (clk_core),
    .rst_in_n (rst_core_sync_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_notice_n)
  );

  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_divider (
    .clk      (clk_core),
    .rst_in_n (rst_core_notice_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_divider_n)
  );

  // host reset seen in clk_core
  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_host_core (
    .clk      (clk_core),
    .rst_in_n (rst_host_sync_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_host_core_n)
  );

  // host reset
  // The host streams' reset is their AXI reset, which the host fabric shares,
  // so it clears s_axis_tready and m_axis_tvalid at once, also from the
  // start state at power-up.
  lsc_reset_sync u_reset_host (
    .clk      (clk_host),
    .rst_in_n (rst_host_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_host_sync_n)
  );

  // core reset seen in clk_host
  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_core_host (
    .clk      (clk_host),
    .rst_in_n (rst_core_sync_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_host_n)
  );

  // register reset
  // The register fabric runs through the register reset, so the register
  // port takes it synchronized on both edges, and the register reset changes
  // the port's readies and responses only on clk_csr edges. The first synchronizer asserts at once, so
  // a pulse that falls wholly while clk_csr is stopped still acts after the
  // restart.
  lsc_reset_sync u_reset_csr (
    .clk      (clk_csr),
    .rst_in_n (rst_csr_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_csr_async_n)
  );

  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_csr_port (
    .clk      (clk_csr),
    .rst_in_n (rst_csr_async_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_csr_sync_n)
  );

  // both resets low together, for the register port's handshakes, which
  // only such an overlap clears. The gate takes the two pins themselves, so
  // that the overlap is that of the pins. The clear asserts at once, because
  // an overlap can fall wholly while clk_csr is stopped and must have acted
  // by the first edge of the restart. It also holds the port's ready signals
  // low, which fall at once with it; the fabric is in reset whenever it
  // asserts.
  OR2x2_ASAP7_75t_L u_reset_overlap_gate (
    .A(rst_csr_n),
    .B(rst_core_n),
    .Y(rst_overlap_n)
  );

  lsc_reset_sync u_reset_overlap (
    .clk      (clk_csr),
    .rst_in_n (rst_overlap_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_overlap_csr_n)
  );

  // either stream reset clears both sides of the host streams
  assign stream_core_rst_n = rst_core_sync_n && rst_host_core_n;
  assign stream_host_rst_n = rst_host_sync_n && rst_core_host_n;

  // A host reset released with rst_core_n, up to 8 ns after it, leaves its
  // two synchronizers some cycles after the core reset leaves its own. The
  // partitions see the host reset only from the 15th clk_core cycle after a
  // core reset, so that such a release marks no core out of step.
  logic [3:0] core_age;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      core_age <= '0;
    end else if (core_age != 4'hF) begin
      core_age <= core_age + 4'd1;
    end
  end

  assign cfg_host_reset = !rst_host_core_n && core_age == 4'hF;
  assign ingress_flushed = !stream_core_rst_n;

  // register port clock
  lsc_clock_divider u_csr_clock (
    .clk_core      (clk_core),
    .rst_n         (rst_divider_n),
    .scan_mode     (scan_mode),
    .clk_csr       (clk_csr),
    .running       (csr_running),
    .core_only_edge(core_only_edge)
  );

  // port 0
  lsc_port u_port0 (
    .rx_clk         (rx0_clk),
    .rx_data        (rx0_data),
    .rx_stop        (rx0_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[0]),
    .cfg_core_enable(cfg_core_enable[0]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[0]),
    .win_core       (win_core[0]),
    .win_record     (win_record[0]),
    .ret_valid      (ret_valid[0]),
    .ret_core       (ret_core[0]),
    .egr_valid      (port_egr_valid[0]),
    .egr_ready      (port_egr_ready[0]),
    .egr_data       (port_egr_data[0]),
    .egr_last       (port_egr_last[0]),
    .sts_locked     (port_locked[0]),
    .sts_out_of_step(port_out_of_step[0]),
    .sts_rec_drop   (port_rec_drop[0]),
    .sts_trace_drop (port_trace_drop[0]),
    .sts_lock_loss  (port_lock_loss[0]),
    .sts_error_valid(port_error_valid[0]),
    .sts_error_cause(port_error_cause[0]),
    .sts_error_core (port_error_core[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[4], core_chain[0]}),
    .scan_out       (port_scan_out[0])
  );

  // port 1
  lsc_port u_port1 (
    .rx_clk         (rx1_clk),
    .rx_data        (rx1_data),
    .rx_stop        (rx1_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[1]),
    .cfg_core_enable(cfg_core_enable[1]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[1]),
    .win_core       (win_core[1]),
    .win_record     (win_record[1]),
    .ret_valid      (ret_valid[1]),
    .ret_core       (ret_core[1]),
    .egr_valid      (port_egr_valid[1]),
    .egr_ready      (port_egr_ready[1]),
    .egr_data       (port_egr_data[1]),
    .egr_last       (port_egr_last[1]),
    .sts_locked     (port_locked[1]),
    .sts_out_of_step(port_out_of_step[1]),
    .sts_rec_drop   (port_rec_drop[1]),
    .sts_trace_drop (port_trace_drop[1]),
    .sts_lock_loss  (port_lock_loss[1]),
    .sts_error_valid(port_error_valid[1]),
    .sts_error_cause(port_error_cause[1]),
    .sts_error_core (port_error_core[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[5], core_chain[1]}),
    .scan_out       (port_scan_out[1])
  );

  // port 2
  lsc_port u_port2 (
    .rx_clk         (rx2_clk),
    .rx_data        (rx2_data),
    .rx_stop        (rx2_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[2]),
    .cfg_core_enable(cfg_core_enable[2]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[2]),
    .win_core       (win_core[2]),
    .win_record     (win_record[2]),
    .ret_valid      (ret_valid[2]),
    .ret_core       (ret_core[2]),
    .egr_valid      (port_egr_valid[2]),
    .egr_ready      (port_egr_ready[2]),
    .egr_data       (port_egr_data[2]),
    .egr_last       (port_egr_last[2]),
    .sts_locked     (port_locked[2]),
    .sts_out_of_step(port_out_of_step[2]),
    .sts_rec_drop   (port_rec_drop[2]),
    .sts_trace_drop (port_trace_drop[2]),
    .sts_lock_loss  (port_lock_loss[2]),
    .sts_error_valid(port_error_valid[2]),
    .sts_error_cause(port_error_cause[2]),
    .sts_error_core (port_error_core[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[6], core_chain[2]}),
    .scan_out       (port_scan_out[2])
  );

  // port 3
  lsc_port u_port3 (
    .rx_clk         (rx3_clk),
    .rx_data        (rx3_data),
    .rx_stop        (rx3_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[3]),
    .cfg_core_enable(cfg_core_enable[3]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[3]),
    .win_core       (win_core[3]),
    .win_record     (win_record[3]),
    .ret_valid      (ret_valid[3]),
    .ret_core       (ret_core[3]),
    .egr_valid      (port_egr_valid[3]),
    .egr_ready      (port_egr_ready[3]),
    .egr_data       (port_egr_data[3]),
    .egr_last       (port_egr_last[3]),
    .sts_locked     (port_locked[3]),
    .sts_out_of_step(port_out_of_step[3]),
    .sts_rec_drop   (port_rec_drop[3]),
    .sts_trace_drop (port_trace_drop[3]),
    .sts_lock_loss  (port_lock_loss[3]),
    .sts_error_valid(port_error_valid[3]),
    .sts_error_cause(port_error_cause[3]),
    .sts_error_core (port_error_core[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[7], core_chain[3]}),
    .scan_out       (port_scan_out[3])
  );

  // port 4
  lsc_port u_port4 (
    .rx_clk         (rx4_clk),
    .rx_data        (rx4_data),
    .rx_stop        (rx4_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[4]),
    .cfg_core_enable(cfg_core_enable[4]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[4]),
    .win_core       (win_core[4]),
    .win_record     (win_record[4]),
    .ret_valid      (ret_valid[4]),
    .ret_core       (ret_core[4]),
    .egr_valid      (port_egr_valid[4]),
    .egr_ready      (port_egr_ready[4]),
    .egr_data       (port_egr_data[4]),
    .egr_last       (port_egr_last[4]),
    .sts_locked     (port_locked[4]),
    .sts_out_of_step(port_out_of_step[4]),
    .sts_rec_drop   (port_rec_drop[4]),
    .sts_trace_drop (port_trace_drop[4]),
    .sts_lock_loss  (port_lock_loss[4]),
    .sts_error_valid(port_error_valid[4]),
    .sts_error_cause(port_error_cause[4]),
    .sts_error_core (port_error_core[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[8], core_chain[4]}),
    .scan_out       (port_scan_out[4])
  );

  // port 5
  lsc_port u_port5 (
    .rx_clk         (rx5_clk),
    .rx_data        (rx5_data),
    .rx_stop        (rx5_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[5]),
    .cfg_core_enable(cfg_core_enable[5]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[5]),
    .win_core       (win_core[5]),
    .win_record     (win_record[5]),
    .ret_valid      (ret_valid[5]),
    .ret_core       (ret_core[5]),
    .egr_valid      (port_egr_valid[5]),
    .egr_ready      (port_egr_ready[5]),
    .egr_data       (port_egr_data[5]),
    .egr_last       (port_egr_last[5]),
    .sts_locked     (port_locked[5]),
    .sts_out_of_step(port_out_of_step[5]),
    .sts_rec_drop   (port_rec_drop[5]),
    .sts_trace_drop (port_trace_drop[5]),
    .sts_lock_loss  (port_lock_loss[5]),
    .sts_error_valid(port_error_valid[5]),
    .sts_error_cause(port_error_cause[5]),
    .sts_error_core (port_error_core[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[9], core_chain[5]}),
    .scan_out       (port_scan_out[5])
  );

  // port 6
  lsc_port u_port6 (
    .rx_clk         (rx6_clk),
    .rx_data        (rx6_data),
    .rx_stop        (rx6_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[6]),
    .cfg_core_enable(cfg_core_enable[6]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[6]),
    .win_core       (win_core[6]),
    .win_record     (win_record[6]),
    .ret_valid      (ret_valid[6]),
    .ret_core       (ret_core[6]),
    .egr_valid      (port_egr_valid[6]),
    .egr_ready      (port_egr_ready[6]),
    .egr_data       (port_egr_data[6]),
    .egr_last       (port_egr_last[6]),
    .sts_locked     (port_locked[6]),
    .sts_out_of_step(port_out_of_step[6]),
    .sts_rec_drop   (port_rec_drop[6]),
    .sts_trace_drop (port_trace_drop[6]),
    .sts_lock_loss  (port_lock_loss[6]),
    .sts_error_valid(port_error_valid[6]),
    .sts_error_cause(port_error_cause[6]),
    .sts_error_core (port_error_core[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[10], core_chain[6]}),
    .scan_out       (port_scan_out[6])
  );

  // port 7
  lsc_port u_port7 (
    .rx_clk         (rx7_clk),
    .rx_data        (rx7_data),
    .rx_stop        (rx7_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_port_reset (port_hold[7]),
    .cfg_core_enable(cfg_core_enable[7]),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid[7]),
    .win_core       (win_core[7]),
    .win_record     (win_record[7]),
    .ret_valid      (ret_valid[7]),
    .ret_core       (ret_core[7]),
    .egr_valid      (port_egr_valid[7]),
    .egr_ready      (port_egr_ready[7]),
    .egr_data       (port_egr_data[7]),
    .egr_last       (port_egr_last[7]),
    .sts_locked     (port_locked[7]),
    .sts_out_of_step(port_out_of_step[7]),
    .sts_rec_drop   (port_rec_drop[7]),
    .sts_trace_drop (port_trace_drop[7]),
    .sts_lock_loss  (port_lock_loss[7]),
    .sts_error_valid(port_error_valid[7]),
    .sts_error_cause(port_error_cause[7]),
    .sts_error_core (port_error_core[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({scan_in[11], core_chain[7]}),
    .scan_out       (port_scan_out[7])
  );

  // column 0
  lsc_column #(
    .PORT(0)
  ) u_column0 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[0]),
    .cfg_core_enable (cfg_core_enable[0]),
    .cfg_field_mask  (cfg_field_mask[0]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[0]),
    .port_hold       (port_hold[0]),
    .win_valid       (win_valid[0]),
    .win_core        (win_core[0]),
    .win_record      (win_record[0]),
    .ret_valid       (ret_valid[0]),
    .ret_core        (ret_core[0]),
    .port_egr_valid  (port_egr_valid[0]),
    .port_egr_ready  (port_egr_ready[0]),
    .port_egr_data   (port_egr_data[0]),
    .port_egr_last   (port_egr_last[0]),
    .sts_locked      (port_locked[0]),
    .sts_out_of_step (port_out_of_step[0]),
    .sts_rec_drop    (port_rec_drop[0]),
    .sts_trace_drop  (port_trace_drop[0]),
    .sts_lock_loss   (port_lock_loss[0]),
    .sts_error_valid (port_error_valid[0]),
    .sts_error_cause (port_error_cause[0]),
    .sts_error_core  (port_error_core[0]),
    .ref_in_valid    (ref_valid[0]),
    .ref_in_ready    (ref_ready[0]),
    .ref_in_port     (ref_port[0]),
    .ref_in_record   (ref_record[0]),
    .ref_out_valid   (west_end_valid),
    .ref_out_ready   (1'b1),
    .ref_out_port    (west_end_port),
    .ref_out_record  (west_end_record),
    .egr_in_valid    (1'b0),
    .egr_in_ready    (west_edge_egr_ready),
    .egr_in_data     ('0),
    .egr_in_dest     (3'd0),
    .egr_in_last     (1'b0),
    .egr_out_valid   (egr_valid[0]),
    .egr_out_ready   (egr_ready[0]),
    .egr_out_data    (egr_data[0]),
    .egr_out_dest    (egr_dest[0]),
    .egr_out_last    (egr_last[0]),
    .rpt_in_valid    (1'b0),
    .rpt_in_ready    (west_edge_rpt_ready),
    .rpt_in_data     ('0),
    .rpt_out_valid   (rpt_valid[0]),
    .rpt_out_ready   (rpt_ready[0]),
    .rpt_out_data    (rpt_data[0]),
    .sts_ready       (sts_ready[0]),
    .sts_port_locked (sts_port_locked[0]),
    .sts_oos         (sts_oos[0]),
    .sts_first_error (sts_first_error[0]),
    .cnt_rec_drops   (cnt_rec_drops[0]),
    .cnt_ref_discards(cnt_ref_discards[0]),
    .cnt_trace_drops (cnt_trace_drops[0]),
    .cnt_mismatches  (cnt_mismatches[0]),
    .cnt_lock_losses (cnt_lock_losses[0]),
    .cnt_compares    (cnt_compares[0])
  );

  // column 1
  lsc_column #(
    .PORT(1)
  ) u_column1 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[1]),
    .cfg_core_enable (cfg_core_enable[1]),
    .cfg_field_mask  (cfg_field_mask[1]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[1]),
    .port_hold       (port_hold[1]),
    .win_valid       (win_valid[1]),
    .win_core        (win_core[1]),
    .win_record      (win_record[1]),
    .ret_valid       (ret_valid[1]),
    .ret_core        (ret_core[1]),
    .port_egr_valid  (port_egr_valid[1]),
    .port_egr_ready  (port_egr_ready[1]),
    .port_egr_data   (port_egr_data[1]),
    .port_egr_last   (port_egr_last[1]),
    .sts_locked      (port_locked[1]),
    .sts_out_of_step (port_out_of_step[1]),
    .sts_rec_drop    (port_rec_drop[1]),
    .sts_trace_drop  (port_trace_drop[1]),
    .sts_lock_loss   (port_lock_loss[1]),
    .sts_error_valid (port_error_valid[1]),
    .sts_error_cause (port_error_cause[1]),
    .sts_error_core  (port_error_core[1]),
    .ref_in_valid    (ref_valid[1]),
    .ref_in_ready    (ref_ready[1]),
    .ref_in_port     (ref_port[1]),
    .ref_in_record   (ref_record[1]),
    .ref_out_valid   (ref_valid[0]),
    .ref_out_ready   (ref_ready[0]),
    .ref_out_port    (ref_port[0]),
    .ref_out_record  (ref_record[0]),
    .egr_in_valid    (egr_valid[0]),
    .egr_in_ready    (egr_ready[0]),
    .egr_in_data     (egr_data[0]),
    .egr_in_dest     (egr_dest[0]),
    .egr_in_last     (egr_last[0]),
    .egr_out_valid   (egr_valid[1]),
    .egr_out_ready   (egr_ready[1]),
    .egr_out_data    (egr_data[1]),
    .egr_out_dest    (egr_dest[1]),
    .egr_out_last    (egr_last[1]),
    .rpt_in_valid    (rpt_valid[0]),
    .rpt_in_ready    (rpt_ready[0]),
    .rpt_in_data     (rpt_data[0]),
    .rpt_out_valid   (rpt_valid[1]),
    .rpt_out_ready   (rpt_ready[1]),
    .rpt_out_data    (rpt_data[1]),
    .sts_ready       (sts_ready[1]),
    .sts_port_locked (sts_port_locked[1]),
    .sts_oos         (sts_oos[1]),
    .sts_first_error (sts_first_error[1]),
    .cnt_rec_drops   (cnt_rec_drops[1]),
    .cnt_ref_discards(cnt_ref_discards[1]),
    .cnt_trace_drops (cnt_trace_drops[1]),
    .cnt_mismatches  (cnt_mismatches[1]),
    .cnt_lock_losses (cnt_lock_losses[1]),
    .cnt_compares    (cnt_compares[1])
  );

  // column 2
  lsc_column #(
    .PORT(2)
  ) u_column2 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[2]),
    .cfg_core_enable (cfg_core_enable[2]),
    .cfg_field_mask  (cfg_field_mask[2]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[2]),
    .port_hold       (port_hold[2]),
    .win_valid       (win_valid[2]),
    .win_core        (win_core[2]),
    .win_record      (win_record[2]),
    .ret_valid       (ret_valid[2]),
    .ret_core        (ret_core[2]),
    .port_egr_valid  (port_egr_valid[2]),
    .port_egr_ready  (port_egr_ready[2]),
    .port_egr_data   (port_egr_data[2]),
    .port_egr_last   (port_egr_last[2]),
    .sts_locked      (port_locked[2]),
    .sts_out_of_step (port_out_of_step[2]),
    .sts_rec_drop    (port_rec_drop[2]),
    .sts_trace_drop  (port_trace_drop[2]),
    .sts_lock_loss   (port_lock_loss[2]),
    .sts_error_valid (port_error_valid[2]),
    .sts_error_cause (port_error_cause[2]),
    .sts_error_core  (port_error_core[2]),
    .ref_in_valid    (ref_valid[2]),
    .ref_in_ready    (ref_ready[2]),
    .ref_in_port     (ref_port[2]),
    .ref_in_record   (ref_record[2]),
    .ref_out_valid   (ref_valid[1]),
    .ref_out_ready   (ref_ready[1]),
    .ref_out_port    (ref_port[1]),
    .ref_out_record  (ref_record[1]),
    .egr_in_valid    (egr_valid[1]),
    .egr_in_ready    (egr_ready[1]),
    .egr_in_data     (egr_data[1]),
    .egr_in_dest     (egr_dest[1]),
    .egr_in_last     (egr_last[1]),
    .egr_out_valid   (egr_valid[2]),
    .egr_out_ready   (egr_ready[2]),
    .egr_out_data    (egr_data[2]),
    .egr_out_dest    (egr_dest[2]),
    .egr_out_last    (egr_last[2]),
    .rpt_in_valid    (rpt_valid[1]),
    .rpt_in_ready    (rpt_ready[1]),
    .rpt_in_data     (rpt_data[1]),
    .rpt_out_valid   (rpt_valid[2]),
    .rpt_out_ready   (rpt_ready[2]),
    .rpt_out_data    (rpt_data[2]),
    .sts_ready       (sts_ready[2]),
    .sts_port_locked (sts_port_locked[2]),
    .sts_oos         (sts_oos[2]),
    .sts_first_error (sts_first_error[2]),
    .cnt_rec_drops   (cnt_rec_drops[2]),
    .cnt_ref_discards(cnt_ref_discards[2]),
    .cnt_trace_drops (cnt_trace_drops[2]),
    .cnt_mismatches  (cnt_mismatches[2]),
    .cnt_lock_losses (cnt_lock_losses[2]),
    .cnt_compares    (cnt_compares[2])
  );

  // column 3
  lsc_column #(
    .PORT(3)
  ) u_column3 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[3]),
    .cfg_core_enable (cfg_core_enable[3]),
    .cfg_field_mask  (cfg_field_mask[3]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[3]),
    .port_hold       (port_hold[3]),
    .win_valid       (win_valid[3]),
    .win_core        (win_core[3]),
    .win_record      (win_record[3]),
    .ret_valid       (ret_valid[3]),
    .ret_core        (ret_core[3]),
    .port_egr_valid  (port_egr_valid[3]),
    .port_egr_ready  (port_egr_ready[3]),
    .port_egr_data   (port_egr_data[3]),
    .port_egr_last   (port_egr_last[3]),
    .sts_locked      (port_locked[3]),
    .sts_out_of_step (port_out_of_step[3]),
    .sts_rec_drop    (port_rec_drop[3]),
    .sts_trace_drop  (port_trace_drop[3]),
    .sts_lock_loss   (port_lock_loss[3]),
    .sts_error_valid (port_error_valid[3]),
    .sts_error_cause (port_error_cause[3]),
    .sts_error_core  (port_error_core[3]),
    .ref_in_valid    (ref_valid[3]),
    .ref_in_ready    (ref_ready[3]),
    .ref_in_port     (ref_port[3]),
    .ref_in_record   (ref_record[3]),
    .ref_out_valid   (ref_valid[2]),
    .ref_out_ready   (ref_ready[2]),
    .ref_out_port    (ref_port[2]),
    .ref_out_record  (ref_record[2]),
    .egr_in_valid    (egr_valid[2]),
    .egr_in_ready    (egr_ready[2]),
    .egr_in_data     (egr_data[2]),
    .egr_in_dest     (egr_dest[2]),
    .egr_in_last     (egr_last[2]),
    .egr_out_valid   (egr_valid[3]),
    .egr_out_ready   (egr_ready[3]),
    .egr_out_data    (egr_data[3]),
    .egr_out_dest    (egr_dest[3]),
    .egr_out_last    (egr_last[3]),
    .rpt_in_valid    (rpt_valid[2]),
    .rpt_in_ready    (rpt_ready[2]),
    .rpt_in_data     (rpt_data[2]),
    .rpt_out_valid   (rpt_valid[3]),
    .rpt_out_ready   (rpt_ready[3]),
    .rpt_out_data    (rpt_data[3]),
    .sts_ready       (sts_ready[3]),
    .sts_port_locked (sts_port_locked[3]),
    .sts_oos         (sts_oos[3]),
    .sts_first_error (sts_first_error[3]),
    .cnt_rec_drops   (cnt_rec_drops[3]),
    .cnt_ref_discards(cnt_ref_discards[3]),
    .cnt_trace_drops (cnt_trace_drops[3]),
    .cnt_mismatches  (cnt_mismatches[3]),
    .cnt_lock_losses (cnt_lock_losses[3]),
    .cnt_compares    (cnt_compares[3])
  );

  // column 4
  lsc_column #(
    .PORT(4)
  ) u_column4 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[4]),
    .cfg_core_enable (cfg_core_enable[4]),
    .cfg_field_mask  (cfg_field_mask[4]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[4]),
    .port_hold       (port_hold[4]),
    .win_valid       (win_valid[4]),
    .win_core        (win_core[4]),
    .win_record      (win_record[4]),
    .ret_valid       (ret_valid[4]),
    .ret_core        (ret_core[4]),
    .port_egr_valid  (port_egr_valid[4]),
    .port_egr_ready  (port_egr_ready[4]),
    .port_egr_data   (port_egr_data[4]),
    .port_egr_last   (port_egr_last[4]),
    .sts_locked      (port_locked[4]),
    .sts_out_of_step (port_out_of_step[4]),
    .sts_rec_drop    (port_rec_drop[4]),
    .sts_trace_drop  (port_trace_drop[4]),
    .sts_lock_loss   (port_lock_loss[4]),
    .sts_error_valid (port_error_valid[4]),
    .sts_error_cause (port_error_cause[4]),
    .sts_error_core  (port_error_core[4]),
    .ref_in_valid    (ref_valid[4]),
    .ref_in_ready    (ref_ready[4]),
    .ref_in_port     (ref_port[4]),
    .ref_in_record   (ref_record[4]),
    .ref_out_valid   (ref_valid[5]),
    .ref_out_ready   (ref_ready[5]),
    .ref_out_port    (ref_port[5]),
    .ref_out_record  (ref_record[5]),
    .egr_in_valid    (egr_valid[5]),
    .egr_in_ready    (egr_ready[5]),
    .egr_in_data     (egr_data[5]),
    .egr_in_dest     (egr_dest[5]),
    .egr_in_last     (egr_last[5]),
    .egr_out_valid   (egr_valid[4]),
    .egr_out_ready   (egr_ready[4]),
    .egr_out_data    (egr_data[4]),
    .egr_out_dest    (egr_dest[4]),
    .egr_out_last    (egr_last[4]),
    .rpt_in_valid    (rpt_valid[5]),
    .rpt_in_ready    (rpt_ready[5]),
    .rpt_in_data     (rpt_data[5]),
    .rpt_out_valid   (rpt_valid[4]),
    .rpt_out_ready   (rpt_ready[4]),
    .rpt_out_data    (rpt_data[4]),
    .sts_ready       (sts_ready[4]),
    .sts_port_locked (sts_port_locked[4]),
    .sts_oos         (sts_oos[4]),
    .sts_first_error (sts_first_error[4]),
    .cnt_rec_drops   (cnt_rec_drops[4]),
    .cnt_ref_discards(cnt_ref_discards[4]),
    .cnt_trace_drops (cnt_trace_drops[4]),
    .cnt_mismatches  (cnt_mismatches[4]),
    .cnt_lock_losses (cnt_lock_losses[4]),
    .cnt_compares    (cnt_compares[4])
  );

  // column 5
  lsc_column #(
    .PORT(5)
  ) u_column5 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[5]),
    .cfg_core_enable (cfg_core_enable[5]),
    .cfg_field_mask  (cfg_field_mask[5]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[5]),
    .port_hold       (port_hold[5]),
    .win_valid       (win_valid[5]),
    .win_core        (win_core[5]),
    .win_record      (win_record[5]),
    .ret_valid       (ret_valid[5]),
    .ret_core        (ret_core[5]),
    .port_egr_valid  (port_egr_valid[5]),
    .port_egr_ready  (port_egr_ready[5]),
    .port_egr_data   (port_egr_data[5]),
    .port_egr_last   (port_egr_last[5]),
    .sts_locked      (port_locked[5]),
    .sts_out_of_step (port_out_of_step[5]),
    .sts_rec_drop    (port_rec_drop[5]),
    .sts_trace_drop  (port_trace_drop[5]),
    .sts_lock_loss   (port_lock_loss[5]),
    .sts_error_valid (port_error_valid[5]),
    .sts_error_cause (port_error_cause[5]),
    .sts_error_core  (port_error_core[5]),
    .ref_in_valid    (ref_valid[5]),
    .ref_in_ready    (ref_ready[5]),
    .ref_in_port     (ref_port[5]),
    .ref_in_record   (ref_record[5]),
    .ref_out_valid   (ref_valid[6]),
    .ref_out_ready   (ref_ready[6]),
    .ref_out_port    (ref_port[6]),
    .ref_out_record  (ref_record[6]),
    .egr_in_valid    (egr_valid[6]),
    .egr_in_ready    (egr_ready[6]),
    .egr_in_data     (egr_data[6]),
    .egr_in_dest     (egr_dest[6]),
    .egr_in_last     (egr_last[6]),
    .egr_out_valid   (egr_valid[5]),
    .egr_out_ready   (egr_ready[5]),
    .egr_out_data    (egr_data[5]),
    .egr_out_dest    (egr_dest[5]),
    .egr_out_last    (egr_last[5]),
    .rpt_in_valid    (rpt_valid[6]),
    .rpt_in_ready    (rpt_ready[6]),
    .rpt_in_data     (rpt_data[6]),
    .rpt_out_valid   (rpt_valid[5]),
    .rpt_out_ready   (rpt_ready[5]),
    .rpt_out_data    (rpt_data[5]),
    .sts_ready       (sts_ready[5]),
    .sts_port_locked (sts_port_locked[5]),
    .sts_oos         (sts_oos[5]),
    .sts_first_error (sts_first_error[5]),
    .cnt_rec_drops   (cnt_rec_drops[5]),
    .cnt_ref_discards(cnt_ref_discards[5]),
    .cnt_trace_drops (cnt_trace_drops[5]),
    .cnt_mismatches  (cnt_mismatches[5]),
    .cnt_lock_losses (cnt_lock_losses[5]),
    .cnt_compares    (cnt_compares[5])
  );

  // column 6
  lsc_column #(
    .PORT(6)
  ) u_column6 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[6]),
    .cfg_core_enable (cfg_core_enable[6]),
    .cfg_field_mask  (cfg_field_mask[6]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[6]),
    .port_hold       (port_hold[6]),
    .win_valid       (win_valid[6]),
    .win_core        (win_core[6]),
    .win_record      (win_record[6]),
    .ret_valid       (ret_valid[6]),
    .ret_core        (ret_core[6]),
    .port_egr_valid  (port_egr_valid[6]),
    .port_egr_ready  (port_egr_ready[6]),
    .port_egr_data   (port_egr_data[6]),
    .port_egr_last   (port_egr_last[6]),
    .sts_locked      (port_locked[6]),
    .sts_out_of_step (port_out_of_step[6]),
    .sts_rec_drop    (port_rec_drop[6]),
    .sts_trace_drop  (port_trace_drop[6]),
    .sts_lock_loss   (port_lock_loss[6]),
    .sts_error_valid (port_error_valid[6]),
    .sts_error_cause (port_error_cause[6]),
    .sts_error_core  (port_error_core[6]),
    .ref_in_valid    (ref_valid[6]),
    .ref_in_ready    (ref_ready[6]),
    .ref_in_port     (ref_port[6]),
    .ref_in_record   (ref_record[6]),
    .ref_out_valid   (ref_valid[7]),
    .ref_out_ready   (ref_ready[7]),
    .ref_out_port    (ref_port[7]),
    .ref_out_record  (ref_record[7]),
    .egr_in_valid    (egr_valid[7]),
    .egr_in_ready    (egr_ready[7]),
    .egr_in_data     (egr_data[7]),
    .egr_in_dest     (egr_dest[7]),
    .egr_in_last     (egr_last[7]),
    .egr_out_valid   (egr_valid[6]),
    .egr_out_ready   (egr_ready[6]),
    .egr_out_data    (egr_data[6]),
    .egr_out_dest    (egr_dest[6]),
    .egr_out_last    (egr_last[6]),
    .rpt_in_valid    (rpt_valid[7]),
    .rpt_in_ready    (rpt_ready[7]),
    .rpt_in_data     (rpt_data[7]),
    .rpt_out_valid   (rpt_valid[6]),
    .rpt_out_ready   (rpt_ready[6]),
    .rpt_out_data    (rpt_data[6]),
    .sts_ready       (sts_ready[6]),
    .sts_port_locked (sts_port_locked[6]),
    .sts_oos         (sts_oos[6]),
    .sts_first_error (sts_first_error[6]),
    .cnt_rec_drops   (cnt_rec_drops[6]),
    .cnt_ref_discards(cnt_ref_discards[6]),
    .cnt_trace_drops (cnt_trace_drops[6]),
    .cnt_mismatches  (cnt_mismatches[6]),
    .cnt_lock_losses (cnt_lock_losses[6]),
    .cnt_compares    (cnt_compares[6])
  );

  // column 7
  lsc_column #(
    .PORT(7)
  ) u_column7 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .cfg_port_reset  (cfg_port_reset[7]),
    .cfg_core_enable (cfg_core_enable[7]),
    .cfg_field_mask  (cfg_field_mask[7]),
    .ingress_accepted(ingress_accepted),
    .ingress_popped  (ingress_popped),
    .ingress_flushed (ingress_flushed),
    .port_sent       (port_sent[7]),
    .port_hold       (port_hold[7]),
    .win_valid       (win_valid[7]),
    .win_core        (win_core[7]),
    .win_record      (win_record[7]),
    .ret_valid       (ret_valid[7]),
    .ret_core        (ret_core[7]),
    .port_egr_valid  (port_egr_valid[7]),
    .port_egr_ready  (port_egr_ready[7]),
    .port_egr_data   (port_egr_data[7]),
    .port_egr_last   (port_egr_last[7]),
    .sts_locked      (port_locked[7]),
    .sts_out_of_step (port_out_of_step[7]),
    .sts_rec_drop    (port_rec_drop[7]),
    .sts_trace_drop  (port_trace_drop[7]),
    .sts_lock_loss   (port_lock_loss[7]),
    .sts_error_valid (port_error_valid[7]),
    .sts_error_cause (port_error_cause[7]),
    .sts_error_core  (port_error_core[7]),
    .ref_in_valid    (ref_valid[7]),
    .ref_in_ready    (ref_ready[7]),
    .ref_in_port     (ref_port[7]),
    .ref_in_record   (ref_record[7]),
    .ref_out_valid   (east_end_valid),
    .ref_out_ready   (1'b1),
    .ref_out_port    (east_end_port),
    .ref_out_record  (east_end_record),
    .egr_in_valid    (1'b0),
    .egr_in_ready    (east_edge_egr_ready),
    .egr_in_data     ('0),
    .egr_in_dest     (3'd0),
    .egr_in_last     (1'b0),
    .egr_out_valid   (egr_valid[7]),
    .egr_out_ready   (egr_ready[7]),
    .egr_out_data    (egr_data[7]),
    .egr_out_dest    (egr_dest[7]),
    .egr_out_last    (egr_last[7]),
    .rpt_in_valid    (1'b0),
    .rpt_in_ready    (east_edge_rpt_ready),
    .rpt_in_data     ('0),
    .rpt_out_valid   (rpt_valid[7]),
    .rpt_out_ready   (rpt_ready[7]),
    .rpt_out_data    (rpt_data[7]),
    .sts_ready       (sts_ready[7]),
    .sts_port_locked (sts_port_locked[7]),
    .sts_oos         (sts_oos[7]),
    .sts_first_error (sts_first_error[7]),
    .cnt_rec_drops   (cnt_rec_drops[7]),
    .cnt_ref_discards(cnt_ref_discards[7]),
    .cnt_trace_drops (cnt_trace_drops[7]),
    .cnt_mismatches  (cnt_mismatches[7]),
    .cnt_lock_losses (cnt_lock_losses[7]),
    .cnt_compares    (cnt_compares[7])
  );

  // host ingress
  lsc_ingress u_ingress (
    .clk_host     (clk_host),
    .rst_host_n   (stream_host_rst_n),
    .clk_core     (clk_core),
    .rst_core_n   (stream_core_rst_n),
    .scan_mode    (scan_mode),
    .test_enable  (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tdest (s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .head_valid   (head_valid),
    .head_ready   (head_ready),
    .head_port    (head_port),
    .head_record  (head_record),
    .accepted     (ingress_accepted)
  );

  // router head
  lsc_router u_router (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .rst_n      (stream_core_rst_n),
    .test_enable(scan_en),
    .head_valid (head_valid),
    .head_ready (head_ready),
    .head_port  (head_port),
    .head_record(head_record),
    .popped     (ingress_popped),
    .sent       (port_sent),
    .west_valid (ref_valid[3]),
    .west_ready (ref_ready[3]),
    .west_port  (ref_port[3]),
    .west_record(ref_record[3]),
    .east_valid (ref_valid[4]),
    .east_ready (ref_ready[4]),
    .east_port  (ref_port[4]),
    .east_record(ref_record[4])
  );

  // host egress
  lsc_egress u_egress (
    .clk_core     (clk_core),
    .rst_core_n   (stream_core_rst_n),
    .clk_host     (clk_host),
    .rst_host_n   (stream_host_rst_n),
    .rst_output_n (rst_host_sync_n),
    .scan_mode    (scan_mode),
    .test_enable  (scan_en),
    .west_valid   (egr_valid[3]),
    .west_ready   (egr_ready[3]),
    .west_data    (egr_data[3]),
    .west_dest    (egr_dest[3]),
    .west_last    (egr_last[3]),
    .east_valid   (egr_valid[4]),
    .east_ready   (egr_ready[4]),
    .east_data    (egr_data[4]),
    .east_dest    (egr_dest[4]),
    .east_last    (egr_last[4]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // mismatch log
  lsc_mismatch_log #(
    .REPORT_BITS(REPORT_BITS)
  ) u_log (
    .clk_core   (clk_core),
    .rst_n      (rst_core_sync_n),
    .test_enable(scan_en),
    .west_valid (rpt_valid[3]),
    .west_ready (rpt_ready[3]),
    .west_data  (rpt_data[3]),
    .east_valid (rpt_valid[4]),
    .east_ready (rpt_ready[4]),
    .east_data  (rpt_data[4]),
    .pop        (log_pop),
    .count      (log_count),
    .lost       (log_lost),
    .oldest     (log_oldest)
  );

  // registers
  lsc_csr #(
    .REPORT_BITS(REPORT_BITS)
  ) u_csr (
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_sync_n),
    .rst_overlap_n    (rst_overlap_csr_n),
    .clk_core         (clk_core),
    .rst_core_notice_n(rst_core_notice_n),
    .csr_running      (csr_running),
    .core_only_edge   (core_only_edge),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .cfg_port_reset   (cfg_port_reset),
    .cfg_core_enable  (cfg_core_enable),
    .cfg_field_mask   (cfg_field_mask),
    .log_pop          (log_pop),
    .sts_locked       (sts_port_locked),
    .sts_ready        (sts_ready),
    .sts_out_of_step  (sts_oos),
    .sts_first_error  (sts_first_error),
    .cnt_rec_drops    (cnt_rec_drops),
    .cnt_ref_discards (cnt_ref_discards),
    .cnt_trace_drops  (cnt_trace_drops),
    .cnt_mismatches   (cnt_mismatches),
    .cnt_lock_losses  (cnt_lock_losses),
    .cnt_compares     (cnt_compares),
    .log_count        (log_count),
    .log_lost         (log_lost),
    .log_oldest       (log_oldest)
  );

  // Chains 0 to 3 run through every partition in port order, and chains 4
  // to 11 are the partitions' rx chains. The top's own flops are stitched
  // into chains after placement, so chains 12 and 13 read low until then.
  assign core_chain[0] = scan_in[3:0];
  assign core_chain[1] = port_scan_out[0][3:0];
  assign core_chain[2] = port_scan_out[1][3:0];
  assign core_chain[3] = port_scan_out[2][3:0];
  assign core_chain[4] = port_scan_out[3][3:0];
  assign core_chain[5] = port_scan_out[4][3:0];
  assign core_chain[6] = port_scan_out[5][3:0];
  assign core_chain[7] = port_scan_out[6][3:0];
  assign core_chain[8] = port_scan_out[7][3:0];

  assign scan_out[3:0] = core_chain[PORTS];
  assign scan_out[4] = port_scan_out[0][4];
  assign scan_out[5] = port_scan_out[1][4];
  assign scan_out[6] = port_scan_out[2][4];
  assign scan_out[7] = port_scan_out[3][4];
  assign scan_out[8] = port_scan_out[4][4];
  assign scan_out[9] = port_scan_out[5][4];
  assign scan_out[10] = port_scan_out[6][4];
  assign scan_out[11] = port_scan_out[7][4];
  assign scan_out[13:12] = 2'b00;

endmodule
