module lsc_block (clk, data_in, data_out, spare);
  input clk;
  input [0:0] data_in;
  output [1:0] data_out;
  input spare;
endmodule
