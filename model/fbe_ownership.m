-- SIZES
const
  ROWS: 2;
  LANES: 2;
  SETS: 2;                      -- buffer sets per lane
  BANKS: 2;
  BANK_NODES: 2;                -- the last bank may hold fewer
  NODES: 3;                     -- fewer than two full lists, so the pool can run out
  LIST_NODES: 2;                -- longest list that a merge keeps
  BURSTS: 3;
  READOUTS: 1;
  CLEARS: 1;
  BURSTS_AFTER_CLEAR: 1;        -- the sweep leaves the start state, so one is enough
  QUEUE_DEPTH: 3;
  PORT_DEPTH: 3;                -- free-list accesses waiting at one bank

-- FIXES
-- Each constant keeps one fix of the design in force. Set one to false to
-- reproduce the fault that the fix removed.
  GRANT_AFTER_LINK_READ: true;  -- grant a node only from a slot filled by its link read
  CLOSE_COMMAND: true;          -- the host can close an open burst
  INCOMPLETE_DROPS: true;       -- bursts to an incomplete row are dropped
  CLEAR_WAITS_FOR_COPY: true;   -- a clear waits for a readout copy and spares the walker

type
  row_t: scalarset(ROWS);
  lane_t: scalarset(LANES);
  set_t: scalarset(SETS);
  bank_t: 0..BANKS-1;
  node_t: 0..NODES-1;
  ptr_t: 0..NODES;              -- NODES is the null pointer
  count_t: 0..LIST_NODES;
  pos_t: 0..LIST_NODES-1;
  seq_t: 0..BURSTS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_length_t: 0..QUEUE_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  port_length_t: 0..PORT_DEPTH;
  owner_count_t: 0..2*(ROWS+LANES*SETS*2+BANKS*(NODES+2));
  owner_array_t: array [node_t] of owner_count_t;

  -- Checking aid only: the burst that wrote a node and its place in the list.
  tag_t: record
    row: row_t;
    seq: seq_t;
    pos: pos_t;
  end;

  word_t: record
    next: ptr_t;
    tag: tag_t;                 -- undefined while the node holds only a link
  end;

  entry_state_t: enum { ROW_EMPTY, ROW_LISTED, ROW_FULL, ROW_INCOMPLETE };

  entry_t: record
    state: entry_state_t;
    head: ptr_t;
    nodes: count_t;
  end;

  burst_t: record
    row: row_t;
    seq: seq_t;
    closed: boolean;            -- its last step has been sent
    drop: boolean;
    lane: lane_t;
  end;

  framing_t: enum { FRAME_NONE, FRAME_OPEN, FRAME_FLAG_LOST };

  phase_t: enum { SET_IDLE, SET_LOAD, SET_MERGE, SET_ALLOC, SET_WRITE, SET_FREE, SET_WB };

  outcome_t: enum { KEEP_LIST, OVERFLOW, POOL_OUT };

  buffer_set_t: record
    phase: phase_t;
    row: row_t;
    seq: seq_t;
    old_nodes: count_t;
    loaded: count_t;
    old: array [pos_t] of ptr_t;        -- loaded nodes still to reuse or free
    outcome: outcome_t;
    new_nodes: count_t;
    new: array [pos_t] of ptr_t;        -- nodes of the list to write
    written: count_t;
  end;

  walk_t: record
    active: boolean;
    ptr: ptr_t;
    left: count_t;
  end;

  free_list_t: record
    head: ptr_t;
    ready: ptr_t;               -- prefetched node, its link already read
    busy: boolean;              -- a link read is outstanding
    reading: ptr_t;
    link_known: boolean;        -- head was pushed by a free, its link is in hand
    head_link: ptr_t;
  end;

  access_t: record
    write: boolean;
    node: node_t;
    link: ptr_t;
  end;

  port_t: record
    length: port_length_t;
    queue: array [port_index_t] of access_t;
  end;

  link_return_t: record
    valid: boolean;
    node: node_t;
    link: ptr_t;
  end;

  walker_phase_t: enum { WALKER_IDLE, WALKER_WAIT, WALKER_COPY, WALKER_STREAM };

  walker_t: record
    phase: walker_phase_t;
    row: row_t;
    seq: seq_t;
    nodes: count_t;
    copied: count_t;
  end;

