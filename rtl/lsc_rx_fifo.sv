// Eight-record FIFO from the receiver into clk_core
module lsc_rx_fifo
  import lsc_pkg::*;
(
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   push_valid,
  output logic                   push_ready,
  input  logic [RECORD_BITS-1:0] push_record,

  input  logic                   clk_core,
  input  logic                   core_rst_n,
  output logic                   pop_valid,
  input  logic                   pop_ready,
  output logic [RECORD_BITS-1:0] pop_record,

  input  logic                   scan_mode,
  input  logic                   test_enable
);

  localparam int RX_FIFO_RECORDS = 8;

  lsc_async_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(RX_FIFO_RECORDS)
  ) u_fifo (
    .wr_clk      (rx_clk),
    .wr_rst_n    (rx_rst_n),
    .wr_valid    (push_valid),
    .wr_ready    (push_ready),
    .wr_data     (push_record),
    .rd_clk      (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_valid    (pop_valid),
    .rd_ready    (pop_ready),
    .rd_data     (pop_record),
    .scan_mode   (scan_mode),
    .test_enable (test_enable)
  );

endmodule
