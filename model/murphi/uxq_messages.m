const
  SLICES: 2;
  SLOTS: 2;                 -- per slice
  POINTERS: 4;              -- slot and lap bit
  STAMPS: 8;
  CAPACITY: 4;              -- half the stamp range, as 16,384 is of 2^15
  PASS: 3;                  -- receives per pass
  RECEIVES: 3;              -- outstanding at once

  -- FIXES
  -- Each is set false by run.sh in one variant to show the hazard it closes.
  WAIT_FOR_APPENDS: true;   -- pass waits until its receives' appends reach the slices
  SAME_WINNER: true;        -- first condition of the commit rule
  OLDER_THAN_LOST: true;    -- second condition of the commit rule
  PARTIAL_PASS: true;       -- a pass starts without waiting for P receives
  SLOT_BOUND: true;         -- horizon applied as a slot bound, not a stamp compare
  WRAP_COMPARE: true;       -- cross-slice select compares stamps modulo 2^3
  BOUND_ROUNDS_DOWN: true;  -- horizon to slot bound counts only this slice's later stamps

  -- Every state is turned back by one slot per slice when the stamp counter reaches SLICES,
  -- which keeps one state of each rotation and cuts the count by four. Traces then show
  -- stamps relative to the counter. The plain compare is not rotation invariant, so its
  -- variant runs without this.
  ROTATE: true;

  -- Liveness doubles the run time, so run.sh checks it at P = 2. The inputs can then stop
  -- for good, so the engine is seen to finish its work on its own.
  CHECK_LIVENESS: false;

type
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  stamp_t: 0..STAMPS-1;
  index_t: 0..PASS-1;
  order_t: 0..RECEIVES-1;
  key_t: scalarset(2);

  -- Outstanding receives are kept in acceptance order, so a pass is always the first entries.
  receive_t: record
    any: boolean;                             -- mask all ones
    key: key_t;
    horizon: stamp_t;
    unwritten: array [slice_t] of boolean;    -- an older append is still on its way
    expect_hit: boolean;
    expect_desc: stamp_t;
  end;

  slice_phase_t: enum { IDLE, DONE };

  slice_state_t: record
    phase: slice_phase_t;
    valid: array [slot_t] of boolean;
    key: array [slot_t] of key_t;
    head: pointer_t;
    tail: pointer_t;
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
  append_link: array [slice_t] of append_t;
  receive: array [order_t] of receive_t;
  receive_count: 0..RECEIVES;

  -- PASS AND COMMIT
  pass_running: boolean;
  pass_count: 0..PASS;
  descriptor: array [slice_t] of array [slot_t] of stamp_t;

  -- SLICES AND LINKS
  slice: array [slice_t] of slice_state_t;
  load_link: array [slice_t] of boolean;
  claim_link: array [slice_t] of claim_t;
  done_link: array [slice_t] of boolean;

  -- REFERENCE
  reference_live: array [stamp_t] of boolean;
  entry_key: array [stamp_t] of key_t;
  quiet: boolean;                             -- inputs have stopped for good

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

-- Appends sent to slice s, counted by the top.
function sent(s: slice_t): pointer_t;
begin
  return pointer_wrap((stamp_counter + SLICES - 1 - s) / SLICES);
end;

-- Turn the state back by one slot in every slice, and every stamp by SLICES.
procedure rotate();
var
  live: array [stamp_t] of boolean;
  key: array [stamp_t] of key_t;
  valid: array [slot_t] of boolean;
  slot_key: array [slot_t] of key_t;
  desc: array [slot_t] of stamp_t;
