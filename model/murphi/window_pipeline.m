-- Window bank and occupancy pipeline of one port, one firing of "clock" a cycle

const
  CORES: 2;
  WINDOW: 3;            -- entries a core, both cores in one bank
  HIGH_WATER: 2;
  QUEUE: 2;
  SEQUENCE: 4;          -- record numbers, modulo
  POP_SPACING: 4;       -- cycles from one rx FIFO pop to the next
  STOP_LIMIT: 5;        -- cycles from the pop to stop at the partition output
  RETIRE_LIMIT: 4;      -- cycles from the compare result to the count

type
  core_t: 0..CORES - 1;
  input_t: 0..CORES;    -- CORES stands for no input this cycle
  sequence_t: 0..SEQUENCE - 1;
  slot_t: 0..WINDOW - 1;
  fill_t: 0..WINDOW;
  queue_fill_t: 0..QUEUE;
  spacing_t: 0..POP_SPACING - 1;
  deadline_t: 0..STOP_LIMIT;
  age_t: 0..RETIRE_LIMIT;

  tag_t: record
    valid: boolean;
    core: core_t;
    sequence: sequence_t;
  end;

  retire_t: record
    valid: boolean;
    core: core_t;
    age: age_t;
  end;

  entry_t: record
    full: boolean;
    sequence: sequence_t;
  end;

var
  -- partition: pop register, then the count stage with the stop flops
  pop_wait: spacing_t;
  popped: tag_t;
  count: array [core_t] of fill_t;
  stop: array [core_t] of boolean;
  out_of_step: array [core_t] of boolean;
  stop_deadline: array [core_t] of deadline_t;
  retire_input: retire_t;
  window_output: tag_t;

  -- top: column input register, bank, queue, read and retire stages
  window_input: tag_t;
  bank: array [core_t] of array [slot_t] of entry_t;
  write_pointer: array [core_t] of slot_t;
  read_pointer: array [core_t] of slot_t;
  queue: array [0..QUEUE - 1] of tag_t;
  queue_fill: queue_fill_t;
  read_waited: boolean;
  sram_read: retire_t;
  read_data: retire_t;
  result: retire_t;
  retire_output: retire_t;

  -- record numbers
  next_record: array [core_t] of sequence_t;
  next_reference: array [core_t] of sequence_t;
  unreferenced: array [core_t] of fill_t;


function occupancy(c: core_t): fill_t;
var
  total: fill_t;
begin
  total := 0;
  for i: slot_t do
    if bank[c][i].full then
      total := total + 1;
    endif;
  end;
  if window_output.valid & window_output.core = c then
    total := total + 1;
  endif;
  if window_input.valid & window_input.core = c then
    total := total + 1;
  endif;
  return total;
end;

function ready(position: 0..QUEUE - 1): boolean;
var
  c: core_t;
begin
  if position >= queue_fill then
    return false;
  endif;
  c := queue[position].core;
  return write_pointer[c] != read_pointer[c] | bank[c][write_pointer[c]].full;
end;

function oldest_ready(): 0..QUEUE;
begin
  for i: 0..QUEUE - 1 do
    if ready(i) then
      return i;
    endif;
  end;
  return QUEUE;
end;

procedure queue_remove(position: 0..QUEUE - 1);
begin
  for i: 0..QUEUE - 2 do
    if i >= position then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[QUEUE - 1];
  queue_fill := queue_fill - 1;
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

