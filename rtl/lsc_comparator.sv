// Comparator of one port
//
// We keep a count of the records in each core's window that no compare has
// taken yet, and offer the queue every core with such a record whose read
// would not meet a window write on its bank. The queue picks one reference a
// cycle, the count drops at once, and the record comes back from the window
// bank four cycles later for a compare under the field mask. Every compare
// retires its record two cycles after the compare, and a mismatch fills the
// report slot when it is free. A core out of step is offered whether or not it
// has a record, and its references are discarded at issue without a read.
module lsc_comparator
  import lsc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,            // core reset or port hold
  input  logic [4:0]       field_mask,
  input  logic [CORES-1:0] out_of_step,

  input  logic [CORES-1:0] written,
  input  logic [CORES-1:0] read_block,
  output logic [CORES-1:0] core_ready,
  input  logic             pick_valid,
  input  logic [CORES-1:0] pick_core,

  output logic             read_valid,
  output logic [CORES-1:0] read_core,
  output logic             skipped,
  output logic [3:0]       skipped_core,
  input  logic [159:0]     read_record,
  input  logic [159:0]     compare_reference,

  output logic             ret_valid,
  output logic [3:0]       ret_core,
  output logic             compared,
  output logic             mismatched,

  output logic             report_valid,
  output logic [331:0]     report_data,
  input  logic             report_taken
);

  // records not yet taken, per core
  logic [COUNT_BITS-1:0] available [CORES];
  logic [CORES-1:0]      nonzero;
  logic [CORES-1:0]      take;
  logic [CORES-1:0]      skip;

  assign take = pick_valid ? pick_core : '0;
  assign core_ready = nonzero & ~read_block;

  // The pick arrives late in the cycle, so both neighbours of each count are
  // formed ahead and the pick only selects. The out-of-step bit joins the
  // early terms of nonzero, so the pick loop gains no gate. The count of a
  // core out of step may wrap, which is harmless until the clear.
  always_ff @(posedge clk) begin
    skip <= out_of_step;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (clear) begin
        available[c] <= '0;
        nonzero[c] <= 1'b0;
      end else begin
        case ({written[c], take[c]})
          2'b10: available[c] <= available[c] + COUNT_BITS'(1);
          2'b01: available[c] <= available[c] - COUNT_BITS'(1);
          default: available[c] <= available[c];
        endcase
        nonzero[c] <= written[c] || out_of_step[c] || available[c] > COUNT_BITS'(1) || (available[c] == COUNT_BITS'(1) && !take[c]);
      end
    end
  end

  // compare pipeline: issue, macro access, read data, compare
  // An issue for a core out of step is dropped here. The gate sits beside the
  // bank's pointer select, so it adds no depth to the read.
  logic             issue_valid;
  logic             issue_skip;
  logic             access_valid;
  logic             data_valid;
  logic             compare_valid;
  logic [CORES-1:0] access_core;
  logic [CORES-1:0] data_core;
  logic [CORES-1:0] compare_core;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
      access_valid <= read_valid;
      data_valid <= access_valid;
      compare_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_skip <= |(pick_core & skip);
    read_core <= pick_core;
    access_core <= read_core;
    data_core <= access_core;
    compare_core <= data_core;
  end

  assign read_valid = issue_valid && !issue_skip;
  assign skipped = issue_valid && issue_skip;

  always_comb begin
    skipped_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (read_core[c]) begin
        skipped_core = skipped_core | 4'(c);
      end
    end
  end

  // field compare, pc in bit 0 and parity left out
  logic [4:0] differ;
  logic [4:0] differ_shown;
  logic [3:0] compare_core_index;

  assign differ[0] = read_record[159:PC_LSB] != compare_reference[159:PC_LSB];
  assign differ[1] = read_record[PC_LSB-1:INSN_LSB] != compare_reference[PC_LSB-1:INSN_LSB];
  assign differ[2] = read_record[INSN_LSB-1:WDATA_LSB] != compare_reference[INSN_LSB-1:WDATA_LSB];
  assign differ[3] = read_record[WDATA_LSB-1:RD_LSB] != compare_reference[WDATA_LSB-1:RD_LSB];
  assign differ[4] = {read_record[SPARE_BIT], read_record[TRAP_BIT:VALID_BIT]} != {compare_reference[SPARE_BIT], compare_reference[TRAP_BIT:VALID_BIT]};
  assign differ_shown = differ & ~field_mask;

  always_comb begin
    compare_core_index = '0;
    for (int c = 0; c < CORES; c++) begin
      if (compare_core[c]) begin
        compare_core_index = compare_core_index | 4'(c);
      end
    end
  end

  // result and retire
  logic       result_valid;
  logic [3:0] result_core;
  logic [4:0] result_fields;
  logic       result_mismatch;
  logic       result_loaded;
  logic       slot_load;
  logic       slot_commit;

  always_ff @(posedge clk) begin
    if (clear) begin
      result_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      ret_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_core <= compare_core_index;
    result_fields <= differ_shown;
    result_mismatch <= |differ_shown;
    result_loaded <= slot_load;
    ret_core <= result_core;
  end

  assign compared = result_valid;
  assign mismatched = result_valid && result_mismatch;

  // The slot takes both records during the compare, before the result is
  // known, since the read data is gone a cycle later. A mismatch then
  // commits them only if this compare was the one loaded.
  logic         slot_valid;
  logic [4:0]   slot_fields;
  logic [159:0] slot_record;
  logic [159:0] slot_reference;

  assign slot_commit = result_valid && result_mismatch && result_loaded;
  assign slot_load = compare_valid && !slot_valid && !slot_commit;

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_valid <= 1'b0;
    end else if (slot_commit) begin
      slot_valid <= 1'b1;
    end else if (report_taken) begin
      slot_valid <= 1'b0;
    end
  end

  logic slot_clk;

  lsc_icg u_slot_gate (
    .clk        (clk),
    .enable     (slot_load),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_record <= read_record;
    slot_reference <= compare_reference;
  end

  always_ff @(posedge clk) begin
    if (slot_commit) begin
      slot_fields <= result_fields;
    end
  end

  assign report_valid = slot_valid;
  assign report_data = {3'(PORT), slot_record[3:0], slot_fields, slot_record, slot_reference};

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  // every compare retires its record one cycle after its result
  a_retire : assert property (@(posedge clk) disable iff (!checks_on || !rst_n || clear)
    result_valid |=> ret_valid && ret_core == $past(result_core));

  a_retire_cause : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    ret_valid |-> $past(result_valid));

  a_take_available : assert property (@(posedge clk) disable iff (!checks_on || !rst_n || clear)
    pick_valid |-> |(pick_core & core_ready));

endmodule
