-- Bank ownership and messages of one tile: fill, sequencer, drain, replay and abort.

const
  WORDS: 2;                  -- words per activation bank
  ROWS: 2;                   -- partial-sum rows
  QUEUE_SIZE: 2;             -- descriptor queue, running passes included
  BUFFER_SIZE: 1;            -- tile input buffer
  DEPTH: 2;                  -- vectors between issue and verdict
  TAGS: 4;                   -- pass tags, even so that parity picks the array bank
  REPLAY_LIMIT: 1;
  KEEP_ORDER: true;          -- software ordering rule on the fill stream
  ROW_FLAG_AT_ISSUE: true;   -- a row waits to drain from the issue of its last-pass vector

type
  bank_t: scalarset(2);
  word_t: 0..WORDS-1;
  set_t: scalarset(2);
  row_t: 0..ROWS-1;
  index_t: 0..1;
  length_t: 1..2;
  count_t: 0..2;
  tag_t: 0..TAGS-1;
  array_bank_t: 0..1;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  buffer_index_t: 0..BUFFER_SIZE-1;
  buffer_count_t: 0..BUFFER_SIZE;
  flight_index_t: 0..DEPTH-1;
  flight_count_t: 0..DEPTH;

  descriptor_t: record
    bank: bank_t;
    start: word_t;
    length: length_t;
    set: set_t;
    base: row_t;
    last: boolean;
    release: boolean;
  end;

  kind_t: enum { ACT_FILL, WEIGHT_FILL, DESCRIPTOR };

  message_t: record
    kind: kind_t;
    bank: bank_t;
    word: word_t;
    set: set_t;
    descriptor: descriptor_t;
  end;

  pass_t: record
    descriptor: descriptor_t;
    tag: tag_t;
    has_bank: boolean;
    array_bank: array_bank_t;
    loaded: boolean;
    issued: count_t;
    committed: count_t;
  end;

  vector_t: record
    tag: tag_t;
    index: index_t;
    epoch: boolean;
  end;

  row_state_t: enum { ROW_IDLE, ROW_LAST_ISSUED, ROW_WAIT_DRAIN };

var
  -- TILE
  act_full: array [bank_t] of array [word_t] of boolean;
  weight_bank: array [array_bank_t] of record
    owned: boolean;
    set: set_t;
  end;
  next_array_bank: array_bank_t;
  queue: array [queue_index_t] of pass_t;
  queued: queue_count_t;
  next_tag: tag_t;
  flight: array [flight_index_t] of vector_t;
  in_flight: flight_count_t;
  epoch: boolean;
  replay_count: 0..REPLAY_LIMIT;
  replay_tag: tag_t;
  replay_index: index_t;
  rows: array [row_t] of record
    state: row_state_t;
    owner: tag_t;
  end;
  faulted: boolean;
  buffer: array [buffer_index_t] of message_t;
  buffered: buffer_count_t;

  -- CLUSTER
  fill_credits: buffer_count_t;

  -- SOFTWARE VIEW
  sw_act: array [bank_t] of array [word_t] of boolean;   -- filled, and no releasing pass sent since
  sw_weight: array [set_t] of boolean;

-- HELPERS

function word_of(d: descriptor_t; i: index_t): word_t;
begin
  return (d.start + i) % WORDS;
end;

function row_of(d: descriptor_t; i: index_t): row_t;
begin
  return (d.base + i) % ROWS;
end;

function word_still_read(b: bank_t; w: word_t): boolean;
begin
  for q: queue_index_t do
    if q < queued then
      for i: index_t do
        if i >= queue[q].committed & i < queue[q].descriptor.length &
           queue[q].descriptor.bank = b & word_of(queue[q].descriptor, i) = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function set_named(s: set_t): boolean;
begin
  for q: queue_index_t do
    if q < queued & queue[q].descriptor.set = s then
      return true;
    end;
  end;
  return false;
end;

