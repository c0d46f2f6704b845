const
  SLICES: 1;
  ROWS: 2;
  COLUMNS: 2;               -- one stamp word per row
  SLOTS: 4;                 -- ROWS * COLUMNS
  POINTERS: 8;              -- slot and lap bit
  STAMPS: 8;                -- twice the capacity
  CAPACITY: 4;              -- SLICES * SLOTS
  PASS: 2;                  -- receives per pass
  RECEIVES: 3;              -- outstanding at once, so a pass can hold two
  STAGES: 4;                -- row registers from the read to the running update
  WRITES: 4;                -- room for 2P pending removal writes, so the variants can owe them

  -- FIXES
  -- Each is set false by run.sh in one variant to show the hazard it closes.
  TAIL_COPIES: true;              -- removals in the scan-start tail group written from its copy
  HEAD_LIMIT_LATCHED: true;       -- head stops at the tail group latched at scan start
  SCAN_WAITS_FOR_REMOVALS: true;  -- a scan starts only after the previous removals are written
  REMOVALS_NEVER_WAIT: true;      -- no removal waits behind a scan under a late mask
  LAP_MATCH: true;                -- copies matched to a winner with the lap bit
  DROP_REFILLED_WRITE: true;      -- an append that starts a group again drops its pending removal
  PARTIAL_PASS: true;             -- a pass starts without waiting for P receives
  WRAP_COMPARE: true;             -- running update compares stamps modulo 2^3

  -- DECISIONS
  -- Each is set false in one run to show why the rule is needed.
  COPY_AT_WRITE: true;            -- appends keep a pending write from a copy up to date
  TAIL_REGISTER_UPDATE: true;     -- a removal in the tail group also clears the tail-group register

  -- Every state is turned back by one row per slice when the stamp counter reaches SHIFT,
  -- which keeps one state of each rotation and cuts the count by four. Traces then show
  -- stamps and pointers relative to the counter. The plain compare is not rotation
  -- invariant, so its variant runs without this.
  ROTATE: true;
  SHIFT: 2;                       -- SLICES * COLUMNS stamps

  -- OPTIONS
  -- run.sh also checks the model with each of these false.
  HEAD_AT_CLAIM: true;            -- else the head waits for the last removal write of the pass
  IDLE_HEAD_READ: true;           -- an idle slice reads its head row and moves the head

  -- Liveness doubles the run time, so run.sh checks it at two receives outstanding. The
  -- inputs can then stop for good, so the engine is seen to finish its work on its own.
  CHECK_LIVENESS: false;

type
  slice_t: 0..SLICES-1;
  row_t: 0..ROWS-1;
  column_t: 0..COLUMNS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  stamp_t: 0..STAMPS-1;
  index_t: 0..PASS-1;
  order_t: 0..RECEIVES-1;
  stage_t: 1..STAGES;
  write_index_t: 0..WRITES-1;
  key_t: scalarset(2);

  field_t: record
    valid: boolean;
    stamp: stamp_t;                           -- undefined when not valid
  end;

  word_t: array [column_t] of field_t;

  -- Outstanding receives are kept in acceptance order, so a pass is always the first entries.
  receive_t: record
    any: boolean;                             -- mask all ones
    key: key_t;
    horizon: stamp_t;
    expect_hit: boolean;
    expect_desc: stamp_t;
  end;

  row_data_t: record
    valid: boolean;
    row: row_t;
    word: word_t;
    hit: array [index_t] of array [column_t] of boolean;
  end;

  running_t: record
    hit: boolean;
    stamp: stamp_t;
    pointer: pointer_t;
    word: word_t;                             -- stamp word read with the winner
  end;

  write_t: record
    valid: boolean;
    group: pointer_t;                         -- first slot of the word, with lap
    from_copy: boolean;
    word: word_t;
    removed: array [column_t] of boolean;
  end;

  phase_t: enum { IDLE, HELD, SCAN, DONE };
  top_phase_t: enum { WAIT, SEARCH, SELECT, COMMIT };

  slice_state_t: record
    -- SRAM
    key: array [slot_t] of key_t;
    word: array [row_t] of word_t;

    -- POINTERS AND TAIL GROUP
    head: pointer_t;
    tail: pointer_t;
    tail_word: word_t;                        -- tail-group register

    -- INPUT REGISTERS
    append_valid: boolean;
    append_key: key_t;
    append_stamp: stamp_t;
    pass_in: boolean;
    claim_valid: boolean;
    claim_hit: array [index_t] of boolean;

    -- PASS
    phase: phase_t;
    bound: array [index_t] of pointer_t;
    scan_head: pointer_t;
    rows_read: 0..ROWS;
    pass_group: pointer_t;                    -- group of the tail when the scan started
    pass_word: word_t;                        -- its exact copy
    read_live: array [row_t] of array [column_t] of boolean;
    stage: array [stage_t] of row_data_t;
    running: array [index_t] of running_t;

    -- REMOVALS AND HEAD
    write: array [write_index_t] of write_t;
    write_count: 0..WRITES;
    head_target: pointer_t;
    head_read: boolean;                       -- idle head read in flight
    head_read_group: pointer_t;
    head_read_empty: boolean;
  end;

