// Register port clock: clk_core divided by two, with the scan bypass
module lsc_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_csr,
  output logic running,
  output logic core_only_edge
);

  logic divided;

  // One register behind the reset synchronizer gives the register port a
  // last clk_csr edge to see a core reset before the divider stops.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // divide by two
  always_ff @(posedge clk_core) begin
    if (!running) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // The clk_core logic reads a copy of the phase on its own register. The
  // divider is clocked well ahead of the other clk_core registers to give
  // clk_csr its insertion delay, so a data path from it misses hold by
  // some 270 ps. The keep attribute stops synthesis merging the two.
  (* keep *) logic phase;

  always_ff @(posedge clk_core) begin
    if (!running) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // the next clk_core edge is not a rising edge of clk_csr
  assign core_only_edge = !running || phase;

  // scan bypass
  lsc_clock_mux u_bypass (
    .clk_func   (divided),
    .clk_test   (clk_core),
    .select_test(scan_mode),
    .clk_out    (clk_csr)
  );

endmodule