var
  -- NODE BANKS AND DIRECTORY
  memory: array [node_t] of word_t;
  directory: array [row_t] of entry_t;

  -- INPUT AND EXTRACTOR
  queue: array [queue_index_t] of burst_t;
  queue_length: queue_length_t;
  placed: queue_length_t;       -- bursts at the front that have a lane or a drop
  framing: framing_t;

  -- LANES AND CROSSBAR
  lane: array [lane_t] of array [set_t] of buffer_set_t;
  walk: array [lane_t] of walk_t;
  readout_walk: walk_t;

  -- FREE LISTS
  free_list: array [bank_t] of free_list_t;
  port: array [bank_t] of port_t;
  link_return: array [bank_t] of link_return_t;

  -- READOUT AND COMMANDS
  walker: walker_t;
  clear_pending: boolean;

  -- HOST BUDGET
  bursts_left: 0..BURSTS;
  readouts_left: 0..READOUTS;
  clears_left: 0..CLEARS;

  -- CHECKING AIDS
  written_seq: array [row_t] of seq_t;  -- burst of the last writeback
  sent: array [row_t] of seq_t;         -- bursts started
  lost: array [row_t] of boolean;       -- a writeback ran out of nodes
  host_waiting: boolean;                -- a readout is taken, its stream not ended


-- COMMON FUNCTIONS

function bank_of(n: node_t): bank_t;
begin
  return n / BANK_NODES;
end;

function set_active(l: lane_t; s: set_t): boolean;
begin
  return lane[l][s].phase != SET_IDLE;
end;

function after_merge(l: lane_t; s: set_t): boolean;
begin
  return lane[l][s].phase = SET_ALLOC | lane[l][s].phase = SET_WRITE
       | lane[l][s].phase = SET_FREE | lane[l][s].phase = SET_WB;
end;

function lane_holds(r: row_t): boolean;
begin
  return exists l: lane_t do exists s: set_t do
           set_active(l, s) & lane[l][s].row = r
         endexists endexists;
end;

function rewriting(r: row_t): boolean;
begin
  return exists l: lane_t do exists s: set_t do
           after_merge(l, s) & lane[l][s].row = r
         endexists endexists;
end;

function walker_holds(r: row_t): boolean;
begin
  return walker.phase = WALKER_COPY & walker.row = r;
end;

-- A burst also waits behind a readout that is waiting for its row.
function row_blocked(r: row_t): boolean;
begin
  return lane_holds(r)
       | ((walker.phase = WALKER_WAIT | walker.phase = WALKER_COPY) & walker.row = r);
end;

function merging(l: lane_t; s: set_t): boolean;
begin
  return lane[l][s].phase = SET_LOAD | lane[l][s].phase = SET_MERGE;
end;

function can_start(l: lane_t): boolean;
begin
  return (exists s: set_t do !set_active(l, s) endexists)
       & !(exists s: set_t do merging(l, s) endexists)
       & !walk[l].active;
end;

function pool_empty(): boolean;
begin
  return forall b: bank_t do
           free_list[b].ready = NODES & free_list[b].head = NODES & !free_list[b].busy
         endforall;
end;

function port_room(b: bank_t): boolean;
begin
  return port[b].length < PORT_DEPTH;
end;

-- Link that a read of node n returns once the free-list writes queued ahead
-- of it are performed.
function effective_link(n: node_t): ptr_t;
var link: ptr_t;
var b: bank_t;
var length: port_length_t;
begin
  b := bank_of(n);
  link := memory[n].next;
  length := port[b].length;
  for i: port_index_t do
    if i < length then
      if port[b].queue[i].node = n then
        if port[b].queue[i].write then
          link := port[b].queue[i].link;
        endif;
      endif;
    endif;
  endfor;
  return link;
end;