var
  -- TOP
  stamp_counter: stamp_t;
  receive: array [order_t] of receive_t;
  receive_count: 0..RECEIVES;
  top_phase: top_phase_t;
  pass_count: 0..PASS;
  descriptor: array [slice_t] of array [slot_t] of stamp_t;

  -- SLICES
  slice: array [slice_t] of slice_state_t;

  -- REFERENCE AND OWNERSHIP
  reference_live: array [stamp_t] of boolean;
  entry_key: array [stamp_t] of key_t;
  live: array [slice_t] of array [slot_t] of boolean;       -- written and not committed
  removing: array [slice_t] of array [slot_t] of boolean;   -- committed, valid bit not yet cleared
  quiet: boolean;                                           -- inputs have stopped for good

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

function group_of(pointer: pointer_t): pointer_t;
begin
  return pointer - pointer % COLUMNS;
end;

function row_of(pointer: pointer_t): row_t;
begin
  return (pointer % SLOTS) / COLUMNS;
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

function same_group(a: pointer_t; b: pointer_t): boolean;
begin
  if LAP_MATCH then
    return a = b;
  else
    return a % SLOTS = b % SLOTS;
  end;
end;

function matches(r: receive_t; key: key_t): boolean;
begin
  if r.any then
    return true;
  end;
  return r.key = key;
end;

function word_empty(w: word_t): boolean;
begin
  return forall c: column_t do !w[c].valid end;
end;

procedure clear_word(var w: word_t);
begin
  for c: column_t do
    w[c].valid := false;
    undefine w[c].stamp;
  end;
end;

procedure clear_field(var w: word_t; c: column_t);
begin
  w[c].valid := false;
  undefine w[c].stamp;
end;

-- SLICE CYCLE

procedure slice_cycle(s: slice_t);
var
  this: slice_state_t;
  head_next: pointer_t;
  read: row_data_t;
  next_stamp: stamp_t;
  distance: 0..STAMPS-1;
  pointer: pointer_t;
  group: pointer_t;
  slot: slot_t;
  merged: boolean;
  stop: boolean;
  limit: pointer_t;
  best: column_t;
  found: boolean;
  row_pointer: pointer_t;
  data: word_t;
  port_used: boolean;
  scan_may_start: boolean;
