// Router head: ingress beats into the two branches of the reference bus
//
// Each beat leaves the ingress FIFO for the west branch (ports 0 to 3) or the
// east branch (ports 4 to 7), each a valid/ready register stage that feeds the
// nearest column. A beat whose branch stage is full waits at the head, so
// beats leave in the order the host sent them. The branch stages and the
// per-port counts of beats sent belong to the core side alone, so a host reset
// never drops a beat that a column's port-reset drain has counted.
module lsc_router
  import lsc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // ingress head
  input  logic                   head_valid,
  output logic                   head_ready,
  input  logic [2:0]             head_port,
  input  logic [RECORD_BITS-1:0] head_record,
  output logic [7:0]             popped,
  output logic [PORTS-1:0][7:0]  sent,

  // west branch, toward port 3
  output logic                   west_valid,
  input  logic                   west_ready,
  output logic [2:0]             west_port,
  output logic [RECORD_BITS-1:0] west_record,

  // east branch, toward port 4
  output logic                   east_valid,
  input  logic                   east_ready,
  output logic [2:0]             east_port,
  output logic [RECORD_BITS-1:0] east_record
);

  logic head_east;
  logic west_free;
  logic east_free;
  logic west_load;
  logic east_load;
  logic moved;
  logic [2:0] moved_port;
  logic west_clk;
  logic east_clk;

  // branch choice
  assign head_east = head_port[2];
  assign west_free = !west_valid || west_ready;
  assign east_free = !east_valid || east_ready;
  assign head_ready = head_east ? east_free : west_free;
  assign west_load = head_valid && !head_east && west_free;
  assign east_load = head_valid && head_east && east_free;

  // west stage
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      west_valid <= 1'b0;
    end else if (west_free) begin
      west_valid <= west_load;
    end
  end

  lsc_icg u_west_gate (
    .clk        (clk_core),
    .enable     (west_load),
    .test_enable(test_enable),
    .gated_clk  (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_port <= head_port;
    west_record <= head_record;
  end

  // east stage
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      east_valid <= 1'b0;
    end else if (east_free) begin
      east_valid <= east_load;
    end
  end

  lsc_icg u_east_gate (
    .clk        (clk_core),
    .enable     (east_load),
    .test_enable(test_enable),
    .gated_clk  (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_port <= head_port;
    east_record <= head_record;
  end

  // Beats that have left the head, counted one cycle late to keep the counts
  // off the FIFO's read path. That only makes a port-reset drain wait one
  // cycle longer. The popped count restarts with the ingress count on either
  // stream reset, and the counts by port only on the core reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      moved <= 1'b0;
    end else begin
      moved <= west_load || east_load;
    end
    moved_port <= head_port;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      popped <= '0;
    end else if (moved) begin
      popped <= popped + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sent <= '0;
    end else if (moved) begin
      sent[moved_port] <= sent[moved_port] + 8'd1;
    end
  end

endmodule
