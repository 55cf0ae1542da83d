// 256 x 128 single-port SRAM with its clock gated on access
module lsc_sram_256x128 (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          access,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  lsc_icg u_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
