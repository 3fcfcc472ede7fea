-- ---------------------------------------------------------------------------
-- amo_messages.m  Line protocol of two blocks and their home
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and home rule
-- ===========================================================================

const
  BLOCKS         : 2;
  SNAPSHOTS      : 2;
  CREDITS        : 3;
  FIFO_DEPTH     : 3;
  EVICT_ENTRIES  : 2;
  REQUESTS       : 2;
  INTAKE_DEPTH   : REQUESTS+1;

  -- operations each core sends, block 0 then block 1
  UPDATES        : 2;
  READS          : 2;
  PEER_UPDATES   : 2;
  PEER_READS     : 1;
  VICTIMS        : 1;

  -- core resets of block 0
  RESET_BLOCK    : 0;
  RESETS         : 1;

  -- HOME_EARLY false answers each block's messages strictly in arrival
  -- order, which deadlocks when both blocks read the line at once
  HOME_EARLY     : true;
  HOME_INCLUDED  : true;

  -- OWN_EXACT true also forbids a read from seeing an own update that was
  -- accepted after it, which an included home line can carry
  OWN_EXACT      : false;

-- ===========================================================================
-- Types
-- ===========================================================================

-- A line value counts the updates of each block. Add is the only operator
-- modelled, because it is the one that a double count or a loss changes.
type
  block_id     : 0..BLOCKS-1;
  snap_id      : 0..SNAPSHOTS-1;
  count        : 0..UPDATES+PEER_UPDATES;
  sum          : 0..3*(UPDATES+PEER_UPDATES);
  read_count   : 0..READS+PEER_READS;
  queue_index  : 0..CREDITS;

  operation    : enum { UPDATE, READ, VICTIM, PROBE };

  message_kind : enum { EVICT, ACK_DATA, ACK_EMPTY, READ_HOME };

  message : record
    kind : message_kind;
    data : count;
    snap : snap_id;
  end;

  snapshot : record
    busy        : boolean;
    has_partial : boolean;
    value       : count;
    own_before  : count;
  end;

  block : record
    link_up      : boolean;
    credits      : 0..CREDITS;
    valid        : boolean;
    partial      : count;
    intake       : array [0..INTAKE_DEPTH-1] of operation;
    intake_count : 0..INTAKE_DEPTH;
    snapshots    : array [snap_id] of snapshot;
    fifo         : array [0..FIFO_DEPTH-1] of message;
    fifo_count   : 0..FIFO_DEPTH;
    issued       : count;
    reads        : read_count;
    victims      : 0..VICTIMS;
    accepted     : count;
    discarded    : count;
  end;

  read_state : enum { IDLE, QUEUED, NEED_PROBE, PROBE_SENT, READY };

  pending_read : record
    state       : read_state;
    included    : boolean;
    peer_before : count;
  end;

  home_state : record
    memory      : array [block_id] of count;
    queue       : array [block_id] of array [0..CREDITS-1] of message;
    queue_count : array [block_id] of queue_index;
    reads       : array [block_id] of array [snap_id] of pending_read;
    probe_out   : array [block_id] of boolean;
    probe_for   : array [block_id] of snap_id;
  end;

var
  blocks      : array [block_id] of block;
  home        : home_state;
  resets_left : 0..RESETS;

-- ===========================================================================
-- Block queries
-- ===========================================================================

function other(b : block_id) : block_id;
begin
  return BLOCKS - 1 - b;
end;

function update_budget(b : block_id) : count;
begin
  if b = RESET_BLOCK then
    return UPDATES;
  end;
  return PEER_UPDATES;
end;

function read_budget(b : block_id) : read_count;
begin
  if b = RESET_BLOCK then
    return READS;
  end;
  return PEER_READS;
end;

function requests(b : block_id) : 0..INTAKE_DEPTH;
var
  n : 0..INTAKE_DEPTH;
begin
  n := 0;
  for i : 0..INTAKE_DEPTH-1 do
    if i < blocks[b].intake_count then
      if blocks[b].intake[i] != PROBE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function update_waiting(b : block_id) : boolean;
begin
  for i : 0..INTAKE_DEPTH-1 do
    if i < blocks[b].intake_count then
      if blocks[b].intake[i] = UPDATE then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_waiting(b : block_id) : boolean;