procedure clear_set(l: lane_t; s: set_t);
begin
  undefine lane[l][s];
  lane[l][s].phase := SET_IDLE;
end;

procedure clear_walk(var k: walk_t);
begin
  undefine k;
  k.active := false;
end;

procedure clear_link_return(b: bank_t);
begin
  undefine link_return[b];
  link_return[b].valid := false;
end;

procedure clear_walker();
begin
  undefine walker;
  walker.phase := WALKER_IDLE;
end;

procedure enqueue(b: bank_t; write: boolean; n: node_t; link: ptr_t);
begin
  assert port_room(b) "free-list port overflow";
  port[b].queue[port[b].length].write := write;
  port[b].queue[port[b].length].node := n;
  if write then
    port[b].queue[port[b].length].link := link;
  else
    undefine port[b].queue[port[b].length].link;
  endif;
  port[b].length := port[b].length + 1;
end;

procedure dequeue(b: bank_t);
begin
  for i: port_index_t do
    if i + 1 < port[b].length then
      port[b].queue[i] := port[b].queue[i + 1];
    endif;
  endfor;
  port[b].length := port[b].length - 1;
  undefine port[b].queue[port[b].length];
end;

procedure pop_burst();
begin
  for i: queue_index_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_length := queue_length - 1;
  placed := placed - 1;
  undefine queue[queue_length];
end;

-- Frees push onto the bank's list with a posted link write. The node's tag is
-- dropped, so that any list still using the node fails its check.
procedure free_node(n: node_t);
var b: bank_t;
begin
  b := bank_of(n);
  assert !free_list[b].busy "free while the free list reads a link";
  enqueue(b, true, n, free_list[b].head);
  if !GRANT_AFTER_LINK_READ then
    free_list[b].link_known := true;
    free_list[b].head_link := free_list[b].head;
  endif;
  free_list[b].head := n;
  undefine memory[n].tag;
end;

function nodes_to_free(l: lane_t; s: set_t): boolean;
begin
  return exists i: pos_t do
           lane[l][s].old[i] != NODES
         | (lane[l][s].outcome = POOL_OUT & lane[l][s].new[i] != NODES)
         endexists;
end;

procedure finish_free(l: lane_t; s: set_t);
begin
  if lane[l][s].phase = SET_FREE & !nodes_to_free(l, s) then
    lane[l][s].phase := SET_WB;
  endif;
end;

-- Sweep after reset and clear: thread every bank, clear every row.
procedure sweep();
begin
  for n: node_t do
    undefine memory[n];
    if n + 1 < NODES & (n + 1) % BANK_NODES != 0 then
      memory[n].next := n + 1;
    else
      memory[n].next := NODES;
    endif;
  endfor;
  for b: bank_t do
    free_list[b].head := b * BANK_NODES;
    free_list[b].ready := NODES;
    free_list[b].busy := false;
    free_list[b].reading := NODES;
    free_list[b].link_known := false;
    undefine free_list[b].head_link;
    undefine port[b];
    port[b].length := 0;
    clear_link_return(b);
  endfor;
  for r: row_t do
    undefine directory[r];
    directory[r].state := ROW_EMPTY;
    written_seq[r] := 0;
    sent[r] := 0;
    lost[r] := false;
  endfor;
end;

-- dp_clear: the data path returns to reset in one cycle.
procedure data_path_clear();
begin
  undefine queue;
  queue_length := 0;
  placed := 0;
  framing := FRAME_NONE;
  for l: lane_t do
    for s: set_t do
      clear_set(l, s);
    endfor;
  endfor;
  for l: lane_t do
    clear_walk(walk[l]);
  endfor;
  clear_walk(readout_walk);
  if !CLEAR_WAITS_FOR_COPY then
    clear_walker();
  endif;
  sweep();
  if bursts_left > BURSTS_AFTER_CLEAR then
    bursts_left := BURSTS_AFTER_CLEAR;
  endif;
end;

