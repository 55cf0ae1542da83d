// Enable for the design's assertions
//
// A check starts once its reset has been low for 8 cycles in a row, because a
// random start can show the reset high, or low for a cycle or two, before it
// has reached the module. Only assertions read the output, so synthesis builds
// nothing of it.
module lsc_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enabled
);

  bit [3:0] reset_cycles;

  initial reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (reset_cycles != 4'd8) begin
      reset_cycles <= rst_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign enabled = reset_cycles == 4'd8;

endmodule
