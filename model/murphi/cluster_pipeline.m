-- one builder cycle by cycle: tracker decision stage, command queue and accumulator on a single-port record SRAM
-- the far side of the edge is the environment, which may link a partner to a member and close the entry through it
-- a hit is an energy token, so a record and a close carry the set of hits they hold

const
  TILES: 2;
  QUEUE_DEPTH: 4;
  WINDOW: 6;
  HITS: 5;
  MARKERS: 2;
  COMMAND_DEPTH: 8;
  STALE_MAX: 3;
  DRAIN: WINDOW + 2 * COMMAND_DEPTH + 3;

  -- set one of these to false to reproduce the counterexample that it fixes
  HIT_SEES_CLOSES: true;
  MERGE_CLOSES: true;
  FORWARD_TO_CLOSE: true;

type
  tile_t: 0..TILES-1;
  hit_t: 0..HITS-1;
  hit_count_t: 0..HITS;
  frame_t: 0..1;
  stale_t: 0..STALE_MAX;
  age_t: 0..WINDOW+1;
  depth_t: 0..COMMAND_DEPTH;
  hit_set_t: array [hit_t] of boolean;

  tile_state_t: record
    open: boolean;
    frame: frame_t;
    stale: stale_t;
    member: boolean;
    partner: boolean;
    record_id: hit_t;
    age: age_t;
  end;

  queue_entry_t: record
    tile: tile_t;
    age: age_t;
    record_id: hit_t;
  end;

  command_kind_t: enum {command_open, command_join, command_close};

  command_t: record
    kind: command_kind_t;
    tile: tile_t;
    hit: hit_t;
    record_id: hit_t;
    frame: frame_t;
  end;

  slot_t: record
    live: boolean;
    closed: boolean;
    record_id: hit_t;
    frame: frame_t;
    hits: hit_set_t;
  end;

  read_stage_t: record
    valid: boolean;
    kind: command_kind_t;
    tile: tile_t;
    hit: hit_t;
    record_id: hit_t;
    frame: frame_t;
    hits: hit_set_t;
  end;

  forward_t: record
    valid: boolean;
    tile: tile_t;
    hits: hit_set_t;
  end;

  word_t: 0..1+4*TILES;
  environment_t: enum {quiet, partner_link_0, partner_link_1, partner_close_0, partner_close_1};
  edge_choice_t: enum {edge_none, edge_register, edge_link};

var
  tiles: array [tile_t] of tile_state_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  command_count: depth_t;
  commands: array [0..COMMAND_DEPTH-1] of command_t;
  slots: array [tile_t] of slot_t;
  read_stage: read_stage_t;
  add_stage: read_stage_t;
  forward: forward_t;
  frame: frame_t;
  since_marker: age_t;
  markers_left: 0..MARKERS;
  next_hit: hit_count_t;
  hit_frame: array [hit_t] of frame_t;
  emitted: array [hit_t] of boolean;
  closed_this_cycle: array [tile_t] of boolean;
  idle: 0..DRAIN;

-- close stream

procedure emit_record(hits: hit_set_t; record_frame: frame_t);
begin
  for i: hit_t do
    if hits[i] then
      assert !emitted[i] "hit emitted in two clusters";
      assert hit_frame[i] = record_frame "hit emitted in a cluster of another frame";
      emitted[i] := true;
    endif;
  end;
end;

-- command queue

procedure send_command(kind: command_kind_t; t: tile_t; hit: hit_t; record_id: hit_t; with_hit: boolean);
var command: command_t;
begin
  undefine command;
  command.kind := kind;
  command.tile := t;
  command.record_id := record_id;
  if with_hit then
    command.hit := hit;
  endif;
  if kind = command_open then
    command.frame := frame;
  endif;
  assert command_count < COMMAND_DEPTH "command queue overflow";
  commands[command_count] := command;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i := 0 to COMMAND_DEPTH-2 do
    if i + 1 < command_count then
      commands[i] := commands[i+1];
    endif;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