-- Node data back to a lane, no back-pressure.
procedure lane_node_data(l: lane_t; n: node_t; w: word_t);
var found: boolean;
begin
  found := false;
  for s: set_t do
    if lane[l][s].phase = SET_LOAD then
      found := true;
      alias b: lane[l][s] do
        if isundefined(w.tag.row) then
          error "lane loaded a node that holds no list";
        endif;
        assert w.tag.row = b.row & w.tag.seq + 1 = b.seq & w.tag.pos = b.loaded
          "lane loaded a list other than the one last written back";
        b.old[b.loaded] := n;
        b.loaded := b.loaded + 1;
        if b.loaded = b.old_nodes then
          b.phase := SET_MERGE;
        endif;
      endalias;
    endif;
  endfor;
  if !found then
    error "node data for a lane with no load in progress";
  endif;
end;

procedure walker_node_data(w: word_t);
begin
  if walker.phase != WALKER_COPY then
    error "node data for a walker that is not copying";
  endif;
  if isundefined(w.tag.row) then
    error "readout copied a node that holds no list";
  endif;
  assert w.tag.row = walker.row & w.tag.seq = walker.seq & w.tag.pos = walker.copied
    "readout copied a list other than the one last written back";
  walker.copied := walker.copied + 1;
  if walker.copied = walker.nodes then
    walker.phase := WALKER_STREAM;     -- ro_release
    undefine walker.seq;
    undefine walker.nodes;
    undefine walker.copied;
  endif;
end;


-- CHECKED STRUCTURE

-- Containers that can hold a node: a row's stored list, a buffer set past its
-- merge, a free list's ready slot and the chain from its head.
function ownership_fault(): 0..2;
var count: owner_array_t;
var moving: array [row_t] of boolean;
var p: ptr_t;
begin
  for n: node_t do
    count[n] := 0;
  endfor;
  for r: row_t do
    moving[r] := false;
  endfor;

  for l: lane_t do
    for s: set_t do
      if after_merge(l, s) then
        moving[lane[l][s].row] := true;
        for i: pos_t do
          p := lane[l][s].old[i];
          if p != NODES then
            count[p] := count[p] + 1;
          endif;
          p := lane[l][s].new[i];
          if p != NODES then
            count[p] := count[p] + 1;
          endif;
        endfor;
      endif;
    endfor;
  endfor;

  for r: row_t do
    if !moving[r] & directory[r].state = ROW_LISTED then
      p := directory[r].head;
      for i: pos_t do
        if i < directory[r].nodes & p != NODES then
          count[p] := count[p] + 1;
          p := memory[p].next;
        endif;
      endfor;
    endif;
  endfor;

  for b: bank_t do
    p := free_list[b].ready;
    if p != NODES then
      count[p] := count[p] + 1;
    endif;
    p := free_list[b].head;
    for i: 0..NODES do
      if p != NODES then
        count[p] := count[p] + 1;
        if count[p] > 1 then
          return 1;
        endif;
        p := effective_link(p);
      endif;
    endfor;
  endfor;

  for n: node_t do
    if count[n] != 1 then
      return count[n] = 0 ? 2 : 1;
    endif;
  endfor;
  return 0;
end;

function list_intact(r: row_t): boolean;
var p: ptr_t;
begin
  p := directory[r].head;
  for i: pos_t do
    if i < directory[r].nodes then
      if p = NODES then
        return false;
      endif;
      if isundefined(memory[p].tag.row) then
        return false;
      endif;
      if memory[p].tag.row != r | memory[p].tag.seq != written_seq[r] | memory[p].tag.pos != i then
        return false;
      endif;
      p := memory[p].next;
    endif;
  endfor;
  return true;
end;

function row_held_twice(): boolean;
var row: array [lane_t] of array [set_t] of row_t;
begin
  for l: lane_t do
    for s: set_t do
      if set_active(l, s) then
        row[l][s] := lane[l][s].row;
        if walker_holds(row[l][s]) then
          return true;
        endif;
      else
        undefine row[l][s];
      endif;
    endfor;
  endfor;
  for l1: lane_t do
    for s1: set_t do
      for l2: lane_t do
        for s2: set_t do
          if !isundefined(row[l1][s1]) & !isundefined(row[l2][s2])
             & !(l1 = l2 & s1 = s2) then
            if row[l1][s1] = row[l2][s2] then
              return true;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
  return false;
