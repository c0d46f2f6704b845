const
  SLICES: 2;
  SLOTS: 4;                 -- two rows of two columns
  GROUP: 2;
  POINTERS: 8;              -- slot and lap bit
  STAMPS: 16;
  CAPACITY: 8;              -- half the stamp range, as 16,384 is of 2^15
  PASS: 3;                  -- receives per pass
  RECEIVES: 4;
  FIFO_DEPTH: 3;

  -- FIXES
  -- Each is set false by run.sh in one variant to show the hazard it closes.
  WAIT_FOR_APPENDS: true;   -- pass waits until its receives' appends reach the slices
  OLDER_THAN_LOST: true;    -- second condition of the commit rule
  RESERVE_FIFO: true;       -- pass reserves P result entries at its start
  SLOT_BOUND: true;         -- horizon applied as a slot bound, not a stamp compare
  WRAP_COMPARE: true;       -- cross-slice select compares stamps modulo 2^4
  BOUND_ROUNDS_DOWN: true;  -- horizon to slot bound counts only this slice's later stamps

type
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  stamp_t: 0..STAMPS-1;
  index_t: 0..PASS-1;
  id_t: scalarset(RECEIVES);
  key_t: scalarset(2);

  receive_state_t: enum { FREE, WAITING, RESEARCH, SEARCHING, ANSWERED };
  slice_phase_t: enum { IDLE, LOADED, DONE };

  receive_t: record
    state: receive_state_t;
    any: boolean;                             -- mask all ones
    key: key_t;
    horizon: stamp_t;
    unwritten: array [slice_t] of boolean;    -- an older append is still on its way
    researches: 0..PASS-1;
    expect_hit: boolean;
    expect_desc: stamp_t;
    result_hit: boolean;
    result_desc: stamp_t;
  end;

  slice_state_t: record
    phase: slice_phase_t;
    valid: array [slot_t] of boolean;
    key: array [slot_t] of key_t;
    head: pointer_t;
    tail: pointer_t;
    bound: array [index_t] of pointer_t;
    hit: array [index_t] of boolean;
    winner: array [index_t] of pointer_t;
  end;

  append_t: record
    valid: boolean;
    key: key_t;
  end;

  claim_t: record
    valid: boolean;
    hit: array [index_t] of boolean;
  end;

var
  -- INTAKE
  stamp_counter: stamp_t;
  sent: array [slice_t] of pointer_t;         -- tail as counted by the top
  append_link: array [slice_t] of append_t;
  receive: array [id_t] of receive_t;
  waiting: array [0..RECEIVES-1] of id_t;
  waiting_count: 0..RECEIVES;

  -- PASS AND COMMIT
  pass_running: boolean;
  pass_valid: array [index_t] of boolean;
  pass_id: array [index_t] of id_t;
  research: array [index_t] of id_t;
  research_count: 0..PASS;
  descriptor: array [slice_t] of array [slot_t] of stamp_t;

  -- RESULT FIFO
  fifo: array [0..FIFO_DEPTH-1] of id_t;
  fifo_count: 0..FIFO_DEPTH;
  reserved: 0..PASS;

  -- SLICES AND LINKS
  slice: array [slice_t] of slice_state_t;
  load_link: array [slice_t] of boolean;
  claim_link: array [slice_t] of claim_t;
  done_link: array [slice_t] of boolean;

  -- REFERENCE
  reference_live: array [stamp_t] of boolean;
  entry_key: array [stamp_t] of key_t;
  taken: array [stamp_t] of boolean;

-- ARITHMETIC

function stamp_wrap(value: -64..64): stamp_t;
begin
  return (value % STAMPS + STAMPS) % STAMPS;
end;

function pointer_wrap(value: -64..64): pointer_t;
begin
  return (value % POINTERS + POINTERS) % POINTERS;
end;

function stamp_of(s: slice_t; pointer: pointer_t): stamp_t;
begin
  return stamp_wrap(SLICES * pointer + s);
end;

-- Stamp a is older than stamp b.
function older(a: stamp_t; b: stamp_t): boolean;
begin
  if WRAP_COMPARE then
    return stamp_wrap(b - a) >= 1 & stamp_wrap(b - a) < CAPACITY;
  else
    return a < b;
  end;
end;

function matches(r: receive_t; key: key_t): boolean;
begin
  if r.any then
    return true;
  end;
  return r.key = key;
