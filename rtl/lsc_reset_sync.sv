// Reset synchronizer
//
// With ASYNC_ASSERT the reset is asserted at once and released after two
// clock edges. Without it both edges are synchronized; we use that where the
// reset comes from another domain into logic whose clock keeps running, so
// that the assertion cannot meet a clock edge inside the setup window.
module lsc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end

  // Reset bypass in scan mode, on kit cells: written as a multiplexer,
  // synthesis added a consensus term that kept the raw reset live in
  // functional mode, past the synchronizer.
  logic functional_mode;

  INVx2_ASAP7_75t_L u_mode_inv (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1(stage2),
    .A2(functional_mode),
    .B1(rst_in_n),
    .B2(scan_mode),
    .Y (rst_out_n)
  );

endmodule
