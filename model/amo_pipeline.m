-- ---------------------------------------------------------------------------
-- amo_pipeline.m  Slot pipeline, forwarding and read merge by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  WAYS            : 2;
  WORDS           : 2;
  LINES           : 2;
  SNAPSHOTS       : 2;
  VALUES          : 2;
  AND_OPERAND     : 0;
  INJECTIONS      : 1;

  -- cycles from home line to response, worst case of this schedule
  LATENCY_LIMIT   : 6;

  -- what the write register holds of a word written with an injected error
  FORWARD_CLEAN   : 0;
  FORWARD_RAW     : 1;
  INJECT_FORWARD  : FORWARD_CLEAN;

  -- false keeps a double-error column in the written mask
  DOUBLE_UNMASK   : true;

  -- FOCUS_SLOTS runs every operation and releases a snapshot entry once its
  -- words are checked. FOCUS_MERGE keeps entries to the response, updates
  -- and probes one line only, and injects no error.
  FOCUS_SLOTS     : 0;
  FOCUS_MERGE     : 1;
  FOCUS           : FOCUS_SLOTS;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  way_id    : 0..WAYS-1;
  word_id   : 0..WORDS-1;
  line_id   : 0..LINES-1;
  snap_id   : 0..SNAPSHOTS-1;
  value     : 0..VALUES-1;
  age_count : 0..LATENCY_LIMIT;

  operator  : enum { ADD, AND };
  ecc_state : enum { CLEAN, SINGLE, DOUBLE };
  slot_kind : enum { UPDATE, READ, PROBE };

  columns   : array [word_id] of boolean;
  words     : array [word_id] of value;

  tag_entry : record
    valid : boolean;
    line  : line_id;
    op    : operator;
  end;

  stored_word : record
    data : value;
    ecc  : ecc_state;
  end;

  slot : record
    busy       : boolean;
    kind       : slot_kind;
    line       : line_id;
    word       : word_id;
    op         : operator;
    snap       : snap_id;

    -- tag stage
    hit        : boolean;
    way        : way_id;
    allocate   : boolean;
    line_op    : operator;
    read_mask  : columns;
    write_mask : columns;
    next_mask  : columns;
    raw        : array [word_id] of stored_word;

    -- decoded or forwarded words
    input      : words;
    flag       : array [word_id] of ecc_state;
    forwarded  : columns;

    -- lane result
    result     : words;

    -- reference words before the slot
    expect     : words;
    poisoned   : columns;
  end;

  snapshot_state : enum { FREE, RESERVED, WAITING, ARRIVED, SELECTED, MERGED };

  snapshot : record
    state       : snapshot_state;
    op          : operator;
    has_partial : boolean;
    line        : words;
    home        : words;
    included    : boolean;
    age         : age_count;
    expect      : words;
    poisoned    : columns;
  end;

  forward_record : record
    busy    : boolean;
    way     : way_id;
    mask    : columns;
    written : columns;
  end;

  merge_register : record
    busy : boolean;
    snap : snap_id;
    line : words;
  end;

  -- op code: 0 idle, 1..8 update (line, word, operator), 9..10 read, 11..12 probe
  op_code      : 0..12;
  -- arrival code: 0 none, else snapshot index and included flag
  arrival_code : 0..2*SNAPSHOTS;
  -- inject code: 0 none, else column and single or double
  inject_code  : 0..2*WORDS;

var
  slot_edge_next  : boolean;
  tags            : array [way_id] of tag_entry;
  nru             : way_id;
  data            : array [way_id] of array [word_id] of stored_word;
  young           : slot;
  old             : slot;
  write_register  : array [word_id] of stored_word;
  last_write      : forward_record;
  snapshots       : array [snap_id] of snapshot;
  preselect       : merge_register;
  combining       : boolean;
  merge_result    : merge_register;
  reference       : array [way_id] of words;
  poisoned        : array [way_id] of columns;
  injections_left : 0..INJECTIONS;

