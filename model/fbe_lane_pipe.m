-- SIZES
const
  COLUMNS: 8;
  WINDOW: 4;                    -- columns in one beat
  LIST_RUNS: 3;                 -- run limit of a list, standing in for 32
  STEP_RUNS: 2;
  BURSTS: 2;
  NODE_CYCLES: 2;               -- a walk returns a node every two cycles at best

-- FIXES
-- Set to false to let the lane apply the run limit to its buffer alone.
  COUNT_UNLOADED_RUNS: true;    -- the limit counts the runs still to be loaded

  WINDOWS: COLUMNS / WINDOW;
  MASKS: (1 << WINDOW) - 1;
  OFFERS: 1 + 2 * WINDOWS * MASKS;
  UNION_RUNS: LIST_RUNS + STEP_RUNS;   -- a step also spans the entries between its runs
  WIDE_RUNS: LIST_RUNS + UNION_RUNS;
  LIST_NODES: (LIST_RUNS + 1) / 2;

type
  column_t: 0..COLUMNS-1;
  window_t: 0..WINDOWS-1;
  mask_t: 1..MASKS;
  count_t: 0..LIST_RUNS;
  index_t: 0..LIST_RUNS-1;
  wide_count_t: 0..WIDE_RUNS;
  wide_index_t: 0..WIDE_RUNS-1;
  union_count_t: 0..UNION_RUNS;
  union_index_t: 0..UNION_RUNS-1;
  step_count_t: 0..STEP_RUNS;
  step_index_t: 0..STEP_RUNS-1;
  node_count_t: 0..LIST_NODES;
  node_run_t: 0..1;
  burst_count_t: 0..BURSTS;
  burst_t: 0..BURSTS-1;
  set_t: scalarset(2);
  shift_t: -LIST_RUNS..UNION_RUNS;
  peak_t: 0..LIST_RUNS+2*LIST_NODES;
  bitmap_t: array [column_t] of boolean;

  run_t: record
    start: column_t;
    stop: column_t;
  end;

  wide_list_t: record
    count: wide_count_t;
    runs: array [wide_index_t] of run_t;
  end;

  -- Step register at the lane's merge port.
  step_t: record
    valid: boolean;
    burst: burst_t;
    count: step_count_t;
    runs: array [step_index_t] of run_t;
    last: boolean;
  end;

  -- Result of the stage ahead of the loop, computed against the list as it
  -- stood one step earlier.
  union_t: record
    valid: boolean;
    set: set_t;
    low: count_t;               -- entries wholly below the step
    high: count_t;              -- entries below the step's top or touching it
    count: union_count_t;
    runs: array [union_index_t] of run_t;
    last: boolean;
  end;

  -- Entry forwarded by the loop to the next cycle.
  boundary_t: record
    valid: boolean;
    set: set_t;
    run: run_t;
    index: index_t;             -- where it stands after the step
    top: count_t;               -- end of the replaced range before the step
    shift: shift_t;             -- entries above moved by this much
  end;

  phase_t: enum { SET_IDLE, SET_MERGING, SET_WRITING };

  buffer_set_t: record
    phase: phase_t;
    burst: burst_t;
    count: count_t;
    entries: array [index_t] of run_t;
    full: boolean;
    last_done: boolean;         -- the burst's last step has left the loop
    nodes: node_count_t;        -- start_nodes
    loaded: node_count_t;
    walking: boolean;
    wait: 0..NODE_CYCLES;
    load_column: column_t;      -- stop of the last loaded run
    peak: peak_t;               -- largest possible run total after a step taken during the load
    written: node_count_t;
    -- checking aids
    reference: bitmap_t;        -- stored runs loaded so far and steps merged
    over_limit: boolean;        -- some step left the whole list over the limit
    stored_runs: count_t;
    loaded_runs: count_t;
  end;

  generator_t: record
    started: boolean;
    window: window_t;
    stop: column_t;
    full_group: boolean;        -- the last step was a full group, so its beat may go on
  end;

  pick_t: enum { PICK_BURST, PICK_NODE, PICK_CLOCK };
  offer_t: 0..OFFERS;

var
  -- LANE
  buffer: array [set_t] of buffer_set_t;
  step: step_t;
  merge: union_t;
  boundary: boundary_t;

  -- INPUTS
  pick: pick_t;
  sending: burst_count_t;       -- burst whose steps the extractor sends
  generator: generator_t;
  started: burst_count_t;       -- bursts given to the lane
  next_runs: count_t;           -- stored runs of the burst the directory offers
  stored_stop: array [burst_t] of column_t;   -- last stored run handed out
  arriving: boolean;
  arrival: record
    count: 0..2;
    runs: array [node_run_t] of run_t;
  end;