end;

function quiescent(): boolean;
begin
  return queue_length = 0 & framing = FRAME_NONE
       & (forall l: lane_t do forall s: set_t do !set_active(l, s) endforall endforall)
       & walker.phase = WALKER_IDLE & !host_waiting & !clear_pending;
end;


-- START STATE

startstate "after the sweep"
begin
  sweep();
  undefine queue;
  queue_length := 0;
  placed := 0;
  framing := FRAME_NONE;
  for l: lane_t do
    for s: set_t do
      clear_set(l, s);
    endfor;
  endfor;
  for l: lane_t do
    clear_walk(walk[l]);
  endfor;
  clear_walk(readout_walk);
  clear_walker();
  clear_pending := false;
  host_waiting := false;
  bursts_left := BURSTS;
  readouts_left := READOUTS;
  clears_left := CLEARS;
end;


-- HOST AND FAIL INPUT

-- A new burst also closes an open one, as framing does on a row change or a
-- beat index that does not rise.
ruleset r: row_t do
  rule "burst starts"
    bursts_left > 0 & queue_length < QUEUE_DEPTH & !clear_pending
  ==>
  begin
    if framing != FRAME_NONE then
      queue[queue_length - 1].closed := true;
    endif;
    sent[r] := sent[r] + 1;
    queue[queue_length].row := r;
    queue[queue_length].seq := sent[r];
    queue[queue_length].closed := false;
    queue_length := queue_length + 1;
    framing := FRAME_OPEN;
    bursts_left := bursts_left - 1;
  end;
endruleset;

rule "last beat with fail_last"
  framing = FRAME_OPEN & !clear_pending
==>
begin
  queue[queue_length - 1].closed := true;
  framing := FRAME_NONE;
end;

-- With the CLOSE command in force a lost flag only takes away choices that an
-- open burst still has, so the case is left to the model without it.
rule "last beat without fail_last"
  !CLOSE_COMMAND & framing = FRAME_OPEN & !clear_pending
==>
begin
  framing := FRAME_FLAG_LOST;
end;

rule "CLOSE command"
  CLOSE_COMMAND & framing != FRAME_NONE & !clear_pending
==>
begin
  queue[queue_length - 1].closed := true;
  framing := FRAME_NONE;
end;

ruleset r: row_t do
  rule "READOUT command"
    readouts_left > 0 & walker.phase = WALKER_IDLE & !host_waiting & !clear_pending
  ==>
  begin
    walker.phase := WALKER_WAIT;
    walker.row := r;
    host_waiting := true;
    readouts_left := readouts_left - 1;
  end;
endruleset;

-- The clear takes effect at once unless a readout copy is in progress.
rule "CLEAR command"
  clears_left > 0 & !clear_pending
==>
begin
  clears_left := clears_left - 1;
  if CLEAR_WAITS_FOR_COPY & walker.phase = WALKER_COPY then
    clear_pending := true;
  else
    data_path_clear();
  endif;
end;

rule "clear takes effect after the copy"
  clear_pending & walker.phase != WALKER_COPY
==>
begin
  data_path_clear();
  clear_pending := false;
end;


-- DIRECTORY

ruleset l: lane_t; s: set_t do
  rule "directory starts a burst"
    !set_active(l, s) & placed < queue_length
    & !row_blocked(queue[placed].row)
    & (directory[queue[placed].row].state = ROW_EMPTY
       | directory[queue[placed].row].state = ROW_LISTED
       | (directory[queue[placed].row].state = ROW_INCOMPLETE & !INCOMPLETE_DROPS))
    & can_start(l)
  ==>
  var r: row_t;
  begin
    r := queue[placed].row;
    assert queue[placed].seq = written_seq[r] + 1 "bursts of one row out of order";
    alias b: lane[l][s] do
      b.row := r;
      b.seq := queue[placed].seq;
      b.loaded := 0;
      for i: pos_t do
        b.old[i] := NODES;
      endfor;
      if directory[r].state = ROW_LISTED then
        b.old_nodes := directory[r].nodes;
        b.phase := SET_LOAD;
        walk[l].active := true;
        walk[l].ptr := directory[r].head;
        walk[l].left := directory[r].nodes;
      else
        b.old_nodes := 0;
        b.phase := SET_MERGE;
      endif;
    endalias;
    queue[placed].drop := false;
    queue[placed].lane := l;
    placed := placed + 1;
  end;
