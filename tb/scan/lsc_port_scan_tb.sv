// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps
module lsc_port_scan_tb;

  localparam int CHAINS = 5;
  localparam int LANES = 20;
  localparam int MAX_CYCLES = 4096;

  // One tester cycle is 10 ns. scan_in changes and scan_out is strobed at
  // the start of the cycle, and the clock pulses high from 2.5 to 7.5 ns, so
  // a falling-edge flop at the head of a chain takes its bit in the same
  // cycle as a rising-edge one would.
  localparam realtime PERIOD = 10.0;
  localparam realtime PULSE_START = 2.5;
  localparam realtime RX_OFFSET = 3.7;

  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;
  logic [LANES-1:0] rx_data = '0;

  lsc_port dut (
    .rx_clk         (rx_clk),
    .rx_data        (rx_data),
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .cfg_port_reset (1'b0),
    .cfg_core_enable('0),
    .cfg_host_reset (1'b0),
    .ret_valid      (1'b0),
    .ret_core       ('0),
    .egr_ready      (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int first_known [CHAINS];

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

  // The lanes take a new random word in the same time step as every rx_clk
  // edge, since the capture flops must ignore them in shift however they
  // move. A faulty case holds some lanes still (+held_rx_data=MASK).
  logic [LANES-1:0] held = '0;
  int lane_edges;
  int lane_changes [LANES];

  initial begin
    if ($value$plusargs("held_rx_data=%h", held)) begin
      $display("lanes held still: %h", held);
    end
  end

  always @(rx_clk) begin
    logic [LANES-1:0] word;
    word = (LANES'($urandom) & ~held) | (rx_data & held);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_changes[lane] += int'(word[lane] != rx_data[lane]);
    end
    rx_data = word;
    lane_edges++;
  end

  // Every rx_clk pulse of the shift must have moved the lanes, and each lane
  // in a quarter of those edges at least.
  task automatic judge_lanes(output bit pass);
    int fewest = lane_edges;
    for (int lane = 0; lane < LANES; lane++) begin
      fewest = lane_changes[lane] < fewest ? lane_changes[lane] : fewest;
    end
    pass = lane_edges == 2 * cycles && fewest >= lane_edges / 4;
    $display("LANES rx_data %0d lanes, %0d edges of rx_clk, fewest changes %0d %s",
             LANES, lane_edges, fewest, pass ? "PASS" : "FAIL");
  endtask

  // One tester on each shift clock; chains 0 to 3 on clk_core, 4 on rx_clk.
  task automatic shift(input int first, input int last, ref logic clock, input realtime offset);
    #(offset);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PULSE_START) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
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
        if (mismatches(chain, latency, invert) == 0) begin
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
    fork
      shift(0, 3, clk_core, 0.0);
      shift(4, 4, rx_clk, RX_OFFSET);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain, pass);
      all_pass &= pass;
    end
    judge_lanes(pass);
    all_pass &= pass;
    if (all_pass) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