-- COMMON FUNCTIONS

function runs_in(m: bitmap_t): wide_count_t;
var count: wide_count_t;
begin
  count := 0;
  for c: column_t do
    if m[c] & (c = 0 | !m[c - 1]) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure mark(var m: bitmap_t; r: run_t);
begin
  for c: column_t do
    if c >= r.start & c <= r.stop then
      m[c] := true;
    endif;
  endfor;
end;

-- Runs of a bitmap in ascending order, at most WIDE_RUNS of them.
function runs_of(m: bitmap_t): wide_list_t;
var list: wide_list_t;
begin
  undefine list;
  list.count := 0;
  for c: column_t do
    if m[c] & (c = 0 | !m[c - 1]) then
      assert list.count < WIDE_RUNS "too many runs for the checker";
      list.runs[list.count].start := c;
    endif;
    if m[c] & (c = COLUMNS - 1 | !m[c + 1]) then
      list.runs[list.count].stop := c;
      list.count := list.count + 1;
    endif;
  endfor;
  return list;
end;

function window_runs(w: window_t; m: mask_t): wide_list_t;
var bits: bitmap_t;
var value: 0..MASKS;
begin
  for c: column_t do
    bits[c] := false;
  endfor;
  value := m;
  for i: 0..WINDOW-1 do
    if value % 2 = 1 then
      bits[w * WINDOW + i] := true;
    endif;
    value := value / 2;
  endfor;
  return runs_of(bits);
end;

function matches_reference(s: set_t): boolean;
var list: wide_list_t;
begin
  list := runs_of(buffer[s].reference);
  if list.count != buffer[s].count then
    return false;
  endif;
  for i: index_t do
    if i < list.count then
      if list.runs[i].start != buffer[s].entries[i].start
         | list.runs[i].stop != buffer[s].entries[i].stop then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function loading(s: set_t): boolean;
begin
  return buffer[s].phase = SET_MERGING & buffer[s].loaded < buffer[s].nodes;
end;

function set_of(b: burst_t): set_t;
var found: set_t;
begin
  undefine found;
  for s: set_t do
    if buffer[s].phase != SET_IDLE then
      if buffer[s].burst = b then
        found := s;
      endif;
    endif;
  endfor;
  return found;
end;

function holds_burst(b: burst_t): boolean;
begin
  return exists s: set_t do buffer[s].phase != SET_IDLE & buffer[s].burst = b endexists;
end;

procedure clear_set(s: set_t);
begin
  undefine buffer[s];
  buffer[s].phase := SET_IDLE;
end;

procedure clear_step();
begin
  undefine step;
  step.valid := false;
end;

procedure clear_merge();
begin
  undefine merge;
  merge.valid := false;
end;

procedure clear_boundary();
begin
  undefine boundary;
  boundary.valid := false;
end;

procedure store(s: set_t; list: wide_list_t);
begin
  alias b: buffer[s] do
    assert list.count <= LIST_RUNS "list stored over the limit";
    undefine b.entries;
    for i: index_t do
      if i < list.count then
        b.entries[i] := list.runs[i];
      endif;
    endfor;
    b.count := list.count;
  endalias;
end;

procedure make_full(s: set_t);
begin
  alias b: buffer[s] do
    assert b.over_limit "row made a full-row fail while its list was within the limit";
    b.full := true;
    undefine b.entries;
    undefine b.count;
    undefine b.peak;
    undefine b.load_column;
    undefine b.reference;
  endalias;
end;


-- STAGE AHEAD OF THE LOOP

-- A step is taken once the load has passed its highest column: a stored run
-- that starts above that column plus one cannot touch it.
function step_ready(): boolean;
var s: set_t;
begin
  if !step.valid | !holds_burst(step.burst) then
    return false;
  endif;
  s := set_of(step.burst);
  alias b: buffer[s] do
    if b.phase != SET_MERGING | b.last_done then
      return false;
    endif;
    if b.full | step.count = 0 | b.loaded = b.nodes then
      return true;
    endif;
    return b.loaded > 0 & b.load_column >= step.runs[step.count - 1].stop;
  endalias;
end;