endruleset;

rule "directory drops a burst"
  placed < queue_length
  & !row_blocked(queue[placed].row)
  & (directory[queue[placed].row].state = ROW_FULL
     | (directory[queue[placed].row].state = ROW_INCOMPLETE & INCOMPLETE_DROPS))
==>
begin
  queue[placed].drop := true;
  placed := placed + 1;
end;

ruleset l: lane_t; s: set_t do
  rule "directory takes a writeback"
    lane[l][s].phase = SET_WB
  ==>
  var r: row_t;
  begin
    r := lane[l][s].row;
    undefine directory[r];
    switch lane[l][s].outcome
    case KEEP_LIST:
      directory[r].state := ROW_LISTED;
      directory[r].head := lane[l][s].new[0];
      directory[r].nodes := lane[l][s].new_nodes;
    case OVERFLOW:
      directory[r].state := ROW_FULL;
    case POOL_OUT:
      directory[r].state := ROW_INCOMPLETE;
      lost[r] := true;
    endswitch;
    written_seq[r] := lane[l][s].seq;
    clear_set(l, s);
  end;
endruleset;

rule "directory grants a readout"
  walker.phase = WALKER_WAIT & !lane_holds(walker.row)
==>
begin
  if directory[walker.row].state = ROW_LISTED then
    assert !readout_walk.active "readout walk already active";
    walker.phase := WALKER_COPY;
    walker.seq := written_seq[walker.row];
    walker.nodes := directory[walker.row].nodes;
    walker.copied := 0;
    readout_walk.active := true;
    readout_walk.ptr := directory[walker.row].head;
    readout_walk.left := directory[walker.row].nodes;
  else
    walker.phase := WALKER_STREAM;
  endif;
end;


-- EXTRACTOR

rule "extractor drops a burst"
  queue_length > 0 & placed > 0 & queue[0].closed & queue[0].drop
==>
begin
  pop_burst();
end;

-- Outcome 0 is a list over the run limit, others give the node count.
ruleset k: count_t do
  rule "last step merges"
    queue_length > 0 & placed > 0 & queue[0].closed & !queue[0].drop
    & !(exists s: set_t do lane[queue[0].lane][s].phase = SET_LOAD endexists)
  ==>
  var l: lane_t;
  var found: boolean;
  begin
    l := queue[0].lane;
    found := false;
    for s: set_t do
      if lane[l][s].phase = SET_MERGE then
        found := true;
        alias b: lane[l][s] do
          assert b.row = queue[0].row & b.seq = queue[0].seq
            "step for a burst that the lane does not hold";
          b.written := 0;
          if k = 0 then
            b.outcome := OVERFLOW;
            b.new_nodes := 0;
            for i: pos_t do
              b.new[i] := NODES;
            endfor;
            b.phase := SET_FREE;
          else
            b.outcome := KEEP_LIST;
            b.new_nodes := k;
            for i: pos_t do
              if i < k & i < b.old_nodes then
                b.new[i] := b.old[i];
                b.old[i] := NODES;
              else
                b.new[i] := NODES;
              endif;
            endfor;
            if k > b.old_nodes then
              b.phase := SET_ALLOC;
            else
              b.phase := SET_WRITE;
            endif;
          endif;
        endalias;
        finish_free(l, s);
      endif;
    endfor;
    if !found then
      error "merge step for a lane with no burst";
    endif;
    pop_burst();
  end;
endruleset;


-- LANE WRITEBACK