begin
  stamp_counter := stamp_wrap(stamp_counter - SLICES);
  live := reference_live;
  key := entry_key;
  for stamp: stamp_t do
    reference_live[stamp] := live[(stamp + SLICES) % STAMPS];
    if isundefined(key[(stamp + SLICES) % STAMPS]) then
      undefine entry_key[stamp];
    else
      entry_key[stamp] := key[(stamp + SLICES) % STAMPS];
    end;
  end;

  for s: slice_t do
    slice[s].head := pointer_wrap(slice[s].head - 1);
    slice[s].tail := pointer_wrap(slice[s].tail - 1);
    for i: index_t do
      if !isundefined(slice[s].winner[i]) then
        slice[s].winner[i] := pointer_wrap(slice[s].winner[i] - 1);
      end;
    end;
    valid := slice[s].valid;
    slot_key := slice[s].key;
    desc := descriptor[s];
    for slot: slot_t do
      slice[s].valid[slot] := valid[(slot + 1) % SLOTS];
      if isundefined(slot_key[(slot + 1) % SLOTS]) then
        undefine slice[s].key[slot];
      else
        slice[s].key[slot] := slot_key[(slot + 1) % SLOTS];
      end;
      if isundefined(desc[(slot + 1) % SLOTS]) then
        undefine descriptor[s][slot];
      else
        descriptor[s][slot] := stamp_wrap(desc[(slot + 1) % SLOTS] - SLICES);
      end;
    end;
  end;

  for j: order_t do
    if j < receive_count then
      receive[j].horizon := stamp_wrap(receive[j].horizon - SLICES);
      if receive[j].expect_hit then
        receive[j].expect_desc := stamp_wrap(receive[j].expect_desc - SLICES);
      end;
    end;
  end;
end;

-- INTAKE

ruleset key: key_t do
  rule "arrival"
    !quiet &
    !append_link[stamp_counter % SLICES].valid &
    pointer_wrap(sent(stamp_counter % SLICES) - slice[stamp_counter % SLICES].head) < SLOTS
  ==>
  var
    s: slice_t;
  begin
    s := stamp_counter % SLICES;
    append_link[s].valid := true;
    append_link[s].key := key;
    assert isundefined(descriptor[s][sent(s) % SLOTS]) "descriptor slot still in use";
    descriptor[s][sent(s) % SLOTS] := stamp_counter;

    assert !reference_live[stamp_counter] "stamp reused while live";
    reference_live[stamp_counter] := true;
    entry_key[stamp_counter] := key;
    stamp_counter := stamp_wrap(stamp_counter + 1);
    if ROTATE & stamp_counter = SLICES then
      rotate();
    end;
  end;
endruleset;

procedure post(any: boolean; key: key_t);
var
  stamp: stamp_t;
  r: receive_t;
begin
  undefine r;
  r.any := any;
  if !any then
    r.key := key;
  end;
  r.horizon := stamp_counter;
  for s: slice_t do
    r.unwritten[s] := append_link[s].valid;
  end;

  -- reference: oldest live match at acceptance
  r.expect_hit := false;
  for distance := CAPACITY to 1 by -1 do
    stamp := stamp_wrap(stamp_counter - distance);
    if !r.expect_hit & reference_live[stamp] then
      if matches(r, entry_key[stamp]) then
        r.expect_hit := true;
        r.expect_desc := stamp;
        reference_live[stamp] := false;
        undefine entry_key[stamp];
      end;
    end;
  end;

  receive[receive_count] := r;
  receive_count := receive_count + 1;
end;

ruleset key: key_t do
  rule "post exact"
    !quiet & receive_count < RECEIVES
  ==>
  begin
    post(false, key);
  end;
endruleset;

rule "post all ones"
  !quiet & receive_count < RECEIVES
==>
var
  unused: key_t;
begin
  undefine unused;
  post(true, unused);
end;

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
    for j: order_t do
      if j < receive_count then
        receive[j].unwritten[s] := false;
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
    bound: pointer_t;
    pointer: pointer_t;
    candidate: boolean;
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

      -- head past free slots, up to the tail
      for step: 1..SLOTS do
        if slice[s].head != slice[s].tail & !slice[s].valid[slice[s].head % SLOTS] then
          slice[s].head := pointer_wrap(slice[s].head + 1);
        end;
      end;
      slice[s].phase := IDLE;
      undefine slice[s].hit;
      undefine slice[s].winner;
    else
      -- pass load and search
      assert slice[s].phase = IDLE "pass load before the previous claim";
      assert !done_link[s] "result sent twice";
      load_link[s] := false;
      next_stamp := stamp_of(s, slice[s].tail);
      for i: index_t do
        slice[s].hit[i] := false;
        if i < pass_count then
          distance := stamp_wrap(next_stamp - receive[i].horizon);
          if BOUND_ROUNDS_DOWN then
            distance := distance / SLICES;
          else
            distance := (distance + SLICES - 1) / SLICES;
          end;
          assert distance <= pointer_wrap(slice[s].tail - slice[s].head) "slot bound below the head";
          bound := pointer_wrap(slice[s].tail - distance);

          for offset: 0..SLOTS-1 do
            pointer := pointer_wrap(slice[s].head + offset);
            if SLOT_BOUND then
              candidate := offset < pointer_wrap(bound - slice[s].head);
            else
              candidate := older(stamp_of(s, pointer), receive[i].horizon) &
                           offset < pointer_wrap(slice[s].tail - slice[s].head);
            end;
            if !slice[s].hit[i] & candidate & slice[s].valid[pointer % SLOTS] then
              if matches(receive[i], slice[s].key[pointer % SLOTS]) then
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
  end;