-- ===========================================================================
-- Word functions
-- ===========================================================================

function identity(op : operator) : value;
begin
  if op = ADD then
    return 0;
  end;
  return VALUES - 1;
end;

function combine(op : operator; a : value; b : value) : value;
begin
  if op = ADD then
    return (a + b) % VALUES;
  end;

  -- two-bit AND
  return (a / 2) * (b / 2) * 2 + (a % 2) * (b % 2);
end;

function apply(op : operator; a : value) : value;
begin
  if op = ADD then
    return combine(ADD, a, 1);
  end;
  return combine(AND, a, AND_OPERAND);
end;

-- single error flips bit 0, double error every bit
function decode(w : stored_word) : value;
begin
  if w.ecc = SINGLE then
    return w.data ^ 1;
  end;
  return w.data;
end;

function home_word(s : snap_id; w : word_id) : value;
begin
  return (1 + s + 2 * w) % VALUES;
end;

function other_way(v : way_id) : way_id;
begin
  return WAYS - 1 - v;
end;

function all_columns() : columns;
var
  c : columns;
begin
  for w : word_id do
    c[w] := true;
  end;
  return c;
end;

function no_columns() : columns;
var
  c : columns;
begin
  for w : word_id do
    c[w] := false;
  end;
  return c;
end;

-- ===========================================================================
-- Input decoding
-- ===========================================================================

function op_kind(c : op_code) : slot_kind;
begin
  if c <= 8 then
    return UPDATE;
  elsif c <= 10 then
    return READ;
  end;
  return PROBE;
end;

function op_line(c : op_code) : line_id;
begin
  if c <= 8 then
    return (c - 1) % 2;
  elsif c <= 10 then
    return c - 9;
  end;
  return c - 11;
end;

function op_word(c : op_code) : word_id;
begin
  return ((c - 1) / 2) % 2;
end;

function op_operator(c : op_code) : operator;
begin
  if (c - 1) / 4 = 0 then
    return ADD;
  end;
  return AND;
end;

function free_snapshot() : boolean;
begin
  for s : snap_id do
    if snapshots[s].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function can_start(c : op_code) : boolean;
begin
  if c = 0 then
    return true;
  end;
  if FOCUS = FOCUS_MERGE & op_kind(c) != READ & op_line(c) != 0 then
    return false;
  end;
  if op_kind(c) = READ then
    return free_snapshot();
  end;
  return true;
end;

function can_arrive(a : arrival_code) : boolean;
begin
  if a = 0 then
    return true;
  end;
  return snapshots[(a - 1) / 2].state = WAITING;
end;

function can_inject(i : inject_code) : boolean;
begin
  if i = 0 then
    return true;
  end;
  if FOCUS = FOCUS_MERGE | injections_left = 0 | !old.busy then
    return false;
  end;
  return old.write_mask[(i - 1) / 2];
end;

-- ===========================================================================
-- Read merge path
-- ===========================================================================

procedure check_response(s : snap_id);
var
  expected : value;
begin
  alias entry : snapshots[s] do
    assert entry.age + 1 <= LATENCY_LIMIT "read merge over its latency limit";
    for w : word_id do
      if entry.included | !entry.has_partial then
        expected := entry.home[w];
      else
        expected := combine(entry.op, entry.home[w], entry.expect[w]);
      end;
      if !entry.poisoned[w] then
        assert merge_result.line[w] = expected "read response differs from home line and snapshot";
      end;
    end;
  end;
end;

-- Response, merge result, preselect and home-line register all move at one
-- edge. lanes_free says whether the cycle after this edge has no update.
procedure merge_edge(lanes_free : boolean; arrival : arrival_code);
var
  s     : snap_id;
  found : boolean;