begin
  for i : 0..INTAKE_DEPTH-1 do
    if i < blocks[b].intake_count then
      if blocks[b].intake[i] = VICTIM then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_outstanding(b : block_id) : 0..INTAKE_DEPTH+SNAPSHOTS;
var
  n : 0..INTAKE_DEPTH+SNAPSHOTS;
begin
  n := 0;
  for i : 0..INTAKE_DEPTH-1 do
    if i < blocks[b].intake_count then
      if blocks[b].intake[i] = READ then
        n := n + 1;
      end;
    end;
  end;
  for s : snap_id do
    if blocks[b].snapshots[s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function carries_data(m : message) : boolean;
begin
  return m.kind = EVICT | m.kind = ACK_DATA;
end;

function evict_held(b : block_id) : 0..FIFO_DEPTH;
var
  n : 0..FIFO_DEPTH;
begin
  n := 0;
  for i : 0..FIFO_DEPTH-1 do
    if i < blocks[b].fifo_count then
      if carries_data(blocks[b].fifo[i]) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function line_data(b : block_id) : count;
begin
  if blocks[b].valid then
    return blocks[b].partial;
  end;
  return 0;
end;

function fifo_data(b : block_id) : sum;
var
  n : sum;
begin
  n := 0;
  for i : 0..FIFO_DEPTH-1 do
    if i < blocks[b].fifo_count then
      if carries_data(blocks[b].fifo[i]) then
        n := n + blocks[b].fifo[i].data;
      end;
    end;
  end;
  return n;
end;

function queue_data(b : block_id) : sum;
var
  n : sum;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < home.queue_count[b] then
      if carries_data(home.queue[b][i]) then
        n := n + home.queue[b][i].data;
      end;
    end;
  end;
  return n;
end;

function slot_room(b : block_id; op : operation) : boolean;
begin
  if blocks[b].fifo_count = FIFO_DEPTH then
    return false;
  end;
  if op = READ then
    return true;
  end;
  return evict_held(b) < EVICT_ENTRIES;
end;

-- ===========================================================================
-- Home queries
-- ===========================================================================

function in_service(b : block_id; i : queue_index) : boolean;
begin
  if home.queue[b][i].kind != READ_HOME then
    return false;
  end;
  return home.reads[b][home.queue[b][i].snap].state != QUEUED;
end;

-- First entry the home may take: the head only under strict order, else the
-- first one that is not a READ_HOME already in service
function first_open(b : block_id) : queue_index;
begin
  for i : 0..CREDITS-1 do
    if i < home.queue_count[b] then
      if !in_service(b, i) then
        return i;
      end;
      if !HOME_EARLY then
        return CREDITS;
      end;
    end;
  end;
  return CREDITS;
end;

function open_kind(b : block_id; k : message_kind) : boolean;
var
  i : queue_index;
begin
  i := first_open(b);
  if i >= home.queue_count[b] then
    return false;
  end;
  return home.queue[b][i].kind = k;
end;

function quiet() : boolean;
begin
  for b : block_id do
    if reads_outstanding(b) != 0 | blocks[b].fifo_count != 0 |
       home.queue_count[b] != 0 | home.probe_out[b] then
      return false;
    end;
  end;
  return true;
end;

-- ===========================================================================
-- Queue helpers
-- ===========================================================================

procedure push_intake(b : block_id; op : operation);
begin
  assert blocks[b].intake_count < INTAKE_DEPTH "intake overflow";
  blocks[b].intake[blocks[b].intake_count] := op;
  blocks[b].intake_count := blocks[b].intake_count + 1;
end;

procedure pop_intake(b : block_id);
begin
  for i : 0..INTAKE_DEPTH-1 do
    if i > 0 & i < blocks[b].intake_count then
      blocks[b].intake[i - 1] := blocks[b].intake[i];
    end;
  end;
  blocks[b].intake_count := blocks[b].intake_count - 1;
  undefine blocks[b].intake[blocks[b].intake_count];
end;

procedure push_fifo(b : block_id; kind : message_kind; data : count; snap : snap_id);
var
  m : message;
begin
  assert blocks[b].fifo_count < FIFO_DEPTH "outbound FIFO overflow";
  undefine m;
  m.kind := kind;
  if kind = EVICT | kind = ACK_DATA then
    m.data := data;
  end;
  if kind = READ_HOME then
    m.snap := snap;
  end;
  blocks[b].fifo[blocks[b].fifo_count] := m;
  blocks[b].fifo_count := blocks[b].fifo_count + 1;
end;

procedure remove_queue_entry(b : block_id; i : queue_index);
begin
  for j : 0..CREDITS-1 do
    if j > i & j < home.queue_count[b] then
      home.queue[b][j - 1] := home.queue[b][j];
    end;
  end;
  home.queue_count[b] := home.queue_count[b] - 1;
  undefine home.queue[b][home.queue_count[b]];

  -- credit returns with the freed entry
  if blocks[b].link_up then
    assert blocks[b].credits < CREDITS "credit beyond the grant";
    blocks[b].credits := blocks[b].credits + 1;
  end;
end;

procedure clear_read(b : block_id; s : snap_id);
begin
  undefine home.reads[b][s];
  home.reads[b][s].state := IDLE;
end;

procedure clear_snapshot(b : block_id; s : snap_id);
begin
  undefine blocks[b].snapshots[s];
  blocks[b].snapshots[s].busy := false;
end;

-- ===========================================================================
-- Home actions
-- ===========================================================================

-- Every READ_HOME ahead of a data message taken out of order now has its
-- snapshot inside the home line
procedure merge_data(b : block_id; i : queue_index);
begin
  home.memory[b] := home.memory[b] + home.queue[b][i].data;
  for j : 0..CREDITS-1 do
    if j < i then
      if home.queue[b][j].kind = READ_HOME then
        home.reads[b][home.queue[b][j].snap].included := true;
      end;
    end;
  end;
end;

procedure probe_answered(b : block_id);
begin
  if !isundefined(home.probe_for[b]) then
    assert home.reads[other(b)][home.probe_for[b]].state = PROBE_SENT "probe answered twice";
    home.reads[other(b)][home.probe_for[b]].state := READY;
  end;
  home.probe_out[b] := false;
  undefine home.probe_for[b];
end;

procedure take_ack(b : block_id; i : queue_index);
begin
  assert home.probe_out[b] "PROBE_ACK without a probe";
  if home.queue[b][i].kind = ACK_DATA then
    merge_data(b, i);
  end;
  probe_answered(b);
  remove_queue_entry(b, i);
end;

procedure answer_read(r : block_id; s : snap_id);
var
  own      : sum;
  included : boolean;
  o        : block_id;
begin
  alias entry : blocks[r].snapshots[s] do
  alias pending : home.reads[r][s] do
    assert blocks[r].link_up "home line while the link is down";
    assert entry.busy "home line for a free snapshot entry";

    -- block response
    included := HOME_INCLUDED & pending.included;
    own := home.memory[r];
    if !included & entry.has_partial then
      own := own + entry.value;
    end;

    -- own updates
    assert own + blocks[r].discarded <= blocks[r].accepted "read counts an own update twice";
    assert own >= entry.own_before "read misses an own update";
    if OWN_EXACT then
      assert own = entry.own_before "read sees an own update accepted after it";
    end;

    -- other block's updates
    o := other(r);
    assert home.memory[o] + blocks[o].discarded <= blocks[o].accepted "read counts a remote update twice";
    assert home.memory[o] + blocks[o].discarded >= pending.peer_before "read misses a remote update made before it";

    clear_snapshot(r, s);
    clear_read(r, s);
  end;
  end;

  for i : 0..CREDITS-1 do
    if i < home.queue_count[r] then
      if home.queue[r][i].kind = READ_HOME then
        if home.queue[r][i].snap = s then
          remove_queue_entry(r, i);
          return;
        end;
      end;
    end;
  end;
  error "READ_HOME missing from the home queue";
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "core reset ends"
begin
  undefine blocks;
  for b : block_id do
    blocks[b].link_up := false;
    blocks[b].credits := 0;
    blocks[b].valid := false;
    blocks[b].intake_count := 0;
    blocks[b].fifo_count := 0;
    blocks[b].issued := 0;
    blocks[b].reads := 0;
    blocks[b].victims := 0;
    blocks[b].accepted := 0;
    blocks[b].discarded := 0;
    for s : snap_id do
      clear_snapshot(b, s);
    end;
  end;

  undefine home;
  for b : block_id do
    home.memory[b] := 0;
    home.queue_count[b] := 0;
    home.probe_out[b] := false;
    for s : snap_id do
      clear_read(b, s);
    end;
  end;

  resets_left := RESETS;
end;

-- ===========================================================================
-- Slots
-- ===========================================================================

procedure update_slot(b : block_id);
begin
  blocks[b].accepted := blocks[b].accepted + 1;
  if blocks[b].valid then
    blocks[b].partial := blocks[b].partial + 1;
  else
    blocks[b].valid := true;
    blocks[b].partial := 1;
  end;
end;

procedure victim_slot(b : block_id);
begin
  if blocks[b].valid then
    push_fifo(b, EVICT, blocks[b].partial, 0);
    blocks[b].valid := false;
    undefine blocks[b].partial;
  end;
end;

procedure probe_slot(b : block_id);
begin
  if blocks[b].valid then
    push_fifo(b, ACK_DATA, blocks[b].partial, 0);
    blocks[b].valid := false;
    undefine blocks[b].partial;
  else
    push_fifo(b, ACK_EMPTY, 0, 0);
  end;
end;

procedure read_slot(b : block_id);
var
  s     : snap_id;
  found : boolean;
begin
  found := false;
  for i : snap_id do
    if !found & !blocks[b].snapshots[i].busy then
      s := i;
      found := true;
    end;
  end;
  assert found "read slot without a free snapshot entry";

  alias entry : blocks[b].snapshots[s] do
    entry.busy := true;
    entry.has_partial := blocks[b].valid;
    if blocks[b].valid then
      entry.value := blocks[b].partial;
    end;
    entry.own_before := blocks[b].accepted - blocks[b].discarded;
  end;
  push_fifo(b, READ_HOME, 0, s);
end;

procedure run_slot(b : block_id; op : operation);
begin
  switch op
    case UPDATE: update_slot(b);
    case VICTIM: victim_slot(b);
    case PROBE:  probe_slot(b);
    case READ:   read_slot(b);
  end;
end;

-- An operation that meets an empty intake and a free slot runs at once.
-- Waiting first would only let unrelated events interleave, which adds
-- states and no new order.
procedure accept(b : block_id; op : operation);
begin
  assert blocks[b].link_up "operation accepted while the link is down";
  if blocks[b].intake_count = 0 & slot_room(b, op) then
    run_slot(b, op);
  else
    push_intake(b, op);
  end;
end;

-- ===========================================================================
-- Core side
-- ===========================================================================

ruleset b : block_id do

  rule "tag initialisation ends"
    !blocks[b].link_up
  ==>
  begin
    blocks[b].link_up := true;
    blocks[b].credits := CREDITS - home.queue_count[b];
  end;

  rule "core sends update"
    blocks[b].link_up &
    requests(b) < REQUESTS &
    blocks[b].issued < update_budget(b)
  ==>
  begin
    blocks[b].issued := blocks[b].issued + 1;
    accept(b, UPDATE);
  end;

  rule "core sends read"
    blocks[b].link_up &
    requests(b) < REQUESTS &
    reads_outstanding(b) < SNAPSHOTS &
    blocks[b].reads < read_budget(b)
  ==>
  begin
    blocks[b].reads := blocks[b].reads + 1;
    accept(b, READ);
  end;

  -- An update to another line of the set that picks this line as victim,
  -- or an operator change on this line
  rule "core sends victim update"
    blocks[b].link_up &
    requests(b) < REQUESTS &
    (blocks[b].valid | update_waiting(b)) &
    !victim_waiting(b) &
    blocks[b].victims < VICTIMS
  ==>
  begin
    blocks[b].victims := blocks[b].victims + 1;
    accept(b, VICTIM);
  end;

  rule "waiting slot starts"
    blocks[b].intake_count > 0 &
    slot_room(b, blocks[b].intake[0])
  ==>
  var
    op : operation;
  begin
    op := blocks[b].intake[0];
    pop_intake(b);
    run_slot(b, op);
  end;

end;

-- ===========================================================================
-- North link
-- ===========================================================================

ruleset b : block_id do

  rule "message leaves"
    blocks[b].link_up &
    blocks[b].credits > 0 &
    blocks[b].fifo_count > 0
  ==>
  var
    m : message;
  begin
    m := blocks[b].fifo[0];
    for i : 0..FIFO_DEPTH-1 do
      if i > 0 & i < blocks[b].fifo_count then
        blocks[b].fifo[i - 1] := blocks[b].fifo[i];
      end;
    end;
    blocks[b].fifo_count := blocks[b].fifo_count - 1;
    undefine blocks[b].fifo[blocks[b].fifo_count];
    blocks[b].credits := blocks[b].credits - 1;

    assert home.queue_count[b] < CREDITS "message beyond the granted credits";
    home.queue[b][home.queue_count[b]] := m;
    home.queue_count[b] := home.queue_count[b] + 1;

    if m.kind = READ_HOME then
      alias pending : home.reads[b][m.snap] do
        assert pending.state = IDLE "READ_HOME for a snapshot entry already pending";
        pending.state := QUEUED;
        pending.included := false;
        pending.peer_before := blocks[other(b)].accepted;
      end;
    end;
  end;

end;

-- ===========================================================================
-- Home
-- ===========================================================================

ruleset b : block_id do

  rule "home takes EVICT"
    open_kind(b, EVICT)
  ==>
  var
    i : queue_index;
  begin
    i := first_open(b);
    merge_data(b, i);
    remove_queue_entry(b, i);
  end;

  rule "home takes PROBE_ACK"
    open_kind(b, ACK_DATA) | open_kind(b, ACK_EMPTY)
  ==>
  begin
    take_ack(b, first_open(b));
  end;

  rule "home starts READ_HOME"
    open_kind(b, READ_HOME)
  ==>
  begin
    alias pending : home.reads[b][home.queue[b][first_open(b)].snap] do
      assert pending.state = QUEUED "READ_HOME started twice";
      if blocks[other(b)].link_up then
        pending.state := NEED_PROBE;
      else
        pending.state := READY;
      end;
    end;
  end;

end;

ruleset o : block_id; s : snap_id do

  rule "home probes"
    home.reads[other(o)][s].state = NEED_PROBE &
    blocks[o].link_up &
    !home.probe_out[o]
  ==>
  begin
    accept(o, PROBE);
    home.probe_out[o] := true;
    home.probe_for[o] := s;
    home.reads[other(o)][s].state := PROBE_SENT;
  end;

end;

ruleset r : block_id; s : snap_id do

  rule "home line returns"
    home.reads[r][s].state = READY
  ==>
  begin
    answer_read(r, s);
  end;

end;

-- ===========================================================================
-- Core reset of one block
-- ===========================================================================

-- The agent finishes what it already holds from the block before it grants
-- credits again: data is merged, home lines are dropped, and an outstanding
-- probe counts as answered without data
rule "core reset"
  resets_left > 0
==>
var
  b : block_id;
  m : message;
begin
  b := RESET_BLOCK;
  resets_left := resets_left - 1;

  -- block
  blocks[b].discarded := blocks[b].discarded + line_data(b) + fifo_data(b);
  blocks[b].link_up := false;
  blocks[b].credits := 0;
  blocks[b].valid := false;
  undefine blocks[b].partial;
  undefine blocks[b].intake;
  blocks[b].intake_count := 0;
  undefine blocks[b].fifo;
  blocks[b].fifo_count := 0;
  for s : snap_id do
    clear_snapshot(b, s);
  end;

  -- agent
  while home.queue_count[b] > 0 do
    m := home.queue[b][0];
    if m.kind = READ_HOME then
      remove_queue_entry(b, 0);
    elsif m.kind = EVICT then
      home.memory[b] := home.memory[b] + m.data;
      remove_queue_entry(b, 0);
    else
      take_ack(b, 0);
    end;
  end;
  for s : snap_id do
    clear_read(b, s);
  end;
  undefine home.probe_for[other(b)];
  if home.probe_out[b] then
    probe_answered(b);
  end;
  for s : snap_id do
    if home.reads[other(b)][s].state = NEED_PROBE then
      home.reads[other(b)][s].state := READY;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "partial updates are conserved"
  forall b : block_id do
    home.memory[b] + line_data(b) + fifo_data(b) + queue_data(b) + blocks[b].discarded
      = blocks[b].accepted
  end;

invariant "credits within the grant"
  forall b : block_id do
    blocks[b].credits + home.queue_count[b] <= CREDITS
  end;

-- Every budget is finite, so a state with no rule to fire that is not
-- quiet is a deadlock, and the check runs with stuck-state detection
rule "quiet"
  quiet()
==>
begin
end;
