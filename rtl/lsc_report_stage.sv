// Report-chain stage of one column
//
// The output register takes the local report slot or a report from the
// column further out, by round robin. Reports are rare, so the link runs at
// one report every second cycle and its ready comes straight from a register.
module lsc_report_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         local_valid,
  input  logic [331:0] local_data,
  output logic         local_taken,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [331:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [331:0] out_data
);

  logic take_in;
  logic take_local;
  logic out_valid_next;
  logic local_turn;
  logic local_turn_next;

  // merge
  assign take_in = in_valid && in_ready;
  assign take_local = local_valid && !take_in && (!out_valid || out_ready);
  assign out_valid_next = take_in || take_local || (out_valid && !out_ready);
  assign local_taken = take_local;

  always_comb begin
    local_turn_next = local_turn;
    if (take_in) begin
      local_turn_next = 1'b1;
    end else if (take_local) begin
      local_turn_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      local_turn <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      local_turn <= local_turn_next;
      in_ready <= !out_valid_next && !(local_turn_next && local_valid && !take_local);
    end
  end

  logic out_clk;

  lsc_icg u_out_gate (
    .clk        (clk),
    .enable     (take_in || take_local),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (take_in) begin
      out_data <= in_data;
    end else begin
      out_data <= local_data;
    end
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  a_in_room : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    in_ready |-> !out_valid);

endmodule
