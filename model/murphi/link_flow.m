-- Flow control of one trace port, from the link to the retire

const
  CORES: 2;
  WINDOW: 4;            -- entries a core
  CHANNEL: 2;           -- records between the link and the FIFO pop
  LATE: 1;              -- records the link may still start after stop rose
  HIGH_WATER: WINDOW - (CHANNEL - 1) - LATE - 1;
  QUEUE: 2;             -- reference queue, also the host's run-ahead limit
  SEQUENCE: 4;          -- record numbers, modulo
  FAULTS: 2;            -- records past the stop budget, or one receiver error
  DISCARD_QUEUED: true; -- queued references of an out-of-step core are discarded

type
  core_t: 0..CORES - 1;
  sequence_t: 0..SEQUENCE - 1;
  slot_t: 0..WINDOW - 1;
  fill_t: 0..WINDOW;
  channel_fill_t: 0..CHANNEL;
  queue_fill_t: 0..QUEUE;
  late_t: 0..LATE;
  fault_t: 0..FAULTS;

  tag_t: record
    core: core_t;
    sequence: sequence_t;
  end;

  entry_t: record
    full: boolean;
    sequence: sequence_t;
  end;

var
  -- link
  link_next: array [core_t] of sequence_t;
  link_late: array [core_t] of late_t;
  faults_left: fault_t;
  channel: array [0..CHANNEL - 1] of tag_t;
  channel_fill: channel_fill_t;

  -- partition
  count: array [core_t] of fill_t;
  out_of_step: array [core_t] of boolean;
  retires: array [core_t] of fill_t;

  -- top
  seen_out_of_step: array [core_t] of boolean;
  window: array [core_t] of array [slot_t] of entry_t;
  write_pointer: array [core_t] of slot_t;
  read_pointer: array [core_t] of slot_t;
  held: array [core_t] of fill_t;
  queue: array [0..QUEUE - 1] of tag_t;
  queue_fill: queue_fill_t;
  ingress: tag_t;
  ingress_full: boolean;

  -- host
  host_next: array [core_t] of sequence_t;
  outstanding: queue_fill_t;


function stop(c: core_t): boolean;
begin
  return count[c] >= HIGH_WATER;
end;

procedure set_count(c: core_t; value: fill_t);
begin
  count[c] := value;
  if !stop(c) then
    link_late[c] := 0;
  endif;
end;

-- Records of an out-of-step core are dropped whatever they hold, so they
-- carry sequence 0 and leave the link's count alone.
procedure send(c: core_t);
begin
  channel[channel_fill].core := c;
  if out_of_step[c] then
    channel[channel_fill].sequence := 0;
  else
    channel[channel_fill].sequence := link_next[c];
    link_next[c] := (link_next[c] + 1) % SEQUENCE;
  endif;
  channel_fill := channel_fill + 1;
end;

procedure channel_pop();
begin
  for i: 0..CHANNEL - 2 do
    channel[i] := channel[i + 1];
  end;
  undefine channel[CHANNEL - 1];
  channel_fill := channel_fill - 1;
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

-- Sequence numbers are kept relative to the next record to compare, so
-- states that differ only by a common offset are one state.
procedure rebase(c: core_t);
begin
  link_next[c] := (link_next[c] + SEQUENCE - 1) % SEQUENCE;
  host_next[c] := (host_next[c] + SEQUENCE - 1) % SEQUENCE;
  for i: 0..CHANNEL - 1 do
    if i < channel_fill & channel[i].core = c then
      channel[i].sequence := (channel[i].sequence + SEQUENCE - 1) % SEQUENCE;
    endif;
  end;
  for i: 0..QUEUE - 1 do
    if i < queue_fill & queue[i].core = c then
      queue[i].sequence := (queue[i].sequence + SEQUENCE - 1) % SEQUENCE;
    endif;
  end;
  if ingress_full & ingress.core = c then
    ingress.sequence := (ingress.sequence + SEQUENCE - 1) % SEQUENCE;
  endif;
  for i: slot_t do
    if window[c][i].full then
      window[c][i].sequence := (window[c][i].sequence + SEQUENCE - 1) % SEQUENCE;
    endif;
  end;
end;

function ready(position: 0..QUEUE - 1): boolean;
begin
  return position < queue_fill
       & held[queue[position].core] > 0
       & !(DISCARD_QUEUED & seen_out_of_step[queue[position].core]);
end;


-- link

ruleset c: core_t do
  rule "link sends a record"
    channel_fill < CHANNEL & (!stop(c) | link_late[c] < LATE)
  ==>
  begin
    if stop(c) then
      link_late[c] := link_late[c] + 1;
    endif;
    send(c);
  end;

  rule "faulty link ignores stop"
    channel_fill < CHANNEL & faults_left > 0 & stop(c) & link_late[c] = LATE
  ==>
  begin
    faults_left := faults_left - 1;
    send(c);
  end;
