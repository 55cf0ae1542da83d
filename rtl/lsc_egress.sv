// Host egress stream out of clk_core
//
// The two branch ends of the egress chain meet in a round-robin merge that
// writes an 8-beat asynchronous FIFO into clk_host. Both ends are register
// outputs of the nearest columns, so the merge needs no register of its own.
// The stream's output stage is a clk_host register that only the host reset
// clears, so a core reset never withdraws a beat that waits for the host.
// While the core side is in reset the merge takes and drops every beat that
// the chain offers, so no beat from before a host reset reaches the new
// stream.
module lsc_egress
  import lsc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_host,
  input  logic                 rst_host_n,
  input  logic                 rst_output_n,
  input  logic                 scan_mode,
  input  logic                 test_enable,

  // west branch end, from port 3
  input  logic                 west_valid,
  output logic                 west_ready,
  input  logic [BEAT_BITS-1:0] west_data,
  input  logic [2:0]           west_dest,
  input  logic                 west_last,

  // east branch end, from port 4
  input  logic                 east_valid,
  output logic                 east_ready,
  input  logic [BEAT_BITS-1:0] east_data,
  input  logic [2:0]           east_dest,
  input  logic                 east_last,

  // host stream
  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic [2:0]           m_axis_tdest,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  localparam int FIFO_BITS = BEAT_BITS + 4;

  logic                 merge_valid;
  logic [FIFO_BITS-1:0] merge_entry;
  logic                 fifo_wr_ready;
  logic                 pick_east;
  logic                 prefer_east;

  logic                 fifo_rd_valid;
  logic                 fifo_rd_ready;
  logic [FIFO_BITS-1:0] fifo_rd_data;

  // round-robin merge
  assign pick_east = east_valid && (!west_valid || prefer_east);
  assign merge_valid = west_valid || east_valid;
  assign merge_entry = pick_east ? {east_last, east_dest, east_data} : {west_last, west_dest, west_data};
  assign west_ready = !rst_core_n || (fifo_wr_ready && !pick_east);
  assign east_ready = !rst_core_n || (fifo_wr_ready && pick_east);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      prefer_east <= 1'b0;
    end else if (merge_valid && fifo_wr_ready) begin
      prefer_east <= !pick_east;
    end
  end

  // beat FIFO
  lsc_async_fifo #(
    .WIDTH(FIFO_BITS),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (rst_core_n),
    .wr_valid    (merge_valid),
    .wr_ready    (fifo_wr_ready),
    .wr_data     (merge_entry),
    .rd_clk      (clk_host),
    .rd_rst_n    (rst_host_n),
    .rd_valid    (fifo_rd_valid),
    .rd_ready    (fifo_rd_ready),
    .rd_data     (fifo_rd_data),
    .scan_mode   (scan_mode),
    .test_enable (test_enable)
  );

  // output stage
  assign fifo_rd_ready = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk_host) begin
    if (!rst_output_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (fifo_rd_ready) begin
      m_axis_tvalid <= fifo_rd_valid;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_output_n) begin
      m_axis_tdest <= '0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_rd_ready && fifo_rd_valid) begin
      m_axis_tdest <= fifo_rd_data[BEAT_BITS +: 3];
      m_axis_tlast <= fifo_rd_data[FIFO_BITS-1];
    end
  end

  logic data_clk;

  lsc_icg u_data_gate (
    .clk        (clk_host),
    .enable     (fifo_rd_ready && fifo_rd_valid),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= fifo_rd_data[BEAT_BITS-1:0];
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk_host),
    .rst_n  (rst_output_n),
    .enabled(checks_on)
  );

  // output beat held until taken
  property output_held;
    @(posedge clk_host) disable iff (!checks_on || !rst_output_n)
      m_axis_tvalid && !m_axis_tready |=>
        m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tdest) && $stable(m_axis_tlast);
  endproperty

  assert property (output_held);

endmodule