function issuing_pass(): queue_count_t;
begin
  for q: queue_index_t do
    if q < queued & queue[q].issued < queue[q].descriptor.length then
      return q;
    end;
  end;
  return QUEUE_SIZE;
end;

function unbanked_pass(): queue_count_t;
begin
  for q: queue_index_t do
    if q < queued & !queue[q].has_bank then
      return q;
    end;
  end;
  return QUEUE_SIZE;
end;

function row_open(r: row_t; t: tag_t): boolean;
begin
  if ROW_FLAG_AT_ISSUE then
    return rows[r].state = ROW_IDLE | (rows[r].state = ROW_LAST_ISSUED & rows[r].owner = t);
  else
    return rows[r].state != ROW_WAIT_DRAIN;
  end;
end;

procedure pop_buffer();
begin
  for i: buffer_index_t do
    if i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[buffered - 1];
  buffered := buffered - 1;
  fill_credits := fill_credits + 1;
end;

procedure pop_flight();
begin
  for i: flight_index_t do
    if i + 1 < in_flight then
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[in_flight - 1];
  in_flight := in_flight - 1;
end;

procedure pop_queue();
begin
  for q: queue_index_t do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

procedure send(m: message_t);
begin
  if buffered = BUFFER_SIZE then
    error "fill word sent without a place in the input buffer";
  end;
  fill_credits := fill_credits - 1;
  buffer[buffered] := m;
  buffered := buffered + 1;
end;

procedure abort_tile();
begin
  faulted := true;
  epoch := !epoch;
  undefine queue;
  queued := 0;
  for b: bank_t do
    for w: word_t do
      act_full[b][w] := false;
    end;
  end;
  for a: array_bank_t do
    weight_bank[a].owned := false;
    undefine weight_bank[a].set;
  end;
  next_array_bank := 0;
  next_tag := 0;
  for r: row_t do
    rows[r].state := ROW_IDLE;
    undefine rows[r].owner;
  end;
  replay_count := 0;
  undefine replay_tag;
  undefine replay_index;
end;

-- START

startstate
begin
  for b: bank_t do
    for w: word_t do
      act_full[b][w] := false;
      sw_act[b][w] := false;
    end;
  end;
  for s: set_t do
    sw_weight[s] := false;
  end;
  for a: array_bank_t do
    weight_bank[a].owned := false;
  end;
  next_array_bank := 0;
  queued := 0;
  next_tag := 0;
  in_flight := 0;
  epoch := false;
  replay_count := 0;
  for r: row_t do
    rows[r].state := ROW_IDLE;
  end;
  faulted := false;
  buffered := 0;
  fill_credits := BUFFER_SIZE;
end;

-- SOFTWARE STREAM

ruleset b: bank_t; w: word_t do
  rule "software sends an activation word"
    fill_credits > 0 & (!KEEP_ORDER | !sw_act[b][w])
  ==>
  var m: message_t;
  begin
    sw_act[b][w] := true;
    m.kind := ACT_FILL;
    m.bank := b;
    m.word := w;
    send(m);
  end;
end;

ruleset s: set_t do
  rule "software sends a weight set"
    fill_credits > 0
  ==>
  var m: message_t;
  begin
    sw_weight[s] := true;
    m.kind := WEIGHT_FILL;
    m.set := s;
    send(m);
  end;
end;

-- A descriptor needs its weights and every word it reads sent ahead of it. Start and base
-- stay at 0 to keep the run under five minutes.
ruleset b: bank_t; length: length_t; s: set_t;
        last: boolean; release: boolean do
  rule "software sends a descriptor"
    fill_credits > 0 & sw_weight[s] &
    forall i: index_t do i >= length | sw_act[b][i] end
  ==>
  var m: message_t;
  begin
    m.kind := DESCRIPTOR;
    m.descriptor.bank := b;
    m.descriptor.start := 0;
    m.descriptor.length := length;
    m.descriptor.set := s;
    m.descriptor.base := 0;
    m.descriptor.last := last;
    m.descriptor.release := release;
    for i: index_t do
      if i < length & release then
        sw_act[b][i] := false;
      end;
    end;
    send(m);
  end;
