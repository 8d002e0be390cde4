const
  SLOT_COUNT: 2;
  QUEUE_COUNT: 2;
  PART_COUNT: 2;
  USE_COUNT: 3;
  CMD_CREDITS: 1;
  ISOLATIONS: 1;
  MISROUTES: 1;

  -- slice index 0 stands for an always-on slice, index 1 for slice 2
  SWITCHED: 1;

type
  slot_t: scalarset(SLOT_COUNT);
  queue_t: 0..QUEUE_COUNT-1;
  slice_t: 0..1;
  part_t: 0..PART_COUNT-1;
  count_t: 0..PART_COUNT;
  tag_t: 1..USE_COUNT;

  slot_list_t: record
    entry: array[0..SLOT_COUNT-1] of slot_t;
    count: 0..SLOT_COUNT;
  end;

  fragment_t: record
    slot: slot_t;
    part: part_t;
    data: tag_t;
  end;

  post_t: record
    slot: slot_t;
    queue: queue_t;
    home: slice_t;
    word: tag_t;
  end;

  doorbell_t: record
    queue: queue_t;
    slot: slot_t;
    word: tag_t;
    error_flag: boolean;
  end;

  beat_t: record
    slot: slot_t;
    part: part_t;
    data: tag_t;
    last: boolean;
    abort: boolean;
  end;

  beat_buffer_t: record
    entry: array[0..1] of beat_t;
    count: 0..2;
  end;

  engine_t: record
    active: boolean;
    tag: tag_t;
    home: slice_t;
    queue: queue_t;
    posted: boolean;
    sent: array[part_t] of boolean;
    lost: boolean;
    stopped: boolean;
    rung: boolean;
    ended: boolean;
  end;

  slot_state_t: enum { FREE, POSTED, READY, RELEASED };

  board_t: record
    state: slot_state_t;
    count: count_t;
    first: slice_t;
    mixed: boolean;
    failed: boolean;
    retired: boolean;
    home: slice_t;
    queue: queue_t;
    word: tag_t;
    error_flag: boolean;
  end;

  slice_state_t: record
    on: boolean;
    ingress_valid: boolean;
    ingress: fragment_t;
    staging: array[slot_t] of array[part_t] of tag_t;
    updates: slot_list_t;
    commands: slot_list_t;
    reading: boolean;
    read_slot: slot_t;
    read_part: part_t;
    output_valid: boolean;
    output: beat_t;
    done_valid: boolean;
    done: slot_t;
  end;

var
  engine: array[slot_t] of engine_t;
  after_error: array[slot_t] of boolean;
  next_tag: 1..USE_COUNT+1;
  expected: array[queue_t] of slot_list_t;
  expected_part: array[slice_t] of part_t;

  post_valid: boolean;
  post: post_t;

  slice: array[slice_t] of slice_state_t;
  isolations: 0..ISOLATIONS;
  misroutes: 0..MISROUTES;

  board: array[slot_t] of board_t;
  queue: array[queue_t] of slot_list_t;
  last_pick: queue_t;
  credit: array[slice_t] of 0..CMD_CREDITS;
  doorbell_valid: boolean;
  doorbell: doorbell_t;
  open: array[slice_t] of slot_list_t;
  aborts: array[slice_t] of slot_list_t;
  buffer: array[slice_t] of beat_buffer_t;

-- list operations

procedure push(var list: slot_list_t; slot: slot_t);
begin
  assert list.count < SLOT_COUNT "list overflow";
  list.entry[list.count] := slot;
  list.count := list.count + 1;
end;

procedure pop(var list: slot_list_t);
begin
  assert list.count > 0 "pop of an empty list";
  for i := 0 to SLOT_COUNT-2 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i+1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

function holds(list: slot_list_t; slot: slot_t): boolean;
begin
  for i := 0 to SLOT_COUNT-1 do
    if i < list.count then
      if list.entry[i] = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_list(var list: slot_list_t);
begin
  undefine list.entry;
  list.count := 0;
end;

procedure push_beat(var b: beat_buffer_t; beat: beat_t);
begin
  assert b.count < 2 "read-out buffer overflow";
  b.entry[b.count] := beat;
  b.count := b.count + 1;