ruleset l: lane_t; s: set_t; b: bank_t do
  rule "free list grants a prefetched node"
    lane[l][s].phase = SET_ALLOC & free_list[b].ready != NODES
  ==>
  var i: pos_t;
  begin
    i := 0;
    while lane[l][s].new[i] != NODES do
      i := i + 1;
    end;
    lane[l][s].new[i] := free_list[b].ready;
    free_list[b].ready := NODES;
    if i + 1 = lane[l][s].new_nodes then
      lane[l][s].phase := SET_WRITE;
    endif;
  end;

  -- Without the fix a node that was just freed is granted again at once,
  -- since the free list still holds the link that it posted for it.
  rule "free list grants a freed node at once"
    !GRANT_AFTER_LINK_READ
    & lane[l][s].phase = SET_ALLOC & free_list[b].link_known & !free_list[b].busy
  ==>
  var i: pos_t;
  begin
    i := 0;
    while lane[l][s].new[i] != NODES do
      i := i + 1;
    end;
    lane[l][s].new[i] := free_list[b].head;
    free_list[b].head := free_list[b].head_link;
    free_list[b].link_known := false;
    undefine free_list[b].head_link;
    if i + 1 = lane[l][s].new_nodes then
      lane[l][s].phase := SET_WRITE;
    endif;
  end;
endruleset;

ruleset l: lane_t; s: set_t do
  rule "pool empty makes the row incomplete"
    lane[l][s].phase = SET_ALLOC & pool_empty()
  ==>
  begin
    lane[l][s].outcome := POOL_OUT;
    lane[l][s].phase := SET_FREE;
    finish_free(l, s);
  end;

  rule "bank takes a lane write"
    lane[l][s].phase = SET_WRITE
  ==>
  var n: node_t;
  begin
    alias b: lane[l][s] do
      n := b.new[b.written];
      if b.written + 1 < b.new_nodes then
        memory[n].next := b.new[b.written + 1];
      else
        memory[n].next := NODES;
      endif;
      memory[n].tag.row := b.row;
      memory[n].tag.seq := b.seq;
      memory[n].tag.pos := b.written;
      b.written := b.written + 1;
      if b.written = b.new_nodes then
        b.phase := SET_FREE;
      endif;
    endalias;
    finish_free(l, s);
  end;
endruleset;

ruleset l: lane_t; s: set_t; i: pos_t do
  rule "lane frees a loaded node"
    lane[l][s].phase = SET_FREE & lane[l][s].old[i] != NODES
    & !free_list[bank_of(lane[l][s].old[i])].busy
    & port_room(bank_of(lane[l][s].old[i]))
  ==>
  begin
    free_node(lane[l][s].old[i]);
    lane[l][s].old[i] := NODES;
    finish_free(l, s);
  end;

  rule "lane frees a node of an incomplete row"
    lane[l][s].phase = SET_FREE & lane[l][s].outcome = POOL_OUT
    & lane[l][s].new[i] != NODES
    & !free_list[bank_of(lane[l][s].new[i])].busy
    & port_room(bank_of(lane[l][s].new[i]))
  ==>
  begin
    free_node(lane[l][s].new[i]);
    lane[l][s].new[i] := NODES;
    finish_free(l, s);
  end;
endruleset;


-- CROSSBAR AND BANKS

procedure walk_read(var k: walk_t; var w: word_t);
begin
  w := memory[k.ptr];
  k.left := k.left - 1;
  if k.left = 0 then
    clear_walk(k);
  else
    if w.next = NODES then
      error "walk ran past the end of its list";
    endif;
    k.ptr := w.next;
  endif;
end;

ruleset l: lane_t do
  rule "bank performs a lane walk read"
    walk[l].active
  ==>
  var n: node_t;
  var w: word_t;
  begin
    n := walk[l].ptr;
    walk_read(walk[l], w);
    lane_node_data(l, n, w);
  end;
endruleset;

rule "bank performs a readout walk read"
  readout_walk.active
==>
var w: word_t;
begin
  walk_read(readout_walk, w);
  walker_node_data(w);
