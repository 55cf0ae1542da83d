// Partition bench of lsc_port: capture, lock, rx FIFO, compressor and egress rule at its own pins
`timescale 1ns/1ps

module lsc_port_tb;

  import lsc_pkg::*;
  import lsc_tb_pkg::*;

  localparam real RX_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.05;
  localparam int MAX_ERRORS = 25;
  localparam int RETIRE_TO_STOP = 1;
  localparam int POP_SPACING = 4;
  localparam int BACKLOG_SLOWDOWN = 4;
  localparam int GAP_LIMIT = 65535;
  localparam int SATURATION_RECORDS = GAP_LIMIT + 100;
  localparam int SEARCH_RECORDS = 6;
  localparam int RESET_ROUNDS = 32;
  localparam int FULL_CORE = 1;
  localparam int WRAP_CORE = 2 % CORES;
  localparam int FILL_CORE = 2 % CORES;
  localparam int DISABLED_CORE = 3 % CORES;
  localparam int JUMP_CORE = 4 % CORES;
  localparam int WORKLOAD_RECORDS = 600;
  localparam int FULL_TRIALS = 8;
  localparam real CORE_RESET_NS = 32.0;
  localparam logic [CORES-1:0] ALL_CORES = '1;

  // pins
  logic             rx_clk;
  logic [19:0]      rx_data;
  logic [CORES-1:0] rx_stop;
  logic             clk_core;
  logic             rst_core_n;
  logic             cfg_port_reset;
  logic [CORES-1:0] cfg_core_enable;
  logic             cfg_host_reset;
  logic             win_valid;
  logic [3:0]       win_core;
  logic [159:0]     win_record;
  logic             ret_valid;
  logic [3:0]       ret_core;
  logic             egr_valid;
  logic             egr_ready;
  logic [255:0]     egr_data;
  logic             egr_last;
  logic             sts_locked;
  logic [CORES-1:0] sts_out_of_step;
  logic             sts_rec_drop;
  logic             sts_trace_drop;
  logic             sts_lock_loss;
  logic             sts_error_valid;
  logic [2:0]       sts_error_cause;
  logic [3:0]       sts_error_core;
  logic             scan_en;
  logic             scan_mode;
  logic [4:0]       scan_in;
  logic [4:0]       scan_out;

  lsc_port dut (
    .rx_clk         (rx_clk),
    .rx_data        (rx_data),
    .rx_stop        (rx_stop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_port_reset (cfg_port_reset),
    .cfg_core_enable(cfg_core_enable),
    .cfg_host_reset (cfg_host_reset),
    .win_valid      (win_valid),
    .win_core       (win_core),
    .win_record     (win_record),
    .ret_valid      (ret_valid),
    .ret_core       (ret_core),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_last       (egr_last),
    .sts_locked     (sts_locked),
    .sts_out_of_step(sts_out_of_step),
    .sts_rec_drop   (sts_rec_drop),
    .sts_trace_drop (sts_trace_drop),
    .sts_lock_loss  (sts_lock_loss),
    .sts_error_valid(sts_error_valid),
    .sts_error_cause(sts_error_cause),
    .sts_error_core (sts_error_core),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name = "capture";
  int unsigned seed = 1;
  real period_ns = 0.7407;
  real rx_high = 1.25;
  lsc_random random;
  int errors = 0;
  bit finished = 1'b0;
  bit monitors_on = 1'b0;

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("%t ns ERROR %s", $realtime, text);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%t ns %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    $display("%t ns test %s seed %0d: %0d window writes, %0d beats, %0d records decoded, %0d errors", $realtime, test_name,
             seed, writes_seen, decoder.beats, trace.decoded, errors);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // clk_core
  initial begin
    longint unsigned edges;
    realtime start;

    clk_core = 1'b0;
    edges = 0;
    #0.05;
    start = $realtime;
    forever begin
      edges++;
      #(start + edges * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // link: words wait in a queue that only functions touch, since Verilator
  // 5.046 loses queue elements read inside a timed task
  typedef struct {
    logic [159:0] word;
    bit record;
    bit slip;
    bit honour_stop;
  } link_entry_t;

  link_entry_t link_words [$];
  logic [159:0] link_word;
  bit link_is_record;
  bit link_slip;
  bit rx_run = 1'b1;

  // expectations
  lsc_fifo #(logic [159:0]) expected_writes;
  lsc_trace_decoder decoder;
  lsc_trace_scoreboard trace;
  bit admit_all = 1'b1;
  int unsigned count [CORES];
  int unsigned writes_seen = 0;
  int unsigned rec_drops = 0;
  int unsigned trace_drops = 0;
  int unsigned lock_losses = 0;
  int unsigned error_pulses = 0;
  logic [2:0] last_cause = '0;
  logic [3:0] last_core = '0;

  function automatic void push_word(logic [159:0] word, bit record, bit slip = 1'b0, bit honour_stop = 1'b1);
    link_entry_t entry;

    entry.word = word;
    entry.record = record;
    entry.slip = slip;
    entry.honour_stop = honour_stop;
    link_words.push_back(entry);
  endfunction

  function automatic int words_left();
    return link_words.size();
  endfunction

  // The next word: the queued one unless its core is stopped, else idle.
  function automatic void next_word();
    link_word = IDLE_RECORD;
    link_is_record = 1'b0;
    link_slip = 1'b0;
    if (link_words.size() == 0) return;
    if (link_words[0].record && link_words[0].honour_stop && rx_stop[link_words[0].word[3:0]] !== 1'b0) return;
    link_word = link_words[0].word;
    link_is_record = link_words[0].record;
    link_slip = link_words[0].slip;
    void'(link_words.pop_front());
    if (trial_open && link_is_record && link_word === trial_record) begin
      trial_start = $realtime;
      trial_start_edge = core_cycle;
    end
  endfunction

  // one record sent at a full window, with a retire of its core near its pop
  bit trial_open = 1'b0;
  logic [159:0] trial_record;
  realtime trial_start = 0.0;
  longint unsigned trial_start_edge = 0;
  longint unsigned trial_retire_edge = 0;
  longint unsigned trial_outcome_edge = 0;
  bit trial_admitted = 1'b0;
  bit trial_dropped = 1'b0;

  // A record on the link: expected in the window if it will be admitted.
  function automatic void record_sent(logic [159:0] record);
    if (trial_open && record === trial_record) return;
    if (!admit_all) return;
    expected_writes.put(record);
    trace.sent(record, 1'b0, $realtime);
  endfunction

  task automatic send_beat(logic [39:0] beat);
    rx_data = beat[19:0];
    #((RX_PERIOD - rx_high) / 2);
    rx_clk = 1'b1;
    #(rx_high / 2);
    rx_data = beat[39:20];
    #(rx_high / 2);
    rx_clk = 1'b0;
    #((RX_PERIOD - rx_high) / 2);
  endtask

  initial begin
    rx_clk = 1'b0;
    rx_data = '0;
    #0.9;
    forever begin
      while (!rx_run) #(RX_PERIOD);
      next_word();
      if (link_slip) begin
        send_beat(IDLE_RECORD[39:0]);
        continue;
      end
      for (int beat = 0; beat < 4; beat++) send_beat(link_word[40 * beat +: 40]);
      if (link_is_record) record_sent(link_word);
    end
  end

  // window writes against the records sent, every bit in lane order
  function automatic void window_write(logic [159:0] record, logic [3:0] core);
    logic [159:0] expected;

    writes_seen++;
    if (trial_open && record === trial_record) begin
      trial_admitted = 1'b1;
      trial_outcome_edge = core_cycle;
      trace.sent(record, 1'b0, $realtime);
      if (core < CORES) count[core]++;
      return;
    end
    if (expected_writes.count() == 0) begin
      fail($sformatf("window write of a record not expected: %s", record_text(record)));
      return;
    end
    expected = expected_writes.take();
    if (record !== expected) fail($sformatf("window write %s, expected %s (bits %h differ)", record_text(record),
                                            record_text(expected), record ^ expected));
    if (core !== record[3:0]) fail($sformatf("win_core %0d for a record of core %0d", core, record[3:0]));
    if (core < CORES) count[core]++;
  endfunction

  // retires: immediate, or held per core
  bit hold_retire [CORES];
  int retire_queue [$];
  bit retire_on = 1'b1;

  function automatic void queue_retire(int core);
    retire_queue.push_back(core);
  endfunction

  // Next retire to drive, or -1. A held core lets one retire through when asked.
  bit release_one [CORES];

  function automatic int next_retire();
    for (int i = 0; i < retire_queue.size(); i++)
      if (!hold_retire[retire_queue[i]] || release_one[retire_queue[i]]) begin
        release_one[retire_queue[i]] = 1'b0;
        next_retire = retire_queue[i];
        retire_queue.delete(i);
        return next_retire;
      end
    return -1;
  endfunction

  // cycle in which a retire was sampled that took a count below the mark
  longint unsigned below_mark_cycle [CORES];

  // egress: the top's one free place, drained at random
  bit slot_full = 1'b0;
  int unsigned drain_percent = 100;
  longint unsigned core_cycle = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned last_write_cycle = 0;
  longint unsigned last_flush_cycle = 0;
  int unsigned writes_back_to_back = 0;
  bit any_beat = 1'b0;

  function automatic void take_beat(logic [255:0] data, bit last);
    if (slot_full) fail("egress beat sent while the top had no room for it");
    if (any_beat && core_cycle - last_beat_cycle < 4)
      fail($sformatf("egress beats %0d cycles apart", core_cycle - last_beat_cycle));
    any_beat = 1'b1;
    last_beat_cycle = core_cycle;
    if (last) last_flush_cycle = core_cycle;
    slot_full = 1'b1;
    decoder.add_beat(data, last);
    decoder.hand_over(trace);
    for (int i = 0; i < decoder.error_count(); i++) fail(decoder.error_at(i));
    for (int i = 0; i < trace.error_count(); i++) fail(trace.error_at(i));
    decoder.clear_errors();
    trace.clear_errors();
  endfunction

  // win_core holds between window writes, and a reset clears it
  logic [3:0] held_core = '0;
  bit writes_closed = 1'b0;

  // one clk_core cycle of the top's side
  always @(posedge clk_core) begin
    int core;
    bit ready;

    core_cycle++;
    if (trial_open && ret_valid === 1'b1 && ret_core == 4'(FULL_CORE)) trial_retire_edge = core_cycle;
    if (monitors_on && rst_core_n && !cfg_port_reset) begin
      if (win_valid === 1'b0 && win_core !== held_core)
        fail($sformatf("win_core changed to %0d with win_valid low, %0d expected", win_core, held_core));
      if (win_valid === 1'b1 && writes_closed) fail("window write between a reset and the relock");
    end
    if (!rst_core_n || cfg_port_reset) held_core = '0;
    else if (win_valid === 1'b1) held_core = win_core;
    if (monitors_on && rst_core_n) begin
      if (win_valid === 1'b1) begin
        window_write(win_record, win_core);
        if (writes_seen > 1 && core_cycle - last_write_cycle < POP_SPACING)
          fail($sformatf("window writes %0d cycles apart", core_cycle - last_write_cycle));
        if (writes_seen > 1 && core_cycle - last_write_cycle == POP_SPACING) writes_back_to_back++;
        last_write_cycle = core_cycle;
        if (retire_on) queue_retire(int'(win_core));
      end
      if (ret_valid && ret_core < CORES && count[ret_core] > 0) begin
        count[ret_core]--;
        if (count[ret_core] == HIGH_WATER - 1) below_mark_cycle[ret_core] = core_cycle;
      end
      if (egr_valid === 1'b1) take_beat(egr_data, egr_last);
      if (sts_rec_drop === 1'b1) begin
        rec_drops++;
        if (trial_open) begin
          trial_dropped = 1'b1;
          trial_outcome_edge = core_cycle;
        end
      end
      if (sts_trace_drop === 1'b1) trace_drops++;
      if (sts_lock_loss === 1'b1) lock_losses++;
      if (sts_error_valid === 1'b1) begin
        error_pulses++;
        last_cause = sts_error_cause;
        last_core = sts_error_core;
      end
      if ($isunknown({win_valid, egr_valid, rx_stop, sts_locked, sts_rec_drop, sts_lock_loss, sts_error_valid}))
        fail("control output unknown out of reset");
    end
    if (slot_full && random.chance(drain_percent)) slot_full = 1'b0;
    core = next_retire();
    ready = !slot_full;
    #(DRIVE_DELAY);
    ret_valid = core >= 0;
    ret_core = core >= 0 ? 4'(core) : 4'd0;
    egr_ready = ready;
  end

  // stop against the occupancy the bench can see
  int high_since [CORES];

  always @(posedge clk_core) begin
    if (monitors_on && rst_core_n && !cfg_port_reset && sts_locked === 1'b1) begin
      for (int core = 0; core < CORES; core++) begin
        high_since[core] = count[core] >= HIGH_WATER ? high_since[core] + 1 : 0;
        if (high_since[core] > 6 && rx_stop[core] !== 1'b1)
          fail($sformatf("core %0d: count %0d at the mark for %0d cycles, stop low", core, count[core], high_since[core]));
      end
    end
  end

  // reset and settings
  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    for (int core = 0; core < CORES; core++) count[core] = 0;
    trace.reset_event($realtime);
  endtask

  task automatic wait_lock(int limit_cycles = 200);
    push_word(IDLE_RECORD, 1'b0);
    push_word(IDLE_RECORD, 1'b0);
    push_word(IDLE_RECORD, 1'b0);
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge clk_core);
      if (sts_locked === 1'b1 && rx_stop === '0) return;
    end
    fail($sformatf("no lock: sts_locked %b, stops %b", sts_locked, rx_stop));
  endtask

  task automatic wait_link_empty(int limit_ns = 20000);
    for (int i = 0; i < limit_ns && words_left() > 0; i++) #1;
    if (words_left() > 0) fail("link did not drain");
    #100;
  endtask

  function automatic void queue_random(int records, int only_core = -1, bit honour_stop = 1'b1);
    lsc_program programs [CORES];

    for (int core = 0; core < CORES; core++) programs[core] = new(random, 4'(core));
    for (int i = 0; i < records; i++)
      push_word(programs[only_core >= 0 ? only_core : random.below(CORES)].next_record(), 1'b1, 1'b0, honour_stop);
  endfunction

  function automatic void check_all_written();
    if (expected_writes.count() != 0) fail($sformatf("%0d records sent never reached the window", expected_writes.count()));
    if (trace.missing() + trace.dropped_in_gaps != trace_drops)
      fail($sformatf("trace lacks %0d admitted records, %0d counted as dropped", trace.missing() + trace.dropped_in_gaps, trace_drops));
  endfunction

  // tests
  task automatic test_capture();
    logic [159:0] word;
    int missing_cores [$];

    // one bit at a time through every lane on both edges
    for (int bit_index = 0; bit_index < 160; bit_index++) begin
      if (bit_index == VALID_BIT || bit_index == PARITY_BIT) continue;
      if (bit_index >= CORE_LSB && bit_index < CORE_LSB + 4 && 1 << (bit_index - CORE_LSB) >= CORES) begin
        missing_cores.push_back(bit_index);
        continue;
      end
      word = '0;
      word[bit_index] = 1'b1;
      word[VALID_BIT] = 1'b1;
      push_word(with_parity(word), 1'b1);
    end
    queue_random(80);
    wait_link_empty();
    check_all_written();

    // A core bit that names no core at this size gives an out-of-range
    // record, so we expect the lock to drop on it. A lane that lost the bit
    // would deliver a record of core 0, which no write expects.
    foreach (missing_cores[i]) begin
      word = '0;
      word[missing_cores[i]] = 1'b1;
      word[VALID_BIT] = 1'b1;
      push_word(with_parity(word), 1'b0, 1'b0, 1'b0);
      repeat (2) push_word(IDLE_RECORD, 1'b0);
      wait_link_empty();
      if (lock_losses != i + 1 || last_cause != 3'd3 || sts_out_of_step !== ALL_CORES)
        fail($sformatf("record of core %0d: %0d losses of lock, cause %0d, out of step %b", 1 << (missing_cores[i] - CORE_LSB),
                       lock_losses, last_cause, sts_out_of_step));

      // the port reset clears the marks
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b1;
      repeat (16) @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b0;
      trace.reset_event($realtime);
      for (int core = 0; core < CORES; core++) count[core] = 0;
      wait_lock();
      queue_random(6);
      wait_link_empty();
    end
    if (missing_cores.size() > 0)
      note($sformatf("%0d core bits name no core and dropped the lock", missing_cores.size()));
    check_all_written();
  endtask

  task automatic test_lock();
    logic [159:0] word;

    // Records alone, then one idle: no lock. Then exactly two idle records,
    // and the record right after them is the first one delivered.
    push_word(IDLE_RECORD, 1'b0);
    queue_random(3, -1, 1'b0);
    push_word(IDLE_RECORD, 1'b0);
    push_word(IDLE_RECORD, 1'b0);
    queue_random(10, -1, 1'b0);

    // The record before the idle pair ends before the lock, so records count
    // from the second idle on, which leaves ten words queued.
    for (int i = 0; i < 2000 && words_left() > 10; i++) #0.1;
    if (sts_locked !== 1'b0 || rx_stop !== ALL_CORES) fail($sformatf("locked %b stops %b without two idle records", sts_locked, rx_stop));
    if (writes_seen != 0) fail("records delivered before lock");
    admit_all = 1'b1;
    wait_link_empty();
    if (sts_locked !== 1'b1) fail("no lock after two idle records");

    // each error drops the lock and marks every core out of step
    for (int kind = 0; kind < 4; kind++) begin
      word = IDLE_RECORD;
      if (kind == 1) word = IDLE_RECORD ^ (160'h1 << 45);
      push_word(word, 1'b0, kind == 0, 1'b0);
      if (kind >= 2) begin
        word = make_record(48'h1000, 32'h13, 64'h5, 6'd3, 4'd1, kind == 2 ? 4'd1 : 4'(CORES));
        if (kind == 2) word[PARITY_BIT] = ~word[PARITY_BIT];
        push_word(word, 1'b0, 1'b0, 1'b0);
      end
      // The search starts from the word after the bad record, so two idle
      // records relock, or three after the slip, whose first idle is cut.
      // The four records that follow at once are then dropped out of step.
      admit_all = 1'b0;
      repeat (kind == 0 ? 3 : 2) push_word(IDLE_RECORD, 1'b0);
      queue_random(4, -1, 1'b0);
      wait_link_empty();
      if (lock_losses != kind + 1) fail($sformatf("error kind %0d: %0d losses of lock counted", kind, lock_losses));
      if (last_cause != 3'd3) fail($sformatf("error kind %0d: cause %0d reported", kind, last_cause));
      if (sts_out_of_step !== ALL_CORES) fail($sformatf("error kind %0d: out of step %b", kind, sts_out_of_step));
      if (rec_drops != 4 * (kind + 1)) fail($sformatf("error kind %0d: %0d records dropped out of step", kind, rec_drops));

      // the port reset clears the marks
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b1;
      repeat (16) @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b0;
      trace.reset_event($realtime);
      for (int core = 0; core < CORES; core++) count[core] = 0;
      admit_all = 1'b1;
      wait_lock();
      if (sts_out_of_step !== '0) fail($sformatf("out of step %b after the port reset", sts_out_of_step));
      queue_random(6);
      wait_link_empty();
    end
    check_all_written();
  endtask

  task automatic test_compress();
    logic [159:0] word;
    logic [47:0] pc;
    logic [47:0] wrap_pcs [6] = '{48'hFFFF_FFFF_FFF8, 48'hFFFF_FFFF_FFFC, 48'h0000_0000_0000,
                                  48'hFFFF_FFFF_FF00, 48'h0000_0000_7F00, 48'hFFFF_FFFF_8000};

    // sequential, delta at both limits, full, and the dictionary through its refill
    pc = 48'h0000_1234_0000;
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0: pc = pc + 48'd4;
        1: pc = pc + 48'd4 + 48'h7FFF;
        2: pc = pc + 48'd4 - 48'h8000;
        3: pc = pc + 48'd4 + 48'h8000;
        default: pc = pc + 48'd4 - 48'h8001;
      endcase
      word = make_record(pc, i < 20 ? 32'(i) : 32'(i % 7), random.next(), 6'(i), 4'(i), 4'(i % 2));
      push_word(word, 1'b1);
    end
    // PC arithmetic modulo 2^48: sequential and delta across the wrap, then a full PC
    foreach (wrap_pcs[i]) push_word(make_record(wrap_pcs[i], 32'h13, random.next(), 6'd5, 4'd0, 4'(WRAP_CORE)), 1'b1);
    // A difference from the sequential PC of one bit alone, at each place
    // from bit 15 up and in both directions, so that every bit above the
    // signed 16-bit delta must send a full PC.
    pc = 48'h0000_0000_1000;
    push_word(make_record(pc, 32'h13, random.next(), 6'd5, 4'd0, 4'(JUMP_CORE)), 1'b1);
    for (int place = 15; place < 48; place++)
      for (int sign = 0; sign < 2; sign++) begin
        pc = sign == 0 ? pc + 48'd4 + (48'd1 << place) : pc + 48'd4 - (48'd1 << place);
        push_word(make_record(pc, 32'h13, random.next(), 6'd5, 4'd0, 4'(JUMP_CORE)), 1'b1);
      end
    queue_random(60);
    wait_link_empty();

    // the flush after 32 idle cycles
    if (last_flush_cycle < last_write_cycle + 30 || last_flush_cycle > last_write_cycle + 80)
      fail($sformatf("flush at cycle %0d, last record written at %0d", last_flush_cycle, last_write_cycle));

    // egress full: drops and a gap item
    drain_percent = 0;
    queue_random(30);
    wait_link_empty();
    drain_percent = 100;
    queue_random(10);
    wait_link_empty();
    if (trace_drops == 0) fail("no record dropped with the egress full");
    if (trace.gap_total == 0) fail("no gap item after drops");

    // Drops pending at rst_host_n: their gap count goes with the reset, so
    // the records after the restart come with no gap item.
    check_all_written();
    drain_percent = 0;
    queue_random(30);
    wait_link_empty();

    // rst_host_n seen: every core out of step, the next beat restarts
    @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_host_reset = 1'b1;
    repeat (4) @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_host_reset = 1'b0;
    trace.reset_event($realtime);
    drain_percent = 100;
    #20;
    if (sts_out_of_step !== ALL_CORES) fail($sformatf("out of step %b after the host reset", sts_out_of_step));
    @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_port_reset = 1'b1;
    repeat (16) @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_port_reset = 1'b0;
    for (int core = 0; core < CORES; core++) count[core] = 0;
    trace_drops = 0;
    trace.dropped_in_gaps = 0;
    wait_lock();
    queue_random(20);
    wait_link_empty();
    if (decoder.restart_beats < 2) fail($sformatf("%0d beats with the restart bit", decoder.restart_beats));
    check_all_written();
  endtask

  task automatic test_egress();
    drain_percent = 15;
    queue_random(150);
    wait_link_empty();
    drain_percent = 100;
    queue_random(10);
    wait_link_empty();
    check_all_written();
  endtask

  task automatic test_occupancy();
    int core;

    // one core's records stay in the window until its stop rises
    core = FILL_CORE;
    hold_retire[core] = 1'b1;
    queue_random(HIGH_WATER + 6, core);
    for (int i = 0; i < 4000 && rx_stop[core] !== 1'b1; i++) @(posedge clk_core);
    if (count[core] + 1 < HIGH_WATER) fail($sformatf("stop rose at count %0d", count[core]));
    if (count[core] > HIGH_WATER + 1) fail($sformatf("stop rose only at count %0d", count[core]));

    // Retires one at a time once the records in flight have landed. The
    // partition's input register takes the retire on one edge and the count
    // with its stop register follows on the next, so stop stays high while
    // the count is at the mark and is low one edge after the retire below it.
    repeat (80) @(posedge clk_core);
    for (int guard = 0; guard < 20 && count[core] >= HIGH_WATER; guard++) begin
      below_mark_cycle[core] = 0;
      #(DRIVE_DELAY);
      release_one[core] = 1'b1;
      for (int i = 0; i < 12; i++) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
        if (below_mark_cycle[core] == 0 && count[core] >= HIGH_WATER && rx_stop[core] !== 1'b1)
          fail($sformatf("core %0d: stop %b with the count at %0d", core, rx_stop[core], count[core]));
        if (below_mark_cycle[core] != 0 && rx_stop[core] === 1'b0) break;
      end
    end
    if (below_mark_cycle[core] == 0) fail($sformatf("core %0d: count %0d never fell below the mark", core, count[core]));
    else if (rx_stop[core] !== 1'b0) fail($sformatf("core %0d: stop still high 12 cycles after the count fell below the mark", core));
    else begin
      if (core_cycle - below_mark_cycle[core] > RETIRE_TO_STOP)
        fail($sformatf("core %0d: stop fell %0d edges after the retire below the mark, %0d allowed", core,
                       core_cycle - below_mark_cycle[core], RETIRE_TO_STOP));
    end
    hold_retire[core] = 1'b0;
    wait_link_empty();

    // The held retires leave one a cycle, which at 2 cores outlasts the wait
    // above, so we let the window empty before the overflow fills it.
    for (int i = 0; i < 2 * WINDOW && count[core] > 0; i++) @(posedge clk_core);

    // overflow: the link ignores stop
    hold_retire[core] = 1'b1;
    admit_all = 1'b1;
    for (int i = 0; i < WINDOW; i++) push_word(programs_record(core), 1'b1, 1'b0, 1'b0);
    wait_link_empty();
    admit_all = 1'b0;
    push_word(programs_record(core), 1'b1, 1'b0, 1'b0);
    push_word(programs_record(core), 1'b1, 1'b0, 1'b0);
    wait_link_empty();
    if (rec_drops != 2) fail($sformatf("%0d records dropped at the full window", rec_drops));
    if (last_cause != 3'd1 || last_core != 4'(core)) fail($sformatf("overflow reported as cause %0d core %0d", last_cause, last_core));
    if (sts_out_of_step !== ALL_CORES'(1) << core) fail($sformatf("out of step %b after the overflow", sts_out_of_step));

    // a disabled core
    @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_core_enable = ALL_CORES & ~(ALL_CORES'(1) << DISABLED_CORE);
    #20;
    push_word(programs_record(DISABLED_CORE), 1'b1);
    wait_link_empty();
    if (rec_drops != 3 || last_cause != 3'd2 || last_core != 4'(DISABLED_CORE))
      fail($sformatf("disabled core: %0d drops, cause %0d core %0d", rec_drops, last_cause, last_core));
    admit_all = 1'b1;
    check_all_written();

    // The overflow on every core, each after a port reset that clears the
    // marks: a full window of the core's records with its retires held,
    // then one more, which is dropped and reported for that core alone.
    @(posedge clk_core);
    #(DRIVE_DELAY);
    cfg_core_enable = ALL_CORES;
    for (int full = 0; full < CORES; full++) begin
      int drops_before;

      retire_queue.delete();
      for (int other = 0; other < CORES; other++) hold_retire[other] = 1'b0;
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b1;
      repeat (16) @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b0;
      trace.reset_event($realtime);
      for (int other = 0; other < CORES; other++) count[other] = 0;
      wait_lock();
      drops_before = rec_drops;
      hold_retire[full] = 1'b1;
      admit_all = 1'b1;
      for (int i = 0; i < WINDOW; i++) push_word(programs_record(full), 1'b1, 1'b0, 1'b0);
      wait_link_empty();
      admit_all = 1'b0;
      push_word(programs_record(full), 1'b1, 1'b0, 1'b0);
      wait_link_empty();
      if (rec_drops != drops_before + 1 || last_cause != 3'd1 || last_core != 4'(full))
        fail($sformatf("core %0d: %0d records dropped at the full window, cause %0d core %0d", full, rec_drops - drops_before,
                       last_cause, last_core));
      if (sts_out_of_step !== ALL_CORES'(1) << full)
        fail($sformatf("core %0d: out of step %b after its overflow", full, sts_out_of_step));
      admit_all = 1'b1;
      check_all_written();
    end
    hold_retire[CORES - 1] = 1'b0;
    retire_queue.delete();
  endtask

  // The lock search starts again on beat 0 of the idle record wherever it
  // comes. A word that ends in the first one, two or three beats of an idle
  // record, then two whole idle records, lock the receiver, and the record
  // right after them is the first one delivered.
  task automatic test_search();
    logic [159:0] word;

    for (int cut = 1; cut < 4; cut++) begin
      // unlocked by the port reset, with records on the link so that no idle word comes early
      admit_all = 1'b0;
      queue_random(8, -1, 1'b0);
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b1;
      repeat (16) @(posedge clk_core);
      #(DRIVE_DELAY);
      cfg_port_reset = 1'b0;
      trace.reset_event($realtime);
      for (int core = 0; core < CORES; core++) count[core] = 0;

      word = '0;
      for (int beat = 4 - cut; beat < 4; beat++) word[40 * beat +: 40] = IDLE_RECORD[40 * (beat - 4 + cut) +: 40];
      push_word(word, 1'b0, 1'b0, 1'b0);
      push_word(IDLE_RECORD, 1'b0);
      push_word(IDLE_RECORD, 1'b0);
      queue_random(SEARCH_RECORDS, -1, 1'b0);
      for (int i = 0; i < 10000 && words_left() > SEARCH_RECORDS; i++) #0.1;
      if (words_left() > SEARCH_RECORDS) fail($sformatf("cut after %0d beats: link stuck before the idle records", cut));
      if (sts_locked !== 1'b0) fail($sformatf("cut after %0d beats: locked before the second idle record ended", cut));
      admit_all = 1'b1;
      wait_link_empty();
      if (sts_locked !== 1'b1) fail($sformatf("cut after %0d beats: no lock after two whole idle records", cut));
      if (writes_seen != SEARCH_RECORDS * cut)
        fail($sformatf("cut after %0d beats: %0d window writes, %0d records sent after the idle records", cut, writes_seen,
                       SEARCH_RECORDS * cut));
      check_all_written();
    end
  endtask

  // Records queue in the rx FIFO: clk_core runs at a quarter of its rate, so
  // a burst arrives faster than one pop every four cycles. Bursts of 24 leave
  // at most four records waiting, so the FIFO never fills.
  task automatic test_backlog();
    for (int burst = 0; burst < 4; burst++) begin
      queue_random(24);
      wait_link_empty();
      #200;
    end
    queue_random(6);
    wait_link_empty();
    #300;
    note($sformatf("%0d window writes at the pop spacing", writes_back_to_back));
    if (writes_back_to_back < 20)
      fail($sformatf("only %0d window writes at the pop spacing, so records hardly queued", writes_back_to_back));
    check_all_written();
  endtask

  // The gap count saturates: more than 65535 records dropped in a row give
  // a gap of 65535, and the count starts again from zero after the record
  // that carries it. Just after the first drops a short record may still fit
  // the part-filled beat and end the run with a small gap, so we send 100
  // records beyond the limit and count the runs that went past it.
  task automatic test_saturation();
    int unsigned saturated_total;

    drain_percent = 0;
    queue_random(SATURATION_RECORDS);
    wait_link_empty(SATURATION_RECORDS * 11);
    drain_percent = 100;
    queue_random(4);
    wait_link_empty();
    #200;
    if (trace.saturated_gaps != 1)
      fail($sformatf("%0d gaps of %0d after more drops, gap items give %0d records after %0d dropped", trace.saturated_gaps,
                     GAP_LIMIT, trace.gap_total, trace_drops));
    saturated_total = trace.gap_total;
    drain_percent = 0;
    queue_random(40);
    wait_link_empty();
    drain_percent = 100;
    queue_random(4);
    wait_link_empty();
    #200;
    if (trace.gap_total <= saturated_total) fail("no gap item after the saturated one");
    check_all_written();
  endtask

  // Core and port resets in mid-traffic, each landing at a different point of
  // a record's way through the receiver and the rx FIFO. A record that has not
  // reached the window when the reset acts is lost, nothing from before the
  // reset is written after it, and the records queued on the link behind it
  // all arrive once the receiver has locked again.
  task automatic test_reset();
    int lost = 0;

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      // a reset at a random point of the traffic
      queue_random(1 + random.below(12));
      #(0.01 * random.below(100 * (10 + 10 * words_left())));
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (round % 2 == 0) rst_core_n = 1'b0;
      else cfg_port_reset = 1'b1;
      retire_queue.delete();

      // Every fourth round stops rx_clk at the end of its word, inside the
      // reset, and runs it again only after the reset.
      if (round % 4 == 2) rx_run = 1'b0;
      repeat (4) @(posedge clk_core);
      writes_closed = 1'b1;

      // the core reset at its minimum length, the port reset as the column holds it
      if (round % 2 == 0) begin
        #(CORE_RESET_NS - 4 * period_ns);
        @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
      end else begin
        repeat (12) @(posedge clk_core);
        #(DRIVE_DELAY);
        cfg_port_reset = 1'b0;
      end
      for (int core = 0; core < CORES; core++) count[core] = 0;

      if (!rx_run) begin
        #(CORE_RESET_NS);
        if (sts_locked !== 1'b0 || rx_stop !== ALL_CORES)
          fail($sformatf("round %0d: rx_clk stopped, locked %b stops %b", round, sts_locked, rx_stop));
        rx_run = 1'b1;
      end

      // what had not reached the window is lost
      wait_lock();
      lost += expected_writes.count();
      expected_writes.clear();
      trace.reset_event($realtime);
      writes_closed = 1'b0;

      // the queued records after the relock
      wait_link_empty();
      if (expected_writes.count() != 0)
        fail($sformatf("round %0d: %0d records sent after the relock never reached the window", round,
                       expected_writes.count()));
      if (rec_drops != 0 || lock_losses != 0 || sts_out_of_step !== '0)
        fail($sformatf("round %0d: %0d records dropped, %0d losses of lock, out of step %b", round, rec_drops, lock_losses,
                       sts_out_of_step));
    end
    note($sformatf("%0d records lost to %0d resets", lost, RESET_ROUNDS));
    queue_random(10);
    wait_link_empty();
    check_all_written();
  endtask

  // A retire in the cycle of the pop that meets a full window. The retire is
  // taken into the partition's input register at the edge where the bench
  // samples it, and reaches the count at the next. The admission of a pop
  // shows on win_valid or sts_rec_drop from the edge where the count takes
  // it, so the two meet when the outcome is sampled two edges after the
  // retire. The count is the one before that retire: the record is dropped
  // as an overflow. A retire one edge earlier frees the entry in time.
  // Each trial aims the retire at a distance from the outcome, two or three
  // edges mostly, from where the last trial's outcome fell.
  task automatic test_full_window();
    int targets [FULL_TRIALS] = '{3, 2, 3, 2, 4, 1, 3, 2};
    int edges;
    int outcome_after_start;
    int retire_lag;
    int met;
    int freed;
    int delta;

    met = 0;
    freed = 0;
    outcome_after_start = 22;
    retire_lag = 2;
    hold_retire[FULL_CORE] = 1'b1;
    foreach (targets[trial]) begin
      // fill the core's window
      admit_all = 1'b1;
      for (int i = count[FULL_CORE]; i < WINDOW; i++) push_word(programs_record(FULL_CORE), 1'b1, 1'b0, 1'b0);
      wait_link_empty();
      if (count[FULL_CORE] != WINDOW) fail($sformatf("window of core %0d holds %0d, %0d expected", FULL_CORE, count[FULL_CORE], WINDOW));

      // one more record, and one retire a set number of edges after it starts
      edges = outcome_after_start - targets[trial] - retire_lag;
      trial_record = programs_record(FULL_CORE);
      trial_admitted = 1'b0;
      trial_dropped = 1'b0;
      trial_start = 0.0;
      trial_retire_edge = 0;
      trial_outcome_edge = 0;
      trial_open = 1'b1;
      push_word(trial_record, 1'b1, 1'b0, 1'b0);
      wait (trial_start > 0.0);
      repeat (edges) @(posedge clk_core);
      #(DRIVE_DELAY / 2);
      release_one[FULL_CORE] = 1'b1;
      wait_link_empty();
      repeat (20) @(posedge clk_core);
      trial_open = 1'b0;

      if (trial_admitted == trial_dropped || trial_retire_edge == 0) begin
        fail($sformatf("trial %0d: admitted %0d dropped %0d, retire at edge %0d", trial, trial_admitted, trial_dropped,
                       trial_retire_edge));
        continue;
      end
      delta = int'(trial_outcome_edge) - int'(trial_retire_edge);
      outcome_after_start = int'(trial_outcome_edge - trial_start_edge);
      retire_lag = int'(trial_retire_edge - trial_start_edge) - edges;
      note($sformatf("trial %0d: outcome sampled %0d edges after the retire: %s", trial, delta,
                     trial_admitted ? "admitted" : "dropped"));
      if (delta == 2) met++;
      if (delta == 3) freed++;
      if (delta >= 3 && !trial_admitted)
        fail($sformatf("record dropped at a full window with a retire %0d edges before its outcome", delta));
      if (delta <= 2 && trial_admitted)
        fail($sformatf("record admitted at a full window with a retire only %0d edges before its outcome", delta));

      // an overflow marks the core out of step, and the port reset clears it
      if (trial_dropped) begin
        if (last_cause != 3'd1 || last_core != 4'(FULL_CORE))
          fail($sformatf("overflow with a retire in its cycle reported as cause %0d core %0d", last_cause, last_core));
        if (sts_out_of_step !== ALL_CORES'(1) << FULL_CORE) fail($sformatf("out of step %b after the overflow", sts_out_of_step));
        @(posedge clk_core);
        #(DRIVE_DELAY);
        cfg_port_reset = 1'b1;
        retire_queue.delete();
        repeat (16) @(posedge clk_core);
        #(DRIVE_DELAY);
        cfg_port_reset = 1'b0;
        trace.reset_event($realtime);
        for (int core = 0; core < CORES; core++) count[core] = 0;
        wait_lock();
      end
    end
    note($sformatf("%0d retires met the pop at a full window, %0d came one edge before it", met, freed));
    if (met == 0) fail("no retire reached the count in the cycle of the pop that met the full window");
    if (freed == 0) fail("no retire reached the count one cycle before the pop");
    hold_retire[FULL_CORE] = 1'b0;
    check_all_written();
  endtask

  // Full-rate traffic of every core, each core's program running on
  // through the whole run so that its dictionary fills, hits and refills,
  // with every retire at once and the egress always ready. The figure is
  // the rate of window writes at the partition's pins.
  task automatic test_workload();
    lsc_program programs [CORES];
    longint unsigned first_cycle;
    real figure;

    for (int core = 0; core < CORES; core++) programs[core] = new(random, 4'(core));
    for (int i = 0; i < WORKLOAD_RECORDS; i++) push_word(programs[random.below(CORES)].next_record(), 1'b1);
    wait (writes_seen > 0);
    first_cycle = last_write_cycle;
    wait_link_empty();
    check_all_written();
    if (writes_seen != WORKLOAD_RECORDS) fail($sformatf("%0d window writes, %0d records sent", writes_seen, WORKLOAD_RECORDS));
    if (trace.decoded < WORKLOAD_RECORDS)
      fail($sformatf("%0d records decoded from the trace, %0d sent", trace.decoded, WORKLOAD_RECORDS));
    figure = last_write_cycle > first_cycle ? (writes_seen - 1) * 1000.0 / (real'(last_write_cycle - first_cycle) * period_ns)
                                            : 0.0;
    $display("FIGURE mrecords_per_s %0.1f", figure);
  endtask

  lsc_program spare_programs [CORES];

  function automatic logic [159:0] programs_record(int core);
    return spare_programs[core].next_record();
  endfunction

  // run
  initial begin
    $timeformat(-9, 2, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "backlog") period_ns = period_ns * BACKLOG_SLOWDOWN;
    random = new(seed);
    rx_high = 1.125 + 0.025 * random.below(11);
    expected_writes = new;
    decoder = new(0);
    trace = new(0);
    for (int core = 0; core < CORES; core++) begin
      count[core] = 0;
      hold_retire[core] = 1'b0;
      release_one[core] = 1'b0;
      below_mark_cycle[core] = 0;
      high_since[core] = 0;
      spare_programs[core] = new(random, 4'(core));
    end
    rst_core_n = 1'b0;
    cfg_port_reset = 1'b0;
    cfg_core_enable = ALL_CORES;
    cfg_host_reset = 1'b0;
    ret_valid = 1'b0;
    ret_core = '0;
    egr_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    note($sformatf("test %s seed %0d, rx high for %0.3f ns", test_name, seed, rx_high));
    fork
      begin
        #(test_name == "saturation" ? 800000 : 30000);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    join_none
    if (test_name == "lock") begin
      admit_all = 1'b0;
      queue_random(6, -1, 1'b0);
    end
    repeat (4) @(posedge clk_core);
    monitors_on = 1'b1;
    repeat (8) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    if (test_name != "lock") wait_lock();
    else admit_all = 1'b0;
    case (test_name)
      "workload": test_workload();
      "capture": test_capture();
      "lock": test_lock();
      "compress": test_compress();
      "egress": test_egress();
      "occupancy": test_occupancy();
      "backlog": test_backlog();
      "saturation": test_saturation();
      "search": test_search();
      "reset": test_reset();
      "full_window": test_full_window();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