end;

procedure pop_beat(var b: beat_buffer_t);
begin
  b.entry[0] := b.entry[1];
  undefine b.entry[1];
  b.count := b.count - 1;
end;

-- slot and use bookkeeping

procedure free_slot(slot: slot_t);
begin
  undefine board[slot];
  board[slot].state := FREE;
  board[slot].count := 0;
  board[slot].failed := false;
  board[slot].retired := false;
end;

procedure end_use(slot: slot_t);
begin
  if engine[slot].rung & engine[slot].ended then
    undefine engine[slot];
    engine[slot].active := false;
  end;
end;

procedure mark_failed(slot: slot_t);
begin
  if board[slot].state = FREE then
    board[slot].failed := true;
  end;
end;

procedure mark_header(slot: slot_t);
begin
  if !board[slot].retired then
    mark_failed(slot);
  end;
end;

function in_flight(slot: slot_t): boolean;
begin
  return exists i: slice_t do
           (slice[i].ingress_valid & slice[i].ingress.slot = slot) | holds(slice[i].updates, slot)
         end;
end;

function eligible(q: queue_t): boolean;
var head: slot_t;
begin
  if queue[q].count = 0 | doorbell_valid then
    return false;
  end;
  head := queue[q].entry[0];
  if board[head].state != READY then
    return false;
  end;
  return board[head].error_flag | credit[board[head].home] > 0;
end;

function distance(q: queue_t): 0..QUEUE_COUNT-1;
begin
  return (q + QUEUE_COUNT - last_pick - 1) % QUEUE_COUNT;
end;

function picked(q: queue_t): boolean;
begin
  return eligible(q) &
         forall other: queue_t do
           eligible(other) -> distance(other) >= distance(q)
         end;
end;

function finished(): boolean;
begin
  return next_tag = USE_COUNT + 1 &
         forall s: slot_t do !engine[s].active & board[s].state = FREE end;
end;

startstate
begin
  for s: slot_t do
    undefine engine[s];
    engine[s].active := false;
    after_error[s] := false;
    free_slot(s);
  end;
  next_tag := 1;
  for q: queue_t do
    clear_list(expected[q]);
    clear_list(queue[q]);
  end;
  post_valid := false;
  undefine post;
  for i: slice_t do
    undefine slice[i];
    slice[i].on := true;
    slice[i].ingress_valid := false;
    clear_list(slice[i].updates);
    clear_list(slice[i].commands);
    slice[i].reading := false;
    slice[i].output_valid := false;
    slice[i].done_valid := false;
    credit[i] := CMD_CREDITS;
    clear_list(open[i]);
    clear_list(aborts[i]);
    undefine buffer[i];
    buffer[i].count := 0;
    undefine expected_part[i];
  end;
  isolations := 0;
  misroutes := 0;
  last_pick := QUEUE_COUNT - 1;
  doorbell_valid := false;
  undefine doorbell;
end;

-- transport engine

ruleset s: slot_t; q: queue_t; h: slice_t do
  rule "start a tile"
    !engine[s].active & next_tag <= USE_COUNT
  ==>
  begin
    engine[s].active := true;
    engine[s].tag := next_tag;
    engine[s].home := h;
    engine[s].queue := q;
    engine[s].posted := false;
    for p: part_t do
      engine[s].sent[p] := false;
    end;
    engine[s].lost := false;
    engine[s].stopped := false;
    engine[s].rung := false;
    engine[s].ended := false;
    next_tag := next_tag + 1;
  end;
end;

ruleset s: slot_t do
  rule "post descriptor"
    engine[s].active & !engine[s].posted & !post_valid & slice[engine[s].home].on &
    !(after_error[s] & in_flight(s))
  ==>
  begin
    post_valid := true;
    post.slot := s;
    post.queue := engine[s].queue;
    post.home := engine[s].home;
    post.word := engine[s].tag;
    engine[s].posted := true;
    push(expected[engine[s].queue], s);
  end;
end;