begin
  this := slice[s];
  head_next := this.head;
  undefine read;
  read.valid := false;
  port_used := false;

  -- CLAIMS
  if this.claim_valid then
    assert this.phase = DONE "claim in a slice that has no finished pass";
    for i: index_t do
      if this.claim_hit[i] then
        pointer := this.running[i].pointer;
        group := group_of(pointer);
        this.read_live[row_of(pointer)][pointer % COLUMNS] := false;

        merged := false;
        for w: write_index_t do
          if w < this.write_count & this.write[w].group = group then
            merged := true;
            this.write[w].removed[pointer % COLUMNS] := true;
            clear_field(this.write[w].word, pointer % COLUMNS);
          end;
        end;

        if TAIL_COPIES & same_group(group, this.pass_group) then
          clear_field(this.pass_word, pointer % COLUMNS);
        end;
        if TAIL_REGISTER_UPDATE & same_group(group, group_of(this.tail)) then
          clear_field(this.tail_word, pointer % COLUMNS);
        end;

        if !merged then
          assert this.write_count < WRITES "removal write table overflow";
          undefine this.write[this.write_count];
          this.write[this.write_count].valid := true;
          this.write[this.write_count].group := group;
          for c: column_t do
            this.write[this.write_count].removed[c] := c = pointer % COLUMNS;
          end;
          if TAIL_COPIES & same_group(group, this.pass_group) then
            this.write[this.write_count].from_copy := true;
            this.write[this.write_count].word := this.pass_word;
          else
            this.write[this.write_count].from_copy := false;
            this.write[this.write_count].word := this.running[i].word;
            clear_field(this.write[this.write_count].word, pointer % COLUMNS);
          end;
          this.write_count := this.write_count + 1;
        end;
      end;
    end;
    assert this.write_count <= PASS "slice owes more than P removal writes";

    -- head past every group the pass left empty
    if HEAD_LIMIT_LATCHED then
      limit := this.pass_group;
    else
      limit := group_of(this.tail);
    end;
    this.head_target := this.scan_head;
    stop := false;
    for g: 0..ROWS-1 do
      if !stop & this.head_target != limit & this.head_target != group_of(this.tail) &
         forall c: column_t do !this.read_live[row_of(this.head_target)][c] end then
        this.head_target := pointer_wrap(this.head_target + COLUMNS);
      else
        stop := true;
      end;
    end;
    if this.write_count = 0 | HEAD_AT_CLAIM then
      head_next := this.head_target;
      undefine this.head_target;
    end;
    undefine this.pass_group;
    undefine this.pass_word;

    this.claim_valid := false;
    undefine this.claim_hit;
    this.phase := IDLE;
    undefine this.read_live;
    undefine this.running;
    undefine this.bound;
    undefine this.scan_head;
    undefine this.rows_read;
  end;

  -- PASS START
  if this.pass_in then
    assert this.phase = IDLE "pass start in a busy slice";
    next_stamp := stamp_of(s, this.tail);
    for i: index_t do
      if i < pass_count then
        distance := stamp_wrap(next_stamp - receive[i].horizon) / SLICES;
        assert distance <= pointer_wrap(this.tail - this.head) "slot bound below the head";
        this.bound[i] := pointer_wrap(this.tail - distance);
      else
        undefine this.bound[i];
      end;
    end;
    this.pass_in := false;
    this.phase := HELD;
  elsif this.phase = HELD then
    scan_may_start := this.write_count = 0 | !SCAN_WAITS_FOR_REMOVALS | !REMOVALS_NEVER_WAIT;
    if scan_may_start then
      assert !this.head_read "scan starts under an idle head read";
      this.phase := SCAN;
      this.scan_head := this.head;
      for i: index_t do
        if i < pass_count then
          assert pointer_wrap(this.bound[i] - this.head) <= pointer_wrap(this.tail - this.head) "slot bound below the head at scan start";
        end;
      end;
      this.rows_read := 0;
      this.pass_group := group_of(this.tail);
      this.pass_word := this.tail_word;
      for r: row_t do
        for c: column_t do
          this.read_live[r][c] := false;
        end;
      end;
      for i: index_t do
        undefine this.running[i];
        this.running[i].hit := false;
      end;
    end;
  end;

  -- PORT: APPEND
  if this.append_valid then
    port_used := true;
    slot := this.tail % SLOTS;
    assert pointer_wrap(this.tail - this.head) < SLOTS "append to a full slice";
    -- The append writes the whole word, so a removal still pending for the last lap of this
    -- group is dropped rather than written over it.
    if DROP_REFILLED_WRITE & slot % COLUMNS = 0 then
      for w: write_index_t do
        if w < this.write_count then
          if row_of(this.write[w].group) = row_of(this.tail) then
            for c: column_t do
              if this.write[w].removed[c] then
                removing[s][(this.write[w].group + c) % SLOTS] := false;
                undefine this.key[(this.write[w].group + c) % SLOTS];
              end;
            end;
            this.write[w].valid := false;
          end;
        end;
      end;
      for w: write_index_t do
        if w < this.write_count & !this.write[w].valid then
          for v: write_index_t do
            if v >= w & v + 1 < this.write_count then
              this.write[v] := this.write[v + 1];
            end;
          end;
          this.write_count := this.write_count - 1;
          undefine this.write[this.write_count];
          this.write[this.write_count].valid := false;
        end;
      end;
    end;
    assert !live[s][slot] & !removing[s][slot] "append over a live entry";
    this.key[slot] := this.append_key;
    this.tail_word[slot % COLUMNS].valid := true;
    this.tail_word[slot % COLUMNS].stamp := this.append_stamp;
    this.word[row_of(this.tail)] := this.tail_word;
    if !isundefined(this.pass_group) then
      if group_of(this.tail) = this.pass_group then
        this.pass_word[slot % COLUMNS].valid := true;
        this.pass_word[slot % COLUMNS].stamp := this.append_stamp;
      end;
    end;
    for w: write_index_t do
      if COPY_AT_WRITE & w < this.write_count then
        if this.write[w].from_copy & this.write[w].group = group_of(this.tail) then
          this.write[w].word[slot % COLUMNS].valid := true;
          this.write[w].word[slot % COLUMNS].stamp := this.append_stamp;
        end;
      end;
    end;
    live[s][slot] := true;
    this.tail := pointer_wrap(this.tail + 1);
    if this.tail % COLUMNS = 0 then
      clear_word(this.tail_word);
    end;
    this.append_valid := false;
    undefine this.append_key;
    undefine this.append_stamp;
  end;

  -- PORT: REMOVAL WRITE
  -- In the variants a scan keeps the port and removals take the cycles it leaves.
  if !port_used & this.write_count > 0 & !(this.phase = SCAN & this.rows_read < ROWS) then
    port_used := true;
    data := this.write[0].word;
    this.word[row_of(this.write[0].group)] := data;
    for c: column_t do
      if !data[c].valid then
        removing[s][(this.write[0].group + c) % SLOTS] := false;
        undefine this.key[(this.write[0].group + c) % SLOTS];
      end;
    end;
    for w: write_index_t do
      if w + 1 < this.write_count then
        this.write[w] := this.write[w + 1];
      end;
    end;
    this.write_count := this.write_count - 1;
    undefine this.write[this.write_count];
    this.write[this.write_count].valid := false;
    if this.write_count = 0 & this.phase != SCAN then
      if !HEAD_AT_CLAIM then
        head_next := this.head_target;
      end;
      undefine this.head_target;
    end;
  end;

  -- PORT: SCAN READ
  if !port_used & this.phase = SCAN & this.rows_read < ROWS then
    port_used := true;
    row_pointer := pointer_wrap(this.scan_head + COLUMNS * this.rows_read);
    read.valid := true;
    read.row := row_of(row_pointer);
    read.word := this.word[read.row];
    for c: column_t do
      pointer := pointer_wrap(row_pointer + c);
      this.read_live[read.row][c] := read.word[c].valid;
      for i: index_t do
        read.hit[i][c] := false;
        if i < pass_count & read.word[c].valid then
          if pointer_wrap(pointer - this.scan_head) < pointer_wrap(this.bound[i] - this.scan_head) then
            read.hit[i][c] := matches(receive[i], this.key[pointer % SLOTS]);
          end;
        end;
      end;
    end;
    this.rows_read := this.rows_read + 1;
  end;

  -- PORT: IDLE HEAD READ
  if this.head_read then
    assert head_next = this.head_read_group "head moved under an idle head read";
    if this.head_read_empty then
      head_next := pointer_wrap(this.head_read_group + COLUMNS);
    end;
    this.head_read := false;
    undefine this.head_read_group;
    undefine this.head_read_empty;
  elsif IDLE_HEAD_READ & !port_used & this.phase = IDLE & this.write_count = 0 &
        head_next = this.head & this.head != group_of(this.tail) then
    port_used := true;
    this.head_read := true;
    this.head_read_group := this.head;
    this.head_read_empty := word_empty(this.word[row_of(this.head)]);
  end;

  -- ROW PIPELINE
  if this.stage[STAGES].valid then
    for i: index_t do
      found := false;
      for c: column_t do
        if this.stage[STAGES].hit[i][c] then
          if !found | older(this.stage[STAGES].word[c].stamp, this.stage[STAGES].word[best].stamp) then
            found := true;
            best := c;
          end;
        end;
      end;
      if found then
        if !this.running[i].hit | older(this.stage[STAGES].word[best].stamp, this.running[i].stamp) then
          this.running[i].hit := true;
          this.running[i].stamp := this.stage[STAGES].word[best].stamp;
          slot := this.stage[STAGES].row * COLUMNS + best;
          this.running[i].pointer := pointer_wrap(this.scan_head + (slot - this.scan_head % SLOTS + SLOTS) % SLOTS);
          this.running[i].word := this.stage[STAGES].word;
        end;
      end;
    end;
  end;

  for k := STAGES to 2 by -1 do
    this.stage[k] := this.stage[k - 1];
  end;

  -- A pending removal masks the compare stage until its write, then no longer.
  if !REMOVALS_NEVER_WAIT & this.stage[3].valid then
    for w: write_index_t do
      if w < slice[s].write_count then
        if row_of(slice[s].write[w].group) = this.stage[3].row then
          for c: column_t do
            if slice[s].write[w].removed[c] then
              for i: index_t do
                this.stage[3].hit[i][c] := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  this.stage[1] := read;

  if this.phase = SCAN & this.rows_read = ROWS &
     forall k: stage_t do !this.stage[k].valid end then
    this.phase := DONE;
    undefine this.stage;
    for k: stage_t do
      this.stage[k].valid := false;
    end;
  end;

  -- HEAD
  assert pointer_wrap(head_next - this.head) <= pointer_wrap(this.tail - this.head) "head moves backwards or past the tail";
  this.head := head_next;
  slice[s] := this;