begin
  -- ages
  for e : snap_id do
    if snapshots[e].state = ARRIVED | snapshots[e].state = SELECTED |
       snapshots[e].state = MERGED then
      assert snapshots[e].age < LATENCY_LIMIT "read merge over its latency limit";
      snapshots[e].age := snapshots[e].age + 1;
    end;
  end;

  -- response register
  if merge_result.busy then
    s := merge_result.snap;
    assert snapshots[s].state = MERGED "merge result without a merged entry";
    check_response(s);
    undefine snapshots[s];
    snapshots[s].state := FREE;
    undefine merge_result;
    merge_result.busy := false;
  end;

  -- merge result register
  if combining then
    s := preselect.snap;
    assert preselect.busy & snapshots[s].state = SELECTED "combine without a selected entry";
    merge_result.busy := true;
    merge_result.snap := s;
    for w : word_id do
      merge_result.line[w] := combine(snapshots[s].op, snapshots[s].home[w], preselect.line[w]);
    end;
    snapshots[s].state := MERGED;
    undefine preselect;
    preselect.busy := false;
  end;

  -- The preselect takes a home line registered at an earlier edge, once the
  -- register is empty or its combine ends here. It does not wait for free
  -- lanes, so with one home line per edge the first to arrive goes first.
  if !preselect.busy then
    found := false;
    for e : snap_id do
      if !found & snapshots[e].state = ARRIVED then
        s := e;
        found := true;
      end;
    end;
    if found then
      alias entry : snapshots[s] do
        preselect.busy := true;
        preselect.snap := s;
        for w : word_id do
          if entry.included | !entry.has_partial then
            preselect.line[w] := identity(entry.op);
          else
            preselect.line[w] := entry.line[w];
          end;
        end;
        entry.state := SELECTED;
      end;
    end;
  end;

  -- combine in the next cycle unless an update holds the lanes
  combining := preselect.busy & lanes_free;

  -- home-line register
  if arrival != 0 then
    s := (arrival - 1) / 2;
    alias entry : snapshots[s] do
      assert entry.state = WAITING "home line for an entry not waiting";
      for w : word_id do
        entry.home[w] := home_word(s, w);
      end;
      entry.included := (arrival - 1) % 2 = 1;
      entry.state := ARRIVED;
      entry.age := 0;
    end;
  end;
end;

-- ===========================================================================
-- Slot stages
-- ===========================================================================

-- 2k: tag read
procedure start_slot(c : op_code);
var
  found : boolean;
begin
  undefine young;
  young.busy := c != 0;
  if c = 0 then
    return;
  end;
  young.kind := op_kind(c);
  young.line := op_line(c);
  if young.kind = UPDATE then
    young.word := op_word(c);
    young.op := op_operator(c);
  end;
  if young.kind = READ then
    found := false;
    for s : snap_id do
      if !found & snapshots[s].state = FREE then
        young.snap := s;
        found := true;
      end;
    end;
    snapshots[young.snap].state := RESERVED;
  end;
end;

-- 2k+1: tag compare and write, data and check read
procedure tag_stage();
var
  v      : way_id;
  victim : way_id;
  evict  : boolean;