-- a misrouted fragment goes to the always-on slice, and the tile's other fragments
-- keep coming until the engine takes the error doorbell
ruleset s: slot_t; p: part_t; i: slice_t do
  rule "send fragment"
    engine[s].active & !engine[s].sent[p] & !engine[s].stopped & !engine[s].rung &
    !after_error[s] & slice[engine[s].home].on & slice[i].on & !slice[i].ingress_valid &
    (i = engine[s].home | (i != SWITCHED & misroutes < MISROUTES))
  ==>
  begin
    if i != engine[s].home then
      misroutes := misroutes + 1;
      engine[s].lost := true;
    end;
    slice[i].ingress_valid := true;
    slice[i].ingress.slot := s;
    slice[i].ingress.part := p;
    slice[i].ingress.data := engine[s].tag;
    engine[s].sent[p] := true;
  end;
end;

-- slice staging and update

ruleset i: slice_t do
  rule "stage fragment"
    slice[i].on & slice[i].ingress_valid & slice[i].updates.count < SLOT_COUNT
  ==>
  begin
    slice[i].staging[slice[i].ingress.slot][slice[i].ingress.part] := slice[i].ingress.data;
    push(slice[i].updates, slice[i].ingress.slot);
    slice[i].ingress_valid := false;
    undefine slice[i].ingress;
  end;
end;

-- scoreboard

ruleset i: slice_t do
  rule "take update"
    slice[i].updates.count > 0
  ==>
  var s: slot_t;
  begin
    s := slice[i].updates.entry[0];
    pop(slice[i].updates);
    switch board[s].state
    case FREE:
      if board[s].retired then
        undefine slice[i].staging[s];
      else
        if board[s].count = PART_COUNT then
          error "free count passes the tile length";
        end;
        if board[s].count = 0 then
          board[s].first := i;
          board[s].mixed := false;
        elsif board[s].first != i then
          board[s].mixed := true;
        end;
        board[s].count := board[s].count + 1;
      end;
    case POSTED:
      if board[s].home != i then
        board[s].state := READY;
        board[s].error_flag := true;
        board[s].count := 0;
      else
        board[s].count := board[s].count + 1;
        if board[s].count = PART_COUNT then
          board[s].state := READY;
        end;
      end;
    case READY:
      if !board[s].error_flag then
        error "count passes the tile length";
      end;
      undefine slice[i].staging[s];
    case RELEASED:
      error "update to a released slot";
    end;
  end;
end;

rule "take post"
  post_valid
==>
var s: slot_t;
begin
  s := post.slot;
  if board[s].state != FREE then
    error "post to a slot that is not free";
  end;
  board[s].home := post.home;
  board[s].queue := post.queue;
  board[s].word := post.word;
  board[s].error_flag := false;
  if board[s].failed | !slice[post.home].on |
     (board[s].count > 0 & (board[s].mixed | board[s].first != post.home)) then
    board[s].state := READY;
    board[s].error_flag := true;
    board[s].count := 0;
  elsif board[s].count = PART_COUNT then
    board[s].state := READY;
  else
    board[s].state := POSTED;
  end;
  board[s].failed := false;
  board[s].retired := false;
  undefine board[s].first;
  undefine board[s].mixed;
  after_error[s] := false;
  push(queue[post.queue], s);
  post_valid := false;
  undefine post;
end;

-- release

ruleset q: queue_t do
  rule "release head"
    picked(q)
  ==>
  var s: slot_t;
      h: slice_t;
  begin
    s := queue[q].entry[0];
    h := board[s].home;
    pop(queue[q]);
    doorbell_valid := true;
    doorbell.queue := q;
    doorbell.slot := s;
    doorbell.word := board[s].word;
    doorbell.error_flag := board[s].error_flag;
    last_pick := q;
    if board[s].error_flag then
      free_slot(s);
      board[s].retired := true;
      for i: slice_t do
        undefine slice[i].staging[s];
      end;
    else
      board[s].state := RELEASED;
      credit[h] := credit[h] - 1;
      push(slice[h].commands, s);
      push(open[h], s);
    end;
  end;
end;

-- slice read-out