end;

-- TOP CYCLE

procedure commit();
var
  hit: array [index_t] of boolean;
  winner_slice: array [index_t] of slice_t;
  winner: array [index_t] of pointer_t;
  stamp: array [index_t] of stamp_t;
  commits: array [index_t] of boolean;
  kept: 0..RECEIVES;
  slot: slot_t;
begin
  -- cross-slice select, lowest slice wins a tie
  for i: index_t do
    hit[i] := false;
    if i < pass_count then
      for s: slice_t do
        if slice[s].running[i].hit then
          if !hit[i] | older(slice[s].running[i].stamp, stamp[i]) then
            hit[i] := true;
            winner_slice[i] := s;
            winner[i] := slice[s].running[i].pointer;
            stamp[i] := slice[s].running[i].stamp;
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
          if commits[j] & winner_slice[j] = winner_slice[i] & winner[j] = winner[i] then
            commits[i] := false;
          end;
          if !commits[j] & !older(stamp[i], stamp[j]) then
            commits[i] := false;
          end;
        end;
      end;
    end;
  end;

  -- The oldest receive of a pass always commits, so a receive searches again at most P-1
  -- times and every pass makes progress.
  assert pass_count = 0 | commits[0] "oldest receive of the pass searched again";

  -- claims and results
  for s: slice_t do
    slice[s].claim_valid := true;
    for i: index_t do
      slice[s].claim_hit[i] := i < pass_count & hit[i] & commits[i] & winner_slice[i] = s;
    end;
  end;
  for i: index_t do
    if i < pass_count & commits[i] then
      if hit[i] then
        assert live[winner_slice[i]][winner[i] % SLOTS] "entry taken twice";
      end;
      assert hit[i] = receive[i].expect_hit "hit differs from the sequential reference";
      if hit[i] then
        slot := winner[i] % SLOTS;
        assert descriptor[winner_slice[i]][slot] = receive[i].expect_desc "descriptor differs from the sequential reference";
        live[winner_slice[i]][slot] := false;
        removing[winner_slice[i]][slot] := true;
        undefine descriptor[winner_slice[i]][slot];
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
end;