end;

function group_empty(s: slice_t; pointer: pointer_t): boolean;
begin
  for column: 0..GROUP-1 do
    if slice[s].valid[(pointer + column) % SLOTS] then
      return false;
    end;
  end;
  return true;
end;

-- INTAKE

ruleset key: key_t do
  rule "arrival"
    !append_link[stamp_counter % SLICES].valid &
    pointer_wrap(sent[stamp_counter % SLICES] - slice[stamp_counter % SLICES].head) < SLOTS
  ==>
  var
    s: slice_t;
  begin
    s := stamp_counter % SLICES;
    append_link[s].valid := true;
    append_link[s].key := key;
    assert isundefined(descriptor[s][sent[s] % SLOTS]) "descriptor slot still in use";
    descriptor[s][sent[s] % SLOTS] := stamp_counter;
    sent[s] := pointer_wrap(sent[s] + 1);

    assert !reference_live[stamp_counter] "stamp reused while live";
    reference_live[stamp_counter] := true;
    entry_key[stamp_counter] := key;
    taken[stamp_counter] := false;
    stamp_counter := stamp_wrap(stamp_counter + 1);
  end;
endruleset;

procedure post(id: id_t);
var
  stamp: stamp_t;
begin
  receive[id].state := WAITING;
  receive[id].horizon := stamp_counter;
  receive[id].researches := 0;
  for s: slice_t do
    receive[id].unwritten[s] := append_link[s].valid;
  end;

  -- reference: oldest live match at acceptance
  receive[id].expect_hit := false;
  for distance := CAPACITY to 1 by -1 do
    stamp := stamp_wrap(stamp_counter - distance);
    if !receive[id].expect_hit & reference_live[stamp] & matches(receive[id], entry_key[stamp]) then
      receive[id].expect_hit := true;
      receive[id].expect_desc := stamp;
      reference_live[stamp] := false;
      undefine entry_key[stamp];
    end;
  end;

  waiting[waiting_count] := id;
  waiting_count := waiting_count + 1;
end;

ruleset id: id_t; key: key_t do
  rule "post exact"
    receive[id].state = FREE
  ==>
  begin
    receive[id].any := false;
    receive[id].key := key;
    post(id);
  end;
endruleset;

ruleset id: id_t do
  rule "post all ones"
    receive[id].state = FREE
  ==>
  begin
    receive[id].any := true;
    post(id);
  end;
endruleset;

-- SLICE

ruleset s: slice_t do
  rule "append write"
    append_link[s].valid
  ==>
  var
    slot: slot_t;
  begin
    slot := slice[s].tail % SLOTS;
    assert pointer_wrap(slice[s].tail - slice[s].head) < SLOTS "append to a full slice";
    assert !slice[s].valid[slot] "append over a live entry";
    slice[s].valid[slot] := true;
    slice[s].key[slot] := append_link[s].key;
    slice[s].tail := pointer_wrap(slice[s].tail + 1);
    undefine append_link[s];
    append_link[s].valid := false;
    for id: id_t do
      if receive[id].state != FREE then
        receive[id].unwritten[s] := false;
      end;
    end;
  end;
endruleset;

ruleset s: slice_t do
  rule "slice takes message"
    claim_link[s].valid | load_link[s]
  ==>
  var
    next_stamp: stamp_t;
    distance: 0..STAMPS-1;
    pointer: pointer_t;
  begin
    if claim_link[s].valid then
      -- claim
      assert slice[s].phase = DONE "claim in a slice that has no result";
      for i: index_t do
        if claim_link[s].hit[i] then
          assert slice[s].hit[i] "claim without a winner";
          pointer := slice[s].winner[i];
          assert slice[s].valid[pointer % SLOTS] "claim of a free slot";
          slice[s].valid[pointer % SLOTS] := false;
          undefine slice[s].key[pointer % SLOTS];
        end;
      end;
      undefine claim_link[s];
      claim_link[s].valid := false;

      -- head past empty groups, up to the tail group
      for g: 1..SLOTS/GROUP do
        if slice[s].head != slice[s].tail - slice[s].tail % GROUP & group_empty(s, slice[s].head) then
          slice[s].head := pointer_wrap(slice[s].head + GROUP);
        end;
      end;
      slice[s].phase := IDLE;
      undefine slice[s].bound;
      undefine slice[s].hit;
      undefine slice[s].winner;
    else
      -- pass load
      assert slice[s].phase = IDLE "pass load before the previous claim";
      load_link[s] := false;
      next_stamp := stamp_of(s, slice[s].tail);
      for i: index_t do
        if pass_valid[i] then
          distance := stamp_wrap(next_stamp - receive[pass_id[i]].horizon);
          if BOUND_ROUNDS_DOWN then
            distance := distance / SLICES;
          else
            distance := (distance + SLICES - 1) / SLICES;
          end;
          assert distance <= pointer_wrap(slice[s].tail - slice[s].head) "slot bound below the head";
          slice[s].bound[i] := pointer_wrap(slice[s].tail - distance);
        end;
      end;
      slice[s].phase := LOADED;
    end;
  end;