function precompute(s: set_t): union_t;
var u: union_t;
var bits: bitmap_t;
var list: wide_list_t;
begin
  undefine u;
  u.valid := true;
  u.set := s;
  u.last := step.last;
  u.count := 0;
  if step.count = 0 then
    return u;
  endif;

  alias b: buffer[s] do
    u.low := 0;
    u.high := 0;
    for i: index_t do
      if i < b.count then
        if b.entries[i].stop + 1 < step.runs[0].start then
          u.low := u.low + 1;
        endif;
        if b.entries[i].start <= step.runs[step.count - 1].stop + 1 then
          u.high := u.high + 1;
        endif;
      endif;
    endfor;

    for c: column_t do
      bits[c] := false;
    endfor;
    for j: step_index_t do
      if j < step.count then
        mark(bits, step.runs[j]);
      endif;
    endfor;
    for i: index_t do
      if i >= u.low & i < u.high then
        mark(bits, b.entries[i]);
      endif;
    endfor;
  endalias;

  list := runs_of(bits);
  assert list.count <= UNION_RUNS "step union wider than its register";
  u.count := list.count;
  for k: union_index_t do
    if k < list.count then
      u.runs[k] := list.runs[k];
    endif;
  endfor;
  return u;
end;


-- MERGE LOOP

-- The union was computed one step behind. Entries above the previous step's
-- range are found by its shift, and the only entry that both steps can change
-- is the boundary entry, which is joined with the union's first run.
procedure apply_union(u: union_t; var next: boundary_t);
var c: count_t;
var same: boolean;
var shift: shift_t;
var join: boolean;
var first: wide_count_t;
var top: wide_count_t;
var list: wide_list_t;
var total: peak_t;
begin
  undefine next;
  next.valid := false;

  alias b: buffer[u.set] do
    if u.last then
      b.last_done := true;
    endif;
    if b.full then
      return;
    endif;

    -- The reference took the step's runs when the step was accepted.
    if runs_in(b.reference) + (b.stored_runs - b.loaded_runs) > LIST_RUNS then
      b.over_limit := true;
    endif;
    if u.count = 0 then
      return;
    endif;

    c := b.count;
    same := boundary.valid & boundary.set = u.set;
    if same then
      shift := boundary.shift;
      assert u.low + 1 >= boundary.top "step reaches below the previous step's range";
    else
      shift := 0;
    endif;
    join := same & u.runs[0].start <= boundary.run.stop + 1;
    if same & u.low + 1 = boundary.top then
      assert join "entry changed by both steps without a join";
    endif;

    if join then
      first := boundary.index;
    else
      first := u.low + shift;
    endif;
    top := u.high + shift;
    assert first <= top & top <= c "union range outside the list";

    undefine list;
    list.count := 0;
    for i: index_t do
      if i < first then
        list.runs[list.count] := b.entries[i];
        list.count := list.count + 1;
      endif;
    endfor;
    for k: union_index_t do
      if k < u.count then
        list.runs[list.count] := u.runs[k];
        if k = 0 & join then
          list.runs[list.count].start := boundary.run.start;
          if boundary.run.stop > u.runs[0].stop then
            list.runs[list.count].stop := boundary.run.stop;
          endif;
        endif;
        list.count := list.count + 1;
      endif;
    endfor;
    for i: index_t do
      if i >= top & i < c then
        list.runs[list.count] := b.entries[i];
        list.count := list.count + 1;
      endif;
    endfor;

    if list.count > LIST_RUNS then
      make_full(u.set);
      return;
    endif;

    -- While the load runs the lane knows its stored node count, not its run
    -- count, so the worst total is kept and settled by the last node.
    if COUNT_UNLOADED_RUNS & b.loaded < b.nodes then
      total := list.count + 2 * (b.nodes - b.loaded);
      if total > b.peak then
        b.peak := total;
      endif;
    endif;

    next.valid := true;
    next.set := u.set;
    next.index := first + u.count - 1;
    next.run := list.runs[first + u.count - 1];
    next.top := top;
    next.shift := list.count - c;
    store(u.set, list);
    assert matches_reference(u.set) "list after a step differs from the union";
  endalias;
end;


-- LOAD AND WRITEBACK