procedure top_cycle(done: boolean);
begin
  if top_phase = COMMIT then
    commit();
    top_phase := WAIT;
  elsif top_phase = SELECT then
    top_phase := COMMIT;
  elsif top_phase = SEARCH then
    if done then
      top_phase := SELECT;
    end;
  elsif receive_count > 0 & (PARTIAL_PASS | receive_count >= PASS) then
    if receive_count < PASS then
      pass_count := receive_count;
    else
      pass_count := PASS;
    end;
    for s: slice_t do
      slice[s].pass_in := true;
    end;
    top_phase := SEARCH;
  end;
end;

-- INTAKE

function arrival_ready(): boolean;
var
  s: slice_t;
  sent: pointer_t;
begin
  s := stamp_counter % SLICES;
  sent := slice[s].tail;
  if slice[s].append_valid then
    sent := pointer_wrap(sent + 1);
  end;
  return pointer_wrap(sent - slice[s].head) < SLOTS;
end;

procedure arrival(key: key_t);
var
  s: slice_t;
  sent: pointer_t;
begin
  s := stamp_counter % SLICES;
  sent := slice[s].tail;
  if slice[s].append_valid then
    sent := pointer_wrap(sent + 1);
  end;
  assert !slice[s].append_valid "append input register busy";
  slice[s].append_valid := true;
  slice[s].append_key := key;
  slice[s].append_stamp := stamp_counter;
  descriptor[s][sent % SLOTS] := stamp_counter;

  assert !reference_live[stamp_counter] "stamp reused while live";
  reference_live[stamp_counter] := true;
  entry_key[stamp_counter] := key;
  stamp_counter := stamp_wrap(stamp_counter + 1);