end;

rule "software clears the uncorrectable fault"
  faulted & buffered = 0 & in_flight = 0
==>
begin
  faulted := false;

  for b: bank_t do
    for w: word_t do
      sw_act[b][w] := false;
    end;
  end;
  for s: set_t do
    sw_weight[s] := false;
  end;
end;

-- INPUT BUFFER HEAD

rule "activation word written"
  !faulted & buffered > 0 & buffer[0].kind = ACT_FILL &
  !act_full[buffer[0].bank][buffer[0].word]
==>
begin
  if word_still_read(buffer[0].bank, buffer[0].word) then
    error "activation word refilled before the vectors reading it committed";
  end;
  act_full[buffer[0].bank][buffer[0].word] := true;
  pop_buffer();
end;

rule "weight word written"
  !faulted & buffered > 0 & buffer[0].kind = WEIGHT_FILL & !set_named(buffer[0].set)
==>
begin
  for a: array_bank_t do
    if weight_bank[a].owned & weight_bank[a].set = buffer[0].set then
      error "weight set overwritten while an array bank holds it";
    end;
  end;
  pop_buffer();
end;

rule "descriptor queued"
  !faulted & buffered > 0 & buffer[0].kind = DESCRIPTOR & queued < QUEUE_SIZE
==>
begin
  queue[queued].descriptor := buffer[0].descriptor;
  queue[queued].tag := next_tag;
  queue[queued].has_bank := false;
  queue[queued].loaded := false;
  queue[queued].issued := 0;
  queue[queued].committed := 0;
  queued := queued + 1;
  next_tag := (next_tag + 1) % TAGS;
  pop_buffer();
end;

rule "word dropped by a faulted tile"
  faulted & buffered > 0
==>
begin
  pop_buffer();
end;

-- SEQUENCER

rule "weight set loaded into an array bank"
  unbanked_pass() < QUEUE_SIZE & !weight_bank[next_array_bank].owned
==>
var q: queue_index_t;
begin
  q := unbanked_pass();
  if queue[q].tag % 2 != next_array_bank then
    error "array banks out of step with the passes";
  end;
  weight_bank[next_array_bank].owned := true;
  weight_bank[next_array_bank].set := queue[q].descriptor.set;
  queue[q].has_bank := true;
  queue[q].array_bank := next_array_bank;
  queue[q].loaded := true;
  next_array_bank := 1 - next_array_bank;
end;

rule "weight set reloaded for a replay"
  queued > 0 & queue[0].has_bank & !queue[0].loaded
==>
begin
  queue[0].loaded := true;
end;

rule "vector issued"
  !faulted & in_flight < DEPTH & issuing_pass() < QUEUE_SIZE &
  queue[issuing_pass()].loaded &
  act_full[queue[issuing_pass()].descriptor.bank]
     [word_of(queue[issuing_pass()].descriptor, queue[issuing_pass()].issued)] &
  row_open(row_of(queue[issuing_pass()].descriptor, queue[issuing_pass()].issued),
           queue[issuing_pass()].tag)
==>
var q: queue_index_t;
var i: index_t;
var r: row_t;
begin
  q := issuing_pass();
  i := queue[q].issued;
  r := row_of(queue[q].descriptor, i);
  flight[in_flight].tag := queue[q].tag;
  flight[in_flight].index := i;
  flight[in_flight].epoch := epoch;
  in_flight := in_flight + 1;
  queue[q].issued := i + 1;
  if ROW_FLAG_AT_ISSUE & queue[q].descriptor.last then
    rows[r].state := ROW_LAST_ISSUED;
    rows[r].owner := queue[q].tag;
  end;
end;

rule "vector of an old epoch discarded"
  in_flight > 0 & flight[0].epoch != epoch
==>
begin
  pop_flight();
end;

rule "vector committed"
  in_flight > 0 & flight[0].epoch = epoch