-- accumulator, one SRAM access an edge

procedure accumulate();
var port_busy: boolean;
var value: hit_set_t;
var command: command_t;
var written: forward_t;
begin
  port_busy := false;
  undefine written;
  written.valid := false;

  -- add and write, or close output
  if add_stage.valid then
    value := add_stage.hits;
    if forward.valid & forward.tile = add_stage.tile then
      if add_stage.kind = command_join | FORWARD_TO_CLOSE then
        value := forward.hits;
      endif;
    endif;
    if add_stage.kind = command_join then
      assert slots[add_stage.tile].live "join write to a free record slot";
      assert slots[add_stage.tile].record_id = add_stage.record_id "join write to a record slot owned by another cluster";
      value[add_stage.hit] := true;
      slots[add_stage.tile].hits := value;
      if slots[add_stage.tile].closed then
        undefine slots[add_stage.tile];
        slots[add_stage.tile].live := false;
      endif;
      port_busy := true;
      written.valid := true;
      written.tile := add_stage.tile;
      written.hits := value;
    else
      emit_record(value, add_stage.frame);
    endif;
  endif;
  forward := written;

  add_stage := read_stage;
  undefine read_stage;
  read_stage.valid := false;

  -- issue
  if !port_busy & command_count > 0 then
    command := commands[0];
    pop_command();
    switch command.kind
    case command_open:
      assert !slots[command.tile].live "open write over a live record";
      slots[command.tile].live := true;
      slots[command.tile].closed := false;
      slots[command.tile].record_id := command.record_id;
      slots[command.tile].frame := command.frame;
      for i: hit_t do
        slots[command.tile].hits[i] := (i = command.hit);
      end;
    case command_join:
      assert slots[command.tile].live "join read of a free record slot";
      assert !slots[command.tile].closed "join read of a closed record";
      assert slots[command.tile].record_id = command.record_id "join read of a record slot owned by another cluster";
      read_stage.valid := true;
      read_stage.kind := command_join;
      read_stage.tile := command.tile;
      read_stage.hit := command.hit;
      read_stage.record_id := command.record_id;
      read_stage.hits := slots[command.tile].hits;
    case command_close:
      assert slots[command.tile].live "close read of a free record slot";
      assert !slots[command.tile].closed "close read of a closed record";
      assert slots[command.tile].record_id = command.record_id "close read of a record slot owned by another cluster";
      read_stage.valid := true;
      read_stage.kind := command_close;
      read_stage.tile := command.tile;
      read_stage.record_id := command.record_id;
      read_stage.frame := slots[command.tile].frame;
      read_stage.hits := slots[command.tile].hits;

      -- the slot stays owned until a join write still in flight has landed
      if add_stage.valid & add_stage.kind = command_join & add_stage.tile = command.tile then
        slots[command.tile].closed := true;
      else
        undefine slots[command.tile];
        slots[command.tile].live := false;
      endif;
    endswitch;
  endif;
end;

-- tracker

procedure close_record(t: tile_t; early: boolean);
begin
  assert !closed_this_cycle[t] "record closed twice in one cycle";
  assert tiles[t].open "close of a record that is not open";
  closed_this_cycle[t] := true;
  if early then
    assert tiles[t].stale < STALE_MAX "stale count overflow";
    tiles[t].stale := tiles[t].stale + 1;
  endif;
  send_command(command_close, t, 0, tiles[t].record_id, false);
  tiles[t].open := false;
  tiles[t].member := false;
  tiles[t].partner := false;
  undefine tiles[t].frame;
  undefine tiles[t].record_id;
  undefine tiles[t].age;
end;

procedure pop_head();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure drop_stale_head();
begin
  if tiles[queue[0].tile].open then
    assert tiles[queue[0].tile].record_id != queue[0].record_id "live record dropped as stale";
  endif;
  tiles[queue[0].tile].stale := tiles[queue[0].tile].stale - 1;
  pop_head();
end;

