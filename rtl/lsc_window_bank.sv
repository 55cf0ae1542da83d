// Window bank of one port
//
// Each core owns a circular region of the 512 entries, with a write pointer
// advanced by the partition's window writes and a read pointer advanced by
// issued compares. A write reaches its macro three cycles after it arrives
// and a read two cycles after its issue, both from registers beside the
// macros. The comparator sees each write one cycle after arrival, early
// enough to hold back a read that would meet it on the same bank.
module lsc_window_bank
  import lsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,            // core reset or port hold

  input  logic             write_valid,
  input  logic [3:0]       write_core,
  input  logic [159:0]     write_record,
  output logic [CORES-1:0] written,
  output logic [CORES-1:0] read_block,

  input  logic             read_valid,
  input  logic [CORES-1:0] read_core,
  output logic [159:0]     read_record
);

  localparam int BANK_ROWS = 256;

  // banks that a core's region touches, bank A in bit 0
  function automatic logic [1:0] region_banks(int core);
    int first;
    int last;
    first = core * WINDOW;
    last = first + WINDOW - 1;
    region_banks = {last >= BANK_ROWS, first < BANK_ROWS};
  endfunction

  // arrival stage
  logic             arrive_valid;
  logic [CORES-1:0] arrive_core;
  logic [159:0]     arrive_record;
  logic [CORES-1:0] write_core_onehot;
  logic [1:0]       write_banks;

  always_comb begin
    write_core_onehot = '0;
    write_banks = '0;
    for (int c = 0; c < CORES; c++) begin
      if (write_core == 4'(c)) begin
        write_core_onehot[c] = 1'b1;
        write_banks = region_banks(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= write_valid && |write_core_onehot;
    end
  end

  // The record register feeds the macros' data pins directly. It holds for
  // the three cycles until its write, because records arrive at most once
  // every 4 cycles.
  logic arrive_clk;

  lsc_icg u_arrive_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(test_enable),
    .gated_clk  (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_core <= write_core_onehot;
    arrive_record <= write_record;
  end

  assign written = arrive_valid ? arrive_core : '0;

  // A read issued in the arrival cycle would meet the write on its bank. The
  // block for that cycle is registered from the write itself, so the pick
  // loop through the queue starts at these registers and not at the arrival
  // stage beside the macros.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (clear) begin
        read_block[c] <= 1'b0;
      end else begin
        read_block[c] <= write_valid && |(region_banks(c) & write_banks);
      end
    end
  end

  // pointers
  logic [8:0] write_pointer [CORES];
  logic [8:0] read_pointer [CORES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (clear) begin
        write_pointer[c] <= 9'(c * WINDOW);
      end else if (arrive_valid && arrive_core[c]) begin
        if (write_pointer[c] == 9'(c * WINDOW + WINDOW - 1)) begin
          write_pointer[c] <= 9'(c * WINDOW);
        end else begin
          write_pointer[c] <= write_pointer[c] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (clear) begin
        read_pointer[c] <= 9'(c * WINDOW);
      end else if (read_valid && read_core[c]) begin
        if (read_pointer[c] == 9'(c * WINDOW + WINDOW - 1)) begin
          read_pointer[c] <= 9'(c * WINDOW);
        end else begin
          read_pointer[c] <= read_pointer[c] + 9'd1;
        end
      end
    end
  end

  // address stage
  logic       address_valid;
  logic [8:0] address_entry;
  logic [8:0] arrive_entry;
  logic [8:0] read_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= arrive_valid;
    end
  end

  always_comb begin
    arrive_entry = '0;
    for (int c = 0; c < CORES; c++) begin
      if (arrive_core[c]) begin
        arrive_entry = arrive_entry | write_pointer[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      address_entry <= arrive_entry;
    end
  end

  always_comb begin
    read_entry = '0;
    for (int c = 0; c < CORES; c++) begin
      if (read_core[c]) begin
        read_entry = read_entry | read_pointer[c];
      end
    end
  end

  // macro inputs, one access per bank
  logic [1:0] bank_write_here;
  logic [1:0] bank_read_here;
  logic [1:0] bank_access;
  logic [1:0] bank_write;
  logic [7:0] bank_row [2];
  logic [1:0] pending_read;
  logic [1:0] returning_read;
  logic [4:0] select_b;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write_here[b] = address_valid && address_entry[8] == 1'(b);
      bank_read_here[b] = read_valid && read_entry[8] == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_access <= '0;
      bank_write <= '0;
      pending_read <= '0;
      returning_read <= '0;
    end else begin
      bank_access <= bank_write_here | bank_read_here;
      bank_write <= bank_write_here;
      pending_read <= bank_read_here;
      returning_read <= pending_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write_here[b]) begin
        bank_row[b] <= address_entry[7:0];
      end else if (bank_read_here[b]) begin
        bank_row[b] <= read_entry[7:0];
      end
    end
  end

  // macros
  logic [159:0] macro_data [2];

  lsc_sram_256x128 u_bank_a_wide (
    .clk        (clk),
    .test_enable(test_enable),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (arrive_record[159:32]),
    .read_data  (macro_data[0][159:32])
  );

  lsc_sram_256x32 u_bank_a_narrow (
    .clk        (clk),
    .test_enable(test_enable),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (arrive_record[31:0]),
    .read_data  (macro_data[0][31:0])
  );

  lsc_sram_256x128 u_bank_b_wide (
    .clk        (clk),
    .test_enable(test_enable),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (arrive_record[159:32]),
    .read_data  (macro_data[1][159:32])
  );

  lsc_sram_256x32 u_bank_b_narrow (
    .clk        (clk),
    .test_enable(test_enable),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (arrive_record[31:0]),
    .read_data  (macro_data[1][31:0])
  );

  // Read data is captured every cycle, with no enable in front of the
  // registers, because the macros' clock to output is a third of the period
  // at the slow corner and rests on a typical-only model. An idle macro holds
  // its last word.
  logic [159:0] bank_data [2];

  always_ff @(posedge clk) begin
    bank_data[0] <= macro_data[0];
    bank_data[1] <= macro_data[1];
  end

  // The select drives 160 multiplexers on the way to the compare, so it is
  // kept in five copies, one for each 32 bits of the record.
  always_ff @(posedge clk) begin
    if (returning_read[1]) begin
      select_b <= '1;
    end else if (returning_read[0]) begin
      select_b <= '0;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_record[32*k +: 32] = select_b[k] ? bank_data[1][32*k +: 32] : bank_data[0][32*k +: 32];
    end
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  // a write and a read never meet on one bank
  a_one_access : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    (bank_write_here & bank_read_here) == 2'b00);

  a_write_spacing : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    write_valid |-> !$past(write_valid, 1) && !$past(write_valid, 2) && !$past(write_valid, 3));

endmodule
