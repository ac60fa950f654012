-- two stripes with one edge between them, two tiles a side in the edge tile column
-- tile 1 lies below tile 0, and a hit in the inner half of a tile is within two rows of the other one
-- a hit is an energy token, so a record, an entry and a cluster carry the set of hits they hold

const
  STRIPES: 2;
  TILES: 2;
  ENTRIES: 1;
  QUEUE_DEPTH: 2;
  WINDOW: 3;
  HITS: 4;
  MARKERS: 1;
  CHANNEL_DEPTH: 8;
  STALE_MAX: 3;

type
  stripe_t: 0..STRIPES-1;
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  hit_t: 0..HITS-1;
  hit_count_t: 0..HITS;
  frame_t: 0..1;
  stamp_t: 0..1;
  stale_t: 0..STALE_MAX;
  age_t: 0..WINDOW+1;
  depth_t: 0..CHANNEL_DEPTH;
  position_t: 0..CHANNEL_DEPTH-1;
  hit_set_t: array [hit_t] of boolean;

  tile_state_t: record
    open: boolean;
    frame: frame_t;
    stale: stale_t;
    member: boolean;
    entry: entry_t;
    record_id: hit_t;
    age: age_t;
  end;

  queue_entry_t: record
    tile: tile_t;
    age: age_t;
    record_id: hit_t;
  end;

  tracker_t: record
    tiles: array [tile_t] of tile_state_t;
    count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  entry_control_t: record
    valid: boolean;
    closing: boolean;
    side: stripe_t;
    frame: frame_t;
    row: tile_t;
    stamp: stamp_t;
    first: tile_t;
    linked: boolean;
    second: tile_t;
  end;

  command_kind_t: enum {command_open, command_join, command_close};

  command_t: record
    kind: command_kind_t;
    tile: tile_t;
    hit: hit_t;
    record_id: hit_t;
    frame: frame_t;
    member: boolean;
    entry: entry_t;
    barrier: depth_t;
  end;

  command_queue_t: record
    count: depth_t;
    slot: array [position_t] of command_t;
  end;

  slot_t: record
    live: boolean;
    record_id: hit_t;
    frame: frame_t;
    hits: hit_set_t;
  end;

  merge_kind_t: enum {merge_register, merge_link, merge_add, merge_close};

  merge_message_t: record
    kind: merge_kind_t;
    entry: entry_t;
    hit: hit_t;
    frame: frame_t;
  end;

  member_record_t: record
    entry: entry_t;
    hits: hit_set_t;
    frame: frame_t;
  end;

  merge_state_t: enum {merge_idle, merge_open, merge_closing};

  merge_entry_t: record
    state: merge_state_t;
    hits: hit_set_t;
    frame: frame_t;
    expected: 0..2;
    received: 0..2;
  end;

var
  trackers: array [stripe_t] of tracker_t;
  entries: array [entry_t] of entry_control_t;
  commands: array [stripe_t] of command_queue_t;
  slots: array [stripe_t] of array [tile_t] of slot_t;
  merge_queue: record
    count: depth_t;
    slot: array [position_t] of merge_message_t;
  end;
  member_queue: array [stripe_t] of record
    count: hit_count_t;
    slot: array [hit_t] of member_record_t;
  end;
  merge: array [entry_t] of merge_entry_t;
  freed: array [entry_t] of boolean;
  frame: frame_t;
  since_marker: age_t;
  markers_left: 0..MARKERS;
  next_hit: hit_count_t;
  word_taken: boolean;
  hit_frame: array [hit_t] of frame_t;
  emitted: array [hit_t] of boolean;

-- emitted clusters

procedure emit_cluster(hits: hit_set_t; cluster_frame: frame_t);
begin
  for i: hit_t do
    if hits[i] then
      assert !emitted[i] "hit emitted in two clusters";
      assert hit_frame[i] = cluster_frame "hit emitted in a cluster of another frame";
      emitted[i] := true;
    endif;
  end;
end;

-- channels

