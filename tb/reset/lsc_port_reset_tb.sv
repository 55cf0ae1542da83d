// Four-state reset run of the partition, on its RTL or its routed netlist
`timescale 1ns/1ps

module lsc_port_reset_tb;

  // The netlist has no package, so the built size is written out here.
  localparam int CORES = 9;
  localparam real CORE_PERIOD = 0.7407;
  localparam real RX_PERIOD = 2.5;
  localparam real CORE_RESET_NS = 32.0;
  localparam real RUN_AFTER_NS = 400.0;
  localparam int STOP_CLOSE_EDGES = 6;

  logic             rx_clk;
  logic [19:0]      rx_data;
  logic [CORES-1:0] rx_stop;
  logic             clk_core;
  logic             rst_core_n;
  logic             cfg_port_reset;
  logic [CORES-1:0] cfg_core_enable;
  logic             cfg_host_reset;
  logic             win_valid;
  logic [3:0]       win_core;
  logic [159:0]     win_record;
  logic             ret_valid;
  logic [3:0]       ret_core;
  logic             egr_valid;
  logic             egr_ready;
  logic [255:0]     egr_data;
  logic             egr_last;
  logic             sts_locked;
  logic [CORES-1:0] sts_out_of_step;
  logic             sts_rec_drop;
  logic             sts_trace_drop;
  logic             sts_lock_loss;
  logic             sts_error_valid;
  logic [2:0]       sts_error_cause;
  logic [3:0]       sts_error_core;
  logic             scan_en;
  logic             scan_mode;
  logic [4:0]       scan_in;
  logic [4:0]       scan_out;

  lsc_port dut (
    .rx_clk         (rx_clk),
    .rx_data        (rx_data),
    .rx_stop        (rx_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_port_reset (cfg_port_reset),
    .cfg_core_enable(cfg_core_enable),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid),
    .win_core       (win_core),
    .win_record     (win_record),
    .ret_valid      (ret_valid),
    .ret_core       (ret_core),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_last       (egr_last),
    .sts_locked     (sts_locked),
    .sts_out_of_step(sts_out_of_step),
    .sts_rec_drop   (sts_rec_drop),
    .sts_trace_drop (sts_trace_drop),
    .sts_lock_loss  (sts_lock_loss),
    .sts_error_valid(sts_error_valid),
    .sts_error_cause(sts_error_cause),
    .sts_error_core (sts_error_core),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    rx_clk = 1'b0;
    #0.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // inputs held, nothing valid
  initial begin
    rx_data = '0;
    cfg_port_reset = 1'b0;
    cfg_core_enable = '1;
    cfg_host_reset = 1'b0;
    ret_valid = 1'b0;
    ret_core = '0;
    egr_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // unknown outputs
  // Every sample is observed from power-up, so that the last unknown edge is
  // known, and an unknown sample fails from the closing latency of the stops
  // on, through the release and after it.
  int unknowns;
  bit reported[string];
  int last_unknown = -1;
  int core_edges;

  function automatic void observe(string name, logic is_unknown, string value);
    if (!is_unknown) return;
    last_unknown = core_edges;
    if (core_edges < STOP_CLOSE_EDGES) return;
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("UNKNOWN %s = %s at %0.3f ns, clk_core edge %0d from power-up", name, value, $realtime, core_edges);
    end
  endfunction

  `define OBSERVE(signal) observe(`"signal`", $isunknown(signal), $sformatf("%b", signal))

  // Each chain of the netlist ends on a data flop that no reset clears, and
  // the chain outputs are don't-care in functional mode, so the netlist run
  // may leave them out with +scan_out_free.
  bit scan_out_free;

  initial begin
    scan_out_free = $test$plusargs("scan_out_free");
    if (scan_out_free) $display("SKIPPED scan_out: don't-care in functional mode");
  end

  // Outputs are sampled on falling edges, half a cycle after the rising edge
  // that the count has just taken in.
  always @(posedge clk_core) core_edges++;

  always @(negedge clk_core) begin
    `OBSERVE(rx_stop);
    `OBSERVE(win_valid);
    `OBSERVE(egr_valid);
    `OBSERVE(egr_last);
    `OBSERVE(sts_locked);
    `OBSERVE(sts_out_of_step);
    `OBSERVE(sts_rec_drop);
    `OBSERVE(sts_trace_drop);
    `OBSERVE(sts_lock_loss);
    `OBSERVE(sts_error_valid);
    `OBSERVE(sts_error_cause);
    `OBSERVE(sts_error_core);
    if (!scan_out_free) `OBSERVE(scan_out);
  end

  // reset at its minimum length from power-up
  initial begin
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    #(RUN_AFTER_NS);
    $display("FIGURE clk_core_edges=%0d unknown_samples=%0d", core_edges, unknowns);
    $display("FIGURE outputs last unknown at clk_core edge %0d, checked from %0d", last_unknown, STOP_CLOSE_EDGES);
    if (core_edges < STOP_CLOSE_EDGES) $error("RESET FAIL: the run ended before the check began");
    else if (unknowns != 0) $error("RESET FAIL: %0d unknown samples on %0d outputs", unknowns, reported.num());
    else $display("RESET PASS");
    $finish;
  end

endmodule