procedure close_head();
var t: tile_t;
begin
  t := queue[0].tile;
  if tiles[t].open then
    assert tiles[t].record_id = queue[0].record_id "stale entry taken for a live record";
    assert tiles[t].age = WINDOW | queue_count = QUEUE_DEPTH "record closed away from its deadline";
    pop_head();
    close_record(t, false);
  else
    -- the same record was closed through its entry in this cycle
    assert !MERGE_CLOSES "stale entry taken for a live record";
    pop_head();
    close_record(t, false);
  endif;
end;

procedure open_record(t: tile_t; id: hit_t);
begin
  if queue_count = QUEUE_DEPTH then
    if tiles[queue[0].tile].stale > 0 then
      drop_stale_head();
    else
      close_head();
    endif;
  endif;
  queue[queue_count].tile := t;
  queue[queue_count].age := 0;
  queue[queue_count].record_id := id;
  queue_count := queue_count + 1;
  tiles[t].open := true;
  tiles[t].frame := frame;
  tiles[t].member := false;
  tiles[t].partner := false;
  tiles[t].record_id := id;
  tiles[t].age := 0;
  send_command(command_open, t, id, id, true);
end;

procedure decide(word: word_t; environment: environment_t; edge_choice: edge_choice_t);
var before: array [tile_t] of tile_state_t;
var head_deadline: boolean;
var head_stale: boolean;
var head_tile: tile_t;
var partner_tile: tile_t;
var t: tile_t;
var v: tile_t;
var r: tile_t;
var inner: boolean;
var edge: boolean;
var done: boolean;
var id: hit_t;
begin
  -- time
  if since_marker <= WINDOW then
    since_marker := since_marker + 1;
  endif;
  for i: tile_t do
    closed_this_cycle[i] := false;
    if tiles[i].open then
      if tiles[i].age <= WINDOW then
        tiles[i].age := tiles[i].age + 1;
      endif;
    endif;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].age <= WINDOW then
        queue[i].age := queue[i].age + 1;
      endif;
    endif;
  end;
  before := tiles;

  -- head, decided from the state at the start of the cycle
  head_deadline := false;
  head_stale := false;
  if queue_count > 0 then
    head_tile := queue[0].tile;
    if tiles[head_tile].stale > 0 then
      head_stale := true;
    elsif queue[0].age >= WINDOW then
      head_deadline := true;
    endif;
  endif;

  -- entry closed through the partner on the far side
  if environment = partner_close_0 | environment = partner_close_1 then
    if environment = partner_close_0 then
      partner_tile := 0;
    else
      partner_tile := 1;
    endif;
    if head_deadline & head_tile = partner_tile & MERGE_CLOSES then
      -- closes once, at its deadline
    else
      close_record(partner_tile, true);
    endif;
  endif;
  if environment = partner_link_0 then
    tiles[0].partner := true;
  endif;
  if environment = partner_link_1 then
    tiles[1].partner := true;
  endif;

  if head_stale then
    drop_stale_head();
  elsif head_deadline then
    close_head();
  endif;

  -- frame marker
  if word = 1 then
    markers_left := markers_left - 1;
    frame := 1 - frame;
    since_marker := 0;
  endif;

  -- hit
  if word >= 2 then
    t := (word - 2) / 4;
    inner := ((word - 2) / 2) % 2 = 1;
    edge := (word - 2) % 2 = 1;
    id := next_hit;
    next_hit := next_hit + 1;
    hit_frame[id] := frame;
    done := false;

    if !HIT_SEES_CLOSES then
      -- the lookup sees the open bits of the start of the cycle
      if before[t].open & !tiles[t].open then
        if before[t].frame = frame then
          send_command(command_join, t, id, before[t].record_id, true);
          done := true;
          edge := false;
        endif;
      endif;
    endif;

    if !done & tiles[t].open then
      if tiles[t].frame = frame then
        send_command(command_join, t, id, tiles[t].record_id, true);
        r := t;
        done := true;
      else
        close_record(t, true);
      endif;
    endif;

    if !done & inner then
      v := TILES - 1 - t;
      if tiles[v].open then
        if tiles[v].frame = frame then
          send_command(command_join, v, id, tiles[v].record_id, true);
          r := v;
          done := true;
        endif;
      endif;
    endif;

    if !done then
      open_record(t, id);
      r := t;
    endif;

    -- edge step, the entry itself lies outside this model
    if edge & !tiles[r].member then
      if edge_choice = edge_register then
        tiles[r].member := true;
      elsif edge_choice = edge_link & tiles[r].stale < 2 then
        tiles[r].member := true;
        tiles[r].partner := true;
      endif;
    endif;
  endif;

  for i: tile_t do
    closed_this_cycle[i] := false;
  end;
