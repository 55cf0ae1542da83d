// Trace compressor of one port
//
// Each admitted record is coded against its core's last PC and 16-entry
// instruction dictionary, and the items are packed bit by bit into 255-bit
// beats. Stages one to three look up the tables and size the item, stage four
// decides whether the packer can take it and writes the tables, and three
// packing stages rotate the item to the fill position and merge it into the
// partial beat. Records come at most once every four cycles, so a record's
// table writes land before the next record of any core reads them.
module lsc_compressor
  import lsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   record_valid,
  input  logic [CORES-1:0]       record_core_select,
  input  logic [RECORD_BITS-1:0] record,

  input  logic [CORES-1:0]       stop,

  output logic                   beat_valid,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_last,
  input  logic                   beat_pop,

  output logic                   trace_drop
);

  localparam int ENTRIES = 16;
  localparam int ITEM_BITS = 181;
  localparam int RING_BITS = 256;
  localparam int CREDITS = 2;
  localparam int CHOICES = 6;
  localparam int IDLE_LIMIT = 31;

  // item length over the shortest record, by choice {kind, miss}
  localparam int RECORD_BASE = 85;
  localparam int GAP_LENGTH = 20;
  localparam int EXTRA [CHOICES] = '{0, 28, 16, 44, 48, 76};

  localparam logic [1:0] KIND_SEQUENTIAL = 2'd0;
  localparam logic [1:0] KIND_DELTA = 2'd1;
  localparam logic [1:0] KIND_FULL = 2'd2;
  localparam logic [3:0] END_ITEM = 4'b0011;
  localparam logic [3:0] GAP_HEAD = 4'b0111;

  // reset and clear, registered once to relieve the fanout
  logic held;

  always_ff @(posedge clk) begin
    held <= !rst_n || clear;
  end

  // per-core tables
  // We keep each core's last PC plus four, the PC that a sequential record
  // would carry, so the lookup stage has no incrementer.
  logic [47:0]      expected_pc [CORES];
  logic [3:0]       refill [CORES];
  logic [ENTRIES-1:0] word_valid [CORES];
  logic [31:0]      dictionary [CORES][ENTRIES];

  // packer state
  logic [7:0]       fill;
  logic [1:0]       credits;
  logic [1:0]       credits_next;
  logic             credit_available;
  logic [15:0]      drop_count;
  logic             drop_saturated;
  logic             gap_pending;
  logic [4:0]       idle_count;
  logic             flush_pending;
  logic [CORES-1:0] stop_previous;

  // stage one: select the core's tables and look up the word
  logic [31:0]        in_insn;
  logic [47:0]        select_expected_pc;
  logic [3:0]         select_refill;
  logic [ENTRIES-1:0] select_valid;
  logic [31:0]        select_word [ENTRIES];
  logic               insn_zero;
  logic [ENTRIES-1:0] hits;

  assign in_insn = record[INSN_LSB +: 32];

  always_comb begin
    select_expected_pc = '0;
    select_refill = '0;
    select_valid = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_word[e] = '0;
    end
    for (int c = 0; c < CORES; c++) begin
      select_expected_pc |= expected_pc[c] & {48{record_core_select[c]}};
      select_refill |= refill[c] & {4{record_core_select[c]}};
      select_valid |= word_valid[c] & {ENTRIES{record_core_select[c]}};
      for (int e = 0; e < ENTRIES; e++) begin
        select_word[e] |= dictionary[c][e] & {32{record_core_select[c]}};
      end
    end
  end

  // an entry never written reads as zero
  assign insn_zero = in_insn == '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hits[e] = select_valid[e] ? select_word[e] == in_insn : insn_zero;
    end
  end

  logic                   s1_valid;
  logic [RECORD_BITS-1:0] s1_record;
  logic [CORES-1:0]       s1_core_select;
  logic [ENTRIES-1:0]     s1_hits;
  logic [47:0]            s1_expected_pc;
  logic [3:0]             s1_refill;

  always_ff @(posedge clk) begin
    if (held) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_record <= record;
    s1_core_select <= record_core_select;
    s1_hits <= hits;
    s1_expected_pc <= select_expected_pc;
    s1_refill <= select_refill;
  end

  // stage two: encode the hit, compare the PC, size every choice
  logic [47:0] s1_pc;
  logic        hit;
  logic [3:0]  hit_index;
  logic        sequential;
  logic [47:0] pc_difference;
  logic [8:0]  choice_sum [CHOICES];
  logic [CHOICES-1:0] choice_beat_done;
  logic [7:0]  choice_fill [CHOICES];

  assign s1_pc = s1_record[PC_LSB +: 48];
  assign hit = |s1_hits;

  always_comb begin
    hit_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (s1_hits[e]) hit_index = 4'(e);
    end
  end

  assign sequential = s1_pc == s1_expected_pc;
  assign pc_difference = s1_pc - s1_expected_pc;

  always_comb begin
    for (int k = 0; k < CHOICES; k++) begin
      choice_sum[k] = {1'b0, fill} + 9'(RECORD_BASE + EXTRA[k]) + (gap_pending ? 9'(GAP_LENGTH) : 9'd0);
      choice_beat_done[k] = choice_sum[k] >= 9'(PAYLOAD_BITS);
      choice_fill[k] = choice_beat_done[k] ? 8'(choice_sum[k] - 9'(PAYLOAD_BITS)) : choice_sum[k][7:0];
    end
  end

  logic                   s2_valid;
  logic [RECORD_BITS-1:0] s2_record;
  logic [CORES-1:0]       s2_core_select;
  logic [3:0]             s2_refill;
  logic                   s2_hit;
  logic [3:0]             s2_hit_index;
  logic                   s2_sequential;
  logic [15:0]            s2_delta;
  logic [32:0]            s2_difference_top;
  logic [CHOICES-1:0]     s2_beat_done;
  logic [7:0]             s2_fill [CHOICES];

  always_ff @(posedge clk) begin
    if (held) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_record <= s1_record;
    s2_core_select <= s1_core_select;
    s2_refill <= s1_refill;
    s2_hit <= hit;
    s2_hit_index <= hit_index;
    s2_sequential <= sequential;
    s2_delta <= pc_difference[15:0];
    s2_difference_top <= pc_difference[47:15];
    s2_beat_done <= choice_beat_done;
    s2_fill <= choice_fill;
  end

  // stage three: pick the PC form and its size
  logic       delta_fits;
  logic [1:0] kind;
  logic [2:0] choice;

  assign delta_fits = &s2_difference_top || !(|s2_difference_top);

  always_comb begin
    if (s2_sequential) begin
      kind = KIND_SEQUENTIAL;
    end else if (delta_fits) begin
      kind = KIND_DELTA;
    end else begin
      kind = KIND_FULL;
    end
  end

  assign choice = {kind, !s2_hit};

  logic                   s3_valid;
  logic [RECORD_BITS-1:0] s3_record;
  logic [CORES-1:0]       s3_core_select;
  logic [3:0]             s3_refill;
  logic [ENTRIES-1:0]     s3_refill_select;
  logic                   s3_hit;
  logic [3:0]             s3_hit_index;
  logic [1:0]             s3_kind;
  logic [15:0]            s3_delta;
  logic                   s3_beat_done;
  logic [7:0]             s3_fill;
  logic [47:0]            s3_next_pc;

  always_ff @(posedge clk) begin
    if (held) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_record <= s2_record;
    s3_core_select <= s2_core_select;
    s3_refill <= s2_refill;
    for (int e = 0; e < ENTRIES; e++) begin
      s3_refill_select[e] <= s2_refill == 4'(e);
    end
    s3_hit <= s2_hit;
    s3_hit_index <= s2_hit_index;
    s3_kind <= kind;
    s3_delta <= s2_delta;
    s3_beat_done <= s2_beat_done[choice];
    s3_fill <= s2_fill[choice];
    s3_next_pc <= s2_record[PC_LSB +: 48] + 48'd4;
  end

  // stage four: take or drop, write the tables
  logic accept;
  logic drop;
  logic pipeline_quiet;
  logic flush_go;
  logic flush_request;
  logic beat_issued;
  logic beat_returned;
  logic miss;

  assign credits_next = credits - 2'(beat_issued) + 2'(beat_returned);
  assign accept = s3_valid && (!s3_beat_done || credit_available);
  assign drop = s3_valid && !accept;
  assign miss = !s3_hit;

  // A flush changes the fill that stages two to four rely on, so it waits
  // until they are empty. Records are four cycles apart, so a slot comes.
  assign pipeline_quiet = !s1_valid && !s2_valid && !s3_valid;
  assign flush_go = flush_pending && pipeline_quiet && credit_available && fill != '0;
  assign flush_request = |(stop & ~stop_previous) || idle_count == 5'(IDLE_LIMIT);
  assign beat_issued = (accept && s3_beat_done) || flush_go;
  assign beat_returned = beat_pop && beat_valid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (held) begin
        expected_pc[c] <= 48'd4;
        refill[c] <= '0;
        word_valid[c] <= '0;
      end else if (accept && s3_core_select[c]) begin
        expected_pc[c] <= s3_next_pc;
        if (miss) begin
          refill[c] <= s3_refill + 4'd1;
          word_valid[c][s3_refill] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (accept && miss && s3_core_select[c] && s3_refill_select[e]) begin
          dictionary[c][e] <= s3_record[INSN_LSB +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      fill <= '0;
      credits <= 2'(CREDITS);
      credit_available <= 1'b1;
      drop_count <= '0;
      drop_saturated <= 1'b0;
      gap_pending <= 1'b0;
      idle_count <= '0;
      flush_pending <= 1'b0;
      stop_previous <= '1;
      trace_drop <= 1'b0;
    end else begin
      if (accept) begin
        fill <= s3_fill;
      end else if (flush_go) begin
        fill <= '0;
      end

      credits <= credits_next;
      credit_available <= credits_next != '0;

      if (accept) begin
        drop_count <= '0;
        drop_saturated <= 1'b0;
        gap_pending <= 1'b0;
      end else if (drop && !drop_saturated) begin
        drop_count <= drop_count + 16'd1;
        drop_saturated <= drop_count == 16'hfffe;
        gap_pending <= 1'b1;
      end

      if (accept || flush_go || fill == '0) begin
        idle_count <= '0;
      end else if (idle_count != 5'(IDLE_LIMIT)) begin
        idle_count <= idle_count + 5'd1;
      end

      if (flush_go || (pipeline_quiet && fill == '0)) begin
        flush_pending <= 1'b0;
      end else if (flush_request) begin
        flush_pending <= 1'b1;
      end

      stop_previous <= stop;
      trace_drop <= drop;
    end
  end

  // item assembly, least significant bit first
  logic [73:0]  tail_fields;
  logic [78:0]  insn_hit_fields;
  logic [106:0] insn_miss_fields;
  logic [106:0] insn_fields;
  logic [5:0]   head_fields;
  logic [160:0] record_item;
  logic [ITEM_BITS-1:0] item;
  logic [3:0]   flags_sent;

  assign flags_sent = {s3_record[SPARE_BIT], s3_record[TRAP_BIT], s3_record[BRANCH_BIT], s3_record[WRITES_RD_BIT]};
  assign tail_fields = {s3_record[WDATA_LSB +: 64], flags_sent, s3_record[RD_LSB +: 6]};
  assign insn_hit_fields = {tail_fields, s3_hit_index, 1'b1};
  assign insn_miss_fields = {tail_fields, s3_record[INSN_LSB +: 32], 1'b0};
  assign insn_fields = s3_hit ? 107'(insn_hit_fields) : insn_miss_fields;
  assign head_fields = {s3_record[CORE_LSB +: 4], s3_kind};

  always_comb begin
    case (s3_kind)
      KIND_SEQUENTIAL: record_item = 161'({insn_fields, head_fields});
      KIND_DELTA:      record_item = 161'({insn_fields, s3_delta, head_fields});
      default:         record_item = {insn_fields, s3_record[PC_LSB +: 48], head_fields};
    endcase
  end

  always_comb begin
    if (flush_go) begin
      item = fill <= 8'(PAYLOAD_BITS - 4) ? ITEM_BITS'(END_ITEM) : '0;
    end else if (gap_pending) begin
      item = {record_item, drop_count, GAP_HEAD};
    end else begin
      item = ITEM_BITS'(record_item);
    end
  end

  logic                 op_valid;
  logic [ITEM_BITS-1:0] op_item;
  logic [7:0]           op_fill;
  logic                 op_beat_done;
  logic                 op_last;

  always_ff @(posedge clk) begin
    if (held) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= accept || flush_go;
    end
  end

  always_ff @(posedge clk) begin
    op_item <= item;
    op_fill <= fill;
    op_beat_done <= beat_issued;
    op_last <= flush_go;
  end

  // packing one: rotate by whole sixteens
  logic [RING_BITS-1:0] coarse_level [5];
  logic [RING_BITS-1:0] coarse_ring;

  assign coarse_level[0] = RING_BITS'(op_item);

  for (genvar b = 0; b < 4; b++) begin : g_coarse
    localparam int STEP = 16 << b;
    assign coarse_level[b+1] = op_fill[4+b] ? {coarse_level[b][RING_BITS-1-STEP:0], coarse_level[b][RING_BITS-1 -: STEP]} : coarse_level[b];
  end

  assign coarse_ring = coarse_level[4];

  logic                 p1_valid;
  logic [RING_BITS-1:0] p1_ring;
  logic [7:0]           p1_fill;
  logic                 p1_beat_done;
  logic                 p1_last;

  always_ff @(posedge clk) begin
    if (held) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_ring <= coarse_ring;
    p1_fill <= op_fill;
    p1_beat_done <= op_beat_done;
    p1_last <= op_last;
  end

  // packing two: rotate by the rest
  logic [RING_BITS-1:0] fine_level [5];
  logic [RING_BITS-1:0] fine_ring;

  assign fine_level[0] = p1_ring;

  for (genvar b = 0; b < 4; b++) begin : g_fine
    localparam int STEP = 1 << b;
    assign fine_level[b+1] = p1_fill[b] ? {fine_level[b][RING_BITS-1-STEP:0], fine_level[b][RING_BITS-1 -: STEP]} : fine_level[b];
  end

  assign fine_ring = fine_level[4];

  logic                 p2_valid;
  logic [RING_BITS-1:0] p2_ring;
  logic                 p2_beat_done;
  logic                 p2_last;
  logic [15:0]          p2_block_above;
  logic [15:0]          p2_block_at;
  logic [15:0]          p2_bit_at_or_above;

  always_ff @(posedge clk) begin
    if (held) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_ring <= fine_ring;
    p2_beat_done <= p1_beat_done;
    p2_last <= p1_last;
    for (int i = 0; i < 16; i++) begin
      p2_block_above[i] <= 4'(i) > p1_fill[7:4];
      p2_block_at[i] <= 4'(i) == p1_fill[7:4];
      p2_bit_at_or_above[i] <= 4'(i) >= p1_fill[3:0];
    end
  end

  // packing three: merge into the partial beat
  // Bits that wrapped past ring position 255 sit below the fill and belong
  // to the next beat one position higher, since the payload is 255 bits.
  logic [PAYLOAD_BITS-1:0] partial;
  logic [PAYLOAD_BITS-1:0] above_fill;
  logic [PAYLOAD_BITS-1:0] finished_payload;
  logic [PAYLOAD_BITS-1:0] carried;
  logic                    restart_pending;
  logic                    push;
  logic [BEAT_BITS-1:0]    push_data;

  always_comb begin
    for (int j = 0; j < PAYLOAD_BITS; j++) begin
      above_fill[j] = p2_block_above[j/16] || p2_block_at[j/16] && p2_bit_at_or_above[j%16];
    end
  end

  assign finished_payload = partial | (p2_ring[PAYLOAD_BITS-1:0] & above_fill);
  assign carried = {p2_ring[PAYLOAD_BITS-2:0] & ~above_fill[PAYLOAD_BITS-2:0], p2_ring[RING_BITS-1]};
  assign push = p2_valid && p2_beat_done;
  assign push_data = {restart_pending, finished_payload};

  always_ff @(posedge clk) begin
    if (held) begin
      partial <= '0;
      restart_pending <= 1'b1;
    end else if (push) begin
      partial <= carried;
      restart_pending <= 1'b0;
    end else if (p2_valid) begin
      partial <= partial | p2_ring[PAYLOAD_BITS-1:0];
    end
  end

  // beat queue, its head drives the port
  logic                 tail_valid;
  logic [BEAT_BITS-1:0] tail_data;
  logic                 tail_last;
  logic                 head_free;

  assign head_free = !beat_valid || beat_pop;

  always_ff @(posedge clk) begin
    if (held) begin
      beat_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_free) begin
        beat_valid <= tail_valid || push;
      end
      if (head_free) begin
        tail_valid <= tail_valid && push;
      end else begin
        tail_valid <= tail_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && tail_valid) begin
      beat_data <= tail_data;
    end else if (head_free && push) begin
      beat_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      beat_last <= 1'b0;
    end else if (head_free && tail_valid) begin
      beat_last <= tail_last;
    end else if (head_free && push) begin
      beat_last <= p2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (tail_valid || !head_free)) begin
      tail_data <= push_data;
      tail_last <= p2_last;
    end
  end

  // checks, once the reset has acted
  logic checks_on;

  lsc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enabled(checks_on)
  );

  // checks
  record_spacing: assert property (@(posedge clk) disable iff (!checks_on || held !== 1'b0)
    record_valid |-> !s1_valid && !s2_valid && !s3_valid);
  credit_in_hand: assert property (@(posedge clk) disable iff (!checks_on || held !== 1'b0)
    beat_issued |-> credit_available);
  queue_room: assert property (@(posedge clk) disable iff (!checks_on || held !== 1'b0)
    push |-> !(tail_valid && !head_free));
  fill_in_payload: assert property (@(posedge clk) disable iff (!checks_on || held !== 1'b0)
    fill < 8'(PAYLOAD_BITS));

endmodule
