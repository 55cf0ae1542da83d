// Scan shift through every chain of the top netlist and its eight partitions
`timescale 1ns/1ps
module lsc_top_scan_tb;

  localparam int CHAINS = 14;
  localparam int CLOCKS = 10;
  localparam int PORTS = 8;
  localparam int LANES = 20;
  localparam int MAX_CYCLES = 32768;

  // One tester cycle is 10 ns, as at the partition: scan_in changes and
  // scan_out is strobed at the start of the cycle, and the clock is high
  // from 2.5 to 7.5 ns. Each shift clock has a tester of its own, started
  // 0.7 ns after the one before.
  localparam realtime PERIOD = 10.0;
  localparam realtime PULSE_START = 2.5;
  localparam realtime TESTER_STEP = 0.7;

  // shift clocks: clk_core, clk_host, rx0_clk to rx7_clk
  logic [CLOCKS-1:0] shift_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [LANES-1:0] rx_data [PORTS] = '{default: '0};

  lsc_top dut (
    .clk_core      (shift_clock[0]),
    .clk_csr       (),
    .clk_host      (shift_clock[1]),
    .rst_core_n    (1'b1),
    .rst_csr_n     (1'b1),
    .rst_host_n    (1'b1),
    .rx0_clk       (shift_clock[2]),
    .rx0_data      (rx_data[0]),
    .rx0_stop      (),
    .rx1_clk       (shift_clock[3]),
    .rx1_data      (rx_data[1]),
    .rx1_stop      (),
    .rx2_clk       (shift_clock[4]),
    .rx2_data      (rx_data[2]),
    .rx2_stop      (),
    .rx3_clk       (shift_clock[5]),
    .rx3_data      (rx_data[3]),
    .rx3_stop      (),
    .rx4_clk       (shift_clock[6]),
    .rx4_data      (rx_data[4]),
    .rx4_stop      (),
    .rx5_clk       (shift_clock[7]),
    .rx5_data      (rx_data[5]),
    .rx5_stop      (),
    .rx6_clk       (shift_clock[8]),
    .rx6_data      (rx_data[6]),
    .rx6_stop      (),
    .rx7_clk       (shift_clock[9]),
    .rx7_data      (rx_data[7]),
    .rx7_stop      (),
    .s_axis_tdata  ('0),
    .s_axis_tdest  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tdest  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .s_axil_awaddr ('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr ('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int first_known [CHAINS];

  // Chains 0 to 3 and the clk_csr chain 12 shift on clk_core, chain 13 on
  // clk_host and chain 4 + p on rx<p>_clk.
  function automatic int clock_of(int chain);
    if (chain < 4 || chain == 12) begin
      return 0;
    end
    if (chain == 13) begin
      return 1;
    end
    return chain - 2;
  endfunction

  // chain settings
  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $fatal(1, "no parity for chain %0d", chain);
      end
      parity[chain] = value[0];
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles missing or above %0d", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end
  end

  // Each port's lanes take a new random word in the same time step as every
  // edge of its rx clock, since the capture flops must ignore them in shift
  // however they move. A faulty case holds some lanes still
  // (+held_rx<p>_data=MASK).
  logic [LANES-1:0] held [PORTS] = '{default: '0};
  int lane_edges [PORTS];
  int lane_changes [PORTS][LANES];

  for (genvar port = 0; port < PORTS; port++) begin : g_lanes
    initial begin
      if ($value$plusargs($sformatf("held_rx%0d_data=%%h", port), held[port])) begin
        $display("rx%0d lanes held still: %h", port, held[port]);
      end
    end

    always @(shift_clock[port + 2]) begin
      logic [LANES-1:0] word;
      word = (LANES'($urandom) & ~held[port]) | (rx_data[port] & held[port]);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_changes[port][lane] += int'(word[lane] != rx_data[port][lane]);
      end
      rx_data[port] = word;
      lane_edges[port]++;
    end
  end

  // Every pulse of a port's rx clock must have moved its lanes, and each lane
  // in a quarter of those edges at least.
  task automatic judge_lanes(int port, output bit pass);
    int fewest = lane_edges[port];
    for (int lane = 0; lane < LANES; lane++) begin
      fewest = lane_changes[port][lane] < fewest ? lane_changes[port][lane] : fewest;
    end
    pass = lane_edges[port] == 2 * cycles && fewest >= lane_edges[port] / 4;
    $display("LANES rx%0d_data %0d lanes, %0d edges of rx%0d_clk, fewest changes %0d %s",
             port, LANES, lane_edges[port], port, fewest, pass ? "PASS" : "FAIL");
  endtask

  task automatic shift(input int clock);
    #(TESTER_STEP * clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of(chain) != clock) begin
          continue;
        end
        seen[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PULSE_START) shift_clock[clock] = 1'b1;
      #(PERIOD / 2) shift_clock[clock] = 1'b0;
      #(PERIOD / 2 - PULSE_START);
    end
  endtask

  // Bits strobed in cycle j must be those shifted in at cycle j - length,
  // inverted when the chain inverts.
  function automatic int mismatches(int chain, int latency, bit invert);
    int count = 0;
    for (int cycle = latency; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - latency] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The search for another latency stops at the first wrong bit, since a
  // full count for each of 26,000 latencies would outlast the shift.
  function automatic bit fits(int chain, int latency, bit invert);
    for (int cycle = latency; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - latency] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge(int chain, output bit pass);
    int errors = mismatches(chain, length[chain], parity[chain]);
    int compared = cycles - length[chain];
    string known = first_known[chain] < 0 ? "no known bit" : $sformatf("first known bit at cycle %0d", first_known[chain]);
    pass = errors == 0 && compared > 0;
    if (pass) begin
      $display("CHAIN %0d length %0d parity %0d PASS, %0d bits compared, %s",
               chain, length[chain], parity[chain], compared, known);
      return;
    end
    $display("CHAIN %0d length %0d parity %0d FAIL, %0d of %0d bits wrong, %s",
             chain, length[chain], parity[chain], errors, compared, known);
    for (int latency = 1; latency < cycles - 64; latency++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (fits(chain, latency, invert)) begin
          $display("CHAIN %0d pattern seen after %0d cycles with parity %0d", chain, latency, invert);
        end
      end
    end
  endtask

  initial begin
    bit pass;
    bit all_pass;
    all_pass = 1'b1;
    #1;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      automatic int index = clock;
      fork
        shift(index);
      join_none
    end
    wait fork;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain, pass);
      all_pass &= pass;
    end
    for (int port = 0; port < PORTS; port++) begin
      judge_lanes(port, pass);
      all_pass &= pass;
    end
    if (all_pass) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