==>
var r: row_t;
var w: word_t;
begin
  if queued = 0 then
    error "commit with no pass queued";
  end;
  if flight[0].tag != queue[0].tag | flight[0].index != queue[0].committed then
    error "vectors commit out of order";
  end;

  w := word_of(queue[0].descriptor, flight[0].index);
  if queue[0].descriptor.release then
    if !act_full[queue[0].descriptor.bank][w] then
      error "release of an activation word that is not full";
    end;
    act_full[queue[0].descriptor.bank][w] := false;
  end;

  r := row_of(queue[0].descriptor, flight[0].index);
  if rows[r].state = ROW_WAIT_DRAIN then
    error "write to a row that is waiting to drain";
  end;
  if queue[0].descriptor.last then
    if ROW_FLAG_AT_ISSUE & (rows[r].state != ROW_LAST_ISSUED | rows[r].owner != queue[0].tag) then
      error "last-pass write to a row not marked by its pass";
    end;
    rows[r].state := ROW_WAIT_DRAIN;
    rows[r].owner := queue[0].tag;
  end;

  if replay_count > 0 & replay_tag = flight[0].tag & replay_index = flight[0].index then
    replay_count := 0;
    undefine replay_tag;
    undefine replay_index;
  end;

  queue[0].committed := queue[0].committed + 1;
  if queue[0].committed = queue[0].descriptor.length then
    weight_bank[queue[0].array_bank].owned := false;
    undefine weight_bank[queue[0].array_bank].set;
    pop_queue();
  end;
  pop_flight();
end;

rule "vector fails its check"
  in_flight > 0 & flight[0].epoch = epoch
==>
begin
  if replay_count > 0 & (replay_tag != flight[0].tag | replay_index != flight[0].index) then
    replay_count := 0;
  end;
  if replay_count = REPLAY_LIMIT then
    abort_tile();
  else
    replay_count := replay_count + 1;
    replay_tag := flight[0].tag;
    replay_index := flight[0].index;
    epoch := !epoch;
    if flight[0].tag != queue[0].tag then
      error "failing vector is not of the oldest pass";
    end;
    queue[0].issued := flight[0].index;
    queue[0].loaded := false;

    -- Marks set by the dropped vectors are cleared and set again on their reissue, so that
    -- a dropped younger last-pass vector cannot hold back the replay of an older one.
    for r: row_t do
      if rows[r].state = ROW_LAST_ISSUED &
         (rows[r].owner != queue[0].tag |
          (r + ROWS - queue[0].descriptor.base) % ROWS >= flight[0].index) then
        rows[r].state := ROW_IDLE;
        undefine rows[r].owner;
      end;
    end;
    for q: queue_index_t do
      if q > 0 & q < queued then
        if queue[q].committed != 0 then
          error "younger pass committed ahead of a failing vector";
        end;
        queue[q].issued := 0;
      end;
    end;
  end;
end;

-- DRAIN

ruleset r: row_t do
  rule "row drained"
    !faulted & rows[r].state = ROW_WAIT_DRAIN &
    forall p: row_t do p >= r | rows[p].state != ROW_WAIT_DRAIN end
  ==>
  begin
    rows[r].state := ROW_IDLE;
    undefine rows[r].owner;
  end;
end;

-- INVARIANTS

invariant "fill credits conserved"
  fill_credits + buffered = BUFFER_SIZE;

invariant "at most two passes own array banks"
  forall q: queue_index_t do q >= queued | q < 2 | !queue[q].has_bank end;

invariant "array bank owned exactly while its pass is queued"
  forall a: array_bank_t do
    weight_bank[a].owned =
      exists q: queue_index_t do q < queued & queue[q].has_bank & queue[q].array_bank = a end
  end;

invariant "nothing owned while faulted"
  faulted -> (queued = 0 &
              forall b: bank_t do forall w: word_t do !act_full[b][w] end end &
              forall r: row_t do rows[r].state = ROW_IDLE end);
