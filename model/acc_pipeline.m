-- Accumulator read, add and write, cycle by cycle from stage 15 to stage 18.

const
  ROWS: 2;
  MOD: 3;                    -- partial sums are kept modulo MOD
  SUM_MAX: 1;                -- column sums 1 to SUM_MAX
  UNKNOWN: MOD;              -- read data of a same-row read and write at one edge
  SEQS: 8;
  OUTSTANDING: 4;            -- vectors issued and not yet committed
  OLD_LIMIT: 1;              -- old-epoch vectors still arriving after a mismatch
  FORWARD: true;
  OLDER_WINS: true;
  DRAIN_AFTER_COMMIT: true;

type
  row_t: 0..ROWS-1;
  value_t: 0..MOD-1;
  data_t: 0..MOD;
  sum_t: 1..SUM_MAX;
  seq_t: 0..SEQS-1;
  pending_index_t: 0..OUTSTANDING-1;
  pending_count_t: 0..OUTSTANDING;
  old_count_t: 0..OLD_LIMIT;

  input_t: enum { IN_BUBBLE, IN_NEW, IN_REPLAY, IN_OLD };
  row_state_t: enum { ROW_IDLE, ROW_LAST_ISSUED, ROW_WAIT_DRAIN };

  entry_t: record            -- a vector as the sequencer issues it
    seq: seq_t;
    row: row_t;
    first: boolean;
    last: boolean;
    sum: sum_t;
  end;

  stage_t: record
    valid: boolean;
    epoch: boolean;
    vector: entry_t;
    read_data: data_t;       -- stage 16
    bypass_valid: boolean;   -- stage 16, write seen at the read's own edge
    bypass: value_t;
    operand: value_t;        -- stage 17
    result: value_t;         -- stage 18
  end;

  drain_t: record
    valid: boolean;
    row: row_t;
    read_data: data_t;
  end;

var
  -- ACCUMULATOR
  s15: stage_t;
  s16: stage_t;
  s17: stage_t;
  s18: stage_t;
  drain15: drain_t;
  drain16: drain_t;
  memory: array [row_t] of value_t;
  epoch: boolean;

  -- SEQUENCER
  rows: array [row_t] of row_state_t;
  issue_epoch: boolean;
  next_seq: seq_t;
  pending: array [pending_index_t] of entry_t;
  pending_count: pending_count_t;
  restart_wait: boolean;
  replay_last: boolean;      -- a replay started in the previous cycle
  old_left: old_count_t;

  -- REFERENCE
  committed_seq: seq_t;      -- next vector to commit
  reference: array [row_t] of value_t;

-- HELPERS

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_drain(var d: drain_t);
begin
  undefine d;
  d.valid := false;
end;

procedure renumber(var s: stage_t);
begin
  if s.valid then
    s.vector.seq := (s.vector.seq + SEQS - 1) % SEQS;
  end;
end;

function outstanding(): 0..SEQS-1;
begin
  return (next_seq + SEQS - committed_seq) % SEQS;
end;

function row_open(r: row_t): boolean;
begin
  return rows[r] = ROW_IDLE;
end;

function first_drain_row(): 0..ROWS;
begin
  for r: row_t do
    if rows[r] = ROW_WAIT_DRAIN | (!DRAIN_AFTER_COMMIT & rows[r] = ROW_LAST_ISSUED) then
      return r;
    end;
  end;
  return ROWS;
end;

function pipeline_empty(): boolean;
begin
  return !s15.valid & !s16.valid & !s17.valid & !s18.valid;
end;

-- START

startstate
begin
  clear_stage(s15);
  clear_stage(s16);
  clear_stage(s17);
  clear_stage(s18);
  clear_drain(drain15);
  clear_drain(drain16);
  for r: row_t do
    memory[r] := 0;
    reference[r] := 0;
    rows[r] := ROW_IDLE;
  end;
  epoch := false;
  issue_epoch := false;
  next_seq := 0;
  undefine pending;
  pending_count := 0;
  restart_wait := false;
  replay_last := false;
  old_left := 0;
  committed_seq := 0;
end;

-- CLOCK