procedure send_command(s: stripe_t; command: command_t);
begin
  assert commands[s].count < CHANNEL_DEPTH "command channel overflow";
  commands[s].slot[commands[s].count] := command;
  commands[s].count := commands[s].count + 1;
end;

procedure pop_command(s: stripe_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < commands[s].count then
      commands[s].slot[i] := commands[s].slot[i+1];
    endif;
  end;
  commands[s].count := commands[s].count - 1;
  undefine commands[s].slot[commands[s].count];
end;

procedure send_merge(kind: merge_kind_t; k: entry_t; hit: hit_t; message_frame: frame_t; with_hit: boolean; with_frame: boolean);
var message: merge_message_t;
begin
  undefine message;
  message.kind := kind;
  message.entry := k;
  if with_hit then
    message.hit := hit;
  endif;
  if with_frame then
    message.frame := message_frame;
  endif;
  assert merge_queue.count < CHANNEL_DEPTH "merge channel overflow";
  merge_queue.slot[merge_queue.count] := message;
  merge_queue.count := merge_queue.count + 1;
end;

procedure pop_merge();
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < merge_queue.count then
      merge_queue.slot[i] := merge_queue.slot[i+1];
    endif;
  end;
  merge_queue.count := merge_queue.count - 1;
  undefine merge_queue.slot[merge_queue.count];

  -- a member close waits for every merge message sent before it
  for s: stripe_t do
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < commands[s].count then
        if commands[s].slot[i].kind = command_close then
          if commands[s].slot[i].member then
            if commands[s].slot[i].barrier > 0 then
              commands[s].slot[i].barrier := commands[s].slot[i].barrier - 1;
            endif;
          endif;
        endif;
      endif;
    end;
  end;
end;

-- tracker

procedure clear_tile(s: stripe_t; t: tile_t);
begin
  trackers[s].tiles[t].open := false;
  trackers[s].tiles[t].member := false;
  undefine trackers[s].tiles[t].frame;
  undefine trackers[s].tiles[t].entry;
  undefine trackers[s].tiles[t].record_id;
  undefine trackers[s].tiles[t].age;
end;

procedure retire(s: stripe_t; t: tile_t; early: boolean);
var command: command_t;
begin
  assert trackers[s].tiles[t].open "close of a record that is not open";
  if early then
    assert trackers[s].tiles[t].stale < STALE_MAX "stale count overflow";
    trackers[s].tiles[t].stale := trackers[s].tiles[t].stale + 1;
  endif;
  undefine command;
  command.kind := command_close;
  command.tile := t;
  command.record_id := trackers[s].tiles[t].record_id;
  command.member := trackers[s].tiles[t].member;
  if command.member then
    command.entry := trackers[s].tiles[t].entry;
    command.barrier := merge_queue.count;
  endif;
  clear_tile(s, t);
  send_command(s, command);
end;

procedure close_record(s: stripe_t; t: tile_t; early: boolean);
var k: entry_t;
var other: stripe_t;
begin
  assert trackers[s].tiles[t].open "close of a record that is not open";
  if trackers[s].tiles[t].member then
    k := trackers[s].tiles[t].entry;
    assert entries[k].valid & !entries[k].closing "member of an entry that is not open";
    entries[k].closing := true;
    send_merge(merge_close, k, 0, 0, false, false);
    retire(s, t, early);

    -- every other member closes early
    other := entries[k].side;
    if trackers[other].tiles[entries[k].first].open then
      if trackers[other].tiles[entries[k].first].member then
        if trackers[other].tiles[entries[k].first].entry = k then
          retire(other, entries[k].first, true);
        endif;
      endif;
    endif;
    if entries[k].linked then
      other := STRIPES - 1 - entries[k].side;
      if trackers[other].tiles[entries[k].second].open then
        if trackers[other].tiles[entries[k].second].member then
          if trackers[other].tiles[entries[k].second].entry = k then
            retire(other, entries[k].second, true);
          endif;
        endif;
      endif;
    endif;
  else
    retire(s, t, early);
  endif;
end;

procedure pop_head(s: stripe_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < trackers[s].count then
      trackers[s].queue[i] := trackers[s].queue[i+1];
    endif;
  end;
  trackers[s].count := trackers[s].count - 1;
  undefine trackers[s].queue[trackers[s].count];
end;

procedure drop_stale_head(s: stripe_t);
var head: queue_entry_t;
begin
  head := trackers[s].queue[0];
  if trackers[s].tiles[head.tile].open then
    assert trackers[s].tiles[head.tile].record_id != head.record_id "live record dropped as stale";
  endif;
  trackers[s].tiles[head.tile].stale := trackers[s].tiles[head.tile].stale - 1;
  pop_head(s);
end;

procedure close_head(s: stripe_t);
var head: queue_entry_t;
begin
  head := trackers[s].queue[0];
  assert trackers[s].tiles[head.tile].open "stale entry taken for a live record";
  assert trackers[s].tiles[head.tile].record_id = head.record_id "stale entry taken for a live record";
  pop_head(s);
  close_record(s, head.tile, false);
end;

procedure head_step(s: stripe_t);
var head: queue_entry_t;
begin
  if trackers[s].count > 0 then
    head := trackers[s].queue[0];
    if trackers[s].tiles[head.tile].stale > 0 then
      drop_stale_head(s);
    elsif head.age >= WINDOW then
      assert trackers[s].tiles[head.tile].open "stale entry taken for a live record";
      assert trackers[s].tiles[head.tile].age = WINDOW "record closed after its deadline";
      close_head(s);
    endif;
  endif;
end;

-- dispatch

procedure join_record(s: stripe_t; t: tile_t; id: hit_t);
var command: command_t;
begin
  undefine command;
  command.kind := command_join;
  command.tile := t;
  command.hit := id;
  command.record_id := trackers[s].tiles[t].record_id;
  send_command(s, command);
end;

procedure open_record(s: stripe_t; t: tile_t; id: hit_t);
var command: command_t;
begin
  -- the head leaves first when the queue is full
  if trackers[s].count = QUEUE_DEPTH then
    if trackers[s].tiles[trackers[s].queue[0].tile].stale > 0 then
      drop_stale_head(s);
    else
      close_head(s);
    endif;
  endif;

  trackers[s].queue[trackers[s].count].tile := t;
  trackers[s].queue[trackers[s].count].age := 0;
  trackers[s].queue[trackers[s].count].record_id := id;
  trackers[s].count := trackers[s].count + 1;
  trackers[s].tiles[t].open := true;
  trackers[s].tiles[t].frame := frame;
  trackers[s].tiles[t].member := false;
  trackers[s].tiles[t].record_id := id;
  trackers[s].tiles[t].age := 0;

  undefine command;
  command.kind := command_open;
  command.tile := t;
  command.hit := id;
  command.record_id := id;
  command.frame := frame;
  send_command(s, command);
end;

function adjacent(k: entry_t; t: tile_t; inner: boolean): boolean;
begin
  return entries[k].row = t | inner;
end;

function joinable(k: entry_t; s: stripe_t; t: tile_t; inner: boolean; stamp: stamp_t): boolean;
begin
  return entries[k].valid
       & !entries[k].closing
       & entries[k].side != s
       & entries[k].frame = frame
       & adjacent(k, t, inner)
       & entries[k].stamp = stamp;
end;

procedure edge_step(s: stripe_t; r: tile_t; t: tile_t; inner: boolean; stamp: stamp_t);
var found: boolean;
var chosen: entry_t;
begin
  found := false;
  for k: entry_t do
    if !found & joinable(k, s, t, inner, stamp) then
      if !entries[k].linked then
        found := true;
        chosen := k;
      endif;
    endif;
  end;

  if found then
    -- link
    if trackers[s].tiles[r].stale < 2 & trackers[entries[chosen].side].tiles[entries[chosen].first].stale < 2 then
      entries[chosen].linked := true;
      entries[chosen].second := r;
      trackers[s].tiles[r].member := true;
      trackers[s].tiles[r].entry := chosen;
      send_merge(merge_link, chosen, 0, 0, false, false);
    endif;
  else
    -- register
    for k: entry_t do
      if !found & !entries[k].valid then
        found := true;
        chosen := k;
      endif;
    end;
    if found then
      entries[chosen].valid := true;
      entries[chosen].closing := false;
      entries[chosen].side := s;
      entries[chosen].frame := frame;
      entries[chosen].row := r;
      entries[chosen].stamp := stamp;
      entries[chosen].first := r;
      entries[chosen].linked := false;
      trackers[s].tiles[r].member := true;
      trackers[s].tiles[r].entry := chosen;
      send_merge(merge_register, chosen, 0, frame, false, true);
    endif;
  endif;
end;

procedure dispatch_hit(s: stripe_t; t: tile_t; inner: boolean; edge: boolean; stamp: stamp_t);
var id: hit_t;
var done: boolean;
var direct: boolean;
var r: tile_t;
var v: tile_t;
begin
  id := next_hit;
  next_hit := next_hit + 1;
  hit_frame[id] := frame;
  done := false;
  direct := false;

  -- own tile
  if trackers[s].tiles[t].open then
    if trackers[s].tiles[t].frame = frame then
      join_record(s, t, id);
      r := t;
      done := true;
    else
      close_record(s, t, true);
    endif;
  endif;

  -- tile across the nearer border
  if !done & inner then
    v := TILES - 1 - t;
    if trackers[s].tiles[v].open then
      if trackers[s].tiles[v].frame = frame then
        join_record(s, v, id);
        r := v;
        done := true;
      endif;
    endif;
  endif;

  -- entry from the other side
  if !done & edge then
    for k: entry_t do
      if !done & joinable(k, s, t, inner, stamp) then
        send_merge(merge_add, k, id, 0, true, false);
        done := true;
        direct := true;
      endif;
    end;
  endif;

  if !done then
    open_record(s, t, id);
    r := t;
  endif;

  if edge & !direct then
    if !trackers[s].tiles[r].member then
      edge_step(s, r, t, inner, stamp);
    endif;
  endif;
end;

-- environment

startstate
begin
  undefine trackers;
  undefine entries;
  undefine commands;
  undefine slots;
  undefine merge_queue;
  undefine member_queue;
  undefine merge;
  undefine hit_frame;
  for s: stripe_t do
    for t: tile_t do
      trackers[s].tiles[t].open := false;
      trackers[s].tiles[t].member := false;
      trackers[s].tiles[t].stale := 0;
      slots[s][t].live := false;
    end;
    trackers[s].count := 0;
    commands[s].count := 0;
    member_queue[s].count := 0;
  end;
  for k: entry_t do
    entries[k].valid := false;
    merge[k].state := merge_idle;
    freed[k] := false;
  end;
  merge_queue.count := 0;
  for i: hit_t do
    emitted[i] := false;
  end;
  frame := 0;
  since_marker := WINDOW + 1;
  markers_left := MARKERS;
  next_hit := 0;
  word_taken := false;
end;

-- time stops once the input is spent and no record or queue entry is left, so a wait that never ends is a deadlock

rule "tick"
  next_hit < HITS
  | exists s: stripe_t do trackers[s].count > 0 end
==>
begin
  word_taken := false;
  if since_marker <= WINDOW then
    since_marker := since_marker + 1;
  endif;
  for s: stripe_t do
    for t: tile_t do
      if trackers[s].tiles[t].open then
        if trackers[s].tiles[t].age <= WINDOW then
          trackers[s].tiles[t].age := trackers[s].tiles[t].age + 1;
        endif;
      endif;
    end;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < trackers[s].count then
        if trackers[s].queue[i].age <= WINDOW then
          trackers[s].queue[i].age := trackers[s].queue[i].age + 1;
        endif;
      endif;
    end;
  end;
  for s: stripe_t do
    head_step(s);
  end;
end;

ruleset s: stripe_t; t: tile_t; inner: boolean; edge: boolean; stamp: stamp_t do
  rule "hit"
    next_hit < HITS & !word_taken & (edge | stamp = 0)
  ==>
  begin
    word_taken := true;
    dispatch_hit(s, t, inner, edge, stamp);
  end;
end;

rule "marker"
  markers_left > 0 & !word_taken & since_marker > WINDOW & next_hit < HITS
==>
begin
  word_taken := true;
  markers_left := markers_left - 1;
  frame := 1 - frame;
  since_marker := 0;
end;

-- accumulators

ruleset s: stripe_t do
  rule "accumulate"
    commands[s].count > 0
    & (commands[s].slot[0].kind != command_close | !commands[s].slot[0].member | commands[s].slot[0].barrier = 0)
  ==>
  var command: command_t;
  var result: member_record_t;
  begin
    command := commands[s].slot[0];
    pop_command(s);
    switch command.kind
    case command_open:
      assert !slots[s][command.tile].live "open of a record slot that holds a live record";
      slots[s][command.tile].live := true;
      slots[s][command.tile].record_id := command.record_id;
      slots[s][command.tile].frame := command.frame;
      for i: hit_t do
        slots[s][command.tile].hits[i] := (i = command.hit);
      end;
    case command_join:
      assert slots[s][command.tile].live "join of a free record slot";
      assert slots[s][command.tile].record_id = command.record_id "join of a record slot owned by another cluster";
      slots[s][command.tile].hits[command.hit] := true;
    case command_close:
      assert slots[s][command.tile].live "close read of a free record slot";
      assert slots[s][command.tile].record_id = command.record_id "close read of a record slot owned by another cluster";
      if command.member then
        result.entry := command.entry;
        result.hits := slots[s][command.tile].hits;
        result.frame := slots[s][command.tile].frame;
        assert member_queue[s].count < HITS "member channel overflow";
        member_queue[s].slot[member_queue[s].count] := result;
        member_queue[s].count := member_queue[s].count + 1;
      else
        emit_cluster(slots[s][command.tile].hits, slots[s][command.tile].frame);
      endif;
      undefine slots[s][command.tile];
      slots[s][command.tile].live := false;
    endswitch;
  end;
end;

-- boundary merge

procedure try_emit(k: entry_t);
begin
  if merge[k].state = merge_closing & merge[k].received = merge[k].expected then
    emit_cluster(merge[k].hits, merge[k].frame);
    undefine merge[k];
    merge[k].state := merge_idle;
    freed[k] := true;
  endif;
end;

rule "merge message"
  merge_queue.count > 0
==>
var message: merge_message_t;
var k: entry_t;
begin
  message := merge_queue.slot[0];
  pop_merge();
  k := message.entry;
  switch message.kind
  case merge_register:
    assert merge[k].state = merge_idle & !freed[k] "register of an entry that is not free";
    merge[k].state := merge_open;
    merge[k].frame := message.frame;
    merge[k].expected := 1;
    merge[k].received := 0;
    for i: hit_t do
      merge[k].hits[i] := false;
    end;
  case merge_link:
    assert merge[k].state = merge_open "link to an entry that is not open";
    assert merge[k].expected = 1 "second link to an entry";
    merge[k].expected := 2;
  case merge_add:
    assert merge[k].state = merge_open "direct add to an entry that is not open";
    assert !merge[k].hits[message.hit] "hit added twice";
    merge[k].hits[message.hit] := true;
  case merge_close:
    assert merge[k].state = merge_open "close of an entry that is not open";
    merge[k].state := merge_closing;
    try_emit(k);
  endswitch;
end;

ruleset s: stripe_t do
  rule "member record"
    member_queue[s].count > 0
  ==>
  var result: member_record_t;
  var k: entry_t;
  begin
    result := member_queue[s].slot[0];
    for i := 0 to HITS-2 do
      if i + 1 < member_queue[s].count then
        member_queue[s].slot[i] := member_queue[s].slot[i+1];
      endif;
    end;
    member_queue[s].count := member_queue[s].count - 1;
    undefine member_queue[s].slot[member_queue[s].count];

    k := result.entry;
    assert merge[k].state = merge_closing "member record for an entry that is not closing";
    assert merge[k].received < merge[k].expected "member record that the entry does not expect";
    assert merge[k].frame = result.frame "member record of another frame";
    for i: hit_t do
      if result.hits[i] then
        assert !merge[k].hits[i] "hit merged twice";
        merge[k].hits[i] := true;
      endif;
    end;
    merge[k].received := merge[k].received + 1;
    try_emit(k);
  end;
end;

ruleset k: entry_t do
  rule "entry free"
    freed[k]
  ==>
  begin
    assert entries[k].valid & entries[k].closing "free of an entry that is not closing";
    undefine entries[k];
    entries[k].valid := false;
    freed[k] := false;
  end;
end;

-- properties

function queue_entries(s: stripe_t; t: tile_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < trackers[s].count then
      if trackers[s].queue[i].tile = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function live_entry_last(s: stripe_t; t: tile_t): boolean;
var last: boolean;
begin
  last := false;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < trackers[s].count then
      if trackers[s].queue[i].tile = t then
        last := trackers[s].queue[i].record_id = trackers[s].tiles[t].record_id;
      endif;
    endif;
  end;
  return last;
end;

invariant "stale count equals the stale entries of the tile"
  forall s: stripe_t do forall t: tile_t do
    trackers[s].tiles[t].stale
      = queue_entries(s, t) - (trackers[s].tiles[t].open ? 1 : 0)
  end end;

invariant "an open record has the last queue entry of its tile"
  forall s: stripe_t do forall t: tile_t do
    trackers[s].tiles[t].open -> live_entry_last(s, t)
  end end;

invariant "an open record is within its window"
  forall s: stripe_t do forall t: tile_t do
    trackers[s].tiles[t].open -> trackers[s].tiles[t].age <= WINDOW
  end end;

invariant "a member belongs to an open entry"
  forall s: stripe_t do forall t: tile_t do
    (trackers[s].tiles[t].open & trackers[s].tiles[t].member)
      -> (entries[trackers[s].tiles[t].entry].valid
          & !entries[trackers[s].tiles[t].entry].closing
          & ((entries[trackers[s].tiles[t].entry].side = s & entries[trackers[s].tiles[t].entry].first = t)
             | (entries[trackers[s].tiles[t].entry].side != s
                & entries[trackers[s].tiles[t].entry].linked
                & entries[trackers[s].tiles[t].entry].second = t)))
  end end;

invariant "an open entry has its registering member open"
  forall k: entry_t do
    (entries[k].valid & !entries[k].closing)
      -> (trackers[entries[k].side].tiles[entries[k].first].open
          & trackers[entries[k].side].tiles[entries[k].first].member
          & trackers[entries[k].side].tiles[entries[k].first].entry = k)
  end;

function quiescent(): boolean;
begin
  return forall s: stripe_t do
      commands[s].count = 0
      & member_queue[s].count = 0
      & forall t: tile_t do !trackers[s].tiles[t].open end
    end
    & merge_queue.count = 0
    & forall k: entry_t do !entries[k].valid & !freed[k] end;
end;

invariant "every hit is emitted once all clusters have closed"
  quiescent() -> forall i: hit_t do i < next_hit -> emitted[i] end;

rule "finished"
  next_hit = HITS & quiescent()
==>
begin
end;

cover "an entry with two members"
  exists k: entry_t do entries[k].valid & entries[k].linked end;

cover "a direct add"
  exists k: entry_t do merge[k].state = merge_open & exists i: hit_t do merge[k].hits[i] end end;

cover "a stale entry"
  exists s: stripe_t do exists t: tile_t do trackers[s].tiles[t].stale = 1 end end;

cover "an entry closing with a member record in flight"
  exists k: entry_t do merge[k].state = merge_closing & merge[k].received < merge[k].expected end;

cover "every hit emitted"
  forall i: hit_t do emitted[i] end;
