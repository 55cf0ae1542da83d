// Stimulus, trace decoder and trace scoreboard shared by the benches
package lsc_tb_pkg;

  import lsc_pkg::*;

  // record fields
  function automatic logic [159:0] with_parity(logic [159:0] record);
    logic [159:0] fixed;

    fixed = record;
    fixed[PARITY_BIT] = 1'b0;
    fixed[PARITY_BIT] = ^fixed;
    return fixed;
  endfunction

  function automatic logic [159:0] make_record(logic [47:0] pc, logic [31:0] insn, logic [63:0] wdata,
                                               logic [5:0] rd, logic [3:0] flags, logic [3:0] core);
    logic [159:0] record;

    record = '0;
    record[159:112] = pc;
    record[111:80] = insn;
    record[79:16] = wdata;
    record[15:10] = rd;
    record[VALID_BIT] = 1'b1;
    record[WRITES_RD_BIT] = flags[0];
    record[BRANCH_BIT] = flags[1];
    record[TRAP_BIT] = flags[2];
    record[SPARE_BIT] = flags[3];
    record[3:0] = core;
    return with_parity(record);
  endfunction

  // Fields that the trace carries: everything but valid and parity.
  function automatic bit same_in_trace(logic [159:0] a, logic [159:0] b);
    logic [159:0] keep;

    keep = '1;
    keep[VALID_BIT] = 1'b0;
    keep[PARITY_BIT] = 1'b0;
    return ((a ^ b) & keep) == '0;
  endfunction

  // Differing fields as FIELD_MASK and LOG_DATA0 number them: pc, insn, wdata, rd, flags.
  function automatic logic [4:0] field_difference(logic [159:0] record, logic [159:0] reference);
    logic [159:0] diff;
    logic [4:0] fields;

    diff = record ^ reference;
    diff[PARITY_BIT] = 1'b0;
    fields[0] = |diff[159:112];
    fields[1] = |diff[111:80];
    fields[2] = |diff[79:16];
    fields[3] = |diff[15:10];
    fields[4] = |diff[9:4];
    return fields;
  endfunction

  function automatic string record_text(logic [159:0] record);
    return $sformatf("core %0d pc %012h insn %08h wdata %016h rd %0d flags %02h",
                     record[3:0], record[159:112], record[111:80], record[79:16], record[15:10], record[9:4]);
  endfunction

  // A queue in an object. Verilator 5.046 mixes up the elements of an
  // unpacked array of queues, so the benches keep arrays of these instead.
  class lsc_fifo #(type T = int);
    T items [$];

    function void put(T item);
      items.push_back(item);
    endfunction

    function int count();
      return items.size();
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function T take();
      return items.pop_front();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // link injections, references and mismatch reports of the top bench
  typedef struct {
    int kind;
    logic [159:0] word;
  } inject_t;

  typedef struct {
    logic [159:0] record;
    logic [159:0] reference;
    logic [95:0] upper;
    realtime ready;
    int port;
    int core;
  } ref_t;

  typedef struct {
    logic [255:0] data;
    logic [2:0] dest;
    ref_t source;
  } beat_t;

  typedef struct {
    int core;
    logic [4:0] fields;
    logic [159:0] record;
    logic [159:0] reference;
    bit optional_entry;
  } report_t;

  // Seeded generator, the same in every simulator.
  class lsc_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 37);
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;

      value = next();
      return limit == 0 ? 0 : int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Retire program of one core: mostly sequential, some short and long jumps,
  // and a small pool of instruction words so that the dictionary hits.
  class lsc_program;
    lsc_random random;
    logic [3:0] core;
    logic [47:0] pc;
    logic [31:0] pool [24];

    function new(lsc_random source, logic [3:0] core_id);
      random = source;
      core = core_id;
      pc = {random.next()} & 48'h0000_FFFF_FFFC;
      foreach (pool[i]) pool[i] = random.next();
      pool[0] = 32'h0000_0000;
    endfunction

    function logic [159:0] next_record();
      logic [47:0] step;
      logic [31:0] insn;
      logic [63:0] wdata;
      logic [5:0] rd;
      logic [3:0] flags;
      int unsigned pick;

      pick = random.below(100);
      if (pick < 70) begin
        pc = pc + 48'd4;
      end else if (pick < 88) begin
        step = {{32{1'b0}}, random.next()} & 48'h0000_0000_7FFC;
        pc = random.chance(50) ? pc + step : pc - step;
      end else if (pick < 90) begin
        pc = pc + 48'd4 + 48'h7FFF;
      end else if (pick < 92) begin
        pc = pc + 48'd4 - 48'h8000;
      end else if (pick < 94) begin
        pc = pc + 48'd4 + 48'h8000;
      end else begin
        pc = random.next();
      end
      insn = random.chance(75) ? pool[random.below(24)] : 32'(random.next());
      wdata = random.next();
      rd = 6'(random.below(64));
      flags = 4'(random.below(16));
      return make_record(pc, insn, wdata, rd, flags, core);
    endfunction
  endclass

  // Trace egress decoder, one per port
  typedef enum int {ITEM_RECORD, ITEM_GAP, ITEM_RESTART} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [159:0] record;
    int unsigned count;
  } trace_item_t;

  typedef class lsc_trace_scoreboard;

  class lsc_trace_decoder;
    int port;
    logic [1023:0] stream;
    int length;
    logic [47:0] last_pc [16];
    logic [31:0] dictionary [16][16];
    int unsigned refill [16];
    trace_item_t items [$];
    string errors [$];
    int unsigned beats;
    int unsigned flushed_beats;
    int unsigned restart_beats;
    int unsigned records;
    int unsigned gaps;
    bit gap_open;

    function new(int port_index);
      port = port_index;
      stream = '0;
      length = 0;
      beats = 0;
      flushed_beats = 0;
      restart_beats = 0;
      records = 0;
      gaps = 0;
      gap_open = 1'b0;
      clear_tables();
    endfunction

    function void hand_over(lsc_trace_scoreboard board);
      foreach (items[i]) board.take(items[i]);
      items.delete();
    endfunction

    function int error_count();
      return errors.size();
    endfunction

    function string error_at(int index);
      return errors[index];
    endfunction

    function void clear_errors();
      errors.delete();
    endfunction

    function void clear_tables();
      for (int core = 0; core < 16; core++) begin
        last_pc[core] = '0;
        refill[core] = 0;
        for (int entry = 0; entry < 16; entry++) dictionary[core][entry] = '0;
      end
    endfunction

    function void complain(string text);
      errors.push_back($sformatf("trace of port %0d, beat %0d: %s", port, beats, text));
    endfunction

    // Bits from position, least significant first; short is set past the end.
    function logic [63:0] take(ref int position, input int width, ref bit short);
      logic [63:0] value;

      value = '0;
      if (position + width > length) begin
        short = 1'b1;
        return value;
      end
      value = stream[position +: 64];
      if (width < 64) value = value & ((64'h1 << width) - 64'h1);
      position += width;
      return value;
    endfunction

    // One item from position. Returns 0 when the stream ends inside it.
    function bit parse(ref int position, output trace_item_t item, output bit is_end);
      bit short;
      logic [1:0] code;
      logic [1:0] kind;
      logic [3:0] core;
      logic [47:0] pc;
      logic [47:0] expected_seq;
      logic [47:0] distance;
      logic [15:0] delta;
      logic hit;
      logic [3:0] index;
      logic [31:0] insn;
      logic [5:0] rd;
      logic [3:0] flags;
      logic [63:0] wdata;

      short = 1'b0;
      is_end = 1'b0;
      item.kind = ITEM_RECORD;
      item.record = '0;
      item.count = 0;
      code = 2'(take(position, 2, short));

      // control items
      if (code == 2'b11) begin
        kind = 2'(take(position, 2, short));
        if (short) return 1'b0;
        if (kind == 2'b00) begin
          is_end = 1'b1;
          return 1'b1;
        end
        if (kind != 2'b01) begin
          complain($sformatf("unused control kind %b", kind));
          is_end = 1'b1;
          return 1'b1;
        end
        item.kind = ITEM_GAP;
        item.count = 32'(take(position, 16, short));
        return !short;
      end

      // record items
      core = 4'(take(position, 4, short));
      pc = '0;
      delta = '0;
      if (code == 2'b01) delta = 16'(take(position, 16, short));
      if (code == 2'b10) pc = 48'(take(position, 48, short));
      hit = take(position, 1, short) != 0;
      index = '0;
      insn = '0;
      if (hit) index = 4'(take(position, 4, short));
      else insn = 32'(take(position, 32, short));
      rd = 6'(take(position, 6, short));
      flags = 4'(take(position, 4, short));
      wdata = take(position, 64, short);
      if (short) return 1'b0;

      // encoder's choices, then the tables
      if (core >= CORES) complain($sformatf("record item for core %0d", core));
      expected_seq = last_pc[core] + 48'd4;
      if (code == 2'b00) pc = expected_seq;
      if (code == 2'b01) begin
        pc = expected_seq + {{32{delta[15]}}, delta};
        if (delta == 0) complain("delta item with a zero delta, a sequential PC was due");
      end
      if (code == 2'b10) begin
        distance = pc - expected_seq;
        if ($signed(distance) >= -48'sd32768 && $signed(distance) <= 48'sd32767)
          complain($sformatf("full PC %012h where a delta from %012h fits", pc, last_pc[core]));
      end
      if (hit) begin
        insn = dictionary[core][index];
        for (int entry = 0; entry < int'(index); entry++)
          if (dictionary[core][entry] == insn) complain($sformatf("dictionary hit on entry %0d, entry %0d holds the same word", index, entry));
      end else begin
        for (int entry = 0; entry < 16; entry++)
          if (dictionary[core][entry] == insn) complain($sformatf("word %08h sent in full, dictionary entry %0d holds it", insn, entry));
        dictionary[core][refill[core]] = insn;
        refill[core] = (refill[core] + 1) % 16;
      end
      last_pc[core] = pc;
      item.record = make_record(pc, insn, wdata, rd, flags, core);
      return 1'b1;
    endfunction

    function void add_beat(logic [255:0] data, bit last);
      int position;
      int base;
      int start;
      bit is_end;
      bit complete;
      trace_item_t item;

      beats++;
      if (last) flushed_beats++;

      // restart drops any partial item
      if (data[255]) begin
        restart_beats++;
        stream = '0;
        length = 0;
        gap_open = 1'b0;
        clear_tables();
        item.kind = ITEM_RESTART;
        item.record = '0;
        item.count = 0;
        items.push_back(item);
      end

      base = length;
      stream[base +: 255] = data[254:0];
      length = base + PAYLOAD_BITS;
      position = 0;
      forever begin
        if (last && position - base >= 252) begin
          if (gap_open) complain("gap item at the end of a flushed beat, without its record");
          for (int i = position; i < base + PAYLOAD_BITS; i++)
            if (stream[i]) begin
              complain($sformatf("flushed beat not zero at bit %0d", i - base));
              break;
            end
          break;
        end
        start = position;
        complete = parse(position, item, is_end);
        if (!complete) begin
          if (last) complain("item cut off by a flushed beat");
          position = start;
          break;
        end
        if (is_end) begin
          if (!last) complain("end item in a beat without TLAST");
          if (gap_open) complain("end item right after a gap item, without its record");
          if (base == 0 && start == 0) complain("flushed beat with nothing packed");
          for (int i = position; i < base + PAYLOAD_BITS; i++)
            if (stream[i]) begin
              complain($sformatf("padding after the end item not zero at bit %0d", i - base));
              break;
            end
          break;
        end
        // a gap is packed together with the record that follows it
        if (item.kind == ITEM_GAP) begin
          if (gap_open) complain("two gap items in a row");
          gaps++;
        end else begin
          records++;
        end
        gap_open = item.kind == ITEM_GAP;
        items.push_back(item);
      end

      // a flushed beat leaves nothing behind
      if (last) begin
        stream = '0;
        length = 0;
      end else begin
        stream = stream >> position;
        length -= position;
      end
    endfunction
  endclass

  // Expected trace of one port: admitted records in the order the link sent
  // them. Records that a reset may have taken are marked forgivable.
  typedef struct {
    logic [159:0] record;
    bit forgivable;
    realtime start;
  } sent_record_t;

  class lsc_trace_scoreboard;
    localparam int unsigned GAP_LIMIT = 65535;

    int port;
    sent_record_t expected [$];
    string errors [$];
    int unsigned gap_credit;
    int unsigned gap_total;
    int unsigned decoded;
    int unsigned lost_to_reset;
    int unsigned dropped_in_gaps;
    int unsigned saturated_gaps;
    bit restart_due;
    realtime restart_due_since;

    function new(int port_index);
      port = port_index;
      gap_credit = 0;
      gap_total = 0;
      decoded = 0;
      lost_to_reset = 0;
      dropped_in_gaps = 0;
      saturated_gaps = 0;
      restart_due = 1'b1;
      restart_due_since = 0;
    endfunction

    function int error_count();
      return errors.size();
    endfunction

    function string error_at(int index);
      return errors[index];
    endfunction

    function void clear_errors();
      errors.delete();
    endfunction

    function void sent(logic [159:0] record, bit forgivable, realtime start);
      sent_record_t entry;

      entry.record = record;
      entry.forgivable = forgivable;
      entry.start = start;
      expected.push_back(entry);
    endfunction

    // A reset that clears this port's compressor.
    function void reset_event(realtime now);
      foreach (expected[i]) expected[i].forgivable = 1'b1;
      restart_due = 1'b1;
      restart_due_since = now;
    endfunction

    function void take(trace_item_t item);
      int skipped;

      case (item.kind)
        ITEM_RESTART: begin
          if (!restart_due) errors.push_back($sformatf("port %0d: restart bit with no reset since the last one", port));
          restart_due = 1'b0;
          gap_credit = 0;
          while (expected.size() > 0 && expected[0].forgivable) begin
            void'(expected.pop_front());
            lost_to_reset++;
          end
        end
        ITEM_GAP: begin
          if (item.count == 0) errors.push_back($sformatf("port %0d: gap item with count 0", port));
          gap_credit += item.count;
          gap_total += item.count;
        end
        default: begin
          skipped = 0;
          while (expected.size() > 0 && !same_in_trace(expected[0].record, item.record)) begin
            if (!expected[0].forgivable) skipped++;
            else lost_to_reset++;
            void'(expected.pop_front());
          end
          if (expected.size() == 0) begin
            errors.push_back($sformatf("port %0d: decoded record never sent or out of order: %s", port, record_text(item.record)));
            return;
          end
          if (restart_due && !expected[0].forgivable)
            errors.push_back($sformatf("port %0d: record after a reset decoded with no restart beat: %s", port, record_text(item.record)));
          if (skipped != int'(gap_credit) && !(gap_credit == GAP_LIMIT && skipped > GAP_LIMIT))
            errors.push_back($sformatf("port %0d: %0d records missing from the trace before %s, gap items gave %0d",
                                       port, skipped, record_text(item.record), gap_credit));
          if (gap_credit == GAP_LIMIT && skipped > GAP_LIMIT) saturated_gaps++;
          dropped_in_gaps += skipped;
          gap_credit = 0;
          void'(expected.pop_front());
          decoded++;
        end
      endcase
    endfunction

    // Records still expected once the traffic has ended and the trace has been flushed.
    function int unsigned missing();
      int unsigned count;

      count = 0;
      foreach (expected[i]) if (!expected[i].forgivable) count++;
      return count;
    endfunction
  endclass

endpackage
