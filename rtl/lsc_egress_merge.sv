// Egress merge stage of one column
//
// Beats of the local partition wait in a one-beat buffer and are merged by
// round robin with beats from the column further out into the output
// register. The partition sees our ready through a register and sends at most
// one beat every 4 cycles, so a ready taken from the empty buffer is enough.
// The link from further out runs at one beat every second cycle, which keeps
// its ready a register with no skid buffer.
module lsc_egress_merge #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         local_valid,
  output logic         local_ready,
  input  logic [255:0] local_data,
  input  logic         local_last,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_dest,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [2:0]   out_dest,
  output logic         out_last
);

  logic         held_valid;
  logic         held_valid_next;
  logic [255:0] held_data;
  logic         held_last;
  logic         take_in;
  logic         take_local;
  logic         out_valid_next;
  logic         local_turn;
  logic         local_turn_next;

  // merge
  assign take_in = in_valid && in_ready;
  assign take_local = held_valid && !take_in && (!out_valid || out_ready);
  assign out_valid_next = take_in || take_local || (out_valid && !out_ready);

  always_comb begin
    local_turn_next = local_turn;
    if (take_in) begin
      local_turn_next = 1'b1;
    end else if (take_local) begin
      local_turn_next = 1'b0;
    end
  end

  // local buffer
  assign held_valid_next = local_valid || (held_valid && !take_local);

  logic held_clk;

  lsc_icg u_held_gate (
    .clk        (clk),
    .enable     (local_valid),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= local_data;
    held_last <= local_last;
  end

  // state and readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      out_valid <= 1'b0;
      local_turn <= 1'b0;
      local_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      out_valid <= out_valid_next;
      local_turn <= local_turn_next;
      local_ready <= !held_valid_next;
      in_ready <= !out_valid_next && !(local_turn_next && held_valid_next);
    end
  end

  // output register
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
      out_dest <= in_dest;
      out_last <= in_last;
    end else begin
      out_data <= held_data;
      out_dest <= 3'(PORT);
      out_last <= held_last;
    end
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  a_local_room : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    local_valid |-> !held_valid || take_local);

  a_in_room : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    in_ready |-> !out_valid);

endmodule
