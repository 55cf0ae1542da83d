// Host ingress stream into clk_core
//
// Reference beats enter an 8-beat asynchronous FIFO on clk_host and leave it
// at the router head. We also count the accepted beats in clk_host and pass
// the count across in Gray code, so the columns can tell when every beat
// accepted before a moment has left the router. Both sides are reset by
// either stream reset, so the count and the router's count of popped beats
// restart together with the FIFO.
module lsc_ingress
  import lsc_pkg::*;
(
  input  logic                   clk_host,
  input  logic                   rst_host_n,
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_mode,
  input  logic                   test_enable,

  // host stream
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0]   s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]             s_axis_tdest,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // router head
  output logic                   head_valid,
  input  logic                   head_ready,
  output logic [2:0]             head_port,
  output logic [RECORD_BITS-1:0] head_record,
  output logic [7:0]             accepted
);

  localparam int FIFO_BITS = 3 + RECORD_BITS;

  logic                       host_push;
  logic [7:0]                 host_count;
  logic [7:0]                 host_count_next;
  logic [7:0]                 host_gray;
  logic [7:0]                 core_gray;
  logic [7:0]                 core_binary;
  logic [FIFO_BITS-1:0] head_entry;

  // beat FIFO
  lsc_async_fifo #(
    .WIDTH(FIFO_BITS),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk      (clk_host),
    .wr_rst_n    (rst_host_n),
    .wr_valid    (s_axis_tvalid),
    .wr_ready    (s_axis_tready),
    .wr_data     ({s_axis_tdest, s_axis_tdata[RECORD_BITS-1:0]}),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_valid    (head_valid),
    .rd_ready    (head_ready),
    .rd_data     (head_entry),
    .scan_mode   (scan_mode),
    .test_enable (test_enable)
  );

  assign head_port = head_entry[FIFO_BITS-1 -: 3];
  assign head_record = head_entry[RECORD_BITS-1:0];

  // accepted beats, clk_host
  assign host_push = s_axis_tvalid && s_axis_tready;
  assign host_count_next = host_count + 8'd1;

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      host_count <= '0;
      host_gray <= '0;
    end else if (host_push) begin
      host_count <= host_count_next;
      host_gray <= host_count_next ^ (host_count_next >> 1);
    end
  end

  // accepted beats, clk_core
  lsc_sync #(
    .WIDTH(8)
  ) u_count_sync (
    .clk     (clk_core),
    .data_in (host_gray),
    .data_out(core_gray)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      core_binary[i] = ^(core_gray >> i);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      accepted <= '0;
    end else begin
      accepted <= core_binary;
    end
  end

endmodule