end;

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

-- ROTATION

function back(pointer: pointer_t): pointer_t;
begin
  return pointer_wrap(pointer - COLUMNS);
end;

procedure shift_word(var w: word_t);
begin
  for c: column_t do
    if w[c].valid then
      w[c].stamp := stamp_wrap(w[c].stamp - SHIFT);
    end;
  end;
end;

procedure shift_pointer(var pointer: pointer_t);
begin
  if !isundefined(pointer) then
    pointer := back(pointer);
  end;
end;

procedure shift_stamp(var stamp: stamp_t);
begin
  if !isundefined(stamp) then
    stamp := stamp_wrap(stamp - SHIFT);
  end;
end;

procedure rotate();
var
  this: slice_state_t;
  live_copy: array [slot_t] of boolean;
  removing_copy: array [slot_t] of boolean;
  descriptor_copy: array [slot_t] of stamp_t;
  reference_copy: array [stamp_t] of boolean;
  key_copy: array [stamp_t] of key_t;
begin
  stamp_counter := stamp_wrap(stamp_counter - SHIFT);
  for j: order_t do
    if j < receive_count then
      receive[j].horizon := stamp_wrap(receive[j].horizon - SHIFT);
      shift_stamp(receive[j].expect_desc);
    end;
  end;

  reference_copy := reference_live;
  key_copy := entry_key;
  for stamp: stamp_t do
    reference_live[stamp] := reference_copy[(stamp + SHIFT) % STAMPS];
    if isundefined(key_copy[(stamp + SHIFT) % STAMPS]) then
      undefine entry_key[stamp];
    else
      entry_key[stamp] := key_copy[(stamp + SHIFT) % STAMPS];
    end;
  end;

  for s: slice_t do
    this := slice[s];
    live_copy := live[s];
    removing_copy := removing[s];
    descriptor_copy := descriptor[s];
    for slot: slot_t do
      if isundefined(slice[s].key[(slot + COLUMNS) % SLOTS]) then
        undefine this.key[slot];
      else
        this.key[slot] := slice[s].key[(slot + COLUMNS) % SLOTS];
      end;
      live[s][slot] := live_copy[(slot + COLUMNS) % SLOTS];
      removing[s][slot] := removing_copy[(slot + COLUMNS) % SLOTS];
      if isundefined(descriptor_copy[(slot + COLUMNS) % SLOTS]) then
        undefine descriptor[s][slot];
      else
        descriptor[s][slot] := stamp_wrap(descriptor_copy[(slot + COLUMNS) % SLOTS] - SHIFT);
      end;
    end;
    for r: row_t do
      this.word[r] := slice[s].word[(r + 1) % ROWS];
      shift_word(this.word[r]);
      if !isundefined(slice[s].read_live[(r + 1) % ROWS][0]) then
        this.read_live[r] := slice[s].read_live[(r + 1) % ROWS];
      end;
    end;

    this.head := back(this.head);
    this.tail := back(this.tail);
    shift_word(this.tail_word);
    shift_stamp(this.append_stamp);
    for i: index_t do
      shift_pointer(this.bound[i]);
      if !isundefined(this.running[i].hit) then
        if this.running[i].hit then
          shift_stamp(this.running[i].stamp);
          shift_pointer(this.running[i].pointer);
          shift_word(this.running[i].word);
        end;
      end;
    end;
    shift_pointer(this.scan_head);
    shift_pointer(this.pass_group);
    if !isundefined(this.pass_word[0].valid) then
      shift_word(this.pass_word);
    end;
    for k: stage_t do
      if this.stage[k].valid then
        this.stage[k].row := (this.stage[k].row + ROWS - 1) % ROWS;
        shift_word(this.stage[k].word);
      end;
    end;
    for w: write_index_t do
      if this.write[w].valid then
        shift_pointer(this.write[w].group);
        shift_word(this.write[w].word);
      end;
    end;
    shift_pointer(this.head_target);
    shift_pointer(this.head_read_group);
    slice[s] := this;
  end;
end;

-- CLOCK

