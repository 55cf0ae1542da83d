// Router head: ingress beats into the two branches of the reference bus
//
// Each beat leaves the ingress FIFO for the west branch (ports 0 to 3) or the
// east branch (ports 4 to 7), each a valid/ready register stage that feeds the
// nearest column. A beat whose branch stage is full waits at the head, so
// beats leave in the order the host sent them.
module lsc_router
  import lsc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,

  // ingress head
  input  logic                   head_valid,
  output logic                   head_ready,
  input  logic [2:0]             head_port,
  input  logic [RECORD_BITS-1:0] head_record,
  output logic [7:0]             popped,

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

  // branch choice
  assign head_east = head_port[2];
  assign west_free = !west_valid || west_ready;
  assign east_free = !east_valid || east_ready;
  assign head_ready = head_east ? east_free : west_free;
  assign west_load = head_valid && !head_east && west_free;
  assign east_load = head_valid && head_east && east_free;

  // west stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else if (west_free) begin
      west_valid <= west_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (west_load) begin
      west_port <= head_port;
      west_record <= head_record;
    end
  end

  // east stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else if (east_free) begin
      east_valid <= east_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (east_load) begin
      east_port <= head_port;
      east_record <= head_record;
    end
  end

  // Beats that have left the head, counted one cycle late to keep the count
  // off the FIFO's read path. That only makes a port-reset drain wait one
  // cycle longer.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      moved <= 1'b0;
      popped <= '0;
    end else begin
      moved <= west_load || east_load;
      if (moved) begin
        popped <= popped + 8'd1;
      end
    end
  end

endmodule
