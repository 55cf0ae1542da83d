// Self-checking bench of lsc_top, driven and observed at the pins only
`timescale 1ns/1ps

module lsc_top_tb;

  import lsc_pkg::*;
  import lsc_tb_pkg::*;

  localparam real RX_PERIOD = 2.5;
  localparam real RX_DUTY_LOW = 0.45;
  localparam real RX_DUTY_HIGH = 0.55;
  localparam real HOST_PERIOD = 1.0;
  localparam real STOP_GRACE_NS = 10.0;
  localparam int BURST = 16;
  localparam int MAX_ERRORS = 25;
  localparam int LATE_PORT = 7;
  localparam int LOST_ROUNDS = 38;
  localparam int SLOT_BURST = 7;
  localparam int unsigned COUNTER_LIMIT = 65535;
  localparam int SLOT_SPACING = 3;

  // Inputs change 50 ps after the clock edge that launches them, so that no
  // flop on a clock derived inside the design sees them early.
  localparam real DRIVE_DELAY = 0.05;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_PORT_RESET = 12'h008;
  localparam logic [11:0] REG_PORT_STATUS = 12'h00C;
  localparam logic [11:0] REG_LOG_STATUS = 12'h010;
  localparam logic [11:0] REG_LOG_POP = 12'h014;
  localparam logic [11:0] REG_LOG_DATA0 = 12'h020;
  localparam logic [11:0] PORT_BASE = 12'h100;
  localparam logic [11:0] PORT_STRIDE = 12'h040;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h00;
  localparam logic [11:0] REG_FIELD_MASK = 12'h04;
  localparam logic [11:0] REG_OUT_OF_STEP = 12'h08;
  localparam logic [11:0] REG_FIRST_ERROR = 12'h0C;
  localparam logic [11:0] REG_REC_DROPS = 12'h10;
  localparam logic [11:0] REG_REF_DISCARDS = 12'h14;
  localparam logic [11:0] REG_TRACE_DROPS = 12'h18;
  localparam logic [11:0] REG_MISMATCHES = 12'h1C;
  localparam logic [11:0] REG_LOCK_LOSSES = 12'h20;
  localparam logic [11:0] REG_COMPARES = 12'h24;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;
  localparam logic [CORES-1:0] ALL_CORES = '1;

  // link injections
  localparam int INJECT_RAW = 0;
  localparam int INJECT_SLIP = 1;
  localparam int INJECT_IDLE = 2;
  localparam int INJECT_TAIL = 3;
  localparam int INJECT_HALF = 4;

  // reference outcomes
  localparam int REF_COMPARE = 0;
  localparam int REF_DISCARD = 1;
  localparam int REF_LOST = 2;

  // pins
  logic                clk_core;
  logic                clk_host;
  logic                clk_csr;
  logic                rst_core_n;
  logic                rst_csr_n;
  logic                rst_host_n;
  logic                rx_clk [PORTS];
  logic [19:0]         rx_data [PORTS];
  logic [CORES-1:0]    rx_stop [PORTS];
  logic [255:0]        s_axis_tdata;
  logic [2:0]          s_axis_tdest;
  logic                s_axis_tvalid;
  logic                s_axis_tready;
  logic [255:0]        m_axis_tdata;
  logic [2:0]          m_axis_tdest;
  logic                m_axis_tlast;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic [11:0]         s_axil_awaddr;
  logic                s_axil_awvalid;
  logic                s_axil_awready;
  logic [31:0]         s_axil_wdata;
  logic [3:0]          s_axil_wstrb;
  logic                s_axil_wvalid;
  logic                s_axil_wready;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_bvalid;
  logic                s_axil_bready;
  logic [11:0]         s_axil_araddr;
  logic                s_axil_arvalid;
  logic                s_axil_arready;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                s_axil_rvalid;
  logic                s_axil_rready;
  logic                scan_en;
  logic                scan_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  lsc_top dut (
    .clk_core      (clk_core),
    .clk_host      (clk_host),
    .clk_csr       (clk_csr),
    .rst_core_n    (rst_core_n),
    .rst_csr_n     (rst_csr_n),
    .rst_host_n    (rst_host_n),
    .rx0_clk       (rx_clk[0]),
    .rx0_data      (rx_data[0]),
    .rx0_stop      (rx_stop[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_data      (rx_data[1]),
    .rx1_stop      (rx_stop[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_data      (rx_data[2]),
    .rx2_stop      (rx_stop[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_data      (rx_data[3]),
    .rx3_stop      (rx_stop[3]),
    .rx4_clk       (rx_clk[4]),
    .rx4_data      (rx_data[4]),
    .rx4_stop      (rx_stop[4]),
    .rx5_clk       (rx_clk[5]),
    .rx5_data      (rx_data[5]),
    .rx5_stop      (rx_stop[5]),
    .rx6_clk       (rx_clk[6]),
    .rx6_data      (rx_data[6]),
    .rx6_stop      (rx_stop[6]),
    .rx7_clk       (rx_clk[7]),
    .rx7_data      (rx_data[7]),
    .rx7_stop      (rx_stop[7]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  // A run plays its test, then the sequences that +then= names, one after
  // another ("+then=discards" or "+then=discards+log_lost"). The first
  // test alone decides the power-up; each sequence keeps its own checks.
  string test_name = "workload";
  string then_names = "";
  string sequences [$];
  string current_test = "";
  // A new test_round starts current_test in the process that holds it.
  int unsigned test_round = 0;
  bit test_done = 1'b0;
  int unsigned seed = 1;
  real period_ns = 0.7407;
  lsc_random random;
  int errors = 0;
  bit finished = 1'b0;
  bit monitors_on = 1'b0;
  int show_beats = -1;

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("%t ns ERROR %s", $realtime, text);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%t ns %s", $realtime, text);
  endfunction

  // clocks
  realtime core_start = 0.0;
  bit rx_run [PORTS];
  real rx_phase [PORTS];

  initial begin
    longint unsigned edges;
    realtime next_edge;
    real edge_period;

    clk_core = 1'b0;
    edges = 0;
    #0.05;
    core_start = $realtime;
    edge_period = period_ns;
    forever begin
      // a new period counts from the last edge
      if (period_ns != edge_period) begin
        core_start = $realtime;
        edges = 0;
        edge_period = period_ns;
      end
      edges++;
      next_edge = core_start + edges * edge_period / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_host = 1'b0;
    #0.31;
    forever begin
      #(HOST_PERIOD / 2.0);
      clk_host = ~clk_host;
    end
  end

  // port state of the bench
  // Arrays of queues live in objects: Verilator 5.046 mixes up the elements
  // of an unpacked array of queues.
  lsc_fifo #(logic [159:0]) link_queue [PORTS * CORES];
  lsc_fifo #(inject_t) inject_queue [PORTS];
  bit link_on [PORTS];
  bit hold_core [PORTS][CORES];
  bit ignore_stop [PORTS][CORES];
  int link_next_core [PORTS];
  lsc_program programs [PORTS][CORES];
  bit hold_refs [PORTS][CORES];
  typedef struct {
    int port;
    logic [159:0] record;
    logic [159:0] reference;
  } planned_t;

  planned_t planned_mismatches [$];

  // spans of records at the pins, for the throughput figure
  int unsigned records_sent [PORTS];
  realtime first_start [PORTS];
  realtime last_end [PORTS];

  // expectations, since the last clear of each port's counters
  bit in_reset_window [PORTS];
  realtime receiver_reset_time [PORTS];
  bit counts_uncertain [PORTS];
  bit model_enable [PORTS][CORES];
  bit model_oos [PORTS][CORES];
  bit model_ready [PORTS];
  logic [4:0] model_mask [PORTS];
  int unsigned model_count [PORTS][CORES];
  int unsigned admitted [PORTS][CORES];
  int unsigned refs_accepted [PORTS][CORES];
  int unsigned refs_ahead [PORTS][CORES];
  int unsigned refs_compared [PORTS][CORES];
  int unsigned exp_compares [PORTS];
  int unsigned exp_mismatches [PORTS];
  int unsigned exp_rec_drops [PORTS];
  int unsigned exp_ref_discards [PORTS];
  int unsigned exp_ref_discards_extra [PORTS];
  int unsigned exp_lock_losses [PORTS];
  logic [11:0] exp_first_error [PORTS];
  realtime last_mismatch_time [PORTS];
  lsc_fifo #(report_t) exp_reports [PORTS];
  int unsigned reports_made;

  // port resets by register
  bit port_reset_active [PORTS];
  bit ready_forbidden [PORTS];
  int unsigned refs_in_port_reset [PORTS];

  // host side
  lsc_fifo #(ref_t) ref_pending [PORTS];
  beat_t ingress_queue [$];
  bit host_enable = 1'b0;
  bit host_flush = 1'b0;
  bit ingress_hold = 1'b0;
  int host_next_port = 0;
  int unsigned ingress_gap_percent = 0;
  bit core_reset_window = 1'b0;

  // egress side
  lsc_trace_decoder decoders [PORTS];
  lsc_trace_scoreboard traces [PORTS];
  int unsigned tready_percent = 100;
  bit tready_hold_low = 1'b0;
  realtime last_flush_time [PORTS];
  realtime last_beat_time [PORTS];
  lsc_fifo #(realtime) flush_times [PORTS];

  // stop monitor
  lsc_fifo #(realtime) admit_times [PORTS * CORES];
  realtime stop_rise_time [PORTS][CORES];
  realtime stop_fall_time [PORTS][CORES];

  typedef struct {
    int port;
    int core;
    realtime last_edge;
    realtime deadline;
  } stop_check_t;

  stop_check_t stop_checks [$];

  int unsigned stop_checks_done = 0;

  function automatic void finish_run();
    int unsigned sent;
    int unsigned decoded;
    int unsigned gaps;
    int unsigned restarts;

    if (finished) return;
    sent = 0;
    decoded = 0;
    gaps = 0;
    restarts = 0;
    for (int port = 0; port < PORTS; port++) begin
      sent += records_sent[port];
      decoded += traces[port].decoded;
      gaps += decoders[port].gaps;
      restarts += decoders[port].restart_beats;
    end
    $display("%t ns %0d records sent, %0d decoded from the trace, %0d gap items, %0d restart beats, %0d stop deadlines checked",
             $realtime, sent, decoded, gaps, restarts, stop_checks_done);
    $display("%t ns rx clocks high for %0.3f to %0.3f ns of %0.1f ns", $realtime, rx_high_min, rx_high_max, RX_PERIOD);
    $display("%t ns %0d register writes and %0d reads lost to overlapping resets", $realtime, writes_lost, reads_lost);
    if (rx_high_min > RX_DUTY_LOW * RX_PERIOD + 0.0004 || rx_high_max < RX_DUTY_HIGH * RX_PERIOD - 0.0004)
      fail($sformatf("rx clocks ran high for %0.3f to %0.3f ns only, the duty limits were not both driven", rx_high_min,
                     rx_high_max));
    if (errors == 0) $display("%t ns test %s seed %0d: no errors", $realtime, run_name(), seed);
    else $display("%t ns test %s seed %0d: %0d errors", $realtime, run_name(), seed, errors);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // per-port addresses and model
  function automatic logic [11:0] port_reg(int port, logic [11:0] offset);
    return PORT_BASE + PORT_STRIDE * 12'(port) + offset;
  endfunction

  function automatic void clear_port_model(int port);
    exp_compares[port] = 0;
    exp_mismatches[port] = 0;
    exp_rec_drops[port] = 0;
    exp_ref_discards[port] = 0;
    exp_ref_discards_extra[port] = 0;
    exp_lock_losses[port] = 0;
    exp_first_error[port] = '0;
    counts_uncertain[port] = 1'b0;
    model_ready[port] = 1'b1;
    exp_reports[port].clear();
    ref_pending[port].clear();
    for (int core = 0; core < CORES; core++) begin
      model_oos[port][core] = 1'b0;
      model_count[port][core] = 0;
      admitted[port][core] = 0;
      admit_times[port * CORES + core].clear();
      refs_accepted[port][core] = 0;
      refs_ahead[port][core] = 0;
      refs_compared[port][core] = 0;
    end
  endfunction

  // A core goes out of step: its references that still wait in the queue
  // for records are discarded in their turn, with no compare. Only the
  // references sent ahead of their records can be waiting when this happens.
  function automatic void mark_out_of_step(int port, int core);
    int unsigned waiting;

    model_oos[port][core] = 1'b1;
    waiting = refs_ahead[port][core];
    refs_ahead[port][core] = 0;
    if (waiting > refs_compared[port][core]) waiting = refs_compared[port][core];
    if (waiting == 0) return;
    note($sformatf("port %0d core %0d: %0d queued references discarded out of step", port, core, waiting));
    refs_compared[port][core] -= waiting;
    exp_compares[port] -= waiting;
    exp_ref_discards[port] += waiting;
    note_error(port, 6, core);
  endfunction

  function automatic void note_error(int port, int cause, int core);
    if (exp_first_error[port][0]) return;
    exp_first_error[port] = {4'(core), 4'b0, 3'(cause), 1'b1};
  endfunction

  // A reset that clears port's records, queue and compressor begins.
  function automatic void begin_port_reset(int port);
    in_reset_window[port] = 1'b1;
    traces[port].reset_event($realtime);
    ref_pending[port].clear();
    for (int i = ingress_queue.size() - 1; i >= 0; i--)
      if (ingress_queue[i].source.port == port && !(i == 0 && s_axis_tvalid)) ingress_queue.delete(i);
  endfunction

  // The reference the host sends for a record: the record itself, unless a mismatch was planned.
  function automatic logic [159:0] reference_for(int port, logic [159:0] record);
    logic [159:0] reference;

    foreach (planned_mismatches[i])
      if (planned_mismatches[i].port == port && planned_mismatches[i].record == record) begin
        reference = planned_mismatches[i].reference;
        planned_mismatches.delete(i);
        return reference;
      end
    reference = record;
    reference[PARITY_BIT] = random.chance(50);
    return reference;
  endfunction

  // Admission model, at the end of each record on the link. The last edge is
  // the falling one that carries the second half of the last beat.
  function automatic void record_sent(int port, logic [159:0] record, realtime start, realtime last_edge);
    int core;
    ref_t entry;
    stop_check_t check;

    core = int'(record[3:0]);
    if (port == show_beats) note($sformatf("port %0d sent %s", port, record_text(record)));
    if (records_sent[port] == 0) first_start[port] = start;
    records_sent[port]++;
    last_end[port] = start + 4 * RX_PERIOD;

    // The receiver comes out of a reset unlocked, so a record whose beats
    // straddle the reset is lost without a count, like one sent within it.
    if (in_reset_window[port] || receiver_reset_time[port] >= start) begin
      traces[port].sent(record, 1'b1, start);
      return;
    end
    if (!model_enable[port][core]) begin
      exp_rec_drops[port]++;
      note_error(port, 2, core);
      return;
    end
    if (model_oos[port][core]) begin
      exp_rec_drops[port]++;
      return;
    end
    if (model_count[port][core] >= WINDOW) begin
      exp_rec_drops[port]++;
      note_error(port, 1, core);
      mark_out_of_step(port, core);
      return;
    end

    model_count[port][core]++;
    admitted[port][core]++;
    admit_times[port * CORES + core].put(last_edge);
    traces[port].sent(record, counts_uncertain[port], start);

    // its reference, unless the host sent it ahead
    if (refs_ahead[port][core] > 0) begin
      refs_ahead[port][core]--;
    end else begin
      entry.record = record;
      entry.reference = reference_for(port, record);
      entry.upper[95:32] = random.next();
      entry.upper[31:0] = 32'(random.next());
      entry.ready = last_edge + RX_PERIOD;
      entry.port = port;
      entry.core = core;
      ref_pending[port].put(entry);
    end

    // stop must follow once the count surely reaches the mark
    if (admitted[port][core] >= refs_accepted[port][core] + HIGH_WATER) begin
      check.port = port;
      check.core = core;
      check.last_edge = last_edge;
      check.deadline = last_edge + 2 * RX_PERIOD + 10 * period_ns;
      stop_checks.push_back(check);
    end
  endfunction

  function automatic void run_stop_checks();
    for (int i = 0; i < stop_checks.size(); ) begin
      if (stop_checks[i].deadline > $realtime) begin
        i++;
        continue;
      end
      if (!in_reset_window[stop_checks[i].port] && monitors_on && rx_stop[stop_checks[i].port][stop_checks[i].core] !== 1'b1
          && stop_fall_time[stop_checks[i].port][stop_checks[i].core] < stop_checks[i].last_edge)
        fail($sformatf("port %0d core %0d: stop low %0.2f ns after the record that reached the high-water mark",
                       stop_checks[i].port, stop_checks[i].core, $realtime - stop_checks[i].last_edge));
      stop_checks_done++;
      stop_checks.delete(i);
    end
  endfunction

  always @(posedge clk_core) run_stop_checks();

  // Records of port and core that are surely counted in the occupancy by now.
  function automatic int unsigned settled_records(int port, int core);
    realtime settle;
    int unsigned recent;
    lsc_fifo #(realtime) times;

    settle = 2 * RX_PERIOD + 10 * period_ns;
    times = admit_times[port * CORES + core];
    while (times.count() > 0 && times.at(0) < $realtime - settle) void'(times.take());
    recent = times.count();
    return admitted[port][core] > recent ? admitted[port][core] - recent : 0;
  endfunction

  // A stop can fall only after a retire, so only after enough references of
  // its core have been accepted at the pins.
  function automatic void check_stop_fall(int port, int core);
    int unsigned settled;

    settled = settled_records(port, core);
    if (!monitors_on || in_reset_window[port] || core_reset_window || model_oos[port][core]) return;
    if (settled >= refs_compared[port][core] + HIGH_WATER)
      fail($sformatf("port %0d core %0d: stop fell with %0d records admitted and only %0d references accepted",
                     port, core, settled, refs_compared[port][core]));
  endfunction

  // link driver, one a port
  //
  // Every queue is read and written in functions, and wide values pass
  // through module variables: Verilator 5.046 loses wide queue elements read
  // inside a timed task or handed out of a function through an argument.
  // Each port's rx clock has a duty of its own, 45% to 55% across the
  // ports, with the limits on two of them.
  function automatic int rx_high_ps(int port);
    return int'(1000 * RX_PERIOD * (RX_DUTY_LOW + (RX_DUTY_HIGH - RX_DUTY_LOW) * real'((port + seed) % PORTS) / (PORTS - 1)));
  endfunction

  // A slip by one clock edge: while half_shift is set, each beat goes out
  // one 20-bit half late, behind the half held back from the beat before.
  bit half_shift [PORTS];
  logic [19:0] half_held [PORTS];
  logic [19:0] half_last [PORTS];

  // The link repeats the last half it sent, or, while shifted, drops the
  // half it holds, which brings the beats back to their edges.
  function automatic void slip_half(int port);
    half_held[port] = half_last[port];
    half_shift[port] = !half_shift[port];
  endfunction

  // Each half of a beat is centred on its edge, with every phase a whole
  // number of picoseconds.
  task automatic send_beat(int port, logic [39:0] beat, output realtime fall);
    int high_ps;
    int low_ps;
    logic [39:0] lanes;

    high_ps = rx_high_ps(port);
    low_ps = int'(RX_PERIOD * 1000) - high_ps;
    while (!rx_run[port]) #(RX_PERIOD);
    lanes = beat;
    if (half_shift[port]) begin
      lanes = {beat[19:0], half_held[port]};
      half_held[port] = beat[39:20];
    end
    half_last[port] = lanes[39:20];
    rx_data[port] = lanes[19:0];
    #(0.001 * (low_ps / 2));
    rx_clk[port] = 1'b1;
    #(0.001 * (high_ps / 2));
    rx_data[port] = lanes[39:20];
    #(0.001 * (high_ps - high_ps / 2));
    rx_clk[port] = 1'b0;
    fall = $realtime;
    #(0.001 * (low_ps - low_ps / 2));
  endtask

  // rx clock duty at the pins: every high phase within 45 to 55% of the
  // period, and a low phase no shorter (a stopped clock only stretches it)
  real rx_high_min = RX_PERIOD;
  real rx_high_max = 0.0;

  for (genvar p = 0; p < PORTS; p++) begin : g_duty_monitor
    realtime rise = -1.0;
    realtime fall_seen = 0.0;

    always @(rx_clk[p]) begin
      if (rx_clk[p] === 1'b1) begin
        if (rise >= 0.0 && $realtime - fall_seen < RX_DUTY_LOW * RX_PERIOD - 0.0004)
          fail($sformatf("rx%0d_clk low for %0.3f ns", p, $realtime - fall_seen));
        rise = $realtime;
      end else if (rx_clk[p] === 1'b0 && rise >= 0.0) begin
        fall_seen = $realtime;
        if (fall_seen - rise < RX_DUTY_LOW * RX_PERIOD - 0.0004 || fall_seen - rise > RX_DUTY_HIGH * RX_PERIOD + 0.0004)
          fail($sformatf("rx%0d_clk high for %0.3f ns, outside %0.0f to %0.0f%% of %0.1f ns", p, fall_seen - rise,
                         100 * RX_DUTY_LOW, 100 * RX_DUTY_HIGH, RX_PERIOD));
        if (fall_seen - rise < rx_high_min) rx_high_min = fall_seen - rise;
        if (fall_seen - rise > rx_high_max) rx_high_max = fall_seen - rise;
      end
    end
  end

  function automatic int pick_core(int port);
    int core;

    for (int i = 0; i < CORES; i++) begin
      core = (link_next_core[port] + i) % CORES;
      if (link_queue[port * CORES + core].count() == 0 || hold_core[port][core]) continue;
      if (rx_stop[port][core] !== 1'b0 && !ignore_stop[port][core]) continue;
      link_next_core[port] = (core + 1) % CORES;
      return core;
    end
    return -1;
  endfunction

  // The next word on the link: an injection, a record of a core whose stop
  // is low, or an idle record. Returns 1 for a record, 2 for a slipped beat,
  // 3 for the last two beats of the word alone and 4 for a slipped half.
  logic [159:0] link_word [PORTS];
  realtime slip_time [PORTS];

  function automatic int next_link_word(int port);
    int core;
    inject_t injection;

    link_word[port] = IDLE_RECORD;
    if (inject_queue[port].count() > 0) begin
      injection = inject_queue[port].take();
      if (injection.kind == INJECT_SLIP) return 2;
      if (injection.kind == INJECT_RAW || injection.kind == INJECT_TAIL) link_word[port] = injection.word;
      if (injection.kind == INJECT_TAIL || injection.kind == INJECT_HALF) slip_time[port] = $realtime;
      if (injection.kind == INJECT_TAIL) return 3;
      if (injection.kind == INJECT_HALF) return 4;
      return 0;
    end
    if (!link_on[port] || !rx_run[port]) return 0;
    core = pick_core(port);
    if (core < 0) return 0;
    link_word[port] = link_queue[port * CORES + core].take();
    if (monitors_on && rx_stop[port][core] === 1'b1 && !ignore_stop[port][core]
        && $realtime - stop_rise_time[port][core] > STOP_GRACE_NS)
      fail($sformatf("port %0d core %0d: record started %0.2f ns after stop rose", port, core,
                     $realtime - stop_rise_time[port][core]));
    return 1;
  endfunction

  task automatic link_driver(int port);
    realtime start;
    realtime fall;
    int kind;

    rx_clk[port] = 1'b0;
    rx_data[port] = '0;
    #(rx_phase[port]);
    forever begin
      while (!rx_run[port]) #(RX_PERIOD);
      kind = next_link_word(port);
      if (kind == 2) begin
        send_beat(port, IDLE_RECORD[39:0], fall);
        continue;
      end
      if (kind == 3) begin
        for (int beat = 2; beat < 4; beat++) send_beat(port, link_word[port][40 * beat +: 40], fall);
        continue;
      end
      if (kind == 4) begin
        slip_half(port);
        continue;
      end
      start = $realtime;
      for (int beat = 0; beat < 4; beat++) send_beat(port, link_word[port][40 * beat +: 40], fall);
      if (kind == 1) record_sent(port, link_word[port], start, fall);
    end
  endtask

  // stop monitor
  for (genvar p = 0; p < PORTS; p++) begin : g_stop_monitor
    logic [CORES-1:0] previous = '0;

    always @(rx_stop[p]) begin
      for (int core = 0; core < CORES; core++) begin
        if (rx_stop[p][core] === 1'b1 && previous[core] !== 1'b1) begin
          stop_rise_time[p][core] = $realtime;
          if (monitors_on && !in_reset_window[p] && !(&rx_stop[p]) && admitted[p][core] < HIGH_WATER)
            fail($sformatf("port %0d core %0d: stop rose with only %0d records admitted", p, core, admitted[p][core]));
        end
        if (rx_stop[p][core] === 1'b0 && previous[core] !== 1'b0) begin
          stop_fall_time[p][core] = $realtime;
          if (previous !== ALL_CORES) check_stop_fall(p, core);
        end
      end
      previous = rx_stop[p];
    end
  end

  // host scheduler: references in bursts of up to 16 a port
  function automatic void schedule_refs();
    int port;
    int count;
    int taken;
    realtime oldest;
    ref_t entry;
    beat_t beat;

    if (!host_enable || ingress_queue.size() > 2) return;
    for (int i = 0; i < PORTS; i++) begin
      port = (host_next_port + i) % PORTS;
      count = 0;
      oldest = $realtime;
      for (int j = 0; j < ref_pending[port].count(); j++) begin
        entry = ref_pending[port].at(j);
        if (entry.ready > $realtime) break;
        if (hold_refs[port][entry.core]) continue;
        if (count == 0) oldest = entry.ready;
        count++;
      end
      if (count == 0) continue;
      if (count < BURST && !host_flush && $realtime - oldest < 150.0) continue;
      taken = 0;
      for (int j = 0; j < ref_pending[port].count() && taken < BURST; ) begin
        entry = ref_pending[port].at(j);
        if (entry.ready > $realtime) break;
        if (hold_refs[port][entry.core]) begin
          j++;
          continue;
        end
        beat.source = entry;
        beat.data = {beat.source.upper, beat.source.reference};
        beat.dest = 3'(port);
        ingress_queue.push_back(beat);
        ref_pending[port].remove(j);
        taken++;
      end
      host_next_port = (port + 1) % PORTS;
      return;
    end
  endfunction

  always @(posedge clk_host) schedule_refs();

  // A reference for a record of port and core that the link has not sent yet.
  function automatic void send_ref_ahead(int port, int core, int position);
    beat_t beat;

    beat.source.record = link_queue[port * CORES + core].at(position);
    beat.source.reference = beat.source.record;
    beat.source.upper = '0;
    beat.source.ready = $realtime;
    beat.source.port = port;
    beat.source.core = core;
    beat.data = {96'h0, beat.source.reference};
    beat.dest = 3'(port);
    refs_ahead[port][core]++;
    ingress_queue.push_back(beat);
  endfunction

  // A reference that must never reach the port's queue, for a record sent
  // later. Its wdata differs, so that a compare with it shows as a mismatch.
  function automatic void send_stale_ref(int port, int core, int position);
    beat_t beat;

    beat.source.record = link_queue[port * CORES + core].at(position);
    beat.source.reference = beat.source.record;
    beat.source.reference[79:16] = ~beat.source.reference[79:16];
    beat.source.upper = '0;
    beat.source.ready = $realtime;
    beat.source.port = port;
    beat.source.core = core;
    beat.data = {96'h0, beat.source.reference};
    beat.dest = 3'(port);
    ingress_queue.push_back(beat);
  endfunction

  // A reference that the router must discard.
  function automatic void send_bad_ref(int port, logic [3:0] core);
    beat_t beat;

    beat.source.record = '0;
    beat.source.reference = '0;
    beat.source.reference[159:112] = 48'(random.next());
    beat.source.reference[111:80] = 32'(random.next());
    beat.source.reference[79:16] = random.next();
    beat.source.reference = make_record(beat.source.reference[159:112], beat.source.reference[111:80],
                                        beat.source.reference[79:16], 6'd1, 4'd0, core);
    beat.source.upper = '0;
    beat.source.ready = $realtime;
    beat.source.port = port;
    beat.source.core = int'(core);
    beat.data = {96'h0, beat.source.reference};
    beat.dest = 3'(port);
    ingress_queue.push_back(beat);
  endfunction

  // clk_host edge of each port's last accepted reference
  realtime accept_time [PORTS];

  // outcome of one accepted reference
  function automatic void ref_accepted(beat_t beat);
    int port;
    int core;
    report_t report;
    logic [4:0] fields;

    port = beat.source.port;
    core = beat.source.core;
    accept_time[port] = $realtime;
    if (port_reset_active[port]) refs_in_port_reset[port]++;
    if (in_reset_window[port] || core_reset_window) return;
    if (!model_ready[port]) begin
      exp_ref_discards_extra[port]++;
      return;
    end
    if (core >= CORES) begin
      exp_ref_discards[port]++;
      note_error(port, 4, core);
      return;
    end
    refs_accepted[port][core]++;
    if (!model_enable[port][core]) begin
      exp_ref_discards[port]++;
      note_error(port, 5, core);
      return;
    end
    if (model_oos[port][core]) begin
      exp_ref_discards[port]++;
      note_error(port, 6, core);
      return;
    end
    if (model_count[port][core] > 0) model_count[port][core]--;
    refs_compared[port][core]++;
    exp_compares[port]++;
    fields = field_difference(beat.source.record, beat.source.reference) & ~model_mask[port];
    if (fields != 0) begin
      exp_mismatches[port]++;
      report.core = core;
      report.fields = fields;
      report.record = beat.source.record;
      report.reference = beat.source.reference;
      report.optional_entry = $realtime - last_mismatch_time[port] < 100.0;
      last_mismatch_time[port] = $realtime;
      exp_reports[port].put(report);
      reports_made++;
    end
  endfunction

  // ingress master
  logic [255:0] head_data;
  logic [2:0] head_dest;

  // Returns whether a beat is presented in the next cycle.
  function automatic bit ingress_step(bit accepted, bit presented);
    bit present;

    if (accepted && ingress_queue.size() > 0) begin
      ref_accepted(ingress_queue[0]);
      void'(ingress_queue.pop_front());
      presented = 1'b0;
    end
    if (ingress_hold || core_reset_window || !rst_host_n || ingress_queue.size() == 0) return 1'b0;
    present = presented || !random.chance(ingress_gap_percent);
    if (present) begin
      head_data = ingress_queue[0].data;
      head_dest = ingress_queue[0].dest;
    end
    return present;
  endfunction

  function automatic void ingress_clear();
    ingress_queue.delete();
  endfunction

  task automatic ingress_master();
    bit present;

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    forever begin
      @(posedge clk_host);
      present = ingress_step(s_axis_tvalid && s_axis_tready, s_axis_tvalid);
      #(DRIVE_DELAY);
      s_axis_tvalid = present;
      if (present) begin
        s_axis_tdata = head_data;
        s_axis_tdest = head_dest;
      end
    end
  endtask

  // egress slave and decoders
  function automatic void take_beat(int port, logic [255:0] data, bit last);
    if (port == show_beats) note($sformatf("beat of port %0d last %0d: %h", port, last, data));
    decoders[port].add_beat(data, last);
    last_beat_time[port] = $realtime;
    if (last) begin
      last_flush_time[port] = $realtime;
      flush_times[port].put($realtime);
    end
    decoders[port].hand_over(traces[port]);
    for (int i = 0; i < decoders[port].error_count(); i++) fail(decoders[port].error_at(i));
    for (int i = 0; i < traces[port].error_count(); i++) fail(traces[port].error_at(i));
    decoders[port].clear_errors();
    traces[port].clear_errors();
  endfunction

  task automatic egress_slave();
    bit ready;

    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk_host);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) take_beat(int'(m_axis_tdest), m_axis_tdata, m_axis_tlast);
      ready = !tready_hold_low && random.chance(tready_percent);
      #(DRIVE_DELAY);
      m_axis_tready = ready;
    end
  endtask

  // AXI4-Stream rules on the egress, and no ingress while in reset
  logic previous_m_valid = 1'b0;
  logic previous_m_ready = 1'b0;
  logic [255:0] previous_m_data;
  logic [2:0] previous_m_dest;
  logic previous_m_last;
  int host_reset_edges = 0;
  int core_reset_host_edges = 0;

  // last rises of the handshake clocks, for the edge checks below
  realtime host_rise_time = -1.0;
  realtime csr_rise_time = -1.0;

  // Each count is of the clock edges already past when the check samples,
  // so the value checked is the one left by the last edge of the allowance.
  localparam int HOST_CLOSE_EDGES = 4;
  localparam int CORE_CLOSE_HOST_EDGES = 8;

  always @(posedge clk_host) begin
    host_rise_time = $realtime;
    if (monitors_on) begin
      if (rst_host_n && previous_m_valid === 1'b1 && previous_m_ready !== 1'b1) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== previous_m_data || m_axis_tdest !== previous_m_dest || m_axis_tlast !== previous_m_last)
          fail("m_axis beat changed while it waited");
      end
      if (rst_host_n && rst_core_n && ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)))
        fail("m_axis_tvalid or s_axis_tready unknown out of reset");
      if (host_reset_edges >= HOST_CLOSE_EDGES && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high %0d clk_host cycles into rst_host_n", host_reset_edges));
      if (host_reset_edges >= HOST_CLOSE_EDGES && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid high %0d clk_host cycles into rst_host_n", host_reset_edges));
      if (core_reset_host_edges >= CORE_CLOSE_HOST_EDGES && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high %0d clk_host cycles into rst_core_n", core_reset_host_edges));
    end
    host_reset_edges = rst_host_n ? 0 : host_reset_edges + 1;
    core_reset_host_edges = rst_core_n ? 0 : core_reset_host_edges + 1;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_dest = m_axis_tdest;
    previous_m_last = m_axis_tlast;
  end

  // stops, clk_csr and the register port during a core reset
  localparam int RESET_REACH_EDGES = 6;
  localparam int PORT_RESET_REACH_EDGES = 12;
  localparam int DIVIDER_STOP_EDGES = 6;
  localparam int CSR_CLOSE_EDGES = 3;
  int core_reset_edges = 0;
  int core_reset_csr_edges = 0;

  // Only a register reset that overlaps a core reset clears the handshakes:
  // the two pins low at one time. An overlap can begin and end between
  // clk_csr edges or while clk_csr is stopped, so we follow it on the pins.
  // The register fabric is reset with the block from then until and
  // including the first rising clk_csr edge after both pins are high again,
  // and the response rules are relaxed over that window only. At the second
  // edge the port must show no response and no ready, and from then on a
  // response needs a transfer taken after the release.
  localparam int FABRIC_RELEASE_EDGES = 1;
  bit fabric_reset = 1'b0;
  bit resets_released = 1'b0;
  bit fabric_first_edge = 1'b0;
  int fabric_release_edges = 0;
  realtime overlap_time = 0.0;
  realtime resets_release_time = 0.0;
  realtime fabric_release_time = 0.0;
  int unsigned writes_lost = 0;
  int unsigned reads_lost = 0;

  // handshakes since the release
  int unsigned addresses_taken = 0;
  int unsigned data_taken = 0;
  int unsigned write_answers = 0;
  int unsigned reads_taken = 0;
  int unsigned read_answers = 0;

  always @(rst_csr_n or rst_core_n) begin
    if (rst_csr_n === 1'b0 && rst_core_n === 1'b0) begin
      if (!fabric_reset || resets_released) overlap_time = $realtime;
      fabric_reset = 1'b1;
      resets_released = 1'b0;
      fabric_release_edges = 0;
    end else if (fabric_reset && !resets_released && rst_csr_n === 1'b1 && rst_core_n === 1'b1) begin
      resets_released = 1'b1;
      resets_release_time = $realtime;
    end
  end

  // At power-up clk_csr is undefined until the divider stops it, so the
  // register port may see no edge before the restart: its readies, which
  // change only on clk_csr edges, are known from then on.
  bit csr_power_up = 1'b1;

  // Edges are counted from the first one after the fall. The bench often
  // drops rst_core_n at a clk_core edge, which is not after it, so the
  // tasks that drop it note the time themselves.
  realtime core_fall_time = 0.0;
  bit port_reset_held [PORTS];

  always @(posedge clk_core) begin
    if (monitors_on) begin
      for (int port = 0; port < PORTS; port++) begin
        if ((core_reset_edges >= RESET_REACH_EDGES || port_reset_held[port]) && rx_stop[port] !== ALL_CORES)
          fail($sformatf("port %0d: stops %b while the port is in reset", port, rx_stop[port]));
        if (rst_core_n && core_reset_edges == 0 && $isunknown(rx_stop[port]))
          fail($sformatf("port %0d: stop unknown out of reset", port));
      end

      // clk_csr stopped low, after the register port has closed
      if (core_reset_edges >= DIVIDER_STOP_EDGES + 1) begin
        if (clk_csr !== 1'b0) fail($sformatf("clk_csr %b %0d rising clk_core edges into rst_core_n", clk_csr, core_reset_edges));
        if (!csr_power_up && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
          fail($sformatf("register port ready (aw %b w %b ar %b) with clk_csr stopped for rst_core_n",
                         s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    if (!rst_core_n && $realtime > core_fall_time) core_reset_edges++;
    if (rst_core_n) core_reset_edges = 0;
    if (core_reset_edges == DIVIDER_STOP_EDGES) csr_stop_time = $realtime;
  end

  // No rise of clk_csr from the sixth rising clk_core edge of a core reset.
  // The edge is timed here because clk_csr moves a delta after clk_core.
  realtime csr_stop_time = 0.0;

  always @(posedge clk_csr)
    if (monitors_on && !rst_core_n && core_reset_edges >= DIVIDER_STOP_EDGES && $realtime >= csr_stop_time)
      fail($sformatf("clk_csr rose %0d rising clk_core edges into rst_core_n", core_reset_edges));

  // register port
  // Edges of a register reset count from the first clk_csr edge after the
  // fall, so the tasks that drop rst_csr_n note the time, as for rst_core_n.
  localparam int CSR_RESET_CLOSE_EDGES = 2;
  realtime csr_fall_time = 0.0;
  int csr_reset_edges = 0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [31:0] previous_rdata;
  realtime previous_edge_time = 0.0;

  bit show_axil = 1'b0;

  function automatic int writes_open();
    int unsigned whole;

    whole = addresses_taken < data_taken ? addresses_taken : data_taken;
    return whole > write_answers ? int'(whole - write_answers) : 0;
  endfunction

  function automatic string csr_pins();
    return $sformatf("rst_csr_n %b rst_core_n %b", rst_csr_n, rst_core_n);
  endfunction

  always @(posedge clk_csr) begin
    previous_edge_time = csr_rise_time;
    csr_rise_time = $realtime;
    if (show_axil) note($sformatf("axil ar %b/%b r %b/%b %h aw %b/%b w %b/%b b %b/%b", s_axil_arvalid, s_axil_arready,
                                  s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_awvalid, s_axil_awready,
                                  s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready));
    if (rst_core_n) csr_power_up = 1'b0;
    if (monitors_on) begin
      if (csr_reset_edges >= CSR_RESET_CLOSE_EDGES && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("register port ready %0d rising clk_csr edges into rst_csr_n", csr_reset_edges));
      if (core_reset_csr_edges >= CSR_CLOSE_EDGES && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("register port ready %0d rising clk_csr edges into rst_core_n", core_reset_csr_edges));

      // response rules, outside the fabric's reset
      if (fabric_first_edge && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail($sformatf("bvalid %b rvalid %b at the second rising clk_csr edge after both resets rose at %0.3f ns (overlap from %0.3f ns), no response expected",
                       s_axil_bvalid, s_axil_rvalid, resets_release_time, overlap_time));
      if (fabric_first_edge && !scan_mode && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("register port ready (aw %b w %b ar %b) at the second rising clk_csr edge after both resets rose at %0.3f ns (overlap from %0.3f ns), low expected",
                       s_axil_awready, s_axil_wready, s_axil_arready, resets_release_time, overlap_time));
      if (!fabric_reset && !fabric_first_edge && previous_bvalid === 1'b1 && previous_bready !== 1'b1 && s_axil_bvalid !== 1'b1)
        fail($sformatf("s_axil_bvalid %b, was high with bready low at the clk_csr edge at %0.3f ns, %s; high until bready expected",
                       s_axil_bvalid, previous_edge_time, csr_pins()));
      if (!fabric_reset && !fabric_first_edge && previous_rvalid === 1'b1 && previous_rready !== 1'b1
          && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== previous_rdata))
        fail($sformatf("s_axil read response changed before rready, %s: rvalid %b rdata %h, was %h with rready low at the clk_csr edge at %0.3f ns",
                       csr_pins(), s_axil_rvalid, s_axil_rdata, previous_rdata, previous_edge_time));
      if (!fabric_reset && !scan_mode && s_axil_bvalid === 1'b1 && writes_open() == 0)
        fail($sformatf("s_axil_bvalid high with no write open since the fabric's release at %0.3f ns (%0d addresses, %0d data, %0d responses taken), %s",
                       fabric_release_time, addresses_taken, data_taken, write_answers, csr_pins()));
      if (!fabric_reset && !scan_mode && s_axil_rvalid === 1'b1 && reads_taken <= read_answers)
        fail($sformatf("s_axil_rvalid high with no read open since the fabric's release at %0.3f ns (%0d addresses, %0d responses taken), %s",
                       fabric_release_time, reads_taken, read_answers, csr_pins()));
      if (rst_csr_n && csr_reset_edges == 0 && ($isunknown(s_axil_bvalid) || $isunknown(s_axil_rvalid)))
        fail("register port response valid unknown");
    end

    // the fabric's release, and the handshakes after it
    fabric_first_edge = 1'b0;
    if (fabric_reset && resets_released && $realtime > resets_release_time) begin
      fabric_release_edges++;
      if (fabric_release_edges == FABRIC_RELEASE_EDGES) begin
        fabric_reset = 1'b0;
        fabric_first_edge = 1'b1;
        fabric_release_time = $realtime;
        addresses_taken = 0;
        data_taken = 0;
        write_answers = 0;
        reads_taken = 0;
        read_answers = 0;
      end
    end else if (!fabric_reset) begin
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) addresses_taken++;
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) data_taken++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) write_answers++;
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) reads_taken++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) read_answers++;
    end

    if (!rst_csr_n && $realtime > csr_fall_time) csr_reset_edges++;
    if (rst_csr_n) csr_reset_edges = 0;
    if (!rst_core_n && $realtime > core_fall_time) core_reset_csr_edges++;
    if (rst_core_n) core_reset_csr_edges = 0;
    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_rdata = s_axil_rdata;
  end

  // The register port's readies and responses change only on rising edges
  // of clk_csr, also while its resets fall, except that the overlap of both
  // resets drops the readies at once: any of them may fall to 0 off the edge
  // while both pins are low. s_axis_tready and m_axis_tvalid change only on
  // rising edges of clk_host, except that rst_host_n, their AXI reset,
  // clears them at once: either may fall to 0 off the edge while the pin is
  // low, which includes the time step of its fall. A flop's output changes
  // after the monitors of its clock edge have noted the rise, so each change
  // is judged at once against the last rise. Each process waits on an event
  // control, so that Verilator does not take it for combinational logic. In
  // scan mode the resets pass around their synchronizers.
  logic [2:0] csr_readies_seen;
  logic [33:0] csr_responses_seen;

  function automatic bit overlap_ready_clear();
    return rst_csr_n === 1'b0 && rst_core_n === 1'b0 && {s_axil_bvalid, s_axil_rvalid, s_axil_rdata} === csr_responses_seen
           && (s_axil_awready === csr_readies_seen[2] || s_axil_awready === 1'b0)
           && (s_axil_wready === csr_readies_seen[1] || s_axil_wready === 1'b0)
           && (s_axil_arready === csr_readies_seen[0] || s_axil_arready === 1'b0);
  endfunction

  always begin
    @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid or s_axil_rdata);
    if (monitors_on && !scan_mode && $realtime != csr_rise_time && !overlap_ready_clear())
      fail($sformatf("register port ready or response changed off the clk_csr edge at %0.3f ns (aw %b w %b ar %b b %b r %b)",
                     csr_rise_time, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    csr_readies_seen = {s_axil_awready, s_axil_wready, s_axil_arready};
    csr_responses_seen = {s_axil_bvalid, s_axil_rvalid, s_axil_rdata};
  end

  // last values seen, so that only the signal that moved must be 0
  logic host_tready_seen;
  logic host_tvalid_seen;

  function automatic bit host_reset_clear();
    return rst_host_n === 1'b0 && (s_axis_tready === host_tready_seen || s_axis_tready === 1'b0)
           && (m_axis_tvalid === host_tvalid_seen || m_axis_tvalid === 1'b0);
  endfunction

  always begin
    @(s_axis_tready or m_axis_tvalid);
    if (monitors_on && !scan_mode && $realtime != host_rise_time && !host_reset_clear())
      fail($sformatf("s_axis_tready or m_axis_tvalid changed off the clk_host edge at %0.3f ns (tready %b tvalid %b rst_host_n %b)",
                     host_rise_time, s_axis_tready, m_axis_tvalid, rst_host_n));
    host_tready_seen = s_axis_tready;
    host_tvalid_seen = m_axis_tvalid;
  end

  // Register accesses are served by one process for writes and one for
  // reads, so that each call site stays small in the compiled bench.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int order;
    logic [3:0] strobe;
  } axil_request_t;

  axil_request_t write_requests [$];
  axil_request_t read_requests [$];
  int unsigned writes_issued = 0;
  int unsigned writes_done = 0;
  int unsigned reads_issued = 0;
  int unsigned reads_done = 0;
  logic [31:0] read_result;

  // responses of the last transfers, unknown until they come
  logic [1:0] write_response;
  logic [1:0] read_response;

  // While set, a write given address first holds back its data.
  bit write_data_held = 1'b0;

  // While set, BREADY and RREADY stay low.
  bit responses_held = 1'b0;

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axil_write(logic [11:0] address, logic [31:0] data, int order = 0, logic [3:0] strobe = 4'hF);
    axil_request_t request;
    int unsigned ticket;

    request.address = address;
    request.data = data;
    request.order = order;
    request.strobe = strobe;
    ticket = writes_issued;
    writes_issued++;
    write_requests.push_back(request);
    wait (writes_done > ticket);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    axil_request_t request;
    int unsigned ticket;

    request.address = address;
    request.data = '0;
    request.order = 0;
    request.strobe = '0;
    ticket = reads_issued;
    reads_issued++;
    read_requests.push_back(request);
    wait (reads_done > ticket);
    data = read_result;
  endtask

  function automatic void head_request(bit write, output axil_request_t request);
    request = write ? write_requests[0] : read_requests[0];
  endfunction

  function automatic void drop_request(bit write);
    if (write) void'(write_requests.pop_front());
    else void'(read_requests.pop_front());
  endfunction

  task automatic write_server();
    axil_request_t request;
    bit address_done;
    bit data_done;
    bit finished_write;
    int cycles;
    logic next_awvalid;
    logic next_wvalid;
    logic next_bready;

    forever begin
      wait (writes_issued > writes_done);
      head_request(1'b1, request);

      // A fabric in reset starts nothing; it may drive again right after
      // the clk_csr edge that releases it.
      if (fabric_reset) wait (!fabric_reset);
      else @(posedge clk_csr);
      #(DRIVE_DELAY);
      if (fabric_reset) continue;
      s_axil_awaddr = request.address;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
      s_axil_awvalid = request.order != 2;
      s_axil_wvalid = request.order != 1;
      s_axil_bready = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      finished_write = 1'b0;
      cycles = 0;
      write_response = 2'bxx;
      while (!finished_write) begin
        @(posedge clk_csr or posedge fabric_reset);
        if (fabric_reset) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          write_response = 2'bxx;
          writes_lost++;
          note($sformatf("write to %03h lost to the overlap of both resets", request.address));
          break;
        end
        cycles++;
        next_awvalid = s_axil_awvalid;
        next_wvalid = s_axil_wvalid;
        next_bready = s_axil_bready;
        if (s_axil_awvalid && s_axil_awready) begin
          address_done = 1'b1;
          next_awvalid = 1'b0;
        end
        if (request.order == 1 && address_done && !data_done && !s_axil_wvalid) next_wvalid = !write_data_held;
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
          next_wvalid = 1'b0;
          if (request.order == 2) next_awvalid = 1'b1;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          if (!address_done || !data_done) fail($sformatf("write response at %03h before address and data were taken", request.address));
          if (s_axil_bresp !== 2'b00) fail($sformatf("write to %03h answered %b", request.address, s_axil_bresp));
          write_response = s_axil_bresp;
          next_bready = 1'b0;
          finished_write = 1'b1;
        end else if (address_done && data_done) begin
          next_bready = !responses_held && random.chance(70);
        end
        if (cycles > 200) begin
          fail($sformatf("write to %03h not answered within 200 clk_csr cycles, bvalid %b", request.address, s_axil_bvalid));
          next_awvalid = 1'b0;
          next_wvalid = 1'b0;
          next_bready = 1'b0;
          finished_write = 1'b1;
        end
        #(DRIVE_DELAY);
        s_axil_awvalid = next_awvalid;
        s_axil_wvalid = next_wvalid;
        s_axil_bready = next_bready;
      end
      drop_request(1'b1);
      writes_done++;
    end
  endtask

  task automatic read_server();
    axil_request_t request;
    bit address_done;
    bit finished_read;
    int cycles;
    logic next_arvalid;
    logic next_rready;

    forever begin
      wait (reads_issued > reads_done);
      head_request(1'b0, request);
      if (fabric_reset) wait (!fabric_reset);
      else @(posedge clk_csr);
      #(DRIVE_DELAY);
      if (fabric_reset) continue;
      s_axil_araddr = request.address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b0;
      address_done = 1'b0;
      finished_read = 1'b0;
      cycles = 0;
      read_result = '0;
      read_response = 2'bxx;
      while (!finished_read) begin
        @(posedge clk_csr or posedge fabric_reset);
        if (fabric_reset) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          read_result = 'x;
          read_response = 2'bxx;
          reads_lost++;
          note($sformatf("read of %03h lost to the overlap of both resets", request.address));
          break;
        end
        cycles++;
        next_arvalid = s_axil_arvalid;
        next_rready = s_axil_rready;
        if (s_axil_arvalid && s_axil_arready) begin
          address_done = 1'b1;
          next_arvalid = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (!address_done) fail($sformatf("read data at %03h before the address was taken", request.address));
          if (s_axil_rresp !== 2'b00) fail($sformatf("read of %03h answered %b", request.address, s_axil_rresp));
          if ($isunknown(s_axil_rdata)) fail($sformatf("read of %03h unknown: %h", request.address, s_axil_rdata));
          read_result = s_axil_rdata;
          read_response = s_axil_rresp;
          next_rready = 1'b0;
          finished_read = 1'b1;
        end else if (address_done) begin
          next_rready = !responses_held && random.chance(70);
        end
        if (cycles > 200) begin
          fail($sformatf("read of %03h not answered within 200 clk_csr cycles, rvalid %b", request.address, s_axil_rvalid));
          next_arvalid = 1'b0;
          next_rready = 1'b0;
          finished_read = 1'b1;
        end
        #(DRIVE_DELAY);
        s_axil_arvalid = next_arvalid;
        s_axil_rready = next_rready;
      end
      drop_request(1'b0);
      reads_done++;
    end
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] care = '1);
    logic [31:0] value;

    axil_read(address, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("%s (%03h) reads %h, expected %h", what, address, value & care, expected & care));
  endtask

  // register views of the model
  task automatic set_core_enable(int port, logic [CORES-1:0] enable);
    axil_write(port_reg(port, REG_CORE_ENABLE), 32'(enable), int'(random.below(3)));
    for (int core = 0; core < CORES; core++) model_enable[port][core] = enable[core];
  endtask

  task automatic set_field_mask(int port, logic [4:0] mask);
    axil_write(port_reg(port, REG_FIELD_MASK), 32'(mask), int'(random.below(3)));
    model_mask[port] = mask;
  endtask

  // traffic
  function automatic void queue_records(int port, int count, int only_core = -1);
    int core;

    for (int i = 0; i < count; i++) begin
      core = only_core >= 0 ? only_core : int'(random.below(CORES));
      link_queue[port * CORES + core].put(programs[port][core].next_record());
    end
  endfunction

  function automatic bit link_empty(int port);
    for (int core = 0; core < CORES; core++) if (link_queue[port * CORES + core].count() > 0) return 1'b0;
    return inject_queue[port].count() == 0;
  endfunction

  function automatic bit refs_empty();
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < ref_pending[port].count(); i++) if (!hold_refs[port][ref_pending[port].at(i).core]) return 1'b0;
    return ingress_queue.size() == 0;
  endfunction

  function automatic bit link_busy();
    for (int port = 0; port < PORTS; port++)
      for (int core = 0; core < CORES; core++)
        if (link_queue[port * CORES + core].count() > 0 && !hold_core[port][core] && link_on[port]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int queued(int port, int core);
    return link_queue[port * CORES + core].count();
  endfunction

  function automatic int injections_left(int port);
    return inject_queue[port].count();
  endfunction

  function automatic void drop_refs(int port);
    ref_pending[port].clear();
  endfunction

  function automatic void drop_reports();
    for (int port = 0; port < PORTS; port++) exp_reports[port].clear();
  endfunction

  // Wait for every port's link to send what is queued, and the host its references.
  task automatic drain(real limit_ns = 20000.0);
    realtime give_up;
    give_up = $realtime + limit_ns;
    forever begin
      if (!link_busy()) break;
      if ($realtime > give_up) begin
        fail("link traffic did not drain");
        break;
      end
      #10;
    end
    host_flush = 1'b1;
    #60;
    forever begin
      if (refs_empty() && !s_axis_tvalid) break;
      if ($realtime > give_up) begin
        fail("references did not drain");
        break;
      end
      #10;
    end
    host_flush = 1'b0;
    #150;
  endtask

  task automatic wait_locked(int port, real limit_ns = 400.0);
    realtime give_up;

    give_up = $realtime + limit_ns;
    while (rx_stop[port] !== '0) begin
      if ($realtime > give_up) begin
        fail($sformatf("port %0d: stops %b, no lock after %0.0f ns", port, rx_stop[port], limit_ns));
        return;
      end
      #1;
    end
  endtask

  task automatic wait_all_locked(real limit_ns = 400.0);
    for (int port = 0; port < PORTS; port++) wait_locked(port, limit_ns);
  endtask

  // reads of every port's counters against the model
  // set once the egress test has held the egress back, after which trace
  // drops are expected in the counts
  bit egress_throttled = 1'b0;

  task automatic check_port(int port);
    logic [31:0] value;
    int unsigned trace_drops;

    if (counts_uncertain[port]) return;
    expect_reg(port_reg(port, REG_COMPARES), exp_compares[port], $sformatf("port %0d COMPARES", port));
    expect_reg(port_reg(port, REG_MISMATCHES), saturated(exp_mismatches[port]), $sformatf("port %0d MISMATCHES", port));
    expect_reg(port_reg(port, REG_REC_DROPS), saturated(exp_rec_drops[port]), $sformatf("port %0d REC_DROPS", port));
    axil_read(port_reg(port, REG_REF_DISCARDS), value);
    if (value < saturated(exp_ref_discards[port]) || value > saturated(exp_ref_discards[port] + exp_ref_discards_extra[port]))
      fail($sformatf("port %0d REF_DISCARDS reads %0d, expected %0d to %0d", port, value, saturated(exp_ref_discards[port]),
                     saturated(exp_ref_discards[port] + exp_ref_discards_extra[port])));
    expect_reg(port_reg(port, REG_LOCK_LOSSES), saturated(exp_lock_losses[port]), $sformatf("port %0d LOCK_LOSSES", port));
    expect_reg(port_reg(port, REG_FIRST_ERROR), 32'(exp_first_error[port]), $sformatf("port %0d FIRST_ERROR", port));
    axil_read(port_reg(port, REG_OUT_OF_STEP), value);
    for (int core = 0; core < CORES; core++)
      if (value[core] !== model_oos[port][core])
        fail($sformatf("port %0d OUT_OF_STEP reads %h, core %0d expected %0d", port, value, core, model_oos[port][core]));

    // every admitted record is in the trace or counted as dropped
    axil_read(port_reg(port, REG_TRACE_DROPS), value);
    trace_drops = traces[port].missing() + traces[port].dropped_in_gaps;
    if (value != trace_drops)
      fail($sformatf("port %0d TRACE_DROPS reads %0d, the trace lacks %0d admitted records (%0d in gaps)",
                     port, value, trace_drops, traces[port].dropped_in_gaps));
    if (value != 0 && tready_percent == 100 && !tready_hold_low && !egress_throttled)
      fail($sformatf("port %0d dropped %0d trace records with the egress always ready", port, value));
  endtask

  function automatic int unsigned saturated(int unsigned count);
    return count > COUNTER_LIMIT ? COUNTER_LIMIT : count;
  endfunction

  task automatic check_all_ports();
    for (int port = 0; port < PORTS; port++) check_port(port);
  endtask

  // mismatch log: an entry must be the next report of its port
  function automatic bit match_report(int port, logic [31:0] words [11]);
    report_t report;

    while (exp_reports[port].count() > 0) begin
      report = exp_reports[port].take();
      if (words[0][7:4] == 4'(report.core) && words[0][12:8] == report.fields
          && {words[5], words[4], words[3], words[2], words[1]} == report.record
          && {words[10], words[9], words[8], words[7], words[6]} == report.reference)
        return 1'b1;
      if (!report.optional_entry) return 1'b0;
    end
    return 1'b0;
  endfunction

  task automatic read_log(int expected_held, int expected_lost, bit exact_held = 1'b1);
    logic [31:0] status;
    logic [31:0] words [11];
    int held;
    int port;
    bit found;

    axil_read(REG_LOG_STATUS, status);
    held = int'(status[4:0]);
    if (exact_held ? held != expected_held : held < expected_held)
      fail($sformatf("LOG_STATUS holds %0d reports, expected %0d", held, expected_held));
    if (expected_lost >= 0 && int'(status[31:16]) != expected_lost)
      fail($sformatf("LOG_STATUS lost %0d reports, expected %0d", status[31:16], expected_lost));
    for (int entry = 0; entry < held; entry++) begin
      for (int word = 0; word < 11; word++) axil_read(REG_LOG_DATA0 + 12'(4 * word), words[word]);
      axil_write(REG_LOG_POP, 32'h1, int'(random.below(3)));
      port = int'(words[0][2:0]);
      found = match_report(port, words);
      if (!found)
        fail($sformatf("log entry %0d (port %0d core %0d fields %b, record %s) is not the next report of its port",
                       entry, port, words[0][7:4], words[0][12:8], record_text({words[5], words[4], words[3], words[2], words[1]})));
    end
    axil_read(REG_LOG_STATUS, status);
    if (status[4:0] != 0) fail($sformatf("LOG_STATUS holds %0d after every report was popped", status[4:0]));
    for (int word = 0; word < 11; word++)
      expect_reg(REG_LOG_DATA0 + 12'(4 * word), 32'h0, $sformatf("LOG_DATA%0d of an empty log", word));
  endtask

  // Reports still expected of one port that must have reached the log.
  function automatic int reports_due();
    int count;

    count = 0;
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < exp_reports[port].count(); i++) if (!exp_reports[port].at(i).optional_entry) count++;
    return count;
  endfunction

  // resets
  task automatic core_reset(real length_ns);
    note($sformatf("rst_core_n low for %0.1f ns", length_ns));
    core_reset_window = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      begin_port_reset(port);
      link_next_core[port] = 0;
    end
    ingress_clear();
    core_fall_time = $realtime;
    rst_core_n = 1'b0;
    for (int port = 0; port < PORTS; port++) receiver_reset_time[port] = $realtime;
    #(length_ns);
    rst_core_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      clear_port_model(port);
      in_reset_window[port] = 1'b0;
      receiver_reset_time[port] = $realtime;
    end
    reports_made = 0;
    core_reset_window = 1'b0;
  endtask

  task automatic host_reset(real length_ns);
    note($sformatf("rst_host_n low for %0.1f ns", length_ns));
    for (int port = 0; port < PORTS; port++) begin
      begin_port_reset(port);
      for (int core = 0; core < CORES; core++) mark_out_of_step(port, core);
    end
    ingress_clear();
    rst_host_n = 1'b0;
    #(length_ns);
    rst_host_n = 1'b1;
  endtask

  // Stops are checked high from 12 clk_core cycles after the write response
  // that sets the bits, unless the bits are cleared before then.
  int unsigned port_reset_generation = 0;

  task automatic hold_after_response(logic [7:0] ports, int unsigned generation);
    fork
      begin
        repeat (PORT_RESET_REACH_EDGES) @(posedge clk_core);
        #(DRIVE_DELAY);
        if (port_reset_generation == generation)
          for (int port = 0; port < PORTS; port++) if (ports[port]) port_reset_held[port] = 1'b1;
      end
    join_none
  endtask

  // Port reset by register, held for cycles of clk_csr between the two writes.
  task automatic port_reset(logic [7:0] ports, int cycles = 10);
    logic [31:0] status;
    realtime give_up;

    note($sformatf("PORT_RESET %b for %0d clk_csr cycles", ports, cycles));
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        begin_port_reset(port);
        receiver_reset_time[port] = $realtime;
        model_ready[port] = 1'b0;
        counts_uncertain[port] = 1'b1;
        port_reset_active[port] = 1'b1;
        refs_in_port_reset[port] = 0;
      end
    axil_write(REG_PORT_RESET, 32'(ports));
    port_reset_generation++;
    hold_after_response(ports, port_reset_generation);
    if (cycles >= 12) begin
      axil_read(REG_PORT_STATUS, status);
      if ((status[15:8] & ports) != 0) fail($sformatf("PORT_STATUS %h: ports %b ready while PORT_RESET holds them", status, ports));
      repeat (cycles - 8) @(posedge clk_csr);
    end else begin
      repeat (cycles > 3 ? cycles - 3 : 0) @(posedge clk_csr);
    end
    port_reset_generation++;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        port_reset_held[port] = 1'b0;
        clear_port_model(port);
        model_ready[port] = 1'b0;
      end
    axil_write(REG_PORT_RESET, 32'h0);

    // References taken while the bit was set may be counted once it clears.
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        exp_ref_discards_extra[port] = refs_in_port_reset[port];
        port_reset_active[port] = 1'b0;
      end

    // ready again once the references accepted before the clear have passed
    give_up = $realtime + 2000.0;
    forever begin
      axil_read(REG_PORT_STATUS, status);
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && status[8 + port] && ready_forbidden[port])
          fail($sformatf("PORT_STATUS %h: port %0d ready while a reference sent before the clear is held back", status, port));
      if ((status[15:8] & ports) == ports) break;
      if ($realtime > give_up) begin
        fail($sformatf("PORT_STATUS %h: ports %b not ready after the port reset", status, ports));
        break;
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        model_ready[port] = 1'b1;
        in_reset_window[port] = 1'b0;
      end
  endtask

  // Power-up orders of rst_host_n against rst_core_n
  localparam int HOST_FIRST = 0;
  localparam int HOST_WITH_CORE = 1;
  localparam int HOST_LATE = 2;

  // rst_csr_n ends at least 16 ns after rst_core_n, so that it lasts its
  // minimum with clk_csr running. A late rst_host_n acts as a host reset.
  task automatic power_up(bit csr_held, int host_order, bit csr_shortest);
    real host_delay;
    real csr_delay;

    // Each reset falls just after time zero, so that the synchronizers'
    // asynchronous clears act before the first clock edge from any start
    // state, as they do in silicon with the pin held low. Each partition's
    // rx synchronizer is cleared by a registered copy of the core reset,
    // which must fall too: from a start state in which that copy is already
    // low, a simulated synchronizer whose rx clock is stopped keeps its
    // start value, where silicon holds it cleared (run TS5). With an rx clock
    // stopped, rst_core_n therefore stays high for 5 ns first, long enough
    // for the copy to rise and fall again.
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    rst_host_n = 1'b1;
    csr_power_up = 1'b1;
    #0.01;
    csr_fall_time = $realtime;
    rst_csr_n = 1'b0;
    rst_host_n = 1'b0;
    if (rx_run.and() == 1'b0) #(5.0);
    rst_core_n = 1'b0;
    #2;
    monitors_on = 1'b1;
    #(30.0 + random.below(10));
    if (host_order == HOST_FIRST) begin
      rst_host_n = 1'b1;
      #(10.0 + random.below(10));
    end
    rst_core_n = 1'b1;
    if (host_order == HOST_WITH_CORE) rst_host_n = 1'b1;

    // the later releases, in time order
    host_delay = host_order == HOST_LATE ? 20.0 + random.below(10) : -1.0;
    csr_delay = csr_held ? -1.0 : csr_shortest ? 16.0 : 20.0 + random.below(10);
    if (host_delay >= 0.0 && (csr_delay < 0.0 || host_delay <= csr_delay)) begin
      #(host_delay);
      rst_host_n = 1'b1;
      if (csr_delay >= 0.0) begin
        #(csr_delay - host_delay);
        rst_csr_n = 1'b1;
      end
    end else if (csr_delay >= 0.0) begin
      #(csr_delay);
      rst_csr_n = 1'b1;
      if (host_delay >= 0.0) begin
        #(host_delay - csr_delay);
        rst_host_n = 1'b1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      clear_port_model(port);
      in_reset_window[port] = 1'b0;
      if (host_order == HOST_LATE)
        for (int core = 0; core < CORES; core++) model_oos[port][core] = 1'b1;
    end
    reports_made = 0;
  endtask

  // a round of traffic on the given ports
  task automatic traffic(logic [7:0] ports, int per_port);
    for (int port = 0; port < PORTS; port++) if (ports[port]) queue_records(port, per_port);
    host_enable = 1'b1;
  endtask

  // tests
  task automatic test_workload();
    real span;
    real figure;
    logic [31:0] value;
    int unsigned compared;

    traffic(8'hFF, 100);
    drain();
    check_all_ports();
    compared = 0;
    span = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      axil_read(port_reg(port, REG_COMPARES), value);
      compared += value;
      if (last_end[port] - first_start[port] > span) span = last_end[port] - first_start[port];
    end
    if (compared != 800) fail($sformatf("%0d records compared, 800 sent", compared));

    // Each port's span is taken on its own clock, so the phases of the
    // asynchronous rx clocks do not enter the figure.
    figure = span > 0.0 ? compared * 1000.0 / span : 0.0;
    $display("FIGURE mrecords_per_s %0.1f", figure);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int core;

    set_field_mask(1, 5'b00100);
    traffic(8'hFF, 60);
    #(300.0 + random.below(200));

    // the reset lands in mid-traffic, just after the register port took a
    // read, which completes once clk_csr runs again
    fork
      expect_reg(REG_ID, ID_VALUE, "ID read taken just before rst_core_n");
      begin
        @(posedge clk_csr iff (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1));
        #(DRIVE_DELAY);
        core_reset(32.0 + random.below(20));
      end
    join
    traffic(8'hFF, 30);

    // an access on each interface in the first cycle after
    core = 0;
    while (queued(0, core) == 0) core++;
    send_ref_ahead(0, core, 0);
    axil_read(port_reg(1, REG_FIELD_MASK), value);
    if (value != 32'h4) fail($sformatf("FIELD_MASK of port 1 reads %h after rst_core_n, the setting was 04", value));
    expect_reg(port_reg(1, REG_COMPARES), 32'h0, "COMPARES just after rst_core_n");
    expect_reg(REG_PORT_STATUS, 32'h0000_FF00, "PORT_STATUS ready after rst_core_n", 32'h0000_FF00);
    wait_all_locked();
    drain();
    check_all_ports();
    expect_reg(REG_LOG_STATUS, 32'h0, "LOG_STATUS after rst_core_n");
  endtask

  // Register resets with transfers open. rst_csr_n falls a fraction of a ns
  // after a clk_csr edge and holds for 16 to 23 ns, which returns every
  // setting to its reset value.
  localparam int CSR_ANSWER_CYCLES = 200;

  function automatic void reset_settings_model();
    for (int port = 0; port < PORTS; port++) begin
      model_mask[port] = '0;
      for (int core = 0; core < CORES; core++) model_enable[port][core] = 1'b1;
    end
  endfunction

  // every setting against the model: FIELD_MASK and CORE_ENABLE of each
  // port, then PORT_RESET
  task automatic expect_settings(string after);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;

    for (int i = 0; i <= 2 * PORTS; i++) begin
      address = REG_PORT_RESET;
      expected = 32'h0;
      if (i < 2 * PORTS) address = port_reg(i / 2, i % 2 == 0 ? REG_FIELD_MASK : REG_CORE_ENABLE);
      if (i < 2 * PORTS && i % 2 == 0) expected = 32'(model_mask[i / 2]);
      if (i < 2 * PORTS && i % 2 == 1)
        for (int core = 0; core < CORES; core++) expected[core] = model_enable[i / 2][core];
      axil_read(address, value);
      if (value !== expected) fail($sformatf("register %03h reads %h %s, expected %h", address, value, after, expected));
    end
  endtask

  task automatic csr_reset_after_edge(output realtime release_time);
    #(0.1 + 0.1 * random.below(6));
    note("rst_csr_n low with register transfers open");
    csr_fall_time = $realtime;
    rst_csr_n = 1'b0;
    #(16.0 + random.below(8));
    rst_csr_n = 1'b1;
    release_time = $realtime;
    reset_settings_model();
  endtask

  // A read and a write taken together at a clk_csr edge, the last one before
  // rst_csr_n falls or the one before that. Each is answered OKAY at the
  // latest once the reset has ended, and the read returns the value from
  // before the reset.
  task automatic transfers_into_csr_reset(int edges_before);
    logic [31:0] value;
    logic [4:0] kept;
    logic [4:0] written;
    int read_port;
    int write_port;
    int ports [2];
    string roles [2];
    realtime release_time;
    realtime read_end;
    realtime write_end;
    string taken;

    read_port = int'(random.below(PORTS));
    write_port = (read_port + 1 + int'(random.below(PORTS - 1))) % PORTS;
    kept = 5'(1 + random.below(31));
    written = 5'(1 + random.below(31));
    taken = "taken at the last clk_csr edge before rst_csr_n fell";
    if (edges_before > 0) taken = "taken one clk_csr edge before the last one before rst_csr_n fell";
    axil_write(port_reg(read_port, REG_FIELD_MASK), 32'(kept));
    model_mask[read_port] = kept;
    note($sformatf("read of port %0d and write of port %0d %s", read_port, write_port, taken));
    release_time = 0.0;
    fork
      begin
        axil_read(port_reg(read_port, REG_FIELD_MASK), value);
        read_end = $realtime;
      end
      begin
        axil_write(port_reg(write_port, REG_FIELD_MASK), 32'(written));
        write_end = $realtime;
      end
      begin
        do @(posedge clk_csr);
        while (s_axil_arvalid !== 1'b1 || s_axil_arready !== 1'b1);
        if (s_axil_awvalid !== 1'b1 || s_axil_awready !== 1'b1 || s_axil_wvalid !== 1'b1 || s_axil_wready !== 1'b1)
          fail($sformatf("register read and write not taken at one clk_csr edge (aw %b/%b w %b/%b)", s_axil_awvalid,
                         s_axil_awready, s_axil_wvalid, s_axil_wready));
        repeat (edges_before) @(posedge clk_csr);
        csr_reset_after_edge(release_time);
      end
    join
    if (read_response !== 2'b00 || read_end > release_time + CSR_ANSWER_CYCLES * period_ns)
      fail($sformatf("read of FIELD_MASK of port %0d %s: response %b %0.1f ns after the release, OKAY within %0d clk_core cycles expected",
                     read_port, taken, read_response, read_end - release_time, CSR_ANSWER_CYCLES));
    if (value !== 32'(kept))
      fail($sformatf("read of FIELD_MASK of port %0d %s returns %h, the value before the reset was %h", read_port, taken, value, kept));
    if (write_response !== 2'b00 || write_end > release_time + CSR_ANSWER_CYCLES * period_ns)
      fail($sformatf("write of FIELD_MASK of port %0d %s: response %b %0.1f ns after the release, OKAY within %0d clk_core cycles expected",
                     write_port, taken, write_response, write_end - release_time, CSR_ANSWER_CYCLES));

    // both settings back at their reset value
    ports = '{read_port, write_port};
    roles = '{"read", "write"};
    foreach (ports[i])
      expect_reg(port_reg(ports[i], REG_FIELD_MASK), 32'h0, $sformatf("FIELD_MASK of port %0d after the reset that followed its %s",
                                                                   ports[i], roles[i]));
  endtask

  // A write whose address alone is taken before rst_csr_n falls, its data
  // offered from the first clk_csr cycle after the release. It completes at
  // its own address with its own data, and so does the next write; no other
  // setting changes.
  task automatic address_before_csr_reset();
    logic [4:0] first_mask;
    logic [4:0] second_mask;
    int first_port;
    int second_port;
    realtime release_time;
    realtime write_end;

    first_port = int'(random.below(PORTS));
    second_port = (first_port + 1 + int'(random.below(PORTS - 1))) % PORTS;
    first_mask = 5'(1 + random.below(31));
    second_mask = first_mask ^ 5'(1 + random.below(31));
    note($sformatf("write of port %0d with its address taken before rst_csr_n fell, then a write of port %0d", first_port,
                   second_port));
    write_data_held = 1'b1;
    release_time = 0.0;
    fork
      begin
        axil_write(port_reg(first_port, REG_FIELD_MASK), 32'(first_mask), 1);
        write_end = $realtime;
      end
      begin
        do @(posedge clk_csr);
        while (s_axil_awvalid !== 1'b1 || s_axil_awready !== 1'b1);
        csr_reset_after_edge(release_time);
        write_data_held = 1'b0;
      end
    join
    if (write_response !== 2'b00 || write_end > release_time + CSR_ANSWER_CYCLES * period_ns)
      fail($sformatf("write of FIELD_MASK of port %0d, address before rst_csr_n and data after: response %b %0.1f ns after the release, OKAY within %0d clk_core cycles expected",
                     first_port, write_response, write_end - release_time, CSR_ANSWER_CYCLES));
    model_mask[first_port] = first_mask;
    axil_write(port_reg(second_port, REG_FIELD_MASK), 32'(second_mask), int'(random.below(3)));
    model_mask[second_port] = second_mask;

    expect_settings($sformatf("after writes of %h to FIELD_MASK of port %0d (address before rst_csr_n) and %h to port %0d",
                              first_mask, first_port, second_mask, second_port));

    // masks back to 0
    for (int i = 0; i < 2; i++) begin
      model_mask[i == 0 ? first_port : second_port] = '0;
      axil_write(port_reg(i == 0 ? first_port : second_port, REG_FIELD_MASK), 32'h0, int'(random.below(3)));
    end
  endtask

  // Transfers held open across both resets. A read and a write of FIELD_MASK
  // of two ports are taken at one clk_csr edge, with their responses held
  // back, and with the write's data too when split is set. The pins then
  // follow one of the shapes below, timed from that edge; after a core reset
  // alone the shape waits for the responses to be valid first.
  localparam int CSR_BEFORE_CORE = 0;
  localparam int CSR_AFTER_RESTART = 1;
  localparam int CORE_INSIDE_CSR = 2;
  localparam int CSR_INSIDE_CORE = 3;
  localparam int CSR_WHILE_STOPPING = 4;
  localparam int CSR_WITHIN_CORE = 5;
  localparam int CSR_ENDS_BEFORE_RESTART = 6;
  localparam real SHAPE_CORE_NS = 32.2;
  localparam real SHAPE_CSR_NS = 16.3;

  // The clock may run six clk_core edges into a core reset, so we allow
  // 6 ns before taking clk_csr as stopped.
  localparam real CSR_STOPPED_NS = 6.0;

  function automatic string pin_times(realtime csr_fall, realtime csr_rise, realtime core_fall, realtime core_rise);
    return $sformatf("rst_csr_n low %0.3f to %0.3f ns, rst_core_n low %0.3f to %0.3f ns", csr_fall, csr_rise, core_fall,
                     core_rise);
  endfunction

  task automatic drop_csr_reset();
    csr_fall_time = $realtime;
    rst_csr_n = 1'b0;
  endtask

  task automatic reset_shape(int shape, real gap_ns, int edges, output string shape_text);
    realtime csr_fall;
    realtime csr_rise;
    realtime core_fall;
    realtime core_rise;
    real lead;
    real length;
    real low;

    case (shape)
      CSR_BEFORE_CORE: begin
        #0.6;
        drop_csr_reset();
        csr_fall = $realtime;
        #(SHAPE_CSR_NS);
        rst_csr_n = 1'b1;
        csr_rise = $realtime;
        reset_settings_model();
        #(gap_ns);
        core_fall = $realtime;
        core_reset(SHAPE_CORE_NS);
        core_rise = $realtime;
        shape_text = $sformatf("register reset ending %0.2f ns before the core reset", gap_ns);
      end
      CSR_AFTER_RESTART: begin
        #0.6;
        core_fall = $realtime;
        core_reset(SHAPE_CORE_NS);
        core_rise = $realtime;
        if (edges == 0) begin
          #(0.4 + 0.1 * random.below(3));
          if (csr_rise_time > core_rise) fail($sformatf("clk_csr rose at %0.3f ns, before the register reset meant for the restart gap",
                                                        csr_rise_time));
        end else begin
          repeat (edges) @(posedge clk_csr);
          #(0.1 + 0.1 * random.below(6));
        end
        drop_csr_reset();
        csr_fall = $realtime;
        #(16.0 + random.below(8));
        rst_csr_n = 1'b1;
        csr_rise = $realtime;
        reset_settings_model();
        shape_text = edges == 0 ? "register reset falling before clk_csr restarts after a core reset alone"
                   : $sformatf("register reset falling after restart edge %0d of clk_csr after a core reset alone", edges);
      end
      CORE_INSIDE_CSR: begin
        #(0.1 + 0.1 * random.below(6));
        drop_csr_reset();
        csr_fall = $realtime;
        lead = 2.0 + 0.1 * random.below(50);
        #(lead);
        core_fall = $realtime;
        fork
          core_reset(SHAPE_CORE_NS);
          begin
            #((16.0 - lead > CSR_STOPPED_NS ? 16.0 - lead : CSR_STOPPED_NS) + 0.1 * random.below(40));
            rst_csr_n = 1'b1;
            csr_rise = $realtime;
          end
        join
        core_rise = $realtime;
        reset_settings_model();
        shape_text = "core reset inside a register reset, rst_csr_n rising with clk_csr stopped";
      end
      CSR_INSIDE_CORE: begin
        #0.6;
        core_fall = $realtime;
        fork
          core_reset(SHAPE_CORE_NS);
          begin
            #(8.0 + 0.1 * random.below(100));
            drop_csr_reset();
            csr_fall = $realtime;
            wait (rst_core_n === 1'b1);
            core_rise = $realtime;
            repeat (1 + random.below(3)) @(posedge clk_csr);
            #(0.1 + 0.1 * random.below(6));
            if ($realtime < csr_fall + 16.0) #(csr_fall + 16.0 - $realtime);
            rst_csr_n = 1'b1;
            csr_rise = $realtime;
          end
        join
        reset_settings_model();
        shape_text = "register reset falling with clk_csr stopped for a core reset, rising after the restart";
      end
      CSR_WITHIN_CORE: begin
        #0.6;
        core_fall = $realtime;
        length = SHAPE_CORE_NS + 0.1 * random.below(20);
        low = 16.0 + 0.1 * random.below(10);
        lead = length - low - (0.4 + 0.1 * random.below(52));
        fork
          core_reset(length);
          begin
            #(lead);
            drop_csr_reset();
            csr_fall = $realtime;
            #(low);
            rst_csr_n = 1'b1;
            csr_rise = $realtime;
          end
        join
        core_rise = $realtime;
        reset_settings_model();
        shape_text = "register reset wholly inside a core reset, with clk_csr stopped";
      end
      CSR_ENDS_BEFORE_RESTART: begin
        #0.6;
        core_fall = $realtime;
        fork
          core_reset(SHAPE_CORE_NS);
          begin
            #(CSR_STOPPED_NS + 0.5 + 0.1 * random.below(40));
            drop_csr_reset();
            csr_fall = $realtime;
            wait (rst_core_n === 1'b1);
            core_rise = $realtime;
            #(0.4 + 0.1 * random.below(26));
            rst_csr_n = 1'b1;
            csr_rise = $realtime;
          end
        join
        reset_settings_model();
        if (csr_rise_time > core_rise)
          fail($sformatf("clk_csr restarted at %0.3f ns, before the register reset meant to rise ahead of the restart", csr_rise_time));
        shape_text = "register reset falling with clk_csr stopped for a core reset, rising after it but before the restart";
      end
      default: begin
        #0.6;
        core_fall = $realtime;
        fork
          core_reset(SHAPE_CORE_NS);
          begin
            #(0.3 + 0.1 * random.below(10));
            drop_csr_reset();
            csr_fall = $realtime;
            #(16.0 + 0.1 * random.below(60));
            rst_csr_n = 1'b1;
            csr_rise = $realtime;
          end
        join
        core_rise = $realtime;
        reset_settings_model();
        if (csr_rise_time < csr_fall)
          fail($sformatf("clk_csr stopped at %0.3f ns, before the register reset meant to fall with it running", csr_rise_time));
        shape_text = "register reset falling into a core reset while clk_csr still runs";
      end
    endcase
    shape_text = $sformatf("%s (%s)", shape_text, pin_times(csr_fall, csr_rise, core_fall, core_rise));
  endtask

  task automatic transfers_across_resets(int shape, real gap_ns, int edges, bit split);
    logic [31:0] value;
    logic [4:0] kept;
    logic [4:0] written;
    logic [4:0] after_mask;
    int read_port;
    int write_port;
    int after_port;
    bit overlap;
    bit read_taken;
    bit write_taken;
    realtime taken_time;
    realtime release_time;
    realtime read_end;
    realtime write_end;
    string kind;
    string shape_text;

    read_port = int'(random.below(PORTS));
    write_port = (read_port + 1 + int'(random.below(PORTS - 1))) % PORTS;
    kept = 5'(1 + random.below(31));
    written = 5'(1 + random.below(31));
    overlap = shape >= CORE_INSIDE_CSR;
    kind = split ? "write with its address alone taken" : "write with its response held";
    axil_write(port_reg(read_port, REG_FIELD_MASK), 32'(kept));
    model_mask[read_port] = kept;
    responses_held = 1'b1;
    write_data_held = split;
    fork
      begin
        axil_read(port_reg(read_port, REG_FIELD_MASK), value);
        read_end = $realtime;
      end
      begin
        axil_write(port_reg(write_port, REG_FIELD_MASK), 32'(written), split ? 1 : 0);
        write_end = $realtime;
      end
      begin
        read_taken = 1'b0;
        write_taken = 1'b0;
        do begin
          @(posedge clk_csr);
          if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) read_taken = 1'b1;
          if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) write_taken = 1'b1;
        end while (!read_taken || !write_taken);
        if (shape == CSR_AFTER_RESTART)
          while (s_axil_rvalid !== 1'b1 || (!split && s_axil_bvalid !== 1'b1)) @(posedge clk_csr);
        taken_time = $realtime;
        reset_shape(shape, gap_ns, edges, shape_text);
        note($sformatf("read of port %0d and %s to port %0d, taken by %0.3f ns, across a %s", read_port, kind, write_port,
                       taken_time, shape_text));
        release_time = $realtime;
        write_data_held = 1'b0;
        responses_held = 1'b0;
      end
    join

    // no overlap: both complete, the read with the word from before
    if (!overlap) begin
      if (read_response !== 2'b00 || read_end > release_time + CSR_ANSWER_CYCLES * period_ns)
        fail($sformatf("read of FIELD_MASK of port %0d taken by %0.3f ns, %s: response %b at %0.3f ns, OKAY within %0d clk_core cycles of %0.3f ns expected",
                       read_port, taken_time, shape_text, read_response, read_end, CSR_ANSWER_CYCLES, release_time));
      if (value !== 32'(kept))
        fail($sformatf("read of FIELD_MASK of port %0d taken by %0.3f ns, %s: returns %h, the value before the reset was %h",
                       read_port, taken_time, shape_text, value, kept));
      if (write_response !== 2'b00 || write_end > release_time + CSR_ANSWER_CYCLES * period_ns)
        fail($sformatf("%s to FIELD_MASK of port %0d by %0.3f ns, %s: response %b at %0.3f ns, OKAY within %0d clk_core cycles of %0.3f ns expected",
                       kind, write_port, taken_time, shape_text, write_response, write_end, CSR_ANSWER_CYCLES, release_time));
      if (split) begin
        model_mask[write_port] = written;
        expect_settings($sformatf("after a %s of %h to FIELD_MASK of port %0d, data sent at %0.3f ns after a %s", kind, written,
                                  write_port, release_time, shape_text));
      end else begin
        expect_reg(port_reg(write_port, REG_FIELD_MASK), 32'h0, $sformatf("FIELD_MASK of port %0d after the %s", write_port, shape_text));
        expect_reg(port_reg(read_port, REG_FIELD_MASK), 32'h0, $sformatf("FIELD_MASK of port %0d after the %s", read_port, shape_text));
      end
    end

    // overlap: both lost; a new write lands at its own address alone
    if (overlap) begin
      if (fabric_reset) wait (!fabric_reset);
      after_port = int'(random.below(PORTS));
      after_mask = 5'(1 + random.below(31));
      axil_write(port_reg(after_port, REG_FIELD_MASK), 32'(after_mask), int'(random.below(3)));
      if (write_response !== 2'b00)
        fail($sformatf("write of %h to FIELD_MASK of port %0d after the fabric's release at %0.3f ns, %s: response %b, OKAY expected",
                       after_mask, after_port, fabric_release_time, shape_text, write_response));
      model_mask[after_port] = after_mask;
      expect_settings($sformatf("after a %s, a read of port %0d and a %s to port %0d lost, then a write of %h to FIELD_MASK of port %0d after the release at %0.3f ns",
                                shape_text, read_port, kind, write_port, after_mask, after_port, fabric_release_time));
    end

    // the one mask left set back to 0
    if (overlap || split) begin
      if (overlap) write_port = after_port;
      model_mask[write_port] = '0;
      axil_write(port_reg(write_port, REG_FIELD_MASK), 32'h0);
    end
  endtask

  // A register reset that ends 0.3 to 2.5 ns before a core reset begins does
  // not overlap it.
  task automatic csr_reset_before_core();
    real gaps [5] = '{0.3, 0.36, 1.0, 2.0, 2.5};
    bit split;

    split = random.chance(50);
    foreach (gaps[i]) begin
      transfers_across_resets(CSR_BEFORE_CORE, gaps[i], 0, split);
      if (i == 1) transfers_across_resets(CSR_BEFORE_CORE, gaps[i], 0, !split);
      split = !split;
    end
  endtask

  // a register reset soon after a core reset alone, before clk_csr restarts
  // and after its first, second and third rising edge
  task automatic csr_reset_after_restart();
    bit split;

    split = random.chance(50);
    for (int edges = 0; edges <= 3; edges++) begin
      transfers_across_resets(CSR_AFTER_RESTART, 0.0, edges, split);
      split = !split;
    end
  endtask

  task automatic overlapping_resets();
    for (int shape = CORE_INSIDE_CSR; shape <= CSR_WHILE_STOPPING; shape++)
      for (int split = 0; split < 2; split++) transfers_across_resets(shape, 0.0, 0, split[0]);
  endtask

  function automatic string edge_text(int edge_number);
    return edge_number > 0 ? $sformatf("edge %0d", edge_number) : "no edge";
  endfunction

  function automatic string answer_text(int edge_number, logic [1:0] response, realtime answer_time);
    return edge_number > 0 ? $sformatf("answered %b at edge %0d (%0.3f ns)", response, edge_number, answer_time) : "no answer";
  endfunction

  // Transfers offered right after the first clk_csr edge that follows the
  // later rise of the two pins, once the fabric leaves reset. The port may
  // take them from the second edge on; each one taken is answered OKAY
  // within the bound, the write lands at its own address and the read
  // returns ID. Edges count from that first one.
  task automatic transfers_at_release(int shape, int order);
    logic [31:0] value;
    logic [4:0] kept;
    logic [4:0] written;
    int write_port;
    int kept_port;
    int edges;
    int address_edge;
    int data_edge;
    int read_edge;
    int write_answer_edge;
    int read_answer_edge;
    bit write_ended;
    bit read_ended;
    realtime write_end;
    realtime read_end;
    realtime limit;
    string kind;
    string shape_text;
    string taken;

    write_port = int'(random.below(PORTS));
    kept_port = (write_port + 1 + int'(random.below(PORTS - 1))) % PORTS;
    kept = 5'(1 + random.below(31));
    written = 5'(1 + random.below(31));
    kind = order == 1 ? "address first" : "data first";

    // a setting for the register reset to clear
    axil_write(port_reg(kept_port, REG_FIELD_MASK), 32'(kept));
    model_mask[kept_port] = kept;

    write_ended = 1'b0;
    read_ended = 1'b0;
    address_edge = 0;
    data_edge = 0;
    read_edge = 0;
    write_answer_edge = 0;
    read_answer_edge = 0;
    fork
      begin
        reset_shape(shape, 0.0, 0, shape_text);
        note($sformatf("write of FIELD_MASK of port %0d, %s, and read of ID offered at the fabric's release after a %s",
                       write_port, kind, shape_text));
      end
      begin
        wait (fabric_reset === 1'b1);
        fork
          begin
            axil_write(port_reg(write_port, REG_FIELD_MASK), 32'(written), order);
            write_end = $realtime;
            write_ended = 1'b1;
          end
          begin
            axil_read(REG_ID, value);
            read_end = $realtime;
            read_ended = 1'b1;
          end

          // handshakes by edge
          begin
            wait (resets_released && !fabric_reset);
            edges = 1;
            while (!write_ended || !read_ended) begin
              @(posedge clk_csr);
              edges++;
              if (edges == 2 && (s_axil_arvalid !== 1'b1 || (order == 1 ? s_axil_awvalid : s_axil_wvalid) !== 1'b1))
                fail($sformatf("read of ID and %s write not offered by the second clk_csr edge after the release at %0.3f ns",
                               kind, fabric_release_time));
              if (address_edge == 0 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) address_edge = edges;
              if (data_edge == 0 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) data_edge = edges;
              if (read_edge == 0 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) read_edge = edges;
              if (write_answer_edge == 0 && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) write_answer_edge = edges;
              if (read_answer_edge == 0 && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) read_answer_edge = edges;
            end
          end
        join
      end
    join
    taken = $sformatf("offered after the clk_csr edge at %0.3f ns that ends a %s; write address taken at %s, data at %s, read address at %s",
                      fabric_release_time, shape_text, edge_text(address_edge), edge_text(data_edge), edge_text(read_edge));

    // answers within the bound
    limit = fabric_release_time + CSR_ANSWER_CYCLES * period_ns;
    if (write_answer_edge == 0 || write_response !== 2'b00 || write_end > limit)
      fail($sformatf("write of %h to FIELD_MASK of port %0d, %s, %s: %s, OKAY within %0d clk_core cycles expected", written,
                     write_port, kind, taken, answer_text(write_answer_edge, write_response, write_end), CSR_ANSWER_CYCLES));
    if (read_answer_edge == 0 || read_response !== 2'b00 || read_end > limit)
      fail($sformatf("read of ID, %s: %s, OKAY within %0d clk_core cycles expected", taken,
                     answer_text(read_answer_edge, read_response, read_end), CSR_ANSWER_CYCLES));
    else if (value !== ID_VALUE)
      fail($sformatf("read of ID, %s: returns %h, expected %h", taken, value, ID_VALUE));

    // the write at its own address, every other setting reset
    model_mask[write_port] = written;
    expect_settings($sformatf("after a write of %h to FIELD_MASK of port %0d, %s, %s", written, write_port, kind, taken));

    model_mask[write_port] = '0;
    axil_write(port_reg(write_port, REG_FIELD_MASK), 32'h0);
  endtask

  // each shape with each half of the write first
  task automatic offers_at_release();
    int order;

    order = random.chance(50) ? 1 : 2;
    for (int trial = 0; trial < 2; trial++)
      for (int shape = CSR_WITHIN_CORE; shape <= CSR_ENDS_BEFORE_RESTART; shape++)
        transfers_at_release(shape, trial == 0 ? order : 3 - order);
  endtask

  task automatic test_reset_csr();
    logic [31:0] value;

    // rst_csr_n alone at power-up: traffic runs on the reset settings
    traffic(8'hFF, 20);
    #300;
    rst_csr_n = 1'b1;
    axil_write(port_reg(2, REG_FIELD_MASK), 32'h0000_0004);
    expect_reg(port_reg(2, REG_FIELD_MASK), 32'h4, "FIELD_MASK after the first write");
    model_mask[2] = 5'b00100;
    drain();
    check_all_ports();

    // mid-traffic: settings return to their reset values, traffic goes on
    set_core_enable(3, ALL_CORES & ~(CORES'(1) << 1));
    hold_core[3][1] = 1'b1;
    traffic(8'hFF, 60);
    #(200.0 + random.below(100));
    note("rst_csr_n low in mid-traffic");
    csr_fall_time = $realtime;
    rst_csr_n = 1'b0;
    #(16.0 + random.below(10));
    rst_csr_n = 1'b1;
    axil_read(port_reg(2, REG_FIELD_MASK), value);
    if (value != 0) fail($sformatf("FIELD_MASK of port 2 reads %h after rst_csr_n", value));
    model_mask[2] = '0;
    expect_reg(port_reg(3, REG_CORE_ENABLE), 32'(ALL_CORES), "CORE_ENABLE of port 3 after rst_csr_n");
    expect_reg(REG_PORT_RESET, 32'h0, "PORT_RESET after rst_csr_n");
    for (int core = 0; core < CORES; core++) model_enable[3][core] = 1'b1;
    #20;
    hold_core[3][1] = 1'b0;
    drain();
    check_all_ports();

    // transfers open when the register reset falls
    for (int edges_before = 0; edges_before < 2; edges_before++) transfers_into_csr_reset(edges_before);
    address_before_csr_reset();

    // transfers across register resets beside core resets
    csr_reset_before_core();
    csr_reset_after_restart();
    overlapping_resets();

    // transfers offered as the fabric leaves reset
    offers_at_release();
    wait_all_locked(600.0);
  endtask

  task automatic test_reset_host();
    logic [255:0] waiting;
    logic [31:0] value;
    logic [31:0] compares_before [PORTS];
    int core;
    int queued_port;
    int queued_core;
    int disabled_port;
    int disabled_core;

    // rst_host_n was released after rst_core_n: every core out of step until the port reset
    for (int port = 0; port < PORTS; port++)
      expect_reg(port_reg(port, REG_OUT_OF_STEP), 32'(ALL_CORES), $sformatf("OUT_OF_STEP of port %0d after a late rst_host_n", port));
    traffic(8'h0F, 6);
    drain();
    check_all_ports();
    port_reset(8'hFF, 10);
    wait_all_locked();

    // a beat waits on the egress through a core reset
    traffic(8'hFF, 40);
    #200;
    tready_hold_low = 1'b1;
    #5;
    wait (m_axis_tvalid === 1'b1);
    #(5.0 + random.below(10));
    waiting = m_axis_tdata;
    core_reset(40.0);
    #30;
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== waiting) fail("waiting m_axis beat withdrawn by rst_core_n");
    tready_hold_low = 1'b0;
    traffic(8'hFF, 30);
    wait_all_locked();
    drain();
    check_all_ports();

    // rst_host_n alone in mid-traffic, once the FIFO pointers have moved,
    // with three references of one core queued for records that the link holds back
    queued_port = 1 + int'(random.below(PORTS - 1));
    queued_core = int'(random.below(CORES));
    hold_core[queued_port][queued_core] = 1'b1;
    queue_records(queued_port, 3, queued_core);
    for (int i = 0; i < 3; i++) send_ref_ahead(queued_port, queued_core, i);
    traffic(8'hFF, 40);
    #(250.0 + random.below(100));
    for (int port = 0; port < PORTS; port++) link_on[port] = 1'b0;
    host_enable = 1'b0;
    #120;
    for (int port = 0; port < PORTS; port++) begin
      axil_read(port_reg(port, REG_REF_DISCARDS), value);
      exp_ref_discards[port] = value;
      axil_read(port_reg(port, REG_COMPARES), compares_before[port]);
    end
    host_reset(16.0 + random.below(8));

    // a reference in the first cycle after: discarded, its core out of step
    for (int port = 0; port < PORTS; port++) in_reset_window[port] = 1'b0;
    core = int'(random.below(CORES));
    send_bad_ref(0, 4'(core));
    #60;

    // A core disabled while out of step: enable is judged first, so its
    // records are an error of their own.
    disabled_port = queued_port == PORTS - 1 ? 1 : queued_port + 1;
    disabled_core = int'(random.below(CORES));
    set_core_enable(disabled_port, ALL_CORES & ~(CORES'(1) << disabled_core));
    queue_records(disabled_port, 2, disabled_core);

    // every core out of step: records dropped, references discarded
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(port_reg(port, REG_OUT_OF_STEP), 32'(ALL_CORES), $sformatf("OUT_OF_STEP of port %0d after rst_host_n", port));
      axil_read(port_reg(port, REG_REC_DROPS), value);
      exp_rec_drops[port] = value;
      link_on[port] = 1'b1;
    end
    traffic(8'hFF, 5);
    #200;
    host_enable = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      link_on[port] = 1'b0;
      expect_reg(port_reg(port, REG_REC_DROPS), exp_rec_drops[port], $sformatf("REC_DROPS of port %0d, out of step", port));
      drop_refs(port);
    end
    for (int port = 0; port < PORTS; port++)
      expect_reg(port_reg(port, REG_REF_DISCARDS), exp_ref_discards[port], $sformatf("REF_DISCARDS of port %0d, out of step", port));
    expect_reg(port_reg(0, REG_FIRST_ERROR), {20'h0, 4'(core), 8'h0D}, "FIRST_ERROR of port 0, reference of an out-of-step core");
    expect_reg(port_reg(queued_port, REG_FIRST_ERROR), {20'h0, 4'(queued_core), 8'h0D},
               $sformatf("FIRST_ERROR of port %0d, queued references of an out-of-step core", queued_port));
    expect_reg(port_reg(disabled_port, REG_FIRST_ERROR), {20'h0, 4'(disabled_core), 8'h05},
               $sformatf("FIRST_ERROR of port %0d, records of a disabled core that is out of step", disabled_port));
    for (int port = 1; port < PORTS; port++)
      if (port != queued_port && port != disabled_port)
        expect_reg(port_reg(port, REG_FIRST_ERROR), 32'h0, $sformatf("FIRST_ERROR of port %0d, dropped records alone", port));
    for (int port = 0; port < PORTS; port++)
      expect_reg(port_reg(port, REG_COMPARES), compares_before[port], $sformatf("COMPARES of port %0d, out of step", port));

    // the port reset clears the marks
    hold_core[queued_port][queued_core] = 1'b0;
    set_core_enable(disabled_port, ALL_CORES);
    port_reset(8'hFF, 10);
    for (int port = 0; port < PORTS; port++) link_on[port] = 1'b1;
    traffic(8'hFF, 40);
    wait_all_locked();
    drain();
    check_all_ports();
  endtask

  task automatic test_reset_port();
    int port;
    int idle;

    port = int'(random.below(PORTS));
    idle = int'(random.below(CORES));
    traffic(8'hFF, 120);
    queue_records(port, 8, idle);
    #(300.0 + random.below(100));

    // references wait in the queue for records that the link holds back
    hold_core[port][idle] = 1'b1;
    #40;
    for (int i = 0; i < 4; i++) send_ref_ahead(port, idle, i);
    #(10.0 + random.below(10));
    fork
      port_reset(8'(1) << port, 12 + int'(random.below(4)));
      begin
        // and two sent while the bit is set
        wait (port_reset_held[port]);
        send_stale_ref(port, idle, 4);
        send_stale_ref(port, idle, 5);
      end
    join
    hold_core[port][idle] = 1'b0;
    wait_locked(port);
    drain();
    check_all_ports();
    reset_behind_full_queue();
  endtask

  // A port reset while references of the port wait behind the full queue of
  // a port nearer the router on the same branch: ready stays low until they
  // have passed, and none of them reaches the new queue.
  task automatic reset_behind_full_queue(int chosen_blocker = -1, int chosen_port = -1);
    int blocker;
    int blocker_core;
    int port;
    int core;
    realtime give_up;

    if (chosen_blocker >= 0) begin
      blocker = chosen_blocker;
      port = chosen_port;
    end else if (random.chance(50)) begin
      blocker = 1 + int'(random.below(3));
      port = int'(random.below(blocker));
    end else begin
      blocker = 4 + int'(random.below(3));
      port = blocker + 1 + int'(random.below(7 - blocker));
    end
    blocker_core = int'(random.below(CORES));
    core = int'(random.below(CORES));
    note($sformatf("port %0d reset behind the full queue of port %0d", port, blocker));

    // nine references for records that the link holds back fill the blocker's queue
    hold_core[blocker][blocker_core] = 1'b1;
    hold_core[port][core] = 1'b1;
    queue_records(blocker, 9, blocker_core);
    queue_records(port, 2, core);
    for (int i = 0; i < 9; i++) send_ref_ahead(blocker, blocker_core, i);
    send_stale_ref(port, core, 0);
    send_stale_ref(port, core, 1);
    send_bad_ref(port, 4'(CORES));
    give_up = $realtime + 500.0;
    while (ingress_queue.size() > 0 && $realtime < give_up) #1;
    if (ingress_queue.size() > 0) fail($sformatf("%0d references not accepted behind the full queue", ingress_queue.size()));
    #40;

    // ready must stay low while the blocker holds the references back
    ready_forbidden[port] = 1'b1;
    fork
      port_reset(8'(1) << port, 12);
      begin
        wait (port_reset_active[port]);
        wait (!port_reset_active[port]);
        #(300.0 + random.below(100));
        ready_forbidden[port] = 1'b0;
        hold_core[blocker][blocker_core] = 1'b0;
      end
    join

    // The three discarded after the clear may be counted. The one with a
    // core out of range arrives while the port is not ready, so it is no error.
    exp_ref_discards_extra[port] += 3;
    hold_core[port][core] = 1'b0;
    traffic(8'(1) << port | 8'(1) << blocker, 20);
    drain();
    check_all_ports();
  endtask

  task automatic test_idle_core();
    int port;
    int idle;
    logic [31:0] compares_before;
    logic [31:0] compares_after;

    port = int'(random.below(PORTS));
    idle = int'(random.below(CORES));
    queue_records(port, 3, idle);
    hold_core[port][idle] = 1'b1;
    for (int i = 0; i < 3; i++) send_ref_ahead(port, idle, i);
    traffic(8'hFF, 100);
    #400;
    axil_read(port_reg(port, REG_COMPARES), compares_before);
    #200;
    axil_read(port_reg(port, REG_COMPARES), compares_after);
    if (compares_after <= compares_before) fail($sformatf("port %0d: no compare in 200 ns while one core's reference waits", port));
    for (int other = 0; other < CORES; other++)
      if (other != idle && rx_stop[port][other] !== 1'b0) fail($sformatf("port %0d: core %0d stopped", port, other));
    hold_core[port][idle] = 1'b0;
    drain();
    check_all_ports();
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [10];
    logic [CORES-1:0] disabled;

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_PARAMS, {12'(HIGH_WATER), 12'(WINDOW), 4'b0, 4'(CORES)}, "PARAMS");
    expect_reg(REG_PORT_RESET, 32'h0, "PORT_RESET");
    expect_reg(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS");
    expect_reg(REG_LOG_STATUS, 32'h0, "LOG_STATUS");
    for (int word = 0; word < 11; word++) expect_reg(REG_LOG_DATA0 + 12'(4 * word), 32'h0, $sformatf("LOG_DATA%0d", word));
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(port_reg(port, REG_CORE_ENABLE), 32'(ALL_CORES), $sformatf("CORE_ENABLE %0d", port));
      for (logic [11:0] offset = 12'h04; offset <= 12'h24; offset += 12'h4)
        expect_reg(port_reg(port, offset), 32'h0, $sformatf("port %0d register +%02h", port, offset));
    end

    // read-write registers, with strobes ignored and either order
    for (int port = 0; port < PORTS; port++) begin
      axil_write(port_reg(port, REG_FIELD_MASK), 32'hFFFF_FFFF, port % 3, 4'(port));
      expect_reg(port_reg(port, REG_FIELD_MASK), 32'h1F, $sformatf("FIELD_MASK %0d after all ones", port));
      axil_write(port_reg(port, REG_FIELD_MASK), 32'(port * 3 % 32), (port + 1) % 3, 4'h0);
      expect_reg(port_reg(port, REG_FIELD_MASK), 32'(port * 3 % 32), $sformatf("FIELD_MASK %0d", port));
      disabled = CORES'(1) << (port % CORES);
      axil_write(port_reg(port, REG_CORE_ENABLE), ~32'(disabled), (port + 2) % 3, 4'(15 - port));
      expect_reg(port_reg(port, REG_CORE_ENABLE), 32'(ALL_CORES & ~disabled), $sformatf("CORE_ENABLE %0d", port));
      axil_write(port_reg(port, REG_CORE_ENABLE), 32'hFFFF_FFFF);
      expect_reg(port_reg(port, REG_CORE_ENABLE), 32'(ALL_CORES), $sformatf("CORE_ENABLE %0d after all ones", port));
      model_mask[port] = 5'(port * 3 % 32);
    end

    // read-only and unmapped addresses
    for (logic [11:0] address = 12'h000; address <= 12'h010; address += 12'h4)
      if (address != REG_PORT_RESET) axil_write(address, 32'hFFFF_FFFF, int'(random.below(3)));
    for (int word = 0; word < 11; word++) axil_write(REG_LOG_DATA0 + 12'(4 * word), 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++)
      for (logic [11:0] offset = 12'h08; offset <= 12'h24; offset += 12'h4) axil_write(port_reg(port, offset), 32'hFFFF_FFFF);
    unmapped = '{12'h018, 12'h01C, 12'h04C, 12'h0FC, 12'h128, 12'h13C, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hFFFF_FFFF, int'(random.below(3)));
      expect_reg(unmapped[i], 32'h0, $sformatf("unmapped address %03h", unmapped[i]));
    end
    expect_reg(REG_ID, ID_VALUE, "ID after writes");
    expect_reg(REG_PARAMS, {12'(HIGH_WATER), 12'(WINDOW), 4'b0, 4'(CORES)}, "PARAMS after writes");
    expect_reg(REG_PORT_RESET, 32'h0, "PORT_RESET after writes elsewhere");
    expect_reg(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS after writes");
    expect_reg(REG_LOG_STATUS, 32'h0, "LOG_STATUS after writes");
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(port_reg(port, REG_FIELD_MASK), 32'(port * 3 % 32), $sformatf("FIELD_MASK %0d after writes elsewhere", port));
      for (logic [11:0] offset = 12'h08; offset <= 12'h24; offset += 12'h4)
        expect_reg(port_reg(port, offset), 32'h0, $sformatf("port %0d register +%02h after writes", port, offset));
    end

    // a read and a write at once
    fork
      axil_write(port_reg(5, REG_FIELD_MASK), 32'h0000_0011, 1);
      expect_reg(REG_ID, ID_VALUE, "ID read beside a write");
    join
    expect_reg(port_reg(5, REG_FIELD_MASK), 32'h11, "FIELD_MASK 5 written beside a read");
    model_mask[5] = 5'h11;

    // PORT_RESET holds its ports
    for (int port = 0; port < PORTS; port++) if (8'hA5 & (8'h1 << port)) begin_port_reset(port);
    axil_write(REG_PORT_RESET, 32'hFFFF_FFA5);
    port_reset_generation++;
    hold_after_response(8'hA5, port_reset_generation);
    repeat (PORT_RESET_REACH_EDGES) @(posedge clk_core);
    #(DRIVE_DELAY);
    expect_reg(REG_PORT_RESET, 32'hA5, "PORT_RESET");
    for (int port = 0; port < PORTS; port++)
      if ((8'hA5 & (8'h1 << port)) && rx_stop[port] !== ALL_CORES)
        fail($sformatf("port %0d: stops %b while PORT_RESET holds it", port, rx_stop[port]));
    expect_reg(REG_PORT_STATUS, 32'h0000_5A5A, "PORT_STATUS with PORT_RESET A5");
    port_reset_generation++;
    for (int port = 0; port < PORTS; port++) port_reset_held[port] = 1'b0;
    axil_write(REG_PORT_RESET, 32'h0);
    #300;
    for (int port = 0; port < PORTS; port++) begin
      clear_port_model(port);
      in_reset_window[port] = 1'b0;
    end
    expect_reg(REG_PORT_STATUS, 32'h0000_FF00, "PORT_STATUS ready after PORT_RESET", 32'h0000_FF00);
    wait_all_locked();

    // writes during traffic
    hold_core[0][CORES - 2] = 1'b1;
    set_core_enable(0, ALL_CORES & ~(CORES'(1) << (CORES - 2)));
    traffic(8'hFF, 80);
    for (int i = 0; i < 12; i++) begin
      #(20.0 + random.below(30));
      set_field_mask(int'(random.below(PORTS)), 5'(random.next()));
      if (i == 4) begin
        expect_reg(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS during traffic");
        hold_core[0][CORES - 2] = 1'b0;
      end
    end
    drain();
    set_core_enable(0, ALL_CORES);
    traffic(8'h01, 10);
    drain();
    check_all_ports();
  endtask

  // A record sent with a fault that drops the lock, then idle records.
  function automatic void plan_lock_loss(int port, int kind);
    inject_t injection;
    logic [159:0] word;

    word = programs[port][1].next_record();
    if (kind == 0) begin
      word[3:0] = 4'(CORES + random.below(16 - CORES));
      word = with_parity(word);
    end
    if (kind == 1) word[PARITY_BIT] = ~word[PARITY_BIT];
    injection.kind = kind == 2 ? INJECT_SLIP : INJECT_RAW;
    injection.word = word;
    inject_queue[port].put(injection);
    injection.kind = INJECT_IDLE;
    repeat (4) inject_queue[port].put(injection);
    exp_lock_losses[port]++;
    note_error(port, 3, 0);
  endfunction

  task automatic inject_lock_loss(int port, int kind);
    plan_lock_loss(port, kind);
    while (injections_left(port) > 0) #1;
    for (int core = 0; core < CORES; core++) mark_out_of_step(port, core);
  endtask

  // falling edge of a beat on the link
  function automatic realtime beat_fall_time(int port, realtime start, int beat);
    int high_ps;
    int low_ps;

    high_ps = rx_high_ps(port);
    low_ps = int'(RX_PERIOD * 1000) - high_ps;
    return start + beat * RX_PERIOD + 0.001 * (low_ps / 2 + high_ps);
  endfunction

  // Slips of an idle link, on a locked port: the link repeats the last two
  // words of an idle record, or one 20-bit half, and goes on sending idle
  // records. Lane 4 is low on both edges of every idle beat, so the first
  // record assembled across either slip has valid = 0 and differs from the
  // pattern, at every CORES: a framing error. The lock drops, every core goes
  // out of step, no record is admitted, and the receiver locks again on the
  // idle records that follow. The slipped half is dropped again three idle
  // records later, since the receiver cannot lock half a beat off its edges.
  task automatic idle_slip(int port, int kind);
    inject_t injection;
    string slip;
    int unsigned decoded_before;
    realtime start;
    realtime bad_end;
    realtime give_up;
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] offsets [6];
    logic [31:0] expected [6];
    logic [31:0] cares [6];
    string names [6];

    slip = "two-word slip";
    if (kind == INJECT_HALF) slip = "one-edge slip";
    note($sformatf("port %0d: %s of the idle link", port, slip));
    decoded_before = decoders[port].records;
    slip_time[port] = -1.0;
    injection.word = IDLE_RECORD;
    injection.kind = kind;
    inject_queue[port].put(injection);
    if (kind == INJECT_HALF) begin
      injection.kind = INJECT_IDLE;
      repeat (3) inject_queue[port].put(injection);
      injection.kind = INJECT_HALF;
      inject_queue[port].put(injection);
    end
    exp_lock_losses[port]++;
    note_error(port, 3, 0);

    // Lock lost at the first record across the slip, its fourth beat from
    // the slip on: every stop high within 2 rx clock cycles plus 10 clk_core
    // cycles of the falling edge of that beat.
    while (slip_time[port] < 0.0) #0.1;
    start = slip_time[port];
    bad_end = beat_fall_time(port, start, 3);
    give_up = bad_end + 2 * RX_PERIOD + 10 * period_ns;
    while (rx_stop[port] !== ALL_CORES && $realtime < give_up) #0.05;
    if (rx_stop[port] !== ALL_CORES)
      fail($sformatf("port %0d: stops %b %0.2f ns after the first record across the %s ended, the lock held past it", port,
                     rx_stop[port], $realtime - bad_end, slip));
    else
      note($sformatf("port %0d: stops high %0.2f ns after the first record across the %s ended", port, $realtime - bad_end, slip));
    for (int core = 0; core < CORES; core++) mark_out_of_step(port, core);

    // locked again on the idle records after it
    while (injections_left(port) > 0) #1;
    give_up = $realtime + 400.0;
    while (rx_stop[port] !== '0 && $realtime < give_up) #1;
    if (rx_stop[port] !== '0) fail($sformatf("port %0d: stops %b 400 ns after the %s, no lock again", port, rx_stop[port], slip));
    #150;

    // locked, one loss of lock as the first error, every core out of step, nothing admitted
    offsets = '{REG_PORT_STATUS, REG_LOCK_LOSSES, REG_FIRST_ERROR, REG_OUT_OF_STEP, REG_REC_DROPS, REG_COMPARES};
    expected = '{32'h1 << port, 32'(exp_lock_losses[port]), 32'(exp_first_error[port]), 32'(ALL_CORES),
                 32'(exp_rec_drops[port]), 32'(exp_compares[port])};
    cares = '{32'h1 << port, '1, '1, '1, '1, '1};
    names = '{"PORT_STATUS", "LOCK_LOSSES", "FIRST_ERROR", "OUT_OF_STEP", "REC_DROPS", "COMPARES"};
    foreach (offsets[i]) begin
      address = offsets[i];
      if (i > 0) address = port_reg(port, offsets[i]);
      axil_read(address, value);
      if ((value & cares[i]) !== (expected[i] & cares[i]))
        fail($sformatf("port %0d %s (%03h) reads %h after the %s, expected %h", port, names[i], address, value & cares[i], slip,
                       expected[i] & cares[i]));
    end
    if (decoders[port].records != decoded_before)
      fail($sformatf("port %0d: %0d records in the trace after the %s, the link sent none", port,
                     decoders[port].records - decoded_before, slip));
  endtask

  // Both slips at once, on the two ports that the other errors leave alone.
  // Each call site is inlined with its own variables, so the two run apart.
  task automatic idle_slips();
    link_on[PORTS - 2] = 1'b0;
    link_on[PORTS - 1] = 1'b0;
    fork
      idle_slip(PORTS - 2, INJECT_TAIL);
      idle_slip(PORTS - 1, INJECT_HALF);
    join
  endtask

  task automatic test_errors();
    int queued_core;
    int disabled_core;
    int overflow_core;

    // no references on the ports that lose their lock
    for (int core = 0; core < CORES; core++) begin
      hold_refs[0][core] = 1'b1;
      hold_refs[4][core] = 1'b1;
      hold_refs[5][core] = 1'b1;
    end

    // port 4: three references queued for records that the link holds back,
    // discarded once the loss of lock marks their core out of step
    queued_core = int'(random.below(CORES));
    hold_core[4][queued_core] = 1'b1;
    queue_records(4, 3, queued_core);
    for (int i = 0; i < 3; i++) send_ref_ahead(4, queued_core, i);

    // port 1: one core disabled
    disabled_core = 2 % CORES;
    set_core_enable(1, ALL_CORES & ~(CORES'(1) << disabled_core));

    // port 3: one core overflows its window, the link ignoring its stop
    overflow_core = 5 % CORES;
    ignore_stop[3][overflow_core] = 1'b1;
    hold_refs[3][overflow_core] = 1'b1;
    traffic(8'hFF, 40);
    queue_records(1, 6, disabled_core);
    queue_records(3, WINDOW + 2, overflow_core);

    // port 0: every core overflows its window before the port loses its lock
    for (int core = 0; core < CORES; core++) begin
      ignore_stop[0][core] = 1'b1;
      queue_records(0, WINDOW + 1, core);
    end

    // ports 0, 4 and 5: core ids 8 to 15, a parity error, a beat slip
    #(120.0 + random.below(60));
    fork
      begin
        while (!link_empty(0)) #10;
        inject_lock_loss(0, 0);
        #(100.0 + random.below(60));
        inject_lock_loss(0, 0);
      end
      inject_lock_loss(4, 1);
      inject_lock_loss(5, 2);
    join

    // port 2: references with core ids 8 to 15; ports 1 and 3: disabled and out of step
    for (int i = 0; i < 3; i++) send_bad_ref(2, 4'(CORES + random.below(16 - CORES)));
    send_bad_ref(1, 4'(disabled_core));
    send_bad_ref(1, 4'(disabled_core));
    while (queued(3, overflow_core) > 0) #1;
    #60;
    send_bad_ref(3, 4'(overflow_core));
    traffic(8'hFF, 20);
    drain();
    check_all_ports();

    // every port clean again after its reset
    ignore_stop[3][overflow_core] = 1'b0;
    for (int core = 0; core < CORES; core++) ignore_stop[0][core] = 1'b0;
    drop_refs(0);
    hold_core[4][queued_core] = 1'b0;
    for (int port = 0; port < PORTS; port++)
      for (int core = 0; core < CORES; core++) hold_refs[port][core] = 1'b0;
    set_core_enable(1, ALL_CORES);
    port_reset(8'hFF, 9);
    wait_all_locked();
    for (int port = 0; port < PORTS; port++)
      expect_reg(port_reg(port, REG_FIRST_ERROR), 32'h0, $sformatf("FIRST_ERROR of port %0d after the port reset", port));
    traffic(8'hFF, 30);
    drain();
    check_all_ports();
    idle_slips();
  endtask

  // A record of port and core whose reference differs as kind says.
  function automatic void plan_mismatch(int port, int core, int kind);
    logic [159:0] record;
    logic [159:0] reference;
    planned_t planned;

    record = programs[port][core].next_record();
    link_queue[port * CORES + core].put(record);
    reference = record;
    case (kind)
      0: reference[79:16] = ~reference[79:16];
      1: reference[111:80] = reference[111:80] ^ 32'h0000_0100;
      2: reference[15:10] = reference[15:10] + 6'd1;
      3: reference[SPARE_BIT] = ~reference[SPARE_BIT];
      4: reference[159:112] = reference[159:112] + 48'h40;
      5: begin
        reference[TRAP_BIT] = ~reference[TRAP_BIT];
        reference[15:10] = ~reference[15:10];
      end
      6: reference[79:16] = reference[79:16] ^ 64'h1;
      7: reference[VALID_BIT] = 1'b0;
      default: reference[111:80] = ~reference[111:80];
    endcase
    planned.port = port;
    planned.record = record;
    planned.reference = with_parity(reference);
    planned_mismatches.push_back(planned);
  endfunction

  // One planned mismatch on each of five ports at once.
  function automatic void mismatch_round(int round);
    for (int i = 0; i < 5; i++) plan_mismatch((round + i) % PORTS, round % CORES, (round + 2 * i) % 6);
  endfunction

  // Writes to every global word but LOG_POP, and to a port register, leave
  // the log as it is.
  task automatic writes_beside_log();
    logic [31:0] held;
    logic [31:0] kept;

    axil_read(REG_LOG_STATUS, held);
    if (held[4:0] == 0) fail("no reports in the log to keep through other writes");
    for (logic [11:0] address = 12'h000; address <= 12'h0FC; address += 12'h4)
      if (address != REG_LOG_POP) axil_write(address, address == REG_PORT_RESET ? 32'h0 : 32'hFFFF_FFFF, int'(random.below(3)));
    axil_write(port_reg(0, REG_FIELD_MASK), 32'(model_mask[0]), int'(random.below(3)));
    axil_read(REG_LOG_STATUS, kept);
    if (kept != held) fail($sformatf("LOG_STATUS %h after writes to other registers, was %h", kept, held));
  endtask

  task automatic test_mismatch();
    int due;

    // masks: pc on 1, insn and wdata on 3, flags on 5
    set_field_mask(1, 5'b00001);
    set_field_mask(3, 5'b00110);
    set_field_mask(5, 5'b10000);

    // a masked difference whose parity differs
    plan_mismatch(3, 2 % CORES, 6);

    // Mismatches on five ports at once, a round every 250 ns, more than the log holds.
    for (int round = 0; round < 5; round++) begin
      mismatch_round(round);
      traffic(8'hFF, 18);
      #250;
    end
    drain();
    check_all_ports();
    due = reports_due();
    note($sformatf("%0d reports made", due));
    writes_beside_log();
    read_log(due > 16 ? 16 : due, due > 16 ? due - 16 : 0);
    drop_reports();

    // a second round into the emptied log, with two of one port close together
    mismatch_round(1);
    plan_mismatch(6, 3 % CORES, 8);
    plan_mismatch(6, 3 % CORES, 2);
    plan_mismatch(2, 4 % CORES, 7);
    traffic(8'hFF, 10);
    drain();
    check_all_ports();
    read_log(reports_due(), -1, 1'b0);
    burst_of_mismatches();
    reports_together();
    read_log(reports_due(), -1, 1'b0);
    drop_reports();
    slot_drops(4, 3);
    slot_drops(0, 4);
  endtask

  // Mismatches in back-to-back compares on one port, while the report chain
  // is otherwise idle. The references of seven planned mismatches gather in
  // the ingress FIFO behind the full queue of the blocker, on the other
  // branch, while their records wait in the window. Once the blocker's
  // records come, the router sends them one a cycle and each is compared in
  // the cycle after the one before. The report slot takes the first, and is
  // free again for the third compare after the one that filled it, so
  // exactly the first, fourth and seventh are reported.
  // Of the burst's reports, from index first on, the slot keeps the first
  // and every third after it, each one sure to reach the log.
  function automatic void keep_slot_reports(int port, int first);
    report_t report;
    report_t kept [$];

    for (int i = 0; i < exp_reports[port].count(); i++) begin
      report = exp_reports[port].at(i);
      if (i >= first) report.optional_entry = 1'b0;
      if (i < first || (i - first) % SLOT_SPACING == 0) kept.push_back(report);
    end
    exp_reports[port].clear();
    foreach (kept[i]) exp_reports[port].put(kept[i]);
  endfunction

  task automatic slot_drops(int port, int blocker);
    int blocker_core;
    int first;
    int mismatches_before;
    logic [31:0] status;

    note($sformatf("port %0d: %0d mismatches compared back to back behind the full queue of port %0d", port, SLOT_BURST,
                   blocker));
    axil_read(REG_LOG_STATUS, status);
    if (status[4:0] != 0) fail($sformatf("LOG_STATUS holds %0d reports before the burst", status[4:0]));
    mismatches_before = int'(exp_mismatches[port]);
    host_enable = 1'b0;
    for (int core = 0; core < CORES; core++) hold_refs[port][core] = 1'b1;
    for (int i = 0; i < SLOT_BURST; i++) plan_mismatch(port, i % CORES, i % 6);
    while (!link_empty(port)) #10;
    #100;

    // The blocker's queue, its column's skid register, its branch stage and
    // the router head take eleven, which leaves seven places in the FIFO.
    blocker_core = int'(random.below(CORES));
    hold_core[blocker][blocker_core] = 1'b1;
    queue_records(blocker, QUEUE_DEPTH + 3, blocker_core);
    for (int i = 0; i < QUEUE_DEPTH + 3; i++) send_ref_ahead(blocker, blocker_core, i);
    while (ingress_queue.size() > 0) #1;
    #40;
    first = exp_reports[port].count();
    for (int core = 0; core < CORES; core++) hold_refs[port][core] = 1'b0;
    send_pending('{port, port, port, port, port, port, port, port});
    while (ingress_queue.size() > 0) #1;
    #40;
    hold_core[blocker][blocker_core] = 1'b0;
    host_enable = 1'b1;
    drain();

    if (int'(exp_mismatches[port]) - mismatches_before != SLOT_BURST || exp_reports[port].count() - first != SLOT_BURST)
      fail($sformatf("port %0d: %0d mismatches compared, %0d planned", port, int'(exp_mismatches[port]) - mismatches_before,
                     SLOT_BURST));
    keep_slot_reports(port, first);
    check_all_ports();
    read_log((SLOT_BURST + SLOT_SPACING - 1) / SLOT_SPACING, -1);
    drop_reports();
  endtask

  // Twelve differences on one port compared back to back. A mismatch found
  // while the report slot is full is counted in MISMATCHES alone, so the log
  // may hold fewer reports, but never more, and those in order.
  task automatic burst_of_mismatches();
    int port;
    logic [31:0] status;
    int lost_before;
    int mismatches_before;
    int mismatches;
    int reports;

    port = int'(random.below(PORTS));
    axil_read(REG_LOG_STATUS, status);
    lost_before = int'(status[31:16]);
    mismatches_before = int'(exp_mismatches[port]);
    for (int core = 0; core < CORES; core++) hold_refs[port][core] = 1'b1;
    for (int i = 0; i < 12; i++) plan_mismatch(port, i % CORES, i % 6);
    host_enable = 1'b1;
    while (!link_empty(port)) #10;
    #60;
    host_flush = 1'b1;
    for (int core = 0; core < CORES; core++) hold_refs[port][core] = 1'b0;
    drain();
    check_all_ports();
    axil_read(REG_LOG_STATUS, status);
    mismatches = int'(exp_mismatches[port]) - mismatches_before;
    reports = int'(status[4:0]) + int'(status[31:16]) - lost_before;
    if (reports > mismatches) fail($sformatf("port %0d: %0d reports from %0d mismatches", port, reports, mismatches));
    note($sformatf("port %0d: %0d of %0d back-to-back mismatches reported, %0d only counted", port, reports, mismatches,
                   mismatches - reports));
    read_log(reports_due(), -1, 1'b0);
  endtask

  // The pending references of each port in turn, in the order given.
  function automatic void send_pending(int order [PORTS]);
    beat_t beat;

    foreach (order[i])
      while (ref_pending[order[i]].count() > 0 && ref_pending[order[i]].at(0).ready <= $realtime) begin
        beat.source = ref_pending[order[i]].take();
        beat.data = {beat.source.upper, beat.source.reference};
        beat.dest = 3'(order[i]);
        ingress_queue.push_back(beat);
      end
  endfunction

  // Reports of four ports at once on one branch. Twelve references for held
  // records fill the queue of the port nearest the router on the other
  // branch and the bus stages in front of it, so the router head waits, and
  // the references of one mismatch on each port of this branch gather in the
  // ingress FIFO, far end first. Once the held records come, the router sends
  // them one a cycle, so they reach their columns together and the reports
  // meet on the report chain. Each report slot is free, so every report must
  // reach the log.
  task automatic reports_together();
    int blocker;
    int blocker_core;
    int order [PORTS];
    int far_port;

    for (int round = 0; round < 4; round++) begin
      blocker = round % 2 == 0 ? 3 : 4;
      blocker_core = int'(random.below(CORES));
      note($sformatf("reports of four ports at once, behind the full queue of port %0d", blocker));
      host_enable = 1'b0;
      hold_core[blocker][blocker_core] = 1'b1;
      queue_records(blocker, QUEUE_DEPTH + 4, blocker_core);
      for (int i = 0; i < QUEUE_DEPTH + 4; i++) send_ref_ahead(blocker, blocker_core, i);
      for (int i = 0; i < 4; i++) begin
        far_port = blocker == 3 ? 7 - i : i;
        order[i] = far_port;
        plan_mismatch(far_port, int'(random.below(CORES)), int'(random.below(6)));
      end
      for (int i = 4; i < PORTS; i++) order[i] = blocker;
      for (int i = 0; i < 4; i++) while (!link_empty(order[i])) #10;
      #20;
      while (ingress_queue.size() > 0) #1;
      send_pending(order);
      while (ingress_queue.size() > 0) #1;
      #40;
      hold_core[blocker][blocker_core] = 1'b0;
      #400;
      if (round % 2 == 1) read_log(reports_due(), -1);
    end
    host_enable = 1'b1;
    check_all_ports();
  endtask

  // Flushed beats of port since a time.
  function automatic int flushes_between(int port, realtime from, realtime to);
    int count;

    count = 0;
    for (int i = 0; i < flush_times[port].count(); i++)
      if (flush_times[port].at(i) > from && flush_times[port].at(i) <= to) count++;
    return count;
  endfunction

  // Records that fill every core's dictionary from entry 0 and then hit each
  // entry. The cores take turns on the link, so their refill pointers move
  // together, and each entry that a core writes is passed by the next core's
  // pointer before the core hits it again. The last core in the turn then
  // fills its dictionary once more, a turn ahead of the others, and hits
  // those words. The PCs jump by 2^k, -2^k and -2^k - 1 past the sequential
  // PC for each k from 15 to 47, so every bit of the difference alone decides
  // the PC form.
  function automatic void queue_code_records(int port);
    logic [31:0] words [CORES][65];
    logic [47:0] jumps [99];
    logic [47:0] pc;
    int length [CORES];
    int next_jump;
    int records;

    for (int k = 15; k <= 47; k++) begin
      jumps[3 * (k - 15)] = 48'h1 << k;
      jumps[3 * (k - 15) + 1] = -(48'h1 << k);
      jumps[3 * (k - 15) + 2] = ~(48'h1 << k);
    end

    // per core: fill, hits, then a hit or the last core's head start, the second fill and its hits
    for (int core = 0; core < CORES; core++) begin
      for (int i = 0; i < 16; i++) begin
        words[core][i] = {8'hA5, 4'(port), 4'(core), 8'(i), 8'(random.below(256))};
        words[core][16 + i] = words[core][i];
      end
      length[core] = 32;
      if (core != CORES - 1) words[core][length[core]++] = words[core][0];
      for (int i = 0; i < 16; i++) words[core][length[core] + i] = {8'h5A, 4'(port), 4'(core), 8'(i), 8'(random.below(256))};
      length[core] += 16;
      if (core == CORES - 1) begin
        for (int i = 0; i < 16; i++) words[core][length[core] + i] = words[core][length[core] - 16 + i];
        length[core] += 16;
      end
    end

    // Each core's first record carries pc 4 and a zero word, a sequential
    // PC and a hit on entry 0 from the tables' reset values alone.
    for (int core = 0; core < CORES; core++) begin
      programs[port][core].pc = 48'd4;
      link_queue[port * CORES + core].put(make_record(48'd4, 32'h0, random.next(), 6'(random.below(64)),
                                                      4'(random.below(16)), 4'(core)));
    end

    next_jump = 0;
    records = 0;
    for (int core = 0; core < CORES; core++)
      for (int i = 0; i < length[core]; i++) begin
        pc = programs[port][core].pc + 48'd4;
        if (records % 4 != 3) begin
          pc = pc + jumps[next_jump];
          next_jump = (next_jump + 1) % 99;
        end
        programs[port][core].pc = pc;
        link_queue[port * CORES + core].put(make_record(pc, words[core][i], random.next(), 6'(random.below(64)),
                                                        4'(random.below(16)), 4'(core)));
        records++;
      end
  endfunction

  task automatic test_egress();
    int port;
    int core;
    realtime quiet;
    realtime rise;
    realtime give_up;

    // dictionaries and PC forms, from the tables' reset state
    for (port = 0; port < PORTS; port++) queue_code_records(port);
    host_enable = 1'b1;
    drain();
    check_all_ports();

    // back-pressure: the compressors drop and send gaps
    tready_percent = 30;
    traffic(8'hFF, 60);
    #400;
    tready_hold_low = 1'b1;
    #300;
    tready_hold_low = 1'b0;
    #200;
    tready_percent = 100;
    drain();
    check_all_ports();

    // flush after 32 idle cycles
    traffic(8'hFF, 12);
    drain();
    for (port = 0; port < PORTS; port++) begin
      quiet = last_end[port];
      if (flushes_between(port, quiet, quiet + 32 * period_ns) != 0)
        fail($sformatf("port %0d: beat flushed within 32 cycles of its last record", port));
      if (flushes_between(port, quiet + 32 * period_ns, quiet + 150.0) == 0)
        fail($sformatf("port %0d: no flushed beat within 150 ns of its last record at %0.1f ns", port, quiet));
    end

    // flush on stop: one core's references held give_up its stop rises
    port = int'(random.below(PORTS));
    core = int'(random.below(CORES));
    hold_refs[port][core] = 1'b1;
    queue_records(port, HIGH_WATER + 4, core);
    traffic(8'hFF, 20);
    give_up = $realtime + 3000.0;
    while (rx_stop[port][core] !== 1'b1 && $realtime < give_up) #1;
    rise = $realtime;
    if (rx_stop[port][core] !== 1'b1) fail($sformatf("port %0d core %0d: stop never rose", port, core));
    #100;
    if (flushes_between(port, rise, rise + 100.0) == 0)
      fail($sformatf("port %0d: no flushed beat within 100 ns of stop rising", port));
    hold_refs[port][core] = 1'b0;
    drain();
    check_all_ports();
  endtask

  // Wait for an ingress handshake, so that a reset lands a known cycle after it.
  task automatic after_ingress_handshake();
    realtime give_up;

    give_up = $realtime + 1000.0;
    forever begin
      @(posedge clk_host);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) break;
      if ($realtime > give_up) break;
    end
  endtask

  // resets at their minimum length, placed across the transfers between clocks
  task automatic test_reset_min();
    int which;
    int offset;
    logic [7:0] stopped;

    for (int round = 0; round < 8; round++) begin
      traffic(8'hFF, 10 + int'(random.below(12)));
      #(60.0 + random.below(120));
      which = (round + int'(seed)) % 6;
      offset = int'(random.below(5));
      after_ingress_handshake();
      case (which)
        0: begin
          repeat (offset) @(posedge clk_core);
          core_reset(32.0);
        end
        1: begin
          repeat (offset) @(posedge clk_host);
          host_enable = 1'b0;
          host_reset(16.0);
          port_reset(8'hFF, 8);
          host_enable = 1'b1;
        end
        2: begin
          repeat (offset) @(posedge clk_csr);
          note("rst_csr_n low for 16 ns");
          csr_fall_time = $realtime;
          rst_csr_n = 1'b0;
          #16.0;
          rst_csr_n = 1'b1;
          for (int port = 0; port < PORTS; port++) model_mask[port] = '0;
          expect_reg(REG_PORT_RESET, 32'h0, "PORT_RESET after a short rst_csr_n");
        end
        3: begin
          port_reset(8'(1) << random.below(PORTS), 8);
        end
        4: begin
          // every reset together, each at its minimum
          repeat (offset) @(posedge clk_core);
          host_enable = 1'b0;
          note("every reset together");
          fork
            core_reset(32.0);
            begin
              rst_host_n = 1'b0;
              #16.0;
              rst_host_n = 1'b1;
            end
            begin
              csr_fall_time = $realtime;
              rst_csr_n = 1'b0;
              #16.0;
              rst_csr_n = 1'b1;
            end
          join
          for (int port = 0; port < PORTS; port++) model_mask[port] = '0;
          port_reset(8'hFF, 8);
          host_enable = 1'b1;
        end
        default: begin
          // the rx clocks of four ports stop during a core reset
          stopped = 8'h0F << (4 * (round % 2));
          for (int port = 0; port < PORTS; port++) if (stopped[port]) rx_run[port] = 1'b0;
          #12;
          repeat (offset) @(posedge clk_core);
          core_reset(32.0);
          #60;
          for (int port = 0; port < PORTS; port++)
            if (stopped[port] && rx_stop[port] !== ALL_CORES)
              fail($sformatf("port %0d: stops %b with its rx clock stopped", port, rx_stop[port]));
          for (int port = 0; port < PORTS; port++) rx_run[port] = 1'b1;
        end
      endcase
      wait_all_locked(600.0);
      drain();
    end
    traffic(8'hFF, 16);
    drain();
    check_all_ports();
  endtask

  // Link bring-up. The rx clock of one port starts only after power-up, and
  // the port stays stopped and unlocked until then. On three other ports a
  // word that ends in the first one, two or three beats of an idle record
  // comes before two whole idle records: the search starts again on that
  // beat 0, so the receiver locks, and a badly framed word right after the
  // second idle record drops the lock and is counted.
  bit search_fill = 1'b0;

  task automatic fill_links(logic [7:0] ports);
    inject_t injection;

    injection.kind = INJECT_RAW;
    injection.word = '0;
    while (search_fill) begin
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && injections_left(port) < 2) inject_queue[port].put(injection);
      #1;
    end
  endtask

  task automatic test_link_start();
    logic [7:0] search_ports;
    logic [31:0] status;
    inject_t injection;

    // the late port: stopped, unlocked and not in the way of the others
    #100;
    if (rx_stop[LATE_PORT] !== ALL_CORES) fail($sformatf("port %0d: stops %b with its rx clock stopped", LATE_PORT, rx_stop[LATE_PORT]));
    axil_read(REG_PORT_STATUS, status);
    if (status[15:8] !== 8'hFF || status[7:0] !== ~(8'h1 << LATE_PORT))
      fail($sformatf("PORT_STATUS %h with the rx clock of port %0d stopped", status, LATE_PORT));
    traffic(~(8'h1 << LATE_PORT), 12);
    drain();
    rx_run[LATE_PORT] = 1'b1;
    wait_locked(LATE_PORT, 600.0);
    expect_reg(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS once every rx clock runs");
    traffic(8'hFF, 20);
    drain();
    check_all_ports();

    // Lock search on ports 0 to 2. Zero words start once the port reset
    // holds them, since a locked receiver would take them as errors, and
    // keep them unlocked after it.
    search_ports = 8'h07;
    for (int port = 0; port < PORTS; port++) if (search_ports[port]) link_on[port] = 1'b0;
    fork
      begin
        wait (search_fill);
        fill_links(search_ports);
      end
    join_none
    fork
      port_reset(search_ports, 12);
      begin
        wait (port_reset_held[0]);
        search_fill = 1'b1;
      end
    join
    #100;
    axil_read(REG_PORT_STATUS, status);
    if ((status[7:0] & search_ports) != 0) fail($sformatf("PORT_STATUS %h: a port locked on zero words", status));
    search_fill = 1'b0;
    for (int port = 0; port < 3; port++) begin
      injection.kind = INJECT_RAW;
      injection.word = '0;
      for (int beat = 3 - port; beat < 4; beat++) injection.word[40 * beat +: 40] = IDLE_RECORD[40 * (beat - 3 + port) +: 40];
      inject_queue[port].put(injection);
      injection.kind = INJECT_IDLE;
      repeat (2) inject_queue[port].put(injection);
      injection.kind = INJECT_RAW;
      injection.word = '0;
      inject_queue[port].put(injection);
      injection.kind = INJECT_IDLE;
      repeat (4) inject_queue[port].put(injection);
      exp_lock_losses[port]++;
      note_error(port, 3, 0);
    end
    for (int port = 0; port < 3; port++) begin
      while (injections_left(port) > 0) #1;
      for (int core = 0; core < CORES; core++) mark_out_of_step(port, core);
    end
    #60;
    for (int port = 0; port < 3; port++) check_port(port);

    // clean again after the port reset
    port_reset(search_ports, 10);
    for (int port = 0; port < PORTS; port++) link_on[port] = 1'b1;
    wait_all_locked();
    traffic(8'hFF, 20);
    drain();
    check_all_ports();
  endtask

  // A discard at a column's bus stage and one of a queued reference of an
  // out-of-step core can land in the same cycle, and REF_DISCARDS counts
  // both. Eight references wait in one port's queue for records that the
  // link holds back, references with a core out of range stream in, and the
  // port loses its lock in the middle of the stream.
  task automatic discard_pair();
    int port;
    int core;

    port = int'(random.below(PORTS));
    core = int'(random.below(CORES));
    note($sformatf("port %0d: eight references of core %0d queued, then a loss of lock", port, core));
    for (int other = 0; other < CORES; other++) hold_refs[port][other] = 1'b1;
    hold_core[port][core] = 1'b1;
    queue_records(port, QUEUE_DEPTH, core);
    for (int i = 0; i < QUEUE_DEPTH; i++) send_ref_ahead(port, core, i);
    while (ingress_queue.size() > 0) #1;
    #40;
    for (int i = 0; i < 80; i++) send_bad_ref(port, 4'(CORES + random.below(16 - CORES)));
    #20;
    inject_lock_loss(port, 0);
    while (ingress_queue.size() > 0) #1;
    #100;
    check_port(port);

    // the port reset clears the marks, and the held records then meet their references
    port_reset(8'(1) << port, 10);
    hold_core[port][core] = 1'b0;
    for (int other = 0; other < CORES; other++) hold_refs[port][other] = 1'b0;
    wait_locked(port);
    traffic(8'hFF, 20);
    drain();
    check_all_ports();
  endtask

  // References discarded in pairs, and a port reset whose references wait
  // on the west branch behind a full queue, past the router head.
  task automatic test_discards();
    discard_pair();
    reset_behind_full_queue(2, 0);
  endtask

  // More than 256 reports find the log full: the count of lost reports
  // carries into its upper byte. Each port makes one mismatch in each round
  // of sixteen records, so every mismatch finds its report slot free.
  task automatic test_log_lost();
    logic [31:0] status;
    int due;
    int optional;
    int lost_low;
    int lost_high;

    for (int round = 0; round < LOST_ROUNDS; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        queue_records(port, 15);
        plan_mismatch(port, (round + port) % CORES, (round + port) % 6);
      end
      traffic(8'hFF, 0);
      #160;
    end
    drain();
    check_all_ports();

    due = reports_due();
    optional = 0;
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < exp_reports[port].count(); i++) if (exp_reports[port].at(i).optional_entry) optional++;
    lost_low = due > LOG_DEPTH ? due - LOG_DEPTH : 0;
    lost_high = due + optional > LOG_DEPTH ? due + optional - LOG_DEPTH : 0;
    note($sformatf("%0d reports due, %0d more may be made", due, optional));
    if (lost_low <= 256) fail($sformatf("only %0d reports surely lost, the test needs more than 256", lost_low));
    axil_read(REG_LOG_STATUS, status);
    if (status[4:0] != 5'(LOG_DEPTH)) fail($sformatf("LOG_STATUS holds %0d reports with more than 16 made", status[4:0]));
    if (int'(status[31:16]) < lost_low || int'(status[31:16]) > lost_high)
      fail($sformatf("LOG_STATUS lost %0d reports, expected %0d to %0d", status[31:16], lost_low, lost_high));
    read_log(LOG_DEPTH, int'(status[31:16]));
  endtask

  // Every slot of every port's reference queue. In each round each port
  // holds back the records of one core with 2 to 7 references sent ahead for
  // them, so the oldest slots stay taken while the other cores' references
  // pass through the slots above. Once released, the held core's records
  // meet references that have waited since before they arrived. Over the
  // rounds every core of every port is held once.
  task automatic test_queue_slots();
    int held [PORTS];
    int slots;

    for (int round = 0; round < CORES; round++) begin
      slots = 2 + round % (QUEUE_DEPTH - 2);
      for (int port = 0; port < PORTS; port++) begin
        held[port] = (round + port) % CORES;
        hold_core[port][held[port]] = 1'b1;
        queue_records(port, slots, held[port]);
        for (int i = 0; i < slots; i++) send_ref_ahead(port, held[port], i);
      end
      while (ingress_queue.size() > 0) #1;
      traffic(8'hFF, 40);
      #(300.0 + random.below(100));
      for (int port = 0; port < PORTS; port++) hold_core[port][held[port]] = 1'b0;
      drain();
    end
    check_all_ports();
  endtask

  // The rx FIFO's pointer round trip is about 13 ns in silicon, but under
  // 5 ns in the zero-delay RTL at the nominal clk_core, so there a record
  // never waits in the FIFO while the next one is written. After power-up we
  // stretch clk_core to 2.1 ns, which gives the round trip its silicon
  // length, and send every port's link at full rate.
  localparam real SLOW_CORE_PERIOD = 2.1;

  task automatic test_slow_core();
    @(posedge clk_core);
    note($sformatf("clk_core period %0.1f ns", SLOW_CORE_PERIOD));
    period_ns = SLOW_CORE_PERIOD;
    traffic(8'hFF, 160);
    drain();
    check_all_ports();
  endtask

  // Retire latency, seen at the pins on every retire. One core of each port
  // in turn holds exactly HIGH_WATER records with its stop high, and the host
  // sends the reference of its oldest record: the retire takes the count
  // below the mark, so stop falls, and the latency runs from the clk_host
  // edge that accepted the reference to that fall. One more record then
  // takes the count back to the mark before the next reference.
  localparam int LATENCY_ROUNDS = 6;
  localparam int REFERENCE_TO_COMPARE = 8;
  localparam int COMPARE_TO_COUNT = 4;

  // clk_core cycles from the clk_host edge that accepts a reference to the
  // count's edge, one more for each column past port 3 or port 4
  function automatic int retire_limit(int port);
    return REFERENCE_TO_COMPARE + COMPARE_TO_COUNT + (port < PORTS / 2 ? PORTS / 2 - 1 - port : port - PORTS / 2);
  endfunction

  // Oldest pending reference of port and core onto the ingress, if any.
  function automatic bit send_oldest_ref(int port, int core);
    beat_t beat;

    for (int i = 0; i < ref_pending[port].count(); i++)
      if (ref_pending[port].at(i).core == core) begin
        beat.source = ref_pending[port].at(i);
        beat.data = {beat.source.upper, beat.source.reference};
        beat.dest = 3'(port);
        ref_pending[port].remove(i);
        ingress_queue.push_back(beat);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  real retire_worst_ns = 0.0;

  task automatic test_retire_latency();
    int core;
    realtime accepted;
    realtime give_up;
    real latency;

    host_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      core = int'(random.below(CORES));
      note($sformatf("port %0d core %0d held at the high-water mark", port, core));
      hold_refs[port][core] = 1'b1;
      queue_records(port, HIGH_WATER, core);
      give_up = $realtime + 3000.0;
      while ((rx_stop[port][core] !== 1'b1 || queued(port, core) > 0) && $realtime < give_up) #1;
      #60;
      if (rx_stop[port][core] !== 1'b1) fail($sformatf("port %0d core %0d: stop low with %0d records held", port, core, HIGH_WATER));
      for (int round = 0; round < LATENCY_ROUNDS; round++) begin
        #(random.below(5));
        while (ingress_queue.size() > 0 || s_axis_tvalid) #1;
        accept_time[port] = 0.0;
        if (!send_oldest_ref(port, core)) fail($sformatf("port %0d core %0d: no reference left to send", port, core));
        give_up = $realtime + 200.0;
        while (accept_time[port] == 0.0 && $realtime < give_up) #0.01;
        accepted = accept_time[port];
        while (rx_stop[port][core] !== 1'b0 && $realtime < give_up) #0.01;
        latency = $realtime - accepted;
        if (latency > retire_worst_ns) retire_worst_ns = latency;
        note($sformatf("port %0d core %0d: stop fell %0.3f ns after the reference was accepted", port, core, latency));
        if (rx_stop[port][core] !== 1'b0) fail($sformatf("port %0d core %0d: stop still high 200 ns after the reference", port, core));
        else if (latency > retire_limit(port) * period_ns + 0.005)
          fail($sformatf("port %0d core %0d: stop fell %0.3f ns after the reference was accepted, %0d clk_core cycles allowed",
                         port, core, latency, retire_limit(port)));

        // back to the mark
        queue_records(port, 1, core);
        while ((rx_stop[port][core] !== 1'b1 || queued(port, core) > 0) && $realtime < give_up + 300.0) #1;
        #40;
      end
      hold_refs[port][core] = 1'b0;
      drain();
    end
    $display("FIGURE retire_latency_ns %0.3f", retire_worst_ns);
    check_all_ports();
  endtask

  // Scan mode with the functional clocks running. clk_csr must follow
  // clk_core through the bypass, also while rst_core_n stops the divider,
  // and each reset pin must reach its logic around its synchronizers.
  // rst_csr_n passes two synchronizers of two stages each, so the register
  // port's ready returns exactly four clk_csr edges sooner after rst_csr_n
  // than in functional mode. rst_host_n passes one, so s_axis_tready returns
  // at least two clk_host edges sooner after rst_host_n. The bench then
  // leaves scan mode, resets the block as at power-up and runs traffic.
  localparam int SCAN_CSR_EDGES_SAVED = 4;
  localparam int SCAN_HOST_EDGES_SAVED = 2;
  localparam int SCAN_CYCLES = 64;

  int csr_rise_count = 0;

  always @(posedge clk_csr) csr_rise_count++;

  int csr_follow_errors = 0;
  bit csr_follow_on = 1'b0;

  always @(clk_core) begin
    #0.01;
    if (csr_follow_on && clk_csr !== clk_core) begin
      csr_follow_errors++;
      if (csr_follow_errors <= 3) fail($sformatf("scan mode: clk_csr %b with clk_core %b", clk_csr, clk_core));
    end
  end

  task automatic csr_release_edges(output int edges);
    @(posedge clk_csr);
    #(DRIVE_DELAY);
    csr_fall_time = $realtime;
    rst_csr_n = 1'b0;
    #16.0;
    @(posedge clk_csr);
    #(DRIVE_DELAY);
    rst_csr_n = 1'b1;
    #(DRIVE_DELAY);
    edges = 0;
    while (s_axil_arready !== 1'b1 && edges < 40) begin
      @(posedge clk_csr);
      #(DRIVE_DELAY);
      edges++;
    end
  endtask

  task automatic host_release_edges(output int edges);
    @(posedge clk_host);
    #(DRIVE_DELAY);
    rst_host_n = 1'b0;
    #16.0;
    @(posedge clk_host);
    #(DRIVE_DELAY);
    rst_host_n = 1'b1;
    #(DRIVE_DELAY);
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < 40) begin
      @(posedge clk_host);
      #(DRIVE_DELAY);
      edges++;
    end
  endtask

  task automatic test_scan_mode();
    int csr_func;
    int csr_scan;
    int host_func;
    int host_scan;
    int csr_rises;

    traffic(8'hFF, 20);
    drain();
    check_all_ports();

    // release latencies in functional mode, with the monitors off from here
    monitors_on = 1'b0;
    host_enable = 1'b0;
    csr_release_edges(csr_func);
    host_release_edges(host_func);

    // scan mode, shift off
    @(posedge clk_core);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    note("scan_mode high");
    repeat (4) @(posedge clk_core);
    csr_follow_on = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk_core);

    // the bypass holds through a core reset, which stops the divider
    csr_rises = csr_rise_count;
    rst_core_n = 1'b0;
    #32.0;
    rst_core_n = 1'b1;
    csr_rises = csr_rise_count - csr_rises;
    if (csr_rises < 40) fail($sformatf("scan mode: clk_csr rose %0d times in 32 ns of rst_core_n", csr_rises));
    repeat (SCAN_CYCLES) @(posedge clk_core);

    csr_release_edges(csr_scan);
    host_release_edges(host_scan);
    csr_follow_on = 1'b0;
    note($sformatf("ready %0d clk_csr edges after rst_csr_n, %0d in scan mode; s_axis_tready %0d clk_host edges after rst_host_n, %0d in scan mode",
                   csr_func, csr_scan, host_func, host_scan));
    $display("FIGURE scan_csr_edges_saved %0d", csr_func - csr_scan);
    $display("FIGURE scan_host_edges_saved %0d", host_func - host_scan);
    if (csr_scan != csr_func - SCAN_CSR_EDGES_SAVED)
      fail($sformatf("scan mode: register port ready %0d clk_csr edges after rst_csr_n, %0d in functional mode, %0d sooner expected",
                     csr_scan, csr_func, SCAN_CSR_EDGES_SAVED));
    if (host_scan > host_func - SCAN_HOST_EDGES_SAVED)
      fail($sformatf("scan mode: s_axis_tready %0d clk_host edges after rst_host_n, %0d in functional mode, at least %0d sooner expected",
                     host_scan, host_func, SCAN_HOST_EDGES_SAVED));

    // functional mode again, from a reset
    @(posedge clk_core);
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    note("scan_mode low");
    ingress_clear();
    for (int port = 0; port < PORTS; port++) begin
      begin_port_reset(port);
      receiver_reset_time[port] = $realtime;
    end
    power_up(1'b0, HOST_WITH_CORE, 1'b0);
    wait_all_locked();
    traffic(8'hFF, 40);
    drain();
    check_all_ports();
  endtask

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      if (current_test == "scan_mode") begin
        test_scan_mode();
        test_done = 1'b1;
      end
    end
  end

  // REF_DISCARDS to its saturation. References with a core out of range
  // stream in at one a clk_host cycle, the fastest way to move any 16-bit
  // counter: the count is exact one short of the limit and stays at 65535
  // past it, while the other counters and COMPARES keep their values.
  localparam int LIMIT_PORT = 5;

  function automatic void send_range_refs(int port, int count);
    for (int i = 0; i < count; i++) send_bad_ref(port, 4'(CORES + i % (16 - CORES)));
  endfunction

  task automatic wait_ingress_empty();
    while (ingress_queue.size() > 0 || s_axis_tvalid) #100;
    #200;
  endtask

  task automatic test_counter_limits();
    traffic(8'hFF, 10);
    drain();
    send_range_refs(LIMIT_PORT, COUNTER_LIMIT - 1);
    wait_ingress_empty();
    check_all_ports();
    expect_reg(port_reg(LIMIT_PORT, REG_REF_DISCARDS), COUNTER_LIMIT - 1, "REF_DISCARDS one short of its limit");
    send_range_refs(LIMIT_PORT, 12);
    wait_ingress_empty();
    expect_reg(port_reg(LIMIT_PORT, REG_REF_DISCARDS), COUNTER_LIMIT, "REF_DISCARDS past its limit");
    traffic(8'hFF, 10);
    drain();
    check_all_ports();
  endtask

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      if (current_test == "counter_limits") begin
        test_counter_limits();
        test_done = 1'b1;
      end
    end
  end

  // Each test runs in a process of its own, which keeps the compiled bench
  // small.

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      case (current_test)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_csr": test_reset_csr();
        default: ;
      endcase
      if (current_test inside {"workload", "reset_core", "reset_csr"}) test_done = 1'b1;
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      case (current_test)
        "reset_host": test_reset_host();
        "reset_port": test_reset_port();
        "idle_core": test_idle_core();
        default: ;
      endcase
      if (current_test inside {"reset_host", "reset_port", "idle_core"}) test_done = 1'b1;
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      if (current_test == "registers") begin
        test_registers();
        test_done = 1'b1;
      end
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      if (current_test == "errors") begin
        test_errors();
        test_done = 1'b1;
      end
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      case (current_test)
        "mismatch": test_mismatch();
        "egress": test_egress();
        default: ;
      endcase
      if (current_test inside {"mismatch", "egress"}) test_done = 1'b1;
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      if (current_test == "reset_min") begin
        test_reset_min();
        test_done = 1'b1;
      end
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      case (current_test)
        "link_start": test_link_start();
        "discards": test_discards();
        "log_lost": test_log_lost();
        default: ;
      endcase
      if (current_test inside {"link_start", "discards", "log_lost"}) test_done = 1'b1;
    end
  end

  initial begin
    int unsigned seen = 0;
    forever begin
      wait (test_round != seen);
      seen = test_round;
      case (current_test)
        "queue_slots": test_queue_slots();
        "slow_core": test_slow_core();
        "retire_latency": test_retire_latency();
        default: ;
      endcase
      if (current_test inside {"queue_slots", "slow_core", "retire_latency"}) test_done = 1'b1;
    end
  end

  // The link drivers start from a process of their own, which keeps the
  // main one small enough for Verilator to split it correctly.
  bit links_go = 1'b0;

  initial begin
    wait (links_go);
    for (int port = 0; port < PORTS; port++) begin
      automatic int index = port;
      fork
        link_driver(index);
      join_none
    end
  end

  // the run's sequences: its test, then each name of +then=, split at '+'
  function automatic void split_sequences();
    int start;

    sequences.delete();
    sequences.push_back(test_name);
    start = 0;
    for (int i = 0; i <= then_names.len(); i++)
      if (i == then_names.len() || then_names[i] == "+") begin
        if (i > start) sequences.push_back(then_names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic string run_name();
    string name;

    name = sequences.size() > 0 ? sequences[0] : test_name;
    for (int i = 1; i < sequences.size(); i++) name = {name, " then ", sequences[i]};
    return name;
  endfunction

  // Tests that set up the power-up, or take the whole run, come first and
  // alone; slow_core leaves clk_core slow, so nothing follows it.
  function automatic bit sequences_known();
    foreach (sequences[i]) begin
      if (!known_test(sequences[i])) begin
        fail($sformatf("no test named %s", sequences[i]));
        return 1'b0;
      end
      if (i > 0 && sequences[i] inside {"link_start", "reset_csr", "reset_host", "scan_mode", "counter_limits"}) begin
        fail($sformatf("%s sets up the power-up and comes first in its run", sequences[i]));
        return 1'b0;
      end
      if (i > 0 && sequences[0] inside {"scan_mode", "counter_limits"}) begin
        fail($sformatf("%s takes its whole run, and %s cannot follow it", sequences[0], sequences[i]));
        return 1'b0;
      end
      if (i < sequences.size() - 1 && sequences[i] inside {"slow_core", "egress"}) begin
        fail($sformatf("%s leaves the bench changed, and %s cannot follow it", sequences[i], sequences[i + 1]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit known_test(string name);
    return name inside {"workload", "reset_core", "reset_csr", "reset_host", "reset_port", "reset_min", "errors",
                        "mismatch", "idle_core", "egress", "registers", "link_start", "discards", "log_lost",
                        "queue_slots", "slow_core", "retire_latency", "scan_mode", "counter_limits"};
  endfunction

  // run
  initial begin
    real limit_ns;

    $timeformat(-9, 2, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_names));
    split_sequences();
    void'($value$plusargs("show_beats=%d", show_beats));
    show_axil = $test$plusargs("show_axil");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random = new(seed);
    limit_ns = (test_name == "counter_limits" ? 100000.0 : 40000.0) * sequences.size();

    // quiet pins
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    rst_host_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    m_axis_tready = 1'b0;
    reports_made = 0;
    for (int port = 0; port < PORTS; port++) begin
      rx_run[port] = 1'b1;
      rx_phase[port] = 0.137 * port + 0.001 * random.below(1000);
      link_on[port] = 1'b1;
      link_next_core[port] = 0;
      half_shift[port] = 1'b0;
      half_held[port] = '0;
      half_last[port] = '0;
      slip_time[port] = 0.0;
      records_sent[port] = 0;
      first_start[port] = 0.0;
      last_end[port] = 0.0;
      last_flush_time[port] = 0.0;
      last_beat_time[port] = 0.0;
      last_mismatch_time[port] = -1000.0;
      in_reset_window[port] = 1'b1;
      receiver_reset_time[port] = -1.0;
      port_reset_held[port] = 1'b0;
      ready_forbidden[port] = 1'b0;
      model_mask[port] = '0;
      model_ready[port] = 1'b1;
      decoders[port] = new(port);
      traces[port] = new(port);
      inject_queue[port] = new;
      ref_pending[port] = new;
      exp_reports[port] = new;
      flush_times[port] = new;
      for (int core = 0; core < CORES; core++) begin
        hold_core[port][core] = 1'b0;
        hold_refs[port][core] = 1'b0;
        ignore_stop[port][core] = 1'b0;
        model_enable[port][core] = 1'b1;
        stop_rise_time[port][core] = 0.0;
        stop_fall_time[port][core] = 0.0;
        programs[port][core] = new(random, 4'(core));
        link_queue[port * CORES + core] = new;
        admit_times[port * CORES + core] = new;
      end
      clear_port_model(port);
    end
    note($sformatf("test %s seed %0d clk_core %0.4f ns", run_name(), seed, period_ns));

    // bench processes
    links_go = 1'b1;
    fork
      ingress_master();
      egress_slave();
      write_server();
      read_server();
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", run_name(), limit_ns));
        finish_run();
      end
    join_none

    // power-up, with one rx clock held back for link_start
    if (test_name == "link_start") rx_run[LATE_PORT] = 1'b0;
    power_up(test_name == "reset_csr", test_name == "reset_host" ? HOST_LATE : seed % 2 == 0 ? HOST_WITH_CORE : HOST_FIRST,
             seed % 2 == 0);
    tready_percent = 100;
    if (test_name == "link_start") begin
      for (int port = 0; port < PORTS; port++) if (port != LATE_PORT) wait_locked(port);
    end else if (test_name != "reset_csr") begin
      wait_all_locked();
    end

    if (sequences_known()) begin
      foreach (sequences[i]) begin
        current_test = sequences[i];
        if (current_test == "egress") egress_throttled = 1'b1;
        if (i > 0) note($sformatf("sequence %0d of %0d: %s", i + 1, sequences.size(), current_test));
        test_done = 1'b0;
        test_round++;
        wait (test_done);
        note($sformatf("sequence %s done, %0d errors so far", current_test, errors));
      end
    end
    finish_run();
  end

endmodule