endruleset;

ruleset s: slice_t do
  rule "slice search"
    slice[s].phase = LOADED & !done_link[s]
  ==>
  var
    pointer: pointer_t;
    candidate: boolean;
  begin
    for i: index_t do
      slice[s].hit[i] := false;
      if pass_valid[i] then
        for offset: 0..SLOTS-1 do
          pointer := pointer_wrap(slice[s].head + offset);
          if SLOT_BOUND then
            candidate := offset < pointer_wrap(slice[s].bound[i] - slice[s].head);
          else
            candidate := older(stamp_of(s, pointer), receive[pass_id[i]].horizon);
          end;
          candidate := candidate & offset < pointer_wrap(slice[s].tail - slice[s].head);
          if !slice[s].hit[i] & candidate & slice[s].valid[pointer % SLOTS] then
            if matches(receive[pass_id[i]], slice[s].key[pointer % SLOTS]) then
              slice[s].hit[i] := true;
              slice[s].winner[i] := pointer;
            end;
          end;
        end;
      end;
      if !slice[s].hit[i] then
        undefine slice[s].winner[i];
      end;
    end;
    slice[s].phase := DONE;
    done_link[s] := true;
  end;
endruleset;

-- PASS START

-- Every append accepted before the newest receive of the next pass has reached its slice.
function appends_written(): boolean;
var
  newest: id_t;
begin
  if waiting_count = 0 then
    return true;
  end;
  if research_count + waiting_count <= PASS then
    newest := waiting[waiting_count - 1];
  else
    newest := waiting[PASS - research_count - 1];
  end;
  return forall s: slice_t do !receive[newest].unwritten[s] end;
end;

rule "pass start"
  !pass_running &
  research_count + waiting_count > 0 &
  (!RESERVE_FIFO | fifo_count + PASS <= FIFO_DEPTH) &
  (!WAIT_FOR_APPENDS | appends_written())
==>
var
  count: 0..PASS;
begin
  count := 0;
  for i: index_t do
    if i < research_count then
      pass_id[i] := research[i];
      pass_valid[i] := true;
      count := count + 1;
    end;
  end;
  research_count := 0;
  undefine research;

  while count < PASS & waiting_count > 0 do
    pass_id[count] := waiting[0];
    pass_valid[count] := true;
    for j: 0..RECEIVES-2 do
      if j + 1 < waiting_count then
        waiting[j] := waiting[j + 1];
      end;
    end;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
    count := count + 1;
  end;

  for i: index_t do
    if pass_valid[i] then
      receive[pass_id[i]].state := SEARCHING;
    end;
  end;
  if RESERVE_FIFO then
    reserved := PASS;
  end;
  for s: slice_t do
    load_link[s] := true;
  end;
  pass_running := true;
end;

-- SELECT AND COMMIT

rule "commit"
  pass_running & done_link[0] & done_link[1]
==>
var
  hit: array [index_t] of boolean;
  winner_slice: array [index_t] of slice_t;
  winner: array [index_t] of pointer_t;
  stamp: array [index_t] of stamp_t;
  commits: array [index_t] of boolean;
  candidate: stamp_t;
  id: id_t;