ruleset input: input_t; row: row_t; first: boolean; last: boolean; sum: sum_t;
        drain: boolean; fail16: boolean; fail18: boolean do
  rule "clock"
    -- one instance for each distinct input
    (input = IN_BUBBLE -> (row = 0 & !first & !last & sum = 1)) &
    (input = IN_REPLAY -> (row = 0 & !first & !last & sum = 1)) &
    (input = IN_OLD -> (!last & sum = 1)) &

    -- what the sequencer may issue
    (input = IN_NEW -> (!restart_wait & pending_count = 0 & outstanding() < OUTSTANDING & row_open(row))) &
    (input = IN_REPLAY -> (pending_count > 0 & (!restart_wait | pipeline_empty()) &
                           row_open(pending[0].row))) &
    (input = IN_OLD -> (restart_wait & old_left > 0)) &
    (restart_wait -> (input = IN_BUBBLE | input = IN_OLD | input = IN_REPLAY)) &

    -- a drain read takes a free read slot
    (drain -> (first_drain_row() < ROWS &
               (input = IN_BUBBLE | ((input = IN_NEW | input = IN_OLD) & first) |
                (input = IN_REPLAY & pending[0].first)))) &

    -- the epoch is compared on entry to stage 16, so stages 16 to 18 hold live vectors only
    (fail16 -> s16.valid) &
    (fail18 -> s18.valid)
  ==>
  var incoming: stage_t;
  var next15: stage_t;
  var next16: stage_t;
  var next17: stage_t;
  var next18: stage_t;
  var next_drain15: drain_t;
  var next_drain16: drain_t;
  var write_valid: boolean;
  var write_row: row_t;
  var write_value: value_t;
  var operand: data_t;
  var replay_from: 0..3;     -- 0 none, 1 stage 16, 2 stage 18, 3 stage 18 joining the last replay
  var commit: boolean;
  var new_epoch: boolean;
  var list: array [0..OUTSTANDING] of entry_t;
  var listed: 0..OUTSTANDING + 1;
  begin
    clear_stage(incoming);
    clear_stage(next15);
    clear_stage(next16);
    clear_stage(next17);
    clear_stage(next18);
    clear_drain(next_drain15);
    clear_drain(next_drain16);
    undefine list;
    listed := 0;

    -- SEQUENCER ISSUE
    switch input
    case IN_NEW:
      incoming.valid := true;
      incoming.epoch := issue_epoch;
      incoming.vector.seq := next_seq;
      incoming.vector.row := row;
      incoming.vector.first := first;
      incoming.vector.last := last;
      incoming.vector.sum := sum;
      next_seq := (next_seq + 1) % SEQS;
    case IN_REPLAY:
      if restart_wait then
        restart_wait := false;
        old_left := 0;
        issue_epoch := epoch;
      end;
      incoming.valid := true;
      incoming.epoch := issue_epoch;
      incoming.vector := pending[0];
      for i: pending_index_t do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        end;
      end;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
    case IN_OLD:
      -- contents of a dropped vector still in the array, only its row and read matter
      incoming.valid := true;
      incoming.epoch := issue_epoch;
      incoming.vector.seq := 0;
      incoming.vector.row := row;
      incoming.vector.first := first;
      incoming.vector.last := false;
      incoming.vector.sum := 1;
      old_left := old_left - 1;
    else
    end;
    if incoming.valid & input != IN_OLD & incoming.vector.last then
      rows[incoming.vector.row] := ROW_LAST_ISSUED;
    end;

    -- VERDICTS
    -- The adder verdict at 18 is older than the array verdict at 16. One that comes in
    -- the cycle after a replay started belongs to a vector that was at 17 then, and joins
    -- that replay at its front.
    if fail18 & replay_last then
      if OLDER_WINS then
        replay_from := 3;
      else
        replay_from := 0;
      end;
    elsif fail18 & (OLDER_WINS | !fail16) then
      replay_from := 2;
    elsif fail16 then
      replay_from := 1;
    else
      replay_from := 0;
    end;
    if replay_from = 1 | replay_from = 2 then
      new_epoch := !epoch;
    else
      new_epoch := epoch;
    end;

    -- STAGE 18, ADDER CHECK, WRITE AND COMMIT
    commit := s18.valid & !fail18;
    write_valid := commit;
    if commit then
      if s18.vector.seq != committed_seq then
        error "vectors commit out of order or a vector was lost";
      end;
      if s18.vector.first then
        reference[s18.vector.row] := s18.vector.sum;
      else
        reference[s18.vector.row] := (reference[s18.vector.row] + s18.vector.sum) % MOD;
      end;
      if s18.result != reference[s18.vector.row] then
        error "committed row differs from the sum of its committed vectors";
      end;
      if rows[s18.vector.row] = ROW_WAIT_DRAIN then
        error "write to a row that is waiting to drain";
      end;
      if s18.vector.last then
        if rows[s18.vector.row] != ROW_LAST_ISSUED & DRAIN_AFTER_COMMIT then
          error "last-pass write to a row that was not marked";
        end;
        rows[s18.vector.row] := ROW_WAIT_DRAIN;
      end;
      write_row := s18.vector.row;
      write_value := s18.result;
      committed_seq := (committed_seq + 1) % SEQS;
    end;

    -- STAGE 17, ADD
    if s17.valid & replay_from != 2 then
      next18 := s17;
      if s17.vector.first then
        next18.result := s17.vector.sum;
      else
        if FORWARD & write_valid & write_row = s17.vector.row then
          operand := write_value;
        else
          operand := s17.operand;
        end;
        if operand = UNKNOWN then
          error "unknown read data used by the adder";
        end;
        if operand != reference[s17.vector.row] then
          error "stale partial sum used by the adder";
        end;
        next18.result := (operand + s17.vector.sum) % MOD;
      end;
      undefine next18.read_data;
      undefine next18.bypass_valid;
      undefine next18.bypass;
      undefine next18.operand;
    end;

    -- STAGE 16, READ DATA AND ARRAY VERDICT
    if s16.valid & replay_from = 0 then
      next17 := s16;
      if !s16.vector.first then
        if FORWARD & write_valid & write_row = s16.vector.row then
          next17.operand := write_value;
        elsif FORWARD & s16.bypass_valid then
          next17.operand := s16.bypass;
        else
          next17.operand := s16.read_data;
        end;
      end;
      undefine next17.read_data;
      undefine next17.bypass_valid;
      undefine next17.bypass;
    end;
    if drain16.valid then
      if drain16.read_data = UNKNOWN then
        error "drain read returned unknown data";
      end;
      if drain16.read_data != reference[drain16.row] then
        error "drained row differs from the sum of its committed vectors";
      end;
    end;

    -- STAGE 15, READ ISSUE
    -- A read and a write of one row at the same edge return unknown data, and the written
    -- value is kept beside the read for stage 16 to choose.
    if s15.valid & s15.epoch = new_epoch then
      next16 := s15;
      if !s15.vector.first then
        if write_valid & write_row = s15.vector.row then
          next16.read_data := UNKNOWN;
          next16.bypass_valid := true;
          next16.bypass := write_value;
        else
          next16.read_data := memory[s15.vector.row];
          next16.bypass_valid := false;
        end;
      end;
    end;
    if drain15.valid then
      next_drain16 := drain15;
      if write_valid & write_row = drain15.row then
        next_drain16.read_data := UNKNOWN;
      else
        next_drain16.read_data := memory[drain15.row];
      end;
    end;
    if drain then
      next_drain15.valid := true;
      next_drain15.row := first_drain_row();
      if rows[next_drain15.row] = ROW_WAIT_DRAIN | !DRAIN_AFTER_COMMIT then
        rows[next_drain15.row] := ROW_IDLE;
      end;
    end;
    if incoming.valid then
      next15 := incoming;
    end;

    -- MEMORY WRITE
    if write_valid then
      memory[write_row] := write_value;
    end;

    -- REPLAY
    -- The failing vector and every younger one are issued again, ahead of what was still
    -- waiting, and marks of dropped last-pass vectors are cleared until their reissue.
    if replay_from = 3 then
      list[listed] := s18.vector;
      listed := listed + 1;
      for i: pending_index_t do
        if i < pending_count then
          if listed > OUTSTANDING - 1 then
            error "replay list overflow";
          end;
          list[listed] := pending[i];
          listed := listed + 1;
        end;
      end;
      undefine pending;
      for i: pending_index_t do
        if i < listed then
          pending[i] := list[i];
        end;
      end;
      pending_count := listed;
      if s18.vector.last & rows[s18.vector.row] = ROW_LAST_ISSUED then
        rows[s18.vector.row] := ROW_IDLE;
      end;
    elsif replay_from != 0 then
      if replay_from = 2 then
        list[listed] := s18.vector;
        listed := listed + 1;
        if s17.valid then
          list[listed] := s17.vector;
          listed := listed + 1;
        end;
      end;
      if s16.valid then
        list[listed] := s16.vector;
        listed := listed + 1;
      end;
      if s15.valid & s15.epoch = epoch then
        list[listed] := s15.vector;
        listed := listed + 1;
      end;
      if incoming.valid & incoming.epoch = epoch & input != IN_OLD then
        list[listed] := incoming.vector;
        listed := listed + 1;
      end;
      for i: pending_index_t do
        if i < pending_count then
          if listed > OUTSTANDING - 1 then
            error "replay list overflow";
          end;
          list[listed] := pending[i];
          listed := listed + 1;
        end;
      end;
      if listed > OUTSTANDING then
        error "replay list overflow";
      end;
      undefine pending;
      for i: pending_index_t do
        if i < listed then
          pending[i] := list[i];
        end;
      end;
      pending_count := listed;
      for r: row_t do
        if rows[r] = ROW_LAST_ISSUED &
           !(next18.valid & next18.vector.last & next18.vector.row = r) then
          rows[r] := ROW_IDLE;
        end;
      end;
      restart_wait := true;
      old_left := OLD_LIMIT;
      if next15.valid & next15.epoch = epoch then
        clear_stage(next15);
      end;
    end;

    -- sequence numbers are kept relative to the next commit
    if write_valid then
      renumber(next15);
      renumber(next16);
      renumber(next17);
      renumber(next18);
      for i: pending_index_t do
        if i < pending_count then
          pending[i].seq := (pending[i].seq + SEQS - 1) % SEQS;
        end;
      end;
      next_seq := (next_seq + SEQS - 1) % SEQS;
      committed_seq := 0;
    end;

    replay_last := (replay_from = 1 | replay_from = 2);
    epoch := new_epoch;
    s15 := next15;
    s16 := next16;
    s17 := next17;
    s18 := next18;
    drain15 := next_drain15;
    drain16 := next_drain16;
  end;
end;

-- INVARIANTS

invariant "rows hold their reference sums once no write is pending"
  forall r: row_t do
    (s18.valid & s18.vector.row = r) | memory[r] = reference[r]
  end;

invariant "outstanding vectors bounded"
  outstanding() <= OUTSTANDING;
