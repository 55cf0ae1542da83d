// Asynchronous FIFO with Gray-coded pointers, reset as a whole
//
// The write side keeps the storage and the write pointer, the read side the
// read pointer, and each pointer crosses to the other side in Gray code
// through a two-flop synchronizer. A reset of either side resets both: the
// read side is held while either side's own reset is active, and the write
// side while it sees the read side held, so the read side reads empty and
// both handshakes stay low until both halves are out of reset. The read side
// leaves its hold only once the write side has answered it with a cleared
// pointer, so a write side whose clock stopped during the reset hands over
// nothing from before it. Each entry is a register on a gated clock, which
// saves a hold multiplexer on every bit.
module lsc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  input  logic             scan_mode,
  input  logic             test_enable
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic                wr_side_held;
  logic                wr_sees_rd_held_n;
  logic                wr_cleared;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_rd_gray;
  logic                wr_full;
  logic                wr_push;

  logic                rd_held;
  logic                rd_sees_wr_rst_n;
  logic                rd_sees_wr_cleared;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_wr_gray;
  logic                rd_empty;
  logic                rd_pop;

  // read side hold
  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_wr_reset_to_rd (
    .clk      (rd_clk),
    .rst_in_n (wr_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rd_sees_wr_rst_n)
  );

  // The synchronized write pointer keeps its old value while the write clock
  // is stopped, so we stay held until the write side reports its pointer
  // cleared. That report and the cleared pointer cross together.
  lsc_sync u_wr_cleared_to_rd (
    .clk     (rd_clk),
    .data_in (wr_cleared),
    .data_out(rd_sees_wr_cleared)
  );

  always_ff @(posedge rd_clk) begin
    rd_held <= !rd_rst_n || !rd_sees_wr_rst_n || (rd_held && !rd_sees_wr_cleared);
  end

  // write side hold
  lsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_rd_reset_to_wr (
    .clk      (wr_clk),
    .rst_in_n (!rd_held),
    .scan_mode(scan_mode),
    .rst_out_n(wr_sees_rd_held_n)
  );

  assign wr_side_held = !wr_rst_n || !wr_sees_rd_held_n;

  // pointer cleared for the read side's hold
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_cleared <= 1'b0;
    end else begin
      wr_cleared <= !wr_sees_rd_held_n;
    end
  end

  // write pointer
  assign wr_push = wr_valid && wr_ready;
  assign wr_ptr_next = wr_ptr + PTR_BITS'(1);

  // The write pointer is cleared only once the read side is seen held, so
  // the read side never compares against a pointer that jumped back. Each
  // reset must therefore outlast three cycles of each clock.
  always_ff @(posedge wr_clk) begin
    if (!wr_sees_rd_held_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    lsc_icg u_gate (
      .clk        (wr_clk),
      .enable     (wr_push && wr_ptr[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[i] = entry;
  end

  lsc_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_gray_to_wr (
    .clk     (wr_clk),
    .data_in (rd_gray),
    .data_out(wr_rd_gray)
  );

  // full when the pointers differ in the top two Gray bits only
  if (PTR_BITS > 2) begin : g_full_wide
    assign wr_full = wr_gray == {~wr_rd_gray[PTR_BITS-1:PTR_BITS-2], wr_rd_gray[PTR_BITS-3:0]};
  end else begin : g_full_narrow
    assign wr_full = wr_gray == ~wr_rd_gray;
  end

  assign wr_ready = !wr_side_held && !wr_full;

  // read pointer
  lsc_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_gray_to_rd (
    .clk     (rd_clk),
    .data_in (wr_gray),
    .data_out(rd_wr_gray)
  );

  assign rd_empty = rd_gray == rd_wr_gray;
  assign rd_valid = rd_rst_n && !rd_held && !rd_empty;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr + PTR_BITS'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_held) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  assign rd_data = storage[rd_ptr[ADDR_BITS-1:0]];

endmodule
