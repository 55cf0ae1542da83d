// Gaillardia-LSC sizes and record layout
package lsc_pkg;

  // size parameter
  localparam int CORES = 9;
  localparam int WINDOW = 512 / CORES;
  localparam int HIGH_WATER = WINDOW - 12;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);
  localparam int ENTRY_BITS = 9;

  // record layout
  localparam int RECORD_BITS = 160;
  localparam int PC_LSB = 112;
  localparam int INSN_LSB = 80;
  localparam int WDATA_LSB = 16;
  localparam int RD_LSB = 10;
  localparam int FLAGS_LSB = 4;
  localparam int CORE_LSB = 0;
  localparam int VALID_BIT = 4;
  localparam int WRITES_RD_BIT = 5;
  localparam int BRANCH_BIT = 6;
  localparam int TRAP_BIT = 7;
  localparam int PARITY_BIT = 8;
  localparam int SPARE_BIT = 9;

  // idle record, beat 0 first
  // Lane 4 is low on both edges of every beat (bits 4 and 24), so a record
  // assembled across a slip of whole beats or of one clock edge has valid = 0
  // and differs from the pattern: a framing error.
  localparam logic [159:0] IDLE_RECORD = {40'h693CC35AA5, 40'hA5F00F3C69, 40'h5AF00FC369, 40'h963CA50000};

  // streams
  localparam int BEAT_BITS = 256;
  localparam int PAYLOAD_BITS = 255;
  localparam int PORTS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int LOG_DEPTH = 16;

  // scan chains
  localparam int PORT_CHAINS = 5;
  localparam int TOP_CHAINS = 14;

endpackage
