// Reference queue of one port
//
// Eight slots hold references from arrival until their compare reads them, so
// the queue counts what the host has sent and not yet had compared. An age
// matrix, written when a slot is filled, lets the comparator take the oldest
// waiting reference whose core is ready. The slot of each issued reference
// follows the compare pipeline, and its record is copied into the reference
// register the cycle before the compare, which frees the slot.
module lsc_ref_queue
  import lsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,            // core reset or port hold

  input  logic             write,
  input  logic             write_accept,
  input  logic [159:0]     write_record,
  output logic             room,

  input  logic [CORES-1:0] core_ready,
  output logic             pick_valid,
  output logic [CORES-1:0] pick_core,

  output logic [159:0]     compare_reference
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [159:0]     entry [DEPTH];
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] older [DEPTH];

  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] fill;
  logic [CORES-1:0] entry_core [DEPTH];
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;

  logic [DEPTH-1:0] issue_slot;
  logic [DEPTH-1:0] access_slot;
  logic [DEPTH-1:0] data_slot;
  logic [159:0]     data_reference;

  // occupancy
  assign occupied = waiting | issued;
  assign room = !(&occupied);
  assign free_slot = ~occupied;
  assign fill = write ? free_slot & (~free_slot + DEPTH'(1)) : '0;

  // oldest waiting reference with a ready core
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int c = 0; c < CORES; c++) begin
        entry_core[i][c] = entry[i][3:0] == 4'(c);
      end
      eligible[i] = waiting[i] && |(entry_core[i] & core_ready);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign pick_valid = |pick;

  always_comb begin
    pick_core = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        pick_core = pick_core | entry_core[i];
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= '0;
      issued <= '0;
      issue_slot <= '0;
      access_slot <= '0;
      data_slot <= '0;
    end else begin
      waiting <= (waiting & ~pick) | (write_accept ? fill : '0);
      issued <= (issued | pick) & ~data_slot;
      issue_slot <= pick;
      access_slot <= issue_slot;
      data_slot <= access_slot;
    end
  end

  // records and age order
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [159:0] record;

    lsc_icg u_gate (
      .clk        (clk),
      .enable     (fill[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= write_record;
    end

    assign entry[i] = record;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (fill[j]) begin
          older[i][j] <= occupied[i];
        end else if (fill[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // reference register
  always_comb begin
    data_reference = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (data_slot[i]) begin
        data_reference = data_reference | entry[i];
      end
    end
  end

  logic reference_clk;

  lsc_icg u_reference_gate (
    .clk        (clk),
    .enable     (|data_slot),
    .test_enable(test_enable),
    .gated_clk  (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    compare_reference <= data_reference;
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  // references of one core leave in the order they came
  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    for (genvar j = 0; j < DEPTH; j++) begin : g_against
      if (i != j) begin : g_pair
        a_core_order : assert property (@(posedge clk) disable iff (!checks_on || !rst_n || clear)
          pick[i] && waiting[j] && older[j][i] |-> entry[j][3:0] != entry[i][3:0]);
      end
    end
  end

  a_one_pick : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) $onehot0(pick));

endmodule
