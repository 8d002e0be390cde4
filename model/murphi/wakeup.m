const
  SLOT_COUNT: 3;
  QUEUE_COUNT: 2;
  SLICE_COUNT: 2;

  -- Tiles of one fragment keep the run under five minutes. Partial counts do
  -- not reach the prefetch logic, and the slot protocol model covers them.
  MAX_LENGTH: 1;

  -- input choice meaning no event in this cycle
  NONE: SLOT_COUNT;

type
  slot_t: 0..SLOT_COUNT-1;
  choice_t: 0..SLOT_COUNT;
  queue_t: 0..QUEUE_COUNT-1;
  slice_t: 0..SLICE_COUNT-1;
  length_t: 1..MAX_LENGTH;
  count_t: 0..MAX_LENGTH;
  pick_t: 0..QUEUE_COUNT;

  -- the doorbell word is reduced to one bit that flips with every use of a slot
  word_t: boolean;

  slot_state_t: enum { FREE, POSTED, READY, RELEASED };

  tile_t: record
    allocated: boolean;
    posted: boolean;
    home: slice_t;
    queue: queue_t;
    length: length_t;
    sent: count_t;
  end;

  board_t: record
    state: slot_state_t;
    count: count_t;
    length: length_t;
    home: slice_t;
  end;

  list_t: record
    entry: array[0..SLOT_COUNT-1] of slot_t;
    count: 0..SLOT_COUNT;
  end;

  prefetch_t: record
    head_valid: boolean;
    head: slot_t;
    head_ready: boolean;
    head_word: word_t;
    next_valid: boolean;
    next: slot_t;
    next_ready: boolean;
    next_word: word_t;
    tail: slot_t;
  end;

var
  tile: array[slot_t] of tile_t;
  word: array[slot_t] of word_t;

  board: array[slot_t] of board_t;
  descriptor: array[slot_t] of word_t;
  order: array[queue_t] of list_t;

  prefetch: array[queue_t] of prefetch_t;
  link: array[slot_t] of slot_t;
  last_pick: queue_t;

procedure pop(var list: list_t);
begin
  for i := 0 to SLOT_COUNT-2 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i+1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

procedure push(var list: list_t; slot: slot_t);
begin
  list.entry[list.count] := slot;
  list.count := list.count + 1;
end;

function distance(q: queue_t): 0..QUEUE_COUNT-1;
begin
  return (q + QUEUE_COUNT - last_pick - 1) % QUEUE_COUNT;
end;

function may_update(u: choice_t; i: slice_t): boolean;
begin
  if u = NONE then
    return true;
  end;
  return tile[u].allocated & tile[u].home = i & tile[u].sent < tile[u].length;
end;

function may_post(p: choice_t): boolean;
begin
  if p = NONE then
    return true;
  end;
  return tile[p].allocated & !tile[p].posted & board[p].state = FREE;
end;

startstate
begin
  for s: slot_t do
    undefine tile[s];
    tile[s].allocated := false;
    word[s] := false;
    undefine board[s];
    board[s].state := FREE;
    board[s].count := 0;
    undefine descriptor[s];
    undefine link[s];
  end;
  for q: queue_t do
    undefine order[q];
    order[q].count := 0;
    undefine prefetch[q];
    prefetch[q].head_valid := false;
    prefetch[q].next_valid := false;
  end;
  last_pick := QUEUE_COUNT - 1;
end;

-- transport engine and read-out, between clock edges

ruleset s: slot_t; q: queue_t; h: slice_t; n: length_t do
  rule "allocate tile"
    !tile[s].allocated & board[s].state = FREE & board[s].count = 0
  ==>
  begin
    tile[s].allocated := true;
    tile[s].posted := false;
    tile[s].home := h;
    tile[s].queue := q;
    tile[s].length := n;
    tile[s].sent := 0;
    word[s] := !word[s];
  end;
end;

ruleset s: slot_t do
  rule "read-out completes"
    board[s].state = RELEASED
  ==>
  begin
    undefine board[s];
    board[s].state := FREE;
    board[s].count := 0;
    undefine descriptor[s];
    undefine tile[s];
    tile[s].allocated := false;
  end;
end;

-- one core clock cycle