procedure clear_retire(var stage: retire_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure advance(var stage: retire_t; from: retire_t);
begin
  stage := from;
  if stage.valid then
    assert stage.age < RETIRE_LIMIT "retire later than its limit";
    stage.age := stage.age + 1;
  endif;
end;

-- Record numbers are kept relative to the next record to compare.
procedure rebase(c: core_t);
begin
  next_record[c] := (next_record[c] + SEQUENCE - 1) % SEQUENCE;
  next_reference[c] := (next_reference[c] + SEQUENCE - 1) % SEQUENCE;
  if window_output.valid & window_output.core = c then
    window_output.sequence := (window_output.sequence + SEQUENCE - 1) % SEQUENCE;
  endif;
  if window_input.valid & window_input.core = c then
    window_input.sequence := (window_input.sequence + SEQUENCE - 1) % SEQUENCE;
  endif;
  for i: slot_t do
    if bank[c][i].full then
      bank[c][i].sequence := (bank[c][i].sequence + SEQUENCE - 1) % SEQUENCE;
    endif;
  end;
  for i: 0..QUEUE - 1 do
    if i < queue_fill & queue[i].core = c then
      queue[i].sequence := (queue[i].sequence + SEQUENCE - 1) % SEQUENCE;
    endif;
  end;
end;


ruleset pop: input_t; reference: input_t do
  rule "clock"
    (pop = CORES | pop_wait = 0)
    & (reference = CORES | (queue_fill < QUEUE & unreferenced[reference] > 0))
  ==>
  var
    admit: boolean;
    c: core_t;
    retired: boolean;
    r: core_t;
    increase: array [core_t] of boolean;
    decrease: array [core_t] of boolean;
    next_count: fill_t;
    writing: boolean;
    position: 0..QUEUE;
    s: sequence_t;
    issued: retire_t;
  begin
    -- admission of last cycle's pop, against the registered count
    for k: core_t do
      increase[k] := false;
      decrease[k] := false;
    end;
    admit := false;
    if popped.valid then
      c := popped.core;
      if out_of_step[c] then
        -- dropped
      elsif count[c] = WINDOW then
        out_of_step[c] := true;
      else
        admit := true;
        increase[c] := true;
      endif;
    endif;

    -- retire from the partition input register
    if retire_input.valid then
      decrease[retire_input.core] := true;
    endif;

    -- count and its high-water compare in one stage
    for k: core_t do
      next_count := count[k];
      if increase[k] & !decrease[k] then
        next_count := count[k] + 1;
        if count[k] < HIGH_WATER & next_count >= HIGH_WATER then
          -- the pop was one cycle ago
          stop_deadline[k] := STOP_LIMIT - 1;
        endif;
      elsif decrease[k] & !increase[k] then
        assert count[k] > 0 "retire of a core with no record";
        next_count := count[k] - 1;
      endif;
      count[k] := next_count;
      stop[k] := next_count >= HIGH_WATER;

      if stop_deadline[k] > 0 then
        if stop[k] | count[k] < HIGH_WATER then
          stop_deadline[k] := 0;
        else
          assert stop_deadline[k] > 1 "stop later than its limit";
          stop_deadline[k] := stop_deadline[k] - 1;
        endif;
      endif;
    end;

    -- retire stages toward the count
    advance(retire_input, retire_output);
    advance(retire_output, result);
    result := read_data;
    if result.valid then
      result.age := 0;
    endif;
    read_data := sram_read;

    -- compare issue: the oldest ready reference, unless the bank is written
    writing := window_input.valid;
    clear_retire(issued);
    position := oldest_ready();
    if position < QUEUE & writing then
      assert !read_waited "compare read waited twice";
      read_waited := true;
    elsif position < QUEUE then
      read_waited := false;
      c := queue[position].core;
      s := queue[position].sequence;
      assert bank[c][read_pointer[c]].full "compare of an empty entry";
      assert bank[c][read_pointer[c]].sequence = s "reference met another record";
      assert s = 0 "references of one core out of order";
      bank[c][read_pointer[c]].full := false;
      undefine bank[c][read_pointer[c]].sequence;
      read_pointer[c] := (read_pointer[c] + 1) % WINDOW;
      queue_remove(position);
      issued.valid := true;
      issued.core := c;
      issued.age := 0;
      rebase(c);
    else
      read_waited := false;
    endif;
    sram_read := issued;

    -- bank write from the column input register
    if writing then
      c := window_input.core;
      assert !bank[c][write_pointer[c]].full "write into a full window region";
      bank[c][write_pointer[c]].full := true;
      bank[c][write_pointer[c]].sequence := window_input.sequence;
      write_pointer[c] := (write_pointer[c] + 1) % WINDOW;
    endif;


    -- window write path: partition output, then column input
    window_input := window_output;
    if admit then
      window_output.valid := true;
      window_output.core := popped.core;
      window_output.sequence := next_record[popped.core];
      next_record[popped.core] := (next_record[popped.core] + 1) % SEQUENCE;
      unreferenced[popped.core] := unreferenced[popped.core] + 1;
    else
      clear_tag(window_output);
    endif;

    -- new reference from the router
    if reference < CORES then
      queue[queue_fill].valid := true;
      queue[queue_fill].core := reference;
      queue[queue_fill].sequence := next_reference[reference];
      queue_fill := queue_fill + 1;
      next_reference[reference] := (next_reference[reference] + 1) % SEQUENCE;
      unreferenced[reference] := unreferenced[reference] - 1;
    endif;

    -- rx FIFO pop into the pop register
    if pop < CORES then
      popped.valid := true;
      popped.core := pop;
      undefine popped.sequence;
      pop_wait := POP_SPACING - 1;
    else
      clear_tag(popped);
      if pop_wait > 0 then
        pop_wait := pop_wait - 1;
      endif;
    endif;
  end;
end;


startstate
begin
  pop_wait := 0;
  clear_tag(popped);
  clear_retire(retire_input);
  clear_tag(window_output);
  clear_tag(window_input);
  undefine queue;
  queue_fill := 0;
  read_waited := false;
  clear_retire(sram_read);
  clear_retire(read_data);
  clear_retire(result);
  clear_retire(retire_output);
  for c: core_t do
    count[c] := 0;
    stop[c] := false;
    out_of_step[c] := false;
    stop_deadline[c] := 0;
    write_pointer[c] := 0;
    read_pointer[c] := 0;
    next_record[c] := 0;
    next_reference[c] := 0;
    unreferenced[c] := 0;
    for i: slot_t do
      bank[c][i].full := false;
      undefine bank[c][i].sequence;
    end;
  end;
end;


invariant "count never below the window's occupancy"
  forall c: core_t do count[c] >= occupancy(c) end;

liveness "every queued reference is compared"
  queue_fill = 0;