ruleset i: slice_t do
  rule "start read-out"
    slice[i].on & !slice[i].reading & slice[i].commands.count > 0
  ==>
  begin
    slice[i].reading := true;
    slice[i].read_slot := slice[i].commands.entry[0];
    slice[i].read_part := 0;
    pop(slice[i].commands);
    credit[i] := credit[i] + 1;
  end;

  rule "read row"
    slice[i].on & slice[i].reading & !slice[i].output_valid & !slice[i].done_valid
  ==>
  var s: slot_t;
      p: part_t;
  begin
    s := slice[i].read_slot;
    p := slice[i].read_part;
    if isundefined(slice[i].staging[s][p]) then
      error "read-out of a row that holds no data of the tile";
    end;
    slice[i].output_valid := true;
    slice[i].output.slot := s;
    slice[i].output.part := p;
    slice[i].output.data := slice[i].staging[s][p];
    slice[i].output.last := p = PART_COUNT - 1;
    slice[i].output.abort := false;
    if p = PART_COUNT - 1 then
      slice[i].done_valid := true;
      slice[i].done := s;
      undefine slice[i].staging[s];
      slice[i].reading := false;
      undefine slice[i].read_slot;
      undefine slice[i].read_part;
    else
      slice[i].read_part := p + 1;
    end;
  end;

  rule "beat to top buffer"
    slice[i].output_valid & buffer[i].count < 2 & aborts[i].count = 0
  ==>
  begin
    if slice[i].output.last then
      if open[i].count = 0 then
        error "read-out that the top did not release";
      end;
      if open[i].entry[0] != slice[i].output.slot then
        error "read-outs out of command order";
      end;
      pop(open[i]);
    end;
    push_beat(buffer[i], slice[i].output);
    slice[i].output_valid := false;
    undefine slice[i].output;
  end;

  rule "take completion"
    slice[i].done_valid
  ==>
  var s: slot_t;
  begin
    s := slice[i].done;
    if board[s].state != RELEASED | board[s].home != i then
      error "completion of a slot that is not released";
    end;
    free_slot(s);
    slice[i].done_valid := false;
    undefine slice[i].done;
  end;

  rule "abort beat"
    aborts[i].count > 0 & buffer[i].count < 2
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.slot := aborts[i].entry[0];
    beat.last := true;
    beat.abort := true;
    pop(aborts[i]);
    push_beat(buffer[i], beat);
  end;
end;

-- consumer

rule "take doorbell"
  doorbell_valid
==>
var s: slot_t;
    q: queue_t;
begin
  s := doorbell.slot;
  q := doorbell.queue;
  if expected[q].count = 0 then
    error "doorbell that was never posted";
  end;
  if expected[q].entry[0] != s then
    error "doorbells out of post order";
  end;
  pop(expected[q]);
  if !engine[s].active | engine[s].rung then
    error "second doorbell for one tile";
  end;
  if engine[s].tag != doorbell.word then
    error "doorbell word of another tile";
  end;
  if doorbell.error_flag then
    if !engine[s].lost then
      error "error doorbell for a tile that was not lost";
    end;
    engine[s].ended := true;
    after_error[s] := true;
  end;
  engine[s].rung := true;
  doorbell_valid := false;
  undefine doorbell;
  end_use(s);
end;

ruleset i: slice_t do
  -- the slot is free before the consumer can see its last beat
  rule "take read-out beat"
    buffer[i].count > 0 &
    !(buffer[i].entry[0].last & !buffer[i].entry[0].abort & slice[i].done_valid)
  ==>
  var beat: beat_t;
  begin
    beat := buffer[i].entry[0];
    pop_beat(buffer[i]);
    if !engine[beat.slot].active | engine[beat.slot].ended | engine[beat.slot].home != i then
      error "read-out beat of a tile that is not out";
    end;
    if beat.abort then
      if !engine[beat.slot].lost then
        error "aborted read-out of a tile that was not lost";
      end;
      engine[beat.slot].ended := true;
      undefine expected_part[i];
    else
      if beat.part != (isundefined(expected_part[i]) ? 0 : expected_part[i]) then
        error "read-out rows out of order";
      end;
      if beat.data != engine[beat.slot].tag then
        error "read-out data of another tile";
      end;
      if beat.last then
        engine[beat.slot].ended := true;
        undefine expected_part[i];
      else
        expected_part[i] := beat.part + 1;
      end;
    end;
    end_use(beat.slot);
  end;
end;

-- isolation of slice 2 and its return