procedure node_arrives(s: set_t);
var list: wide_list_t;
begin
  alias b: buffer[s] do
    b.loaded_runs := b.loaded_runs + arrival.count;
    b.loaded := b.loaded + 1;
    b.wait := NODE_CYCLES;
    if b.loaded = b.nodes then
      undefine b.wait;
      b.walking := false;
      undefine stored_stop[b.burst];
    endif;

    if !b.full then
      for k: node_run_t do
        if k < arrival.count then
          mark(b.reference, arrival.runs[k]);
        endif;
      endfor;
      b.load_column := arrival.runs[arrival.count - 1].stop;
      list.count := b.count;
      for i: index_t do
        if i < b.count then
          list.runs[i] := b.entries[i];
        endif;
      endfor;
      for k: node_run_t do
        if k < arrival.count then
          list.runs[list.count] := arrival.runs[k];
          list.count := list.count + 1;
        endif;
      endfor;
      for i: wide_index_t do
        if i >= list.count then
          undefine list.runs[i];
        endif;
      endfor;

      if list.count > LIST_RUNS then
        make_full(s);
      elsif COUNT_UNLOADED_RUNS & b.loaded = b.nodes
            & b.peak - (2 - arrival.count) > LIST_RUNS then
        make_full(s);
      else
        store(s, list);
        assert matches_reference(s) "list after a node load differs from the union";
      endif;
    endif;
  endalias;
end;

procedure write_node(s: set_t);
var list: wide_list_t;
begin
  alias b: buffer[s] do
    list := runs_of(b.reference);
    for k: node_run_t do
      if 2 * b.written + k < b.count then
        assert b.entries[2 * b.written + k].start = list.runs[2 * b.written + k].start
             & b.entries[2 * b.written + k].stop = list.runs[2 * b.written + k].stop
          "written node differs from the union";
      endif;
    endfor;
    b.written := b.written + 1;
    if 2 * b.written >= b.count then
      clear_set(s);
    endif;
  endalias;
end;

-- The older burst has the write port.
function writing_set(): set_t;
var found: set_t;
begin
  undefine found;
  for s: set_t do
    if buffer[s].phase = SET_WRITING then
      if isundefined(found) then
        found := s;
      elsif buffer[s].burst < buffer[found].burst then
        found := s;
      endif;
    endif;
  endfor;
  return found;
end;

-- A set whose last step has merged writes back once its load is complete.
procedure finish_merge(s: set_t);
begin
  alias b: buffer[s] do
    if b.phase = SET_MERGING & b.last_done & b.loaded = b.nodes then
      assert b.full = b.over_limit "full-row decision differs from the run limit";
      if b.full | b.count = 0 then
        clear_set(s);
      else
        assert matches_reference(s) "final list differs from the union";
        b.phase := SET_WRITING;
        b.written := 0;
        undefine b.peak;
        undefine b.wait;
      endif;
    endif;
  endalias;
end;

-- The next burst starts once no set is merging, and its walk once no other
-- walk is in progress.
function can_start(): boolean;
begin
  return started < BURSTS
       & !(exists s: set_t do buffer[s].phase = SET_MERGING & !buffer[s].last_done endexists)
       & (exists s: set_t do buffer[s].phase = SET_IDLE endexists);
end;

procedure start_burst();
var free: set_t;
begin
  if can_start() & !isundefined(next_runs) then
    for s: set_t do
      if buffer[s].phase = SET_IDLE then
        free := s;
      endif;
    endfor;
    alias b: buffer[free] do
      b.phase := SET_MERGING;
      b.burst := started;
      b.count := 0;
      b.full := false;
      b.last_done := false;
      b.stored_runs := next_runs;
      b.nodes := (next_runs + 1) / 2;
      b.loaded := 0;
      b.loaded_runs := 0;
      b.walking := false;
      b.peak := 0;
      b.over_limit := false;
      for c: column_t do
        b.reference[c] := false;
      endfor;
    endalias;
    started := started + 1;
    undefine next_runs;
  endif;
  for s: set_t do
    alias b: buffer[s] do
      if loading(s) & !b.walking
         & !(exists t: set_t do t != s & loading(t) & buffer[t].walking endexists) then
        b.walking := true;
        b.wait := NODE_CYCLES;
      endif;
    endalias;
  endfor;
end;

-- INPUT PHASES
-- Each cycle the directory may offer a burst, then a node may arrive, then the
-- clock rule moves every register.

function node_due(): boolean;
begin
  return exists s: set_t do loading(s) & buffer[s].walking & buffer[s].wait = 0 endexists;
end;

function due_set(): set_t;
var found: set_t;
begin
  undefine found;
  for s: set_t do
    if loading(s) & buffer[s].walking & buffer[s].wait = 0 then
      found := s;
    endif;
  endfor;
  return found;
end;