end;

startstate
begin
  undefine tiles;
  undefine queue;
  undefine commands;
  undefine slots;
  undefine read_stage;
  undefine add_stage;
  undefine forward;
  undefine hit_frame;
  for t: tile_t do
    tiles[t].open := false;
    tiles[t].member := false;
    tiles[t].partner := false;
    tiles[t].stale := 0;
    slots[t].live := false;
    closed_this_cycle[t] := false;
  end;
  for i: hit_t do
    emitted[i] := false;
  end;
  queue_count := 0;
  command_count := 0;
  read_stage.valid := false;
  add_stage.valid := false;
  forward.valid := false;
  frame := 0;
  since_marker := WINDOW + 1;
  markers_left := MARKERS;
  next_hit := 0;
  idle := 0;
end;

-- one clock edge: word 0 is idle, 1 a frame marker, 2 and up a hit at (tile, inner half, edge column)

ruleset word: word_t; environment: environment_t; edge_choice: edge_choice_t do
  rule "clock"
    (word != 1 | (markers_left > 0 & since_marker > WINDOW & next_hit < HITS))
    & (word < 2 | next_hit < HITS)
    & (edge_choice = edge_none | (word >= 2 & (word - 2) % 2 = 1))
    & (environment != partner_link_0 | (tiles[0].open & tiles[0].member & !tiles[0].partner & tiles[0].stale < 2))
    & (environment != partner_link_1 | (tiles[1].open & tiles[1].member & !tiles[1].partner & tiles[1].stale < 2))
    & (environment != partner_close_0 | (tiles[0].open & tiles[0].partner))
    & (environment != partner_close_1 | (tiles[1].open & tiles[1].partner))
  ==>
  begin
    accumulate();
    decide(word, environment, edge_choice);
    if word = 0 & environment = quiet then
      if idle < DRAIN then
        idle := idle + 1;
      endif;
    else
      idle := 0;
    endif;
  end;
end;

-- properties

function quiescent(): boolean;
begin
  return command_count = 0
    & !read_stage.valid
    & !add_stage.valid
    & forall t: tile_t do !tiles[t].open end;
end;

function queue_entries(t: tile_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].tile = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

invariant "stale count equals the stale entries of the tile"
  forall t: tile_t do
    tiles[t].stale = queue_entries(t) - (tiles[t].open ? 1 : 0)
  end;

invariant "an open record is within its window"
  forall t: tile_t do
    tiles[t].open -> tiles[t].age <= WINDOW
  end;

invariant "every hit is emitted once all records have closed"
  quiescent() -> forall i: hit_t do i < next_hit -> emitted[i] end;

invariant "every record closes and the pipeline drains once the input stops"
  idle = DRAIN -> quiescent();

cover "back-to-back joins into one record"
  read_stage.valid & add_stage.valid
  & read_stage.kind = command_join & add_stage.kind = command_join
  & read_stage.tile = add_stage.tile;

cover "a close read behind a join of the same record"
  read_stage.valid & add_stage.valid
  & read_stage.kind = command_close & add_stage.kind = command_join
  & read_stage.tile = add_stage.tile;

cover "a stale count of three"
  exists t: tile_t do tiles[t].stale = 3 end;