ruleset u0: choice_t; u1: choice_t; p: choice_t;
        doorbell_space: boolean; credit0: boolean; credit1: boolean do
  rule "cycle"
    may_update(u0, 0) & may_update(u1, 1) & may_post(p)
  ==>
  var final: array[slot_t] of boolean;
      added: array[slot_t] of count_t;
      credit: array[slice_t] of boolean;
      pick: pick_t;
      expected_pick: pick_t;
      q: queue_t;
      s: slot_t;
      loaded: slot_t;
      post_here: boolean;
      next_state: prefetch_t;
  begin
    credit[0] := credit0;
    credit[1] := credit1;

    -- final count detection
    for t: slot_t do
      added[t] := 0;
      if u0 = t then
        added[t] := added[t] + 1;
      end;
      if u1 = t then
        added[t] := added[t] + 1;
      end;
      final[t] := false;
      if board[t].state = POSTED then
        final[t] := board[t].count + added[t] = board[t].length;
      end;
      if p = t then
        final[t] := board[t].count + added[t] = tile[t].length;
      end;
    end;

    -- pick among the prefetched heads
    pick := QUEUE_COUNT;
    for d := 0 to QUEUE_COUNT-1 do
      q := (last_pick + 1 + d) % QUEUE_COUNT;
      if pick = QUEUE_COUNT & prefetch[q].head_valid & prefetch[q].head_ready &
         doorbell_space & credit[board[prefetch[q].head].home] then
        pick := q;
      end;
    end;

    -- pick that the interface prescribes
    expected_pick := QUEUE_COUNT;
    for d := 0 to QUEUE_COUNT-1 do
      q := (last_pick + 1 + d) % QUEUE_COUNT;
      if expected_pick = QUEUE_COUNT & order[q].count > 0 then
        s := order[q].entry[0];
        if board[s].state = READY & doorbell_space & credit[board[s].home] then
          expected_pick := q;
        end;
      end;
    end;
    if pick != expected_pick then
      error "release differs from the round robin over ready heads";
    end;

    -- doorbell
    if pick != QUEUE_COUNT then
      s := prefetch[pick].head;
      if s != order[pick].entry[0] then
        error "doorbell out of post order";
      end;
      if prefetch[pick].head_word != word[s] then
        error "doorbell word of an earlier use of the slot";
      end;
    end;

    -- head and next of every queue
    for q2: queue_t do
      next_state := prefetch[q2];
      post_here := p != NONE;
      if post_here then
        post_here := tile[p].queue = q2;
      end;

      if pick = q2 then
        if prefetch[q2].next_valid then
          next_state.head := prefetch[q2].next;
          next_state.head_ready := prefetch[q2].next_ready | final[prefetch[q2].next];
          next_state.head_word := prefetch[q2].next_word;
          if prefetch[q2].tail != prefetch[q2].next then
            loaded := link[prefetch[q2].next];
            next_state.next := loaded;
            next_state.next_ready := board[loaded].state = READY | final[loaded];
            next_state.next_word := descriptor[loaded];
            undefine link[prefetch[q2].next];
            if post_here then
              link[prefetch[q2].tail] := p;
              next_state.tail := p;
            end;
          elsif post_here then
            next_state.next := p;
            next_state.next_ready := final[p];
            next_state.next_word := word[p];
            next_state.tail := p;
          else
            next_state.next_valid := false;
            undefine next_state.next;
            undefine next_state.next_ready;
            undefine next_state.next_word;
          end;
        elsif post_here then
          next_state.head := p;
          next_state.head_ready := final[p];
          next_state.head_word := word[p];
          next_state.tail := p;
        else
          undefine next_state;
          next_state.head_valid := false;
          next_state.next_valid := false;
        end;
      elsif !prefetch[q2].head_valid then
        if post_here then
          next_state.head_valid := true;
          next_state.head := p;
          next_state.head_ready := final[p];
          next_state.head_word := word[p];
          next_state.tail := p;
        end;
      else
        next_state.head_ready := prefetch[q2].head_ready | final[prefetch[q2].head];
        if !prefetch[q2].next_valid then
          if post_here then
            next_state.next_valid := true;
            next_state.next := p;
            next_state.next_ready := final[p];
            next_state.next_word := word[p];
            next_state.tail := p;
          end;
        else
          next_state.next_ready := prefetch[q2].next_ready | final[prefetch[q2].next];
          if post_here then
            link[prefetch[q2].tail] := p;
            next_state.tail := p;
          end;
        end;
      end;
      prefetch[q2] := next_state;
    end;

    -- scoreboard and queue order
    if pick != QUEUE_COUNT then
      s := order[pick].entry[0];
      pop(order[pick]);
      board[s].state := RELEASED;
      last_pick := pick;
    end;
    if p != NONE then
      board[p].length := tile[p].length;
      board[p].home := tile[p].home;
      board[p].state := POSTED;
      descriptor[p] := word[p];
      push(order[tile[p].queue], p);
      tile[p].posted := true;
    end;
    for t: slot_t do
      if added[t] > 0 then
        board[t].count := board[t].count + added[t];
        tile[t].sent := tile[t].sent + added[t];
      end;
      if final[t] then
        board[t].state := READY;
      end;
    end;
  end;
end;

-- properties

invariant "head matches the queue"
  forall q: queue_t do
    prefetch[q].head_valid = (order[q].count > 0) &
    (prefetch[q].head_valid ->
      (prefetch[q].head = order[q].entry[0] &
       prefetch[q].head_ready = (board[prefetch[q].head].state = READY) &
       prefetch[q].head_word = word[prefetch[q].head]))
  end;

invariant "next matches the queue"
  forall q: queue_t do
    prefetch[q].next_valid = (order[q].count > 1) &
    (prefetch[q].next_valid ->
      (prefetch[q].next = order[q].entry[1] &
       prefetch[q].next_ready = (board[prefetch[q].next].state = READY) &
       prefetch[q].next_word = word[prefetch[q].next]))
  end;

invariant "links and tail match the queue"
  forall q: queue_t do
    (order[q].count > 0 -> prefetch[q].tail = order[q].entry[order[q].count-1]) &
    forall i: 1..SLOT_COUNT-2 do
      i + 1 < order[q].count -> link[order[q].entry[i]] = order[q].entry[i+1]
    end
  end;

invariant "count never passes the length"
  forall s: slot_t do
    board[s].state = POSTED -> board[s].count < board[s].length
  end;

liveness "queues can drain"
  forall q: queue_t do order[q].count = 0 end;

cover "two finals in one queue in one cycle"
  exists q: queue_t do
    prefetch[q].head_valid & prefetch[q].next_valid & prefetch[q].head_ready & prefetch[q].next_ready
  end;

cover "third slot waits behind next"
  exists q: queue_t do order[q].count = 3 end;
