// Four-state reset run of the top, on its RTL
`timescale 1ns/1ps

module lsc_top_reset_tb;
  import lsc_pkg::*;

  localparam real CORE_PERIOD = 0.7407;
  localparam real HOST_PERIOD = 1.0;
  localparam real RX_PERIOD = 2.5;
  localparam real CORE_RESET_NS = 32.0;
  localparam real HOST_RESET_NS = 16.0;
  localparam real CSR_RESET_NS = 16.0;
  localparam real RUN_AFTER_NS = 400.0;

  // closing latencies from power-up, in edges of each side's clock
  localparam int STOP_CLOSE_EDGES = 6;
  localparam int CSR_DEFINED_EDGES = 6;
  localparam int HOST_CLOSE_EDGES = 8;
  localparam int REGISTER_CLOSE_EDGES = 3;

  logic                             clk_core;
  logic                             clk_csr;
  logic                             clk_host;
  logic                             rst_core_n;
  logic                             rst_csr_n;
  logic                             rst_host_n;
  logic [PORTS-1:0]                 rx_clk;
  logic [PORTS-1:0][19:0]           rx_data;
  logic [PORTS-1:0][CORES-1:0]      rx_stop;
  logic [BEAT_BITS-1:0]             s_axis_tdata;
  logic [2:0]                       s_axis_tdest;
  logic                             s_axis_tvalid;
  logic                             s_axis_tready;
  logic [BEAT_BITS-1:0]             m_axis_tdata;
  logic [2:0]                       m_axis_tdest;
  logic                             m_axis_tlast;
  logic                             m_axis_tvalid;
  logic                             m_axis_tready;
  logic [11:0]                      s_axil_awaddr;
  logic                             s_axil_awvalid;
  logic                             s_axil_awready;
  logic [31:0]                      s_axil_wdata;
  logic [3:0]                       s_axil_wstrb;
  logic                             s_axil_wvalid;
  logic                             s_axil_wready;
  logic [1:0]                       s_axil_bresp;
  logic                             s_axil_bvalid;
  logic                             s_axil_bready;
  logic [11:0]                      s_axil_araddr;
  logic                             s_axil_arvalid;
  logic                             s_axil_arready;
  logic [31:0]                      s_axil_rdata;
  logic [1:0]                       s_axil_rresp;
  logic                             s_axil_rvalid;
  logic                             s_axil_rready;
  logic                             scan_en;
  logic                             scan_mode;
  logic [TOP_CHAINS-1:0]            scan_in;
  logic [TOP_CHAINS-1:0]            scan_out;

  lsc_top dut (
    .clk_core      (clk_core),
    .clk_csr       (clk_csr),
    .clk_host      (clk_host),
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

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #0.31;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
    initial begin
      rx_clk[port] = 1'b0;
      #(0.3 + 0.29 * port);
      forever #(RX_PERIOD / 2.0) rx_clk[port] = ~rx_clk[port];
    end
  end

  // inputs held, nothing valid
  initial begin
    rx_data = '0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // unknown outputs
  // Every sample is observed from power-up, so that each group's last
  // unknown edge is known, and an unknown sample fails from the group's
  // closing latency on.
  int unknowns;
  bit reported[string];
  int last_unknown[string];

  function automatic void observe(string group, string name, logic is_unknown, string value, string clock, int edges,
                                  int limit);
    if (!is_unknown) return;
    last_unknown[group] = edges;
    if (edges < limit) return;
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("UNKNOWN %s = %s at %0.3f ns, %s edge %0d from power-up", name, value, $realtime, clock, edges);
    end
  endfunction

  `define OBSERVE(group, name, signal, clock, edges, limit) \
    observe(group, name, $isunknown(signal), $sformatf("%b", signal), clock, edges, limit)

  // edges from power-up
  // clk_csr counts only clean rising edges, since it is unknown until the
  // divider has seen the core reset.
  int core_edges;
  int host_edges;
  int csr_edges;
  logic csr_before = 1'bx;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_host) host_edges++;

  always @(clk_csr) begin
    if (csr_before === 1'b0 && clk_csr === 1'b1) csr_edges++;
    csr_before = clk_csr;
  end

  // Outputs are sampled on falling edges, half a cycle after the rising edge
  // that the count has just taken in.
  always @(negedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      `OBSERVE("rx_stop", $sformatf("rx%0d_stop", port), rx_stop[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
      observe_partition(port);
    end
    `OBSERVE("scan_out", "scan_out", scan_out, "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("clk_csr", "clk_csr", clk_csr, "clk_core", core_edges, CSR_DEFINED_EDGES);
    `OBSERVE("register", "s_axil_awready", s_axil_awready, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_wready", s_axil_wready, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_bvalid", s_axil_bvalid, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_bresp", s_axil_bresp, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_arready", s_axil_arready, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_rvalid", s_axil_rvalid, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
    `OBSERVE("register", "s_axil_rresp", s_axil_rresp, "clk_csr", csr_edges, REGISTER_CLOSE_EDGES);
  end

  always @(negedge clk_host) begin
    `OBSERVE("host", "s_axis_tready", s_axis_tready, "clk_host", host_edges, HOST_CLOSE_EDGES);
    `OBSERVE("host", "m_axis_tvalid", m_axis_tvalid, "clk_host", host_edges, HOST_CLOSE_EDGES);
    `OBSERVE("host", "m_axis_tlast", m_axis_tlast, "clk_host", host_edges, HOST_CLOSE_EDGES);
    `OBSERVE("host", "m_axis_tdest", m_axis_tdest, "clk_host", host_edges, HOST_CLOSE_EDGES);
  end

  // partition outputs as the top receives them
  function automatic void observe_partition(int port);
    string name = $sformatf("u_port%0d.", port);
    `OBSERVE("partition", {name, "win_valid"}, dut.win_valid[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "egr_valid"}, dut.port_egr_valid[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "egr_last"}, dut.port_egr_last[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_locked"}, dut.port_locked[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_out_of_step"}, dut.port_out_of_step[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_rec_drop"}, dut.port_rec_drop[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_trace_drop"}, dut.port_trace_drop[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_lock_loss"}, dut.port_lock_loss[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_error_valid"}, dut.port_error_valid[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_error_cause"}, dut.port_error_cause[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "sts_error_core"}, dut.port_error_core[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
    `OBSERVE("partition", {name, "scan_out"}, dut.port_scan_out[port], "clk_core", core_edges, STOP_CLOSE_EDGES);
  endfunction

  function automatic void settled(string group, string clock, int limit);
    if (last_unknown.exists(group))
      $display("FIGURE %s last unknown at %s edge %0d, checked from %0d", group, clock, last_unknown[group], limit);
    else
      $display("FIGURE %s never unknown, checked from %s edge %0d", group, clock, limit);
  endfunction

  // resets at their minimum lengths from power-up
  // The register reset runs on for its length after the core reset, since
  // clk_csr starts only then.
  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_csr_n = 1'b0;
    #(HOST_RESET_NS);
    rst_host_n = 1'b1;
    #(CORE_RESET_NS - HOST_RESET_NS);
    rst_core_n = 1'b1;
    #(CSR_RESET_NS);
    rst_csr_n = 1'b1;
    #(RUN_AFTER_NS);
    $display("FIGURE clk_core_edges=%0d clk_host_edges=%0d clk_csr_edges=%0d unknown_samples=%0d",
             core_edges, host_edges, csr_edges, unknowns);
    settled("rx_stop", "clk_core", STOP_CLOSE_EDGES);
    settled("partition", "clk_core", STOP_CLOSE_EDGES);
    settled("scan_out", "clk_core", STOP_CLOSE_EDGES);
    settled("clk_csr", "clk_core", CSR_DEFINED_EDGES);
    settled("host", "clk_host", HOST_CLOSE_EDGES);
    settled("register", "clk_csr", REGISTER_CLOSE_EDGES);
    if (csr_edges < REGISTER_CLOSE_EDGES) $error("RESET FAIL: clk_csr never ran after the core reset");
    else if (unknowns != 0) $error("RESET FAIL: %0d unknown samples on %0d outputs", unknowns, reported.num());
    else $display("RESET PASS");
    $finish;
  end

endmodule