rule "isolate switched slice"
  slice[SWITCHED].on & isolations < ISOLATIONS
==>
begin
  isolations := isolations + 1;

  -- posts and fragments still in flight
  if post_valid then
    if post.home = SWITCHED then
      mark_failed(post.slot);
    end;
  end;
  if slice[SWITCHED].ingress_valid then
    mark_header(slice[SWITCHED].ingress.slot);
  end;
  for i := 0 to SLOT_COUNT-1 do
    if i < slice[SWITCHED].updates.count then
      mark_header(slice[SWITCHED].updates.entry[i]);
    end;
  end;

  for s: slot_t do
    switch board[s].state
    case FREE:
      if board[s].count > 0 then
        if board[s].first = SWITCHED | board[s].mixed then
          board[s].failed := true;
        end;
      end;
    case POSTED, READY:
      if board[s].home = SWITCHED then
        board[s].state := READY;
        board[s].error_flag := true;
        board[s].count := 0;
      end;
    case RELEASED:
      if board[s].home = SWITCHED then
        free_slot(s);
      end;
    end;
  end;

  aborts[SWITCHED] := open[SWITCHED];
  clear_list(open[SWITCHED]);
  credit[SWITCHED] := 0;

  slice[SWITCHED].on := false;
  slice[SWITCHED].ingress_valid := false;
  undefine slice[SWITCHED].ingress;
  undefine slice[SWITCHED].staging;
  clear_list(slice[SWITCHED].updates);
  clear_list(slice[SWITCHED].commands);
  slice[SWITCHED].reading := false;
  undefine slice[SWITCHED].read_slot;
  undefine slice[SWITCHED].read_part;
  slice[SWITCHED].output_valid := false;
  undefine slice[SWITCHED].output;
  slice[SWITCHED].done_valid := false;
  undefine slice[SWITCHED].done;

  for s: slot_t do
    if engine[s].active then
      if engine[s].home = SWITCHED & (engine[s].posted | exists p: part_t do engine[s].sent[p] end) then
        engine[s].lost := true;
        engine[s].stopped := true;
      end;
    end;
  end;
end;

rule "restore switched slice"
  !slice[SWITCHED].on
==>
begin
  slice[SWITCHED].on := true;
  credit[SWITCHED] := CMD_CREDITS;
end;

rule "all tiles done"
  finished()
==>
begin
end;

-- properties

invariant "slot in at most one queue"
  forall s: slot_t do
    forall q: queue_t do
      forall r: queue_t do
        (holds(queue[q], s) & holds(queue[r], s)) -> q = r
      end
    end
  end;

invariant "queued slots are posted and not released"
  forall q: queue_t do
    forall i: 0..SLOT_COUNT-1 do
      i < queue[q].count -> (board[queue[q].entry[i]].state = POSTED | board[queue[q].entry[i]].state = READY)
    end
  end;

invariant "released slots are in the read-out record or completing"
  forall s: slot_t do
    board[s].state = RELEASED ->
      (holds(open[board[s].home], s) | (slice[board[s].home].done_valid & slice[board[s].home].done = s))
  end;

invariant "credits cover the commands"
  forall i: slice_t do
    credit[i] + slice[i].commands.count <= CMD_CREDITS
  end;

liveness "every tile completes"
  finished();

cover "aborted read-out reaches the consumer"
  exists i: slice_t do buffer[i].count > 0 & buffer[i].entry[0].abort end;

cover "error doorbell waits for the consumer"
  doorbell_valid & doorbell.error_flag;

cover "failed slot posted"
  post_valid & board[post.slot].failed;

cover "post among the fragments"
  exists s: slot_t do board[s].state = POSTED & board[s].count > 0 end;

cover "last tile in flight"
  next_tag = USE_COUNT + 1 & exists s: slot_t do engine[s].active & engine[s].tag = USE_COUNT & engine[s].rung end;

cover "late fragment meets a retired slot"
  exists i: slice_t do
    slice[i].updates.count > 0 & board[slice[i].updates.entry[0]].retired
  end;

cover "next post waits for a late fragment"
  exists s: slot_t do
    engine[s].active & !engine[s].posted & after_error[s] & in_flight(s)
  end;