-- Inputs are sampled at the start of the cycle. A receive and an append on the same edge
-- take the receive first, so the append is not visible to it.
procedure clock(arrive: boolean; arrival_key: key_t; posting: 0..2; post_key: key_t);
var
  done: boolean;
begin
  done := forall s: slice_t do slice[s].phase = DONE end;
  for s: slice_t do
    slice_cycle(s);
  end;
  top_cycle(done);
  if posting = 1 then
    post(false, post_key);
  elsif posting = 2 then
    post(true, post_key);
  end;
  if arrive then
    arrival(arrival_key);
  end;
  if ROTATE & stamp_counter = SHIFT then
    rotate();
  end;
end;

rule "cycle"
  true
==>
var
  unused: key_t;
begin
  undefine unused;
  clock(false, unused, 0, unused);
end;

ruleset key: key_t do
  rule "cycle, append"
    arrival_ready() & !slice[stamp_counter % SLICES].append_valid & !quiet
  ==>
  var
    unused: key_t;
  begin
    undefine unused;
    clock(true, key, 0, unused);
  end;

  rule "cycle, receive exact"
    receive_count < RECEIVES & !quiet
  ==>
  var
    unused: key_t;
  begin
    undefine unused;
    clock(false, unused, 1, key);
  end;
endruleset;

rule "cycle, receive all ones"
  receive_count < RECEIVES & !quiet
  ==>
var
  unused: key_t;
begin
  undefine unused;
  clock(false, unused, 2, unused);
end;

ruleset key: key_t; receive_key: key_t do
  rule "cycle, append, receive exact"
    arrival_ready() & !slice[stamp_counter % SLICES].append_valid & receive_count < RECEIVES & !quiet
  ==>
  begin
    clock(true, key, 1, receive_key);
  end;
endruleset;

ruleset key: key_t do
  rule "cycle, append, receive all ones"
    arrival_ready() & !slice[stamp_counter % SLICES].append_valid & receive_count < RECEIVES & !quiet
  ==>
  var
    unused: key_t;
  begin
    undefine unused;
    clock(true, key, 2, unused);
  end;
endruleset;

rule "inputs stop"
  CHECK_LIVENESS & !quiet
==>
begin
  quiet := true;
end;

-- START

startstate
begin
  undefine slice;
  stamp_counter := 0;
  receive_count := 0;
  quiet := false;
  top_phase := WAIT;
  pass_count := 0;
  for s: slice_t do
    for r: row_t do
      clear_word(slice[s].word[r]);
    end;
    slice[s].head := 0;
    slice[s].tail := 0;
    clear_word(slice[s].tail_word);
    slice[s].append_valid := false;
    slice[s].pass_in := false;
    slice[s].claim_valid := false;
    slice[s].phase := IDLE;
    for k: stage_t do
      slice[s].stage[k].valid := false;
    end;
    for w: write_index_t do
      slice[s].write[w].valid := false;
    end;
    slice[s].write_count := 0;
    slice[s].head_read := false;
    for slot: slot_t do
      live[s][slot] := false;
      removing[s][slot] := false;
    end;
  end;
  for stamp: stamp_t do
    reference_live[stamp] := false;
  end;
end;

-- PROPERTIES

invariant "a live entry keeps its valid bit"
  forall s: slice_t do
    forall slot: slot_t do
      live[s][slot] -> slice[s].word[slot / COLUMNS][slot % COLUMNS].valid
    end
  end;

invariant "a valid bit belongs to a live entry or a pending removal"
  forall s: slice_t do
    forall slot: slot_t do
      slice[s].word[slot / COLUMNS][slot % COLUMNS].valid -> (live[s][slot] | removing[s][slot])
    end
  end;

invariant "head never moves past a live entry"
  forall s: slice_t do
    forall slot: slot_t do
      live[s][slot] ->
        exists offset: 0..SLOTS-1 do
          offset < pointer_wrap(slice[s].tail - slice[s].head) &
          (slice[s].head + offset) % SLOTS = slot
        end
    end
  end;

liveness "every receive is answered"
  !CHECK_LIVENESS | (quiet & receive_count = 0);

liveness "head comes to rest on a live entry or the tail group"
  !CHECK_LIVENESS |
  (quiet &
   forall s: slice_t do
     slice[s].head = group_of(slice[s].tail) |
     exists c: column_t do live[s][(slice[s].head + c) % SLOTS] end
   end);
