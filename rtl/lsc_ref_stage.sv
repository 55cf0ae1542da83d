// Reference-bus stage of one column
//
// A beat from the column nearer the router is either passed on through the
// output register or, when it is for this port, queued or discarded. A beat
// that can go nowhere this cycle waits in the skid register, so the ready that
// we return comes from a register and a burst still flows at one beat a cycle.
module lsc_ref_stage
  import lsc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             port_hold,
  input  logic [CORES-1:0] core_enable,
  input  logic [CORES-1:0] out_of_step,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_port,
  input  logic [159:0]     in_record,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [2:0]       out_port,
  output logic [159:0]     out_record,

  input  logic             queue_room,
  output logic             queue_write,
  output logic             queue_accept,
  output logic [159:0]     queue_record,

  output logic             arrived,
  output logic             discard,
  output logic [2:0]       discard_cause,
  output logic [3:0]       discard_core
);

  logic         skid_valid;
  logic         skid_valid_next;
  logic [2:0]   skid_port;
  logic [159:0] skid_record;

  logic         accept;
  logic         candidate_valid;
  logic [2:0]   candidate_port;
  logic [159:0] candidate_record;
  logic [3:0]   core;
  logic         local_beat;
  logic         out_of_range;
  logic         enabled;
  logic         stepped;
  logic         refused;
  logic         rejected;
  logic [CORES-1:0] core_disabled;
  logic [CORES-1:0] core_refused;
  logic         out_free;
  logic         pass;
  logic         take;
  logic         done;

  // candidate, the waiting beat first
  assign accept = in_valid && in_ready;
  assign candidate_valid = skid_valid || accept;
  assign candidate_port = skid_valid ? skid_port : in_port;
  assign candidate_record = skid_valid ? skid_record : in_record;
  assign core = candidate_record[3:0];
  assign local_beat = candidate_port == 3'(PORT);

  // admission checks, with the settings of each core folded ahead
  always_ff @(posedge clk) begin
    core_disabled <= ~core_enable;
    core_refused <= ~core_enable | out_of_step;
  end

  assign out_of_range = core >= 4'(CORES);

  always_comb begin
    enabled = 1'b0;
    refused = 1'b1;
    for (int c = 0; c < CORES; c++) begin
      if (core == 4'(c)) begin
        enabled = !core_disabled[c];
        refused = core_refused[c];
      end
    end
  end

  assign stepped = refused && enabled;
  assign rejected = port_hold || refused;

  // where the candidate goes
  assign out_free = !out_valid || out_ready;
  assign pass = candidate_valid && !local_beat && out_free;
  assign take = candidate_valid && local_beat && (rejected || queue_room);
  assign done = pass || take;

  // A local beat fills the lowest free slot, if there is one, before the
  // admission checks are done, so the slot write waits neither for them nor
  // for the room that the queue sends us. A rejected beat leaves its slot free.
  assign queue_write = candidate_valid && local_beat;
  assign queue_accept = !rejected;
  assign queue_record = candidate_record;

  // skid register
  assign skid_valid_next = candidate_valid && !done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  logic skid_clk;

  lsc_icg u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid && in_valid),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_port <= in_port;
    skid_record <= in_record;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pass) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  lsc_icg u_out_gate (
    .clk        (clk),
    .enable     (pass),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_port <= candidate_port;
    out_record <= candidate_record;
  end

  // arrival and discard reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      discard <= 1'b0;
    end else begin
      arrived <= take;
      discard <= take && rejected;
    end
  end

  // A discard while the port is held is not an error.
  always_ff @(posedge clk) begin
    if (port_hold) begin
      discard_cause <= 3'd0;
    end else if (out_of_range) begin
      discard_cause <= 3'd4;
    end else if (!enabled) begin
      discard_cause <= 3'd5;
    end else if (stepped) begin
      discard_cause <= 3'd6;
    end else begin
      discard_cause <= 3'd0;
    end
    discard_core <= core;
  end

endmodule