begin
  young.hit := false;
  for u : way_id do
    if tags[u].valid & tags[u].line = young.line then
      young.hit := true;
      v := u;
    end;
  end;
  young.allocate := false;
  young.read_mask := no_columns();
  young.write_mask := no_columns();

  switch young.kind
  case UPDATE:
    if young.hit & tags[v].op = young.op then
      young.way := v;
      young.line_op := young.op;
      young.read_mask[young.word] := true;
      young.write_mask[young.word] := true;
      young.expect[young.word] := reference[v][young.word];
      young.poisoned[young.word] := poisoned[v][young.word];
      reference[v][young.word] := apply(young.op, reference[v][young.word]);
    else
      -- miss or operator change
      if young.hit then
        victim := v;
        evict := true;
      elsif !tags[0].valid then
        victim := 0;
        evict := false;
      elsif !tags[1].valid then
        victim := 1;
        evict := false;
      else
        victim := nru;
        evict := true;
      end;
      young.way := victim;
      young.allocate := true;
      young.line_op := young.op;
      young.write_mask := all_columns();
      if evict then
        young.read_mask := all_columns();
        young.expect := reference[victim];
        young.poisoned := poisoned[victim];
      end;
      tags[victim].valid := true;
      tags[victim].line := young.line;
      tags[victim].op := young.op;
      for w : word_id do
        reference[victim][w] := identity(young.op);
        poisoned[victim][w] := false;
      end;
      reference[victim][young.word] := apply(young.op, identity(young.op));
    end;
    nru := other_way(young.way);

  case READ:
    if young.hit then
      young.way := v;
      young.line_op := tags[v].op;
      young.read_mask := all_columns();
      young.expect := reference[v];
      young.poisoned := poisoned[v];
      nru := other_way(v);
    end;

  case PROBE:
    if young.hit then
      young.way := v;
      young.line_op := tags[v].op;
      young.read_mask := all_columns();
      young.expect := reference[v];
      young.poisoned := poisoned[v];
      undefine tags[v];
      tags[v].valid := false;
      undefine reference[v];
      undefine poisoned[v];
    end;
  end;

  for w : word_id do
    if young.read_mask[w] then
      young.raw[w] := data[young.way][w];
    end;
  end;

  -- words of a dropped line are never read again
  if young.allocate | (young.kind = PROBE & young.hit) then
    undefine data[young.way];
  end;
end;

-- 2k+2: decoded words registered, forward match against the slot ahead.
-- A forwarded column takes the write register's word and its own mark in
-- place of the macro's flags.
procedure decode_stage();
var
  forward : boolean;
  source  : stored_word;
begin
  for w : word_id do
    young.forwarded[w] := false;
    if young.read_mask[w] then
      forward := last_write.busy;
      if forward then
        forward := last_write.way = young.way & last_write.mask[w];
      end;
      young.forwarded[w] := forward;
      if forward then
        assert last_write.written[w] "forwarded column was not written by the slot ahead";
        source := write_register[w];
      else
        source := young.raw[w];
      end;
      young.input[w] := decode(source);
      young.flag[w] := source.ecc;
    end;
  end;
  undefine young.raw;

  -- update meeting a double error is dropped
  young.next_mask := young.write_mask;
  if young.kind = UPDATE & !young.allocate then
    if young.flag[young.word] = DOUBLE then
      young.write_mask[young.word] := false;
      if DOUBLE_UNMASK then
        young.next_mask[young.word] := false;
      end;
    end;
  end;
end;

-- 2k+3: lane result, snapshot and eviction capture
procedure lane_stage();
var
  in_use : boolean;
begin
  -- every word taken from the line matches the reference
  for w : word_id do
    if old.read_mask[w] then
      in_use := old.flag[w] != DOUBLE & !old.poisoned[w];
      if in_use then
        assert old.input[w] = old.expect[w] "slot reads a stale or corrupt word";
      end;
    end;
  end;

  switch old.kind
  case UPDATE:
    if old.allocate then
      for w : word_id do
        old.result[w] := identity(old.op);
      end;
      old.result[old.word] := apply(old.op, identity(old.op));
    elsif old.write_mask[old.word] then
      old.result[old.word] := apply(old.op, old.input[old.word]);
    end;

  case READ:
    alias entry : snapshots[old.snap] do
      assert entry.state = RESERVED "snapshot entry not reserved";
      entry.has_partial := old.hit;
      entry.state := WAITING;
      if old.hit then
        entry.op := old.line_op;
        entry.line := old.input;
        entry.expect := old.expect;
        for w : word_id do
          entry.poisoned[w] := old.poisoned[w] | old.flag[w] = DOUBLE;
        end;
      else
        entry.op := ADD;
        for w : word_id do
          entry.poisoned[w] := false;
        end;
      end;
    end;
  end;

  if old.kind = READ & FOCUS = FOCUS_SLOTS then
    undefine snapshots[old.snap];
    snapshots[old.snap].state := FREE;
  end;
  undefine old.input;
  undefine old.flag;
  undefine old.expect;
  undefine old.poisoned;
  undefine old.raw;