function next_pick(): pick_t;
begin
  if can_start() & isundefined(next_runs) then
    return PICK_BURST;
  endif;
  return node_due() ? PICK_NODE : PICK_CLOCK;
end;


-- START STATE

ruleset first: count_t do
  startstate "first burst"
  begin
    for s: set_t do
      clear_set(s);
    endfor;
    clear_step();
    clear_merge();
    clear_boundary();
    sending := 0;
    undefine generator;
    generator.started := false;
    started := 0;
    next_runs := first;
    undefine stored_stop;
    arriving := false;
    undefine arrival;
    start_burst();
    pick := next_pick();
  end;
endruleset;

-- The directory chooses the next burst's stored list once the lane can take it.
ruleset k: count_t do
  rule "directory offers a burst"
    pick = PICK_BURST
  ==>
  begin
    next_runs := k;
    pick := next_pick();
  end;
endruleset;


-- EXTRACTOR

function mask_runs(m: mask_t): 0..WINDOW;
var count: 0..WINDOW;
var value: 0..MASKS;
var previous: boolean;
begin
  count := 0;
  value := m;
  previous := false;
  for i: 0..WINDOW-1 do
    if value % 2 = 1 & !previous then
      count := count + 1;
    endif;
    previous := value % 2 = 1;
    value := value / 2;
  endfor;
  return count;
end;

function mask_first(m: mask_t): 0..WINDOW-1;
var value: 0..MASKS;
begin
  value := m;
  for i: 0..WINDOW-1 do
    if value % 2 = 1 then
      return i;
    endif;
    value := value / 2;
  endfor;
  error "empty mask";
end;

-- A step opens a beat in a higher window, or goes on with the beat of a full
-- group at least one column above it. Later bursts carry one data step, since
-- they are there to overlap the first one.
function step_fits(w: window_t; m: mask_t): boolean;
begin
  if mask_runs(m) > STEP_RUNS | (sending > 0 & generator.started) then
    return false;
  endif;
  if !generator.started | w > generator.window then
    return true;
  endif;
  return w = generator.window & generator.full_group
       & w * WINDOW + mask_first(m) >= generator.stop + 2;
end;

-- Offer 0 leaves the step register empty and offer 1 is an empty last step.
-- The others give a window, a mask and the last flag. Steps of a burst are
-- offered from the cycle after the lane has started it.
function offer_fits(o: offer_t): boolean;
begin
  if o = 0 then
    return true;
  endif;
  if sending >= started | (step.valid & !step_ready()) then
    return false;
  endif;
  if o = 1 then
    return true;
  endif;
  return step_fits((o - 2) / (2 * MASKS), (o - 2) / 2 % MASKS + 1);
end;

procedure load_offer(o: offer_t);
var list: wide_list_t;
var last: boolean;
begin
  undefine step;
  step.valid := true;
  step.burst := sending;
  if o = 1 then
    step.count := 0;
    last := true;
  else
    list := window_runs((o - 2) / (2 * MASKS), (o - 2) / 2 % MASKS + 1);
    step.count := list.count;
    for j: step_index_t do
      if j < list.count then
        step.runs[j] := list.runs[j];
      endif;
    endfor;
    last := (o - 2) % 2 = 1;
  endif;
  step.last := last;

  if last then
    sending := sending + 1;
    undefine generator;
    generator.started := false;
  else
    generator.started := true;
    generator.window := (o - 2) / (2 * MASKS);
    generator.stop := step.runs[step.count - 1].stop;
    generator.full_group := step.count = STEP_RUNS;
  endif;
end;


-- NODE BANKS

rule "node delayed by the bank"
  pick = PICK_NODE & !arriving
==>
begin
  pick := PICK_CLOCK;
end;

-- Stored runs are chosen as their node arrives. The steps already taken lie
-- below them, so this covers every stored list. A run must leave room for the
-- stored runs after it.
function run_fits(a: column_t; z: column_t): boolean;
var s: set_t;
var left: count_t;
begin
  s := due_set();
  left := buffer[s].stored_runs - buffer[s].loaded_runs;
  if arriving then
    left := left - arrival.count;
  endif;
  if !isundefined(stored_stop[buffer[s].burst]) then
    if a < stored_stop[buffer[s].burst] + 2 then
      return false;
    endif;
  endif;
  return z + 2 * (left - 1) <= COLUMNS - 1;
end;

