// Mismatch log: the last 16 reports from the comparators, oldest first
//
// Reports arrive from the west and east ends of the report chain, one a cycle,
// taken by round robin when both wait. A report that finds the log full is
// dropped and counted. The oldest report is shown to the registers, and a pop
// removes it, and the oldest report is registered once more for the read
// path. Each entry is a register on a gated clock, which saves the 5,312 hold
// multiplexers that a plain load enable would cost.
module lsc_mismatch_log
  import lsc_pkg::*;
#(
  parameter int REPORT_BITS = 332
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // report chain ends
  input  logic                   west_valid,
  output logic                   west_ready,
  input  logic [REPORT_BITS-1:0] west_data,
  input  logic                   east_valid,
  output logic                   east_ready,
  input  logic [REPORT_BITS-1:0] east_data,

  // register view
  input  logic                   pop,
  output logic [4:0]             count,
  output logic [15:0]            lost,
  output logic [REPORT_BITS-1:0] oldest
);

  logic [REPORT_BITS-1:0] entries [LOG_DEPTH];
  logic [LOG_DEPTH-1:0]   entry_clk;
  logic [LOG_DEPTH-1:0]   entry_write;
  logic [REPORT_BITS-1:0] arriving;
  logic [3:0]             write_index;
  logic [3:0]             read_index;
  logic                   pick_east;
  logic                   prefer_east;
  logic                   arrive;
  logic                   full;
  logic                   empty;
  logic                   push;
  logic                   remove;
  logic                   lose;
  logic [7:0]             lost_low;
  logic [7:0]             lost_high;
  logic                   low_full;
  logic                   lost_all;

  // arrival
  assign pick_east = east_valid && (!west_valid || prefer_east);
  assign west_ready = !pick_east;
  assign east_ready = pick_east;
  assign arrive = west_valid || east_valid;
  assign arriving = pick_east ? east_data : west_data;

  assign push = arrive && !full;
  assign remove = pop && !empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_east <= 1'b0;
    end else if (arrive) begin
      prefer_east <= !pick_east;
    end
  end

  // entries
  for (genvar i = 0; i < LOG_DEPTH; i++) begin : g_entry
    assign entry_write[i] = push && write_index == 4'(i);

    lsc_icg u_gate (
      .clk        (clk_core),
      .enable     (entry_write[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    logic [REPORT_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= arriving;
    end

    assign entries[i] = entry;
  end

  // pointers and fill
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (remove) begin
        read_index <= read_index + 4'd1;
      end
      if (push && !remove) begin
        count <= count + 5'd1;
        full <= count == 5'(LOG_DEPTH - 1);
        empty <= 1'b0;
      end else if (remove && !push) begin
        count <= count - 5'd1;
        full <= 1'b0;
        empty <= count == 5'd1;
      end
    end
  end

  // Lost reports, saturating. The count runs as two bytes with a registered
  // carry flag, so neither half waits for a 16-bit carry.
  assign lose = arrive && full && !lost_all;
  assign lost = {lost_high, lost_low};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lost_low <= '0;
      lost_high <= '0;
      low_full <= 1'b0;
      lost_all <= 1'b0;
    end else if (lose) begin
      lost_low <= lost_low + 8'd1;
      low_full <= lost_low == 8'hFE;
      if (low_full) begin
        lost_high <= lost_high + 8'd1;
      end
      lost_all <= lost == 16'hFFFE;
    end
  end

  // The oldest report follows the pointers one cycle later. It needs no reset
  // of its own, since the log reads empty from the first cycle of reset.
  always_ff @(posedge clk_core) begin
    if (empty) begin
      oldest <= '0;
    end else begin
      oldest <= entries[read_index];
    end
  end

endmodule