end;

ruleset b: bank_t do
  rule "bank performs a free-list access"
    port[b].length > 0
  ==>
  var n: node_t;
  begin
    n := port[b].queue[0].node;
    if port[b].queue[0].write then
      memory[n].next := port[b].queue[0].link;
    else
      assert !link_return[b].valid "second link read in flight";
      link_return[b].valid := true;
      link_return[b].node := n;
      link_return[b].link := memory[n].next;
    endif;
    dequeue(b);
  end;

  rule "free list starts a link read"
    free_list[b].ready = NODES & free_list[b].head != NODES
    & !free_list[b].busy & port_room(b)
  ==>
  begin
    enqueue(b, false, free_list[b].head, NODES);
    free_list[b].busy := true;
    free_list[b].reading := free_list[b].head;
  end;

  rule "free list takes a link read"
    link_return[b].valid
  ==>
  begin
    assert free_list[b].busy & free_list[b].reading = link_return[b].node
      "link read that the free list did not start";
    assert free_list[b].head = link_return[b].node "free-list head moved during its read";
    free_list[b].ready := link_return[b].node;
    free_list[b].head := link_return[b].link;
    free_list[b].busy := false;
    free_list[b].reading := NODES;
    free_list[b].link_known := false;
    undefine free_list[b].head_link;
    clear_link_return(b);
  end;
endruleset;


-- READOUT STREAM

rule "host takes the last readout word"
  walker.phase = WALKER_STREAM
==>
begin
  clear_walker();
  host_waiting := false;
end;

-- A quiescent state keeps one enabled rule, so that stuck-state detection
-- reports only states with work left.
rule "quiescent"
  quiescent()
==>
begin
end;


-- PROPERTIES

invariant "a row has at most one holder"
  !row_held_twice();

invariant "every node is in exactly one list"
  ownership_fault() = 0;

invariant "stored lists are intact"
  forall r: row_t do
    (directory[r].state = ROW_LISTED & !rewriting(r)) -> list_intact(r)
  endforall;

invariant "an incomplete row stays marked"
  forall r: row_t do lost[r] -> directory[r].state = ROW_INCOMPLETE endforall;

liveness "every burst and readout completes"
  quiescent();


-- REACHED CASES
-- Each must be hit, so that the checks above are not met by a model that
-- never gets there.

cover "a lane holds two rows"
  exists l: lane_t do forall s: set_t do set_active(l, s) endforall endexists;

cover "a burst waits for a row that a lane holds"
  placed < queue_length & lane_holds(queue[placed].row);

cover "a burst waits behind a readout"
  placed < queue_length & walker.phase = WALKER_WAIT & walker.row = queue[placed].row;

cover "a readout waits for a row that a lane holds"
  walker.phase = WALKER_WAIT & lane_holds(walker.row);

cover "a readout copies while a lane writes back"
  walker.phase = WALKER_COPY
  & exists l: lane_t do exists s: set_t do after_merge(l, s) endexists endexists;

cover "a row overflows"
  exists l: lane_t do exists s: set_t do
    after_merge(l, s) & lane[l][s].outcome = OVERFLOW
  endexists endexists;

cover "the pool runs out"
  exists l: lane_t do exists s: set_t do
    after_merge(l, s) & lane[l][s].outcome = POOL_OUT
  endexists endexists;

cover "a burst is dropped"
  exists i: queue_index_t do i < placed & queue[i].drop endexists;

cover "a lane allocates while another frees"
  (exists l: lane_t do exists s: set_t do lane[l][s].phase = SET_ALLOC endexists endexists)
  & (exists l: lane_t do exists s: set_t do
       lane[l][s].phase = SET_FREE & nodes_to_free(l, s)
     endexists endexists);

cover "a link write waits while a lane writes its bank"
  exists l: lane_t do exists s: set_t do
    lane[l][s].phase = SET_WRITE
    & port[bank_of(lane[l][s].new[lane[l][s].written])].length > 0
  endexists endexists;

cover "a clear waits for a readout copy"
  clear_pending;