begin
  -- cross-slice select, lowest slice wins a tie
  for i: index_t do
    hit[i] := false;
    if pass_valid[i] then
      for s: slice_t do
        if slice[s].hit[i] then
          candidate := stamp_of(s, slice[s].winner[i]);
          if !hit[i] | older(candidate, stamp[i]) then
            hit[i] := true;
            winner_slice[i] := s;
            winner[i] := slice[s].winner[i];
            stamp[i] := candidate;
          end;
        end;
      end;
    end;
  end;

  -- post order
  for i: index_t do
    commits[i] := false;
    if pass_valid[i] then
      commits[i] := true;
      if hit[i] then
        for j: index_t do
          if j < i & pass_valid[j] & hit[j] then
            if commits[j] & winner_slice[j] = winner_slice[i] & winner[j] = winner[i] then
              commits[i] := false;
            end;
            if OLDER_THAN_LOST & !commits[j] & !older(stamp[i], stamp[j]) then
              commits[i] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- claims, one message per slice and pass
  for s: slice_t do
    claim_link[s].valid := true;
    for i: index_t do
      claim_link[s].hit[i] := pass_valid[i] & hit[i] & commits[i] & winner_slice[i] = s;
    end;
    done_link[s] := false;
  end;

  -- results in commit order, re-searches in post order
  reserved := 0;
  for i: index_t do
    if pass_valid[i] then
      id := pass_id[i];
      if commits[i] then
        receive[id].result_hit := hit[i];
        if hit[i] then
          assert !taken[stamp[i]] "entry taken twice";
          taken[stamp[i]] := true;
          assert !isundefined(descriptor[winner_slice[i]][winner[i] % SLOTS]) "descriptor of a free slot";
          receive[id].result_desc := descriptor[winner_slice[i]][winner[i] % SLOTS];
          undefine descriptor[winner_slice[i]][winner[i] % SLOTS];
        end;
        assert fifo_count < FIFO_DEPTH "result FIFO overflow";
        fifo[fifo_count] := id;
        fifo_count := fifo_count + 1;
        receive[id].state := ANSWERED;
      else
        assert receive[id].researches < PASS - 1 "receive searched more than P-1 times again";
        receive[id].researches := receive[id].researches + 1;
        receive[id].state := RESEARCH;
        research[research_count] := id;
        research_count := research_count + 1;
      end;
    end;
  end;

  undefine pass_id;
  for i: index_t do
    pass_valid[i] := false;
  end;
  pass_running := false;
end;

-- RESULT PORT

rule "result"
  fifo_count > 0
==>
var
  id: id_t;
begin
  id := fifo[0];
  assert receive[id].state = ANSWERED "result of a receive that is not answered";
  assert receive[id].result_hit = receive[id].expect_hit "hit differs from the sequential reference";
  if receive[id].expect_hit then
    assert receive[id].result_desc = receive[id].expect_desc "descriptor differs from the sequential reference";
  end;

  for j: 0..FIFO_DEPTH-2 do
    if j + 1 < fifo_count then
      fifo[j] := fifo[j + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  undefine receive[id];
  receive[id].state := FREE;
end;

-- START

startstate
begin
  stamp_counter := 0;
  for s: slice_t do
    sent[s] := 0;
    append_link[s].valid := false;
    load_link[s] := false;
    claim_link[s].valid := false;
    done_link[s] := false;
    slice[s].phase := IDLE;
    slice[s].head := 0;
    slice[s].tail := 0;
    for slot: slot_t do
      slice[s].valid[slot] := false;
    end;
  end;
  for id: id_t do
    receive[id].state := FREE;
  end;
  waiting_count := 0;
  pass_running := false;
  for i: index_t do
    pass_valid[i] := false;
  end;
  research_count := 0;
  fifo_count := 0;
  reserved := 0;
  for stamp: stamp_t do
    reference_live[stamp] := false;
    taken[stamp] := false;
  end;
end;

-- PROPERTIES

invariant "live entries within the stamp span"
  forall s: slice_t do
    forall offset: 0..SLOTS-1 do
      (offset < pointer_wrap(slice[s].tail - slice[s].head) & slice[s].valid[(slice[s].head + offset) % SLOTS]) ->
        stamp_wrap(stamp_counter - stamp_of(s, pointer_wrap(slice[s].head + offset))) <= CAPACITY
    end
  end;

invariant "no live slot outside head to tail"
  forall s: slice_t do
    forall offset: 0..SLOTS-1 do
      offset >= pointer_wrap(slice[s].tail - slice[s].head) ->
        !slice[s].valid[(slice[s].head + offset) % SLOTS]
    end
  end;

liveness "every receive is answered"
  forall id: id_t do
    receive[id].state = FREE
  end;