end;

-- 2k+4: data and check written and held in the write registers
procedure write_stage(inject : inject_code);
var
  word     : stored_word;
  column   : word_id;
  kind     : ecc_state;
  resident : boolean;
begin
  undefine last_write;
  last_write.busy := false;

  -- a write register is read only by the next slot, unless a dropped column
  -- stays in the mask
  if DOUBLE_UNMASK then
    undefine write_register;
  end;
  if !old.busy then
    return;
  end;
  if old.kind != UPDATE then
    return;
  end;

  if inject != 0 then
    column := (inject - 1) / 2;
    if (inject - 1) % 2 = 0 then
      kind := SINGLE;
    else
      kind := DOUBLE;
    end;
    injections_left := injections_left - 1;
  end;

  resident := false;
  if tags[old.way].valid then
    resident := tags[old.way].line = old.line & tags[old.way].op = old.line_op;
  end;

  for w : word_id do
    if old.write_mask[w] then
      word.data := old.result[w];
      word.ecc := CLEAN;
      write_register[w] := word;
      if resident & old.forwarded[w] then
        poisoned[old.way][w] := false;
      end;

      if inject != 0 then
        if column = w then
          if kind = SINGLE then
            word.data := word.data ^ 1;
          else
            word.data := word.data ^ (VALUES - 1);
            if resident then
              poisoned[old.way][w] := true;
            end;
          end;
          word.ecc := kind;
          if INJECT_FORWARD = FORWARD_RAW then
            write_register[w].data := word.data;
          end;
        end;
      end;

      -- a line probed or replaced since the tag stage is not written. A
      -- forwarded column never read the macro, so its write replaces an
      -- error injected there by the slot ahead.
      if resident then
        if !old.allocate & !old.forwarded[w] then
          assert data[old.way][w].ecc != DOUBLE "double-error word rewritten with fresh check bits";
        end;
        data[old.way][w] := word;
      end;
    end;
  end;

  last_write.busy := true;
  last_write.way := old.way;
  last_write.mask := old.next_mask;
  last_write.written := old.write_mask;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "core reset ends"
begin
  slot_edge_next := true;
  for v : way_id do
    undefine tags[v];
    tags[v].valid := false;
  end;
  nru := 0;
  undefine young;
  young.busy := false;
  undefine old;
  old.busy := false;
  undefine data;
  undefine write_register;
  undefine last_write;
  last_write.busy := false;
  for s : snap_id do
    undefine snapshots[s];
    snapshots[s].state := FREE;
  end;
  undefine preselect;
  preselect.busy := false;
  combining := false;
  undefine merge_result;
  merge_result.busy := false;
  undefine reference;
  undefine poisoned;
  injections_left := INJECTIONS;
end;

-- ===========================================================================
-- Clock edges
-- ===========================================================================

ruleset c : op_code; a : arrival_code; i : inject_code do
  rule "even edge"
    slot_edge_next &
    can_start(c) &
    can_arrive(a) &
    can_inject(i)
  ==>
  var
    lanes_free : boolean;
  begin
    lanes_free := !(young.busy & young.kind = UPDATE);
    merge_edge(lanes_free, a);

    write_stage(i);

    undefine old;
    old.busy := false;
    if young.busy then
      decode_stage();
      old := young;
    end;

    start_slot(c);
    slot_edge_next := false;
  end;
end;

ruleset a : arrival_code do
  rule "odd edge"
    !slot_edge_next &
    can_arrive(a)
  ==>
  begin
    merge_edge(true, a);

    if old.busy then
      lane_stage();
    end;

    if young.busy then
      tag_stage();
    end;

    slot_edge_next := true;
  end;
end;