endruleset;

-- PASS START

-- Every append accepted before the newest receive of the pass has reached its slice.
function appends_written(): boolean;
var
  newest: order_t;
begin
  if receive_count < PASS then
    newest := receive_count - 1;
  else
    newest := PASS - 1;
  end;
  return forall s: slice_t do !receive[newest].unwritten[s] end;
end;

rule "pass start"
  !pass_running &
  receive_count > 0 &
  (PARTIAL_PASS | receive_count >= PASS) &
  (!WAIT_FOR_APPENDS | appends_written())
==>
begin
  if receive_count < PASS then
    pass_count := receive_count;
  else
    pass_count := PASS;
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
  kept: 0..RECEIVES;
  desc: stamp_t;
begin
  -- cross-slice select, lowest slice wins a tie
  for i: index_t do
    hit[i] := false;
    if i < pass_count then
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
    commits[i] := i < pass_count;
    if i < pass_count & hit[i] then
      for j: index_t do
        if j < i & hit[j] then
          if SAME_WINNER & commits[j] & winner_slice[j] = winner_slice[i] & winner[j] = winner[i] then
            commits[i] := false;
          end;
          if OLDER_THAN_LOST & !commits[j] & !older(stamp[i], stamp[j]) then
            commits[i] := false;
          end;
        end;
      end;
    end;
  end;

  -- The oldest receive of a pass always commits, so a receive searches again at most P-1
  -- times and every pass makes progress.
  assert pass_count = 0 | commits[0] "oldest receive of the pass searched again";

  -- claims, one message per slice and pass
  for s: slice_t do
    claim_link[s].valid := true;
    for i: index_t do
      claim_link[s].hit[i] := i < pass_count & hit[i] & commits[i] & winner_slice[i] = s;
    end;
    done_link[s] := false;
  end;

  -- results, checked against the reference as they leave
  for i: index_t do
    if i < pass_count & commits[i] then
      if hit[i] then
        assert slice[winner_slice[i]].valid[winner[i] % SLOTS] &
               !isundefined(descriptor[winner_slice[i]][winner[i] % SLOTS]) "entry taken twice";
      end;
      assert hit[i] = receive[i].expect_hit "hit differs from the sequential reference";
      if hit[i] then
        desc := descriptor[winner_slice[i]][winner[i] % SLOTS];
        assert desc = receive[i].expect_desc "descriptor differs from the sequential reference";
        undefine descriptor[winner_slice[i]][winner[i] % SLOTS];
      end;
    end;
  end;

  -- re-searches stay at the front, in post order
  kept := 0;
  for j: order_t do
    if j < receive_count then
      if j < pass_count & commits[j] then
        undefine receive[j];
      else
        receive[kept] := receive[j];
        if kept != j then
          undefine receive[j];
        end;
        kept := kept + 1;
      end;
    end;
  end;
  receive_count := kept;
  pass_count := 0;
  pass_running := false;
end;

rule "inputs stop"
  CHECK_LIVENESS & !quiet
==>
begin
  quiet := true;
end;

-- A finished run stays where it is. A receive left without a result is then caught by
-- the liveness property rather than as a stuck state.
rule "idle after inputs stop"
  quiet
==>
begin
end;

-- START

startstate
begin
  stamp_counter := 0;
  for s: slice_t do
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
  receive_count := 0;
  quiet := false;
  pass_running := false;
  pass_count := 0;
  for stamp: stamp_t do
    reference_live[stamp] := false;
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

invariant "results only during a pass"
  forall s: slice_t do
    done_link[s] -> pass_running
  end;

liveness "every receive is answered"
  !CHECK_LIVENESS | (quiet & receive_count = 0);