ruleset a: column_t; z: column_t do
  rule "stored run arrives"
    pick = PICK_NODE & a <= z & run_fits(a, z)
  ==>
  var s: set_t;
  var left: count_t;
  var burst: burst_t;
  begin
    s := due_set();
    burst := buffer[s].burst;
    if !arriving then
      arriving := true;
      arrival.count := 0;
    endif;
    left := buffer[s].stored_runs - buffer[s].loaded_runs - arrival.count;
    arrival.runs[arrival.count].start := a;
    arrival.runs[arrival.count].stop := z;
    arrival.count := arrival.count + 1;
    stored_stop[burst] := z;
    if arrival.count = 2 | left = 1 then
      pick := PICK_CLOCK;
    endif;
  end;
endruleset;


-- CLOCK

ruleset o: offer_t do
  rule "clock"
    pick = PICK_CLOCK
    & (started < BURSTS | exists s: set_t do buffer[s].phase != SET_IDLE endexists)
    & offer_fits(o)
  ==>
  var accepted: boolean;
  var ahead: union_t;
  var next: boundary_t;
  var s: set_t;
  var taken: step_t;
  begin
    -- stage ahead, against the list at the start of the cycle
    accepted := step_ready();
    if accepted then
      s := set_of(step.burst);
      if buffer[s].full then
        undefine ahead;
        ahead.valid := true;
        ahead.set := s;
        ahead.count := 0;
        ahead.last := step.last;
      else
        ahead := precompute(s);
      endif;
    else
      undefine ahead;
      ahead.valid := false;
    endif;

    -- merge loop
    if merge.valid then
      apply_union(merge, next);
    else
      undefine next;
      next.valid := false;
    endif;
    boundary := next;
    merge := ahead;
    if accepted then
      taken := step;
      clear_step();
    endif;

    -- load
    if arriving then
      node_arrives(due_set());
      arriving := false;
      undefine arrival;
    endif;
    for t: set_t do
      if loading(t) & buffer[t].walking & buffer[t].wait > 0 then
        buffer[t].wait := buffer[t].wait - 1;
      endif;
    endfor;

    -- writeback, one node a cycle
    if exists t: set_t do buffer[t].phase = SET_WRITING endexists then
      write_node(writing_set());
    endif;

    for t: set_t do
      finish_merge(t);
    endfor;
    -- checking aid: the union computed directly takes the accepted step
    if accepted then
      if buffer[s].phase != SET_IDLE & !buffer[s].full then
        for j: step_index_t do
          if j < taken.count then
            mark(buffer[s].reference, taken.runs[j]);
          endif;
        endfor;
      endif;
    endif;

    start_burst();
    if o != 0 then
      load_offer(o);
    endif;
    pick := next_pick();
  end;
endruleset;

rule "all bursts written back"
  pick = PICK_CLOCK & started = BURSTS
  & forall s: set_t do buffer[s].phase = SET_IDLE endforall
==>
begin
end;


-- PROPERTIES

invariant "a full-row fail is never early"
  forall s: set_t do
    (buffer[s].phase != SET_IDLE & buffer[s].full) -> buffer[s].over_limit
  endforall;

-- A stalled step waits for a load that is still coming, and a walk that has
-- not started waits behind the other set's walk.
invariant "a stalled step waits for its load"
  (step.valid & holds_burst(step.burst) & !step_ready())
  -> loading(set_of(step.burst));

invariant "a load waits only behind another walk"
  forall s: set_t do
    (loading(s) & !buffer[s].walking)
    -> exists t: set_t do t != s & loading(t) & buffer[t].walking endexists
  endforall;


-- REACHED CASES

cover "a step merges while its list is loading"
  merge.valid & merge.count > 0 & loading(merge.set);

cover "a step waits for the load"
  step.valid & holds_burst(step.burst) & !step_ready();

cover "the next step joins the boundary entry"
  boundary.valid & merge.valid & merge.set = boundary.set & merge.count > 0
  & merge.runs[0].start <= boundary.run.stop + 1;

cover "an entry is changed by two steps in a row"
  boundary.valid & merge.valid & merge.set = boundary.set & merge.count > 0
  & merge.low + 1 = boundary.top;

cover "the run limit waits for the last node"
  exists s: set_t do loading(s) & !buffer[s].full & buffer[s].peak = LIST_RUNS + 1 endexists;

cover "a row becomes a full-row fail"
  exists s: set_t do buffer[s].phase != SET_IDLE & buffer[s].full endexists;

cover "one set writes back while the other merges"
  (exists s: set_t do buffer[s].phase = SET_WRITING endexists)
  & (exists s: set_t do buffer[s].phase = SET_MERGING endexists);
