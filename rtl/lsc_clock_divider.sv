// Register port clock: clk_core divided by two, with the scan bypass
module lsc_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_csr
);

  logic divided;

  // divide by two
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // scan bypass
  lsc_clock_mux u_bypass (
    .clk_func   (divided),
    .clk_test   (clk_core),
    .select_test(scan_mode),
    .clk_out    (clk_csr)
  );

endmodule