end;

-- A framing or parity error loses the record in assembly and marks every core.
rule "record lost to a receiver error"
  channel_fill > 0 & FAULTS > 0 & faults_left = FAULTS
==>
begin
  faults_left := 0;
  channel_pop();
  for c: core_t do
    out_of_step[c] := true;
  end;
end;


-- partition

rule "record leaves the rx FIFO"
  channel_fill > 0
==>
var
  c: core_t;
  s: sequence_t;
begin
  c := channel[0].core;
  s := channel[0].sequence;
  channel_pop();

  if out_of_step[c] then
    -- dropped
  elsif count[c] = WINDOW then
    out_of_step[c] := true;
  else
    set_count(c, count[c] + 1);
    assert !window[c][write_pointer[c]].full "write into a full window region";
    window[c][write_pointer[c]].full := true;
    window[c][write_pointer[c]].sequence := s;
    write_pointer[c] := (write_pointer[c] + 1) % WINDOW;
    held[c] := held[c] + 1;
  endif;
end;

ruleset c: core_t do
  rule "retire reaches the count"
    retires[c] > 0
  ==>
  begin
    assert count[c] > 0 "retire of a core with no record";
    retires[c] := retires[c] - 1;
    set_count(c, count[c] - 1);
  end;

  rule "out-of-step mark reaches the top"
    out_of_step[c] & !seen_out_of_step[c]
  ==>
  begin
    seen_out_of_step[c] := true;
  end;
end;


-- host and router

ruleset c: core_t do
  rule "host sends a reference"
    !ingress_full & outstanding < QUEUE
  ==>
  begin
    ingress.core := c;
    ingress_full := true;
    if seen_out_of_step[c] then
      ingress.sequence := 0;
    else
      ingress.sequence := host_next[c];
      host_next[c] := (host_next[c] + 1) % SEQUENCE;
    endif;
    outstanding := outstanding + 1;
  end;
end;

rule "router passes the reference"
  ingress_full & (seen_out_of_step[ingress.core] | queue_fill < QUEUE)
==>
begin
  if seen_out_of_step[ingress.core] then
    outstanding := outstanding - 1;
  else
    queue[queue_fill] := ingress;
    queue_fill := queue_fill + 1;
  endif;
  ingress_full := false;
  undefine ingress;
end;


-- comparator

ruleset position: 0..QUEUE - 1 do
  rule "compare the oldest ready reference"
    ready(position) & forall older: 0..QUEUE - 1 do older < position -> !ready(older) end
  ==>
  var
    c: core_t;
    s: sequence_t;
  begin
    c := queue[position].core;
    s := queue[position].sequence;
    assert window[c][read_pointer[c]].full "compare of an empty entry";
    assert window[c][read_pointer[c]].sequence = s "reference met another record";
    assert s = 0 "references of one core out of order";

    window[c][read_pointer[c]].full := false;
    undefine window[c][read_pointer[c]].sequence;
    read_pointer[c] := (read_pointer[c] + 1) % WINDOW;
    held[c] := held[c] - 1;
    retires[c] := retires[c] + 1;
    queue_remove(position);
    outstanding := outstanding - 1;
    rebase(c);
  end;

  rule "discard a queued reference of an out-of-step core"
    DISCARD_QUEUED & position < queue_fill & seen_out_of_step[queue[position].core]
  ==>
  begin
    queue_remove(position);
    outstanding := outstanding - 1;
  end;
end;


startstate
begin
  for c: core_t do
    link_next[c] := 0;
    link_late[c] := 0;
    count[c] := 0;
    out_of_step[c] := false;
    retires[c] := 0;
    seen_out_of_step[c] := false;
    write_pointer[c] := 0;
    read_pointer[c] := 0;
    held[c] := 0;
    host_next[c] := 0;
    for i: slot_t do
      window[c][i].full := false;
      undefine window[c][i].sequence;
    end;
  end;
  faults_left := FAULTS;
  undefine channel;
  channel_fill := 0;
  undefine queue;
  queue_fill := 0;
  undefine ingress;
  ingress_full := false;
  outstanding := 0;
end;


invariant "count never below the window's occupancy"
  forall c: core_t do count[c] = held[c] + retires[c] end;

invariant "host run-ahead matches the references in flight"
  outstanding = queue_fill + (ingress_full ? 1 : 0);

invariant "no overflow without a link error"
  faults_left = FAULTS -> forall c: core_t do !out_of_step[c] end;

liveness "every in-step core can drain"
  queue_fill = 0 & !ingress_full
  & forall c: core_t do retires[c] = 0 & (out_of_step[c] | held[c] = 0) end;
