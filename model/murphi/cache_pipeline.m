-- Node cache lookup pipeline, cycle by cycle

const
  RAYS: 3;
  NODES: 3;
  WAYS: 2;
  STRAYS: 1;

type
  ray_t: scalarset(RAYS);
  node_t: scalarset(NODES);
  entry_t: 0..RAYS-1;
  way_t: 0..WAYS-1;
  count_t: 0..RAYS;
  queue_index_t: 0..RAYS-1;
  queue_length_t: 0..RAYS;
  half_t: 0..1;

  ray_state_t: enum { READY, BUSY, PARK_ENTRY, PARK_SET, DONE };
  entry_state_t: enum { FREE, OPEN, PINNED };
  outcome_t: enum { IDLE, HIT, JOIN, MISS, PARK };

  -- Flop bits, tag SRAM word and the node held by each data half
  line_t: record
    valid: boolean;
    pending: boolean;
    pinned: boolean;
    tag: node_t;
    low: node_t;
    high: node_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    node: node_t;
    way: way_t;
    low_done: boolean;
    count: count_t;
  end;

  ray_rec_t: record
    state: ray_state_t;
    node: node_t;
    entry: entry_t;
    holder: boolean;
  end;

  stage_t: record
    valid: boolean;
    ray: ray_t;
  end;

  data_stage_t: record
    valid: boolean;
    ray: ray_t;
    way: way_t;
  end;

  -- Reads made in C2 and held for the C3 compare
  lookup_t: record
    tag: array[way_t] of node_t;
    valid: array[way_t] of boolean;
    pending: array[way_t] of boolean;
    pinned: array[way_t] of boolean;
    match: array[entry_t] of boolean;
    last_holder: boolean;
  end;

  -- C3 table changes, written one cycle later in C4
  update_t: record
    valid: boolean;
    allocate: boolean;
    way: way_t;
    entry: entry_t;
    node: node_t;
    join: boolean;
    join_entry: entry_t;
    holder: boolean;
    holder_entry: entry_t;
    release: boolean;
    release_way: way_t;
  end;

  hold_t: record
    valid: boolean;
    tag: entry_t;
    stray: boolean;
    half: half_t;
    node: node_t;
  end;

  request_t: record
    beats: 0..2;
    node: node_t;
  end;

var
  odd: boolean;
  line: array[way_t] of line_t;
  entry: array[entry_t] of entry_rec_t;
  ray: array[ray_t] of ray_rec_t;
  c1: stage_t;
  c2: stage_t;
  c3: stage_t;
  c4: data_stage_t;
  look: lookup_t;
  update: update_t;
  hold: hold_t;
  set_event: boolean;
  queue: array[queue_index_t] of entry_t;
  queue_length: queue_length_t;
  l1: array[entry_t] of request_t;
  strays: 0..STRAYS;

-- Fill write decode

function fill_completes(): boolean;
begin
  return odd & hold.valid & entry[hold.tag].state = OPEN & entry[hold.tag].low_done;
end;

-- C3 compare

function bypass(): boolean;
begin
  return fill_completes() & look.match[hold.tag];
end;

function tag_hit(w: way_t): boolean;
begin
  return look.valid[w] & look.tag[w] = ray[c3.ray].node;
end;

function evictable(w: way_t): boolean;
begin
  return !look.pending[w] & !look.pinned[w];
end;

function outcome(): outcome_t;
begin
  if !(odd & c3.valid) then
    return IDLE;
  endif;
  if bypass() | exists w: way_t do tag_hit(w) endexists then
    return HIT;
  endif;
  if exists e: entry_t do look.match[e] endexists then
    return JOIN;
  endif;
  if exists w: way_t do evictable(w) endexists then
    return MISS;
  endif;
  return PARK;
end;

function victim_allowed(v: way_t): boolean;
begin
  if outcome() != MISS then
    return v = 0;
  endif;
  return evictable(v);
end;

function attached(e: entry_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for r: ray_t do
    if (ray[r].state = PARK_ENTRY | ray[r].holder) & ray[r].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function fill_ready(): boolean;
begin
  return !hold.valid | odd;
end;

function tile_empty(): boolean;
begin
  return !c1.valid & !c2.valid & !c3.valid & !c4.valid & !update.valid
    & forall r: ray_t do ray[r].state = DONE endforall;
end;

-- C3 actions

procedure c3_lookup(v: way_t; var release: boolean);
var
  r: ray_t;
  n: node_t;
  e: entry_t;
  found: boolean;
  o: way_t;
begin
  r := c3.ray;
  n := ray[r].node;

  -- Check the merged C2 copy against the tables
  for w: way_t do
    assert look.valid[w] = line[w].valid & look.pending[w] = line[w].pending
      & look.pinned[w] = line[w].pinned "C2 copy of the flop bits is stale";
    assert isundefined(line[w].tag) | look.tag[w] = line[w].tag "C2 tag read is stale";
  endfor;
  for f: entry_t do
    assert look.match[f] = (entry[f].state = OPEN & entry[f].node = n) "C2 entry match is stale";
  endfor;

  undefine update;
  update.valid := true;
  update.allocate := false;
  update.join := false;
  update.holder := false;
  update.release := false;

  switch outcome()
  case HIT:
    c4.valid := true;
    c4.ray := r;
    if bypass() then
      c4.way := entry[hold.tag].way;
    else
      for w: way_t do
        if tag_hit(w) then
          c4.way := w;
        endif;
      endfor;
    endif;
    if ray[r].holder then
      e := ray[r].entry;
      assert entry[e].state = PINNED & entry[e].way = c4.way "holder hit another line";
      assert look.last_holder = (entry[e].count = 1) "C2 pin count is stale";
      update.holder := true;
      update.holder_entry := e;
      if look.last_holder then
        update.release := true;
        update.release_way := c4.way;
        release := true;
      endif;
      ray[r].holder := false;
      undefine ray[r].entry;
    endif;

  case JOIN:
    assert !ray[r].holder "holder missed its pinned line";
    for f: entry_t do
      if look.match[f] then
        update.join := true;
        update.join_entry := f;
        ray[r].entry := f;
      endif;
    endfor;
    ray[r].state := PARK_ENTRY;

  case MISS:
    assert !ray[r].holder "holder missed its pinned line";
    found := false;
    for f: entry_t do
      if !found & entry[f].state = FREE then
        found := true;
        e := f;
      endif;
    endfor;
    assert found "miss table full";
    o := 1 - v;
    line[v].tag := n;
    if isundefined(look.tag[o]) then
      undefine line[o].tag;
    else
      line[o].tag := look.tag[o];
    endif;
    update.allocate := true;
    update.way := v;
    update.entry := e;
    update.node := n;
    ray[r].state := PARK_ENTRY;
    ray[r].entry := e;

  case PARK:
    assert !ray[r].holder "holder missed its pinned line";
    ray[r].state := PARK_SET;
  endswitch;
end;

-- Write the C3 changes in C4
procedure apply_update();
var
  e: entry_t;
begin
  if update.allocate then
    e := update.entry;
    line[update.way].valid := false;
    line[update.way].pending := true;
    entry[e].state := OPEN;
    entry[e].node := update.node;
    entry[e].way := update.way;
    entry[e].low_done := false;
    entry[e].count := 1;
    queue[queue_length] := e;
    queue_length := queue_length + 1;
  endif;
  if update.join then
    entry[update.join_entry].count := entry[update.join_entry].count + 1;
  endif;
  if update.holder then
    e := update.holder_entry;
    entry[e].count := entry[e].count - 1;
    if update.release then
      assert entry[e].count = 0 "pin released with holders left";
      line[update.release_way].pinned := false;
      undefine entry[e];
      entry[e].state := FREE;
    endif;
  endif;
  undefine update;
  update.valid := false;
end;

-- One clock cycle

procedure tick(select: boolean; var chosen: ray_t; var next_node: node_t;
               fill: 0..2; var fill_tag: entry_t; request: boolean; v: way_t);
var
  fill_write: boolean;
  fill_open: boolean;
  complete: boolean;
  fill_entry: entry_t;
  fill_way: way_t;
  woken: array[ray_t] of boolean;
  release: boolean;
  e: entry_t;
  r: ray_t;
begin
  complete := false;
  release := false;
  for q: ray_t do
    woken[q] := false;
  endfor;

  -- Take a request
  if request & queue_length > 0 then
    e := queue[0];
    for i: queue_index_t do
      if i + 1 < queue_length then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_length := queue_length - 1;
    undefine queue[queue_length];
    assert entry[e].state = OPEN "request for a closed entry";
    assert l1[e].beats = 0 "request reuses a busy tag";
    l1[e].beats := 2;
    l1[e].node := entry[e].node;
  endif;

  -- Decode the fill beat of an odd cycle
  fill_write := odd & hold.valid;
  if fill_write then
    fill_entry := hold.tag;
    fill_open := entry[fill_entry].state = OPEN;
    complete := fill_completes();
    for q: ray_t do
      woken[q] := complete & ray[q].state = PARK_ENTRY & ray[q].entry = fill_entry;
    endfor;
  endif;

  -- Compare and act in C3 before the fill changes the tables
  if odd & c3.valid then
    c3_lookup(v, release);
    if ray[c3.ray].state != BUSY then
      undefine look;
    endif;
  endif;

  -- Write the beat, and close the entry after the second
  if fill_write then
    if fill_open then
      assert !hold.stray "stray fill on an open entry";
      fill_way := entry[fill_entry].way;
      assert hold.node = entry[fill_entry].node "fill beat of another node";
      if !complete then
        assert hold.half = 0 "high half arrived first";
        line[fill_way].low := hold.node;
        entry[fill_entry].low_done := true;
      else
        assert hold.half = 1 "low half arrived twice";
        line[fill_way].high := hold.node;
        line[fill_way].pending := false;
        line[fill_way].valid := true;
        line[fill_way].pinned := true;
        entry[fill_entry].state := PINNED;
        undefine entry[fill_entry].low_done;
        for q: ray_t do
          if woken[q] then
            ray[q].state := READY;
            ray[q].holder := true;
          endif;
        endfor;
      endif;
    else
      assert hold.stray "fill for a closed entry dropped";
    endif;
  endif;

  -- Wake set waiters one cycle after a fill or a pin release
  if !odd & set_event then
    for q: ray_t do
      if ray[q].state = PARK_SET then
        ray[q].state := READY;
      endif;
    endfor;
  endif;
  set_event := odd & (complete | release);

  -- Read data in C4 and end the pass
  if !odd & c4.valid then
    r := c4.ray;
    assert line[c4.way].low = ray[r].node & line[c4.way].high = ray[r].node
      "hit reads a partial or foreign line";
    ray[r].state := READY;
    undefine ray[r].node;
    undefine c4;
    c4.valid := false;
  endif;

  -- Advance the pipeline
  if odd then
    if c3.valid then
      undefine c3;
      c3.valid := false;
      if !c4.valid then
        undefine c4;
        c4.valid := false;
      endif;
    endif;
    c2 := c1;
    undefine c1;
    c1.valid := false;
  else
    if c2.valid then
      for w: way_t do
        look.valid[w] := line[w].valid;
        look.pending[w] := line[w].pending;
        look.pinned[w] := line[w].pinned;
        if update.valid then
          if update.allocate & update.way = w then
            look.valid[w] := false;
            look.pending[w] := true;
          endif;
          if update.release & update.release_way = w then
            look.pinned[w] := false;
          endif;
        endif;
        if isundefined(line[w].tag) then
          undefine look.tag[w];
        else
          look.tag[w] := line[w].tag;
        endif;
      endfor;
      for f: entry_t do
        look.match[f] := (entry[f].state = OPEN & entry[f].node = ray[c2.ray].node)
          | (update.valid & update.allocate & update.entry = f & update.node = ray[c2.ray].node);
      endfor;
      if ray[c2.ray].holder then
        if update.valid & update.holder & update.holder_entry = ray[c2.ray].entry then
          look.last_holder := entry[ray[c2.ray].entry].count = 2;
        else
          look.last_holder := entry[ray[c2.ray].entry].count = 1;
        endif;
      else
        look.last_holder := false;
      endif;
    endif;
    if update.valid then
      apply_update();
    endif;
    c3 := c2;
    undefine c2;
    c2.valid := false;
    if select then
      ray[chosen].state := BUSY;
      ray[chosen].node := next_node;
      c1.valid := true;
      c1.ray := chosen;
    endif;
  endif;

  -- Take a fill beat into the holding register
  if odd & hold.valid then
    undefine hold;
    hold.valid := false;
  endif;
  if fill = 1 then
    hold.valid := true;
    hold.tag := fill_tag;
    hold.stray := false;
    hold.half := 2 - l1[fill_tag].beats;
    hold.node := l1[fill_tag].node;
    l1[fill_tag].beats := l1[fill_tag].beats - 1;
    if l1[fill_tag].beats = 0 then
      undefine l1[fill_tag].node;
    endif;
  elsif fill = 2 then
    hold.valid := true;
    hold.tag := fill_tag;
    hold.stray := true;
    strays := strays - 1;
  endif;

  odd := !odd;
end;

-- Start after reset

startstate "reset"
begin
  odd := false;
  for w: way_t do
    line[w].valid := false;
    line[w].pending := false;
    line[w].pinned := false;
    undefine line[w].tag;
    undefine line[w].low;
    undefine line[w].high;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    undefine l1[e];
    l1[e].beats := 0;
  endfor;
  for r: ray_t do
    undefine ray[r];
    ray[r].state := READY;
    ray[r].holder := false;
  endfor;
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  undefine c4;
  c4.valid := false;
  undefine look;
  undefine update;
  update.valid := false;
  undefine hold;
  hold.valid := false;
  set_event := false;
  undefine queue;
  queue_length := 0;
  strays := STRAYS;
end;

-- Clock with every choice of the scheduler and the L1

function selectable(r: ray_t; n: node_t): boolean;
begin
  return !odd & ray[r].state = READY & (isundefined(ray[r].node) | ray[r].node = n);
end;

function beat_ready(e: entry_t): boolean;
begin
  return fill_ready() & l1[e].beats > 0;
end;

function stray_ready(e: entry_t): boolean;
begin
  return fill_ready() & strays > 0 & entry[e].state = PINNED;
end;

ruleset request: boolean; v: way_t do

  rule "cycle"
    victim_allowed(v)
  ==>
  var
    r: ray_t;
    n: node_t;
    e: entry_t;
  begin
    tick(false, r, n, 0, e, request, v);
  end;

  ruleset e: entry_t do
    rule "cycle, fill beat"
      victim_allowed(v) & beat_ready(e)
    ==>
    var
      r: ray_t;
      n: node_t;
    begin
      tick(false, r, n, 1, e, request, v);
    end;

    rule "cycle, stray fill"
      victim_allowed(v) & stray_ready(e)
    ==>
    var
      r: ray_t;
      n: node_t;
    begin
      tick(false, r, n, 2, e, request, v);
    end;
  end;

  ruleset r: ray_t; n: node_t do
    rule "cycle, select"
      victim_allowed(v) & selectable(r, n)
    ==>
    var
      e: entry_t;
    begin
      tick(true, r, n, 0, e, request, v);
    end;

    ruleset e: entry_t do
      rule "cycle, select, fill beat"
        victim_allowed(v) & selectable(r, n) & beat_ready(e)
      ==>
      begin
        tick(true, r, n, 1, e, request, v);
      end;

      rule "cycle, select, stray fill"
        victim_allowed(v) & selectable(r, n) & stray_ready(e)
      ==>
      begin
        tick(true, r, n, 2, e, request, v);
      end;
    end;
  end;

end;

-- Retire, and start a new batch on an empty tile

ruleset r: ray_t do
  rule "ray retires"
    ray[r].state = READY & isundefined(ray[r].node)
  ==>
  begin
    assert !ray[r].holder "holder retired";
    ray[r].state := DONE;
  end;
end;

rule "new batch"
  tile_empty()
==>
begin
  for r: ray_t do
    ray[r].state := READY;
  endfor;
end;

rule "flush"
  tile_empty() & exists w: way_t do line[w].valid endexists
==>
begin
  assert forall e: entry_t do entry[e].state = FREE endforall "flush with a live entry";
  for w: way_t do
    line[w].valid := false;
    line[w].pending := false;
    line[w].pinned := false;
  endfor;
end;

-- Ownership

invariant "open entry owns a pending way"
  update.valid |
  forall e: entry_t do
    entry[e].state = OPEN ->
      (line[entry[e].way].pending & !line[entry[e].way].valid
       & !line[entry[e].way].pinned & line[entry[e].way].tag = entry[e].node)
  endforall;

invariant "pinned entry owns a pinned line"
  update.valid |
  forall e: entry_t do
    entry[e].state = PINNED ->
      (line[entry[e].way].pinned & line[entry[e].way].valid
       & !line[entry[e].way].pending & line[entry[e].way].tag = entry[e].node)
  endforall;

invariant "entries own distinct ways"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].way != entry[f].way
  endforall endforall;

invariant "pending and pinned ways have an entry"
  update.valid |
  forall w: way_t do
    (line[w].pending | line[w].pinned) ->
      exists e: entry_t do entry[e].state != FREE & entry[e].way = w endexists
  endforall;

invariant "node in one way at most"
  forall w: way_t do forall u: way_t do
    (w != u & (line[w].valid | line[w].pending) & (line[u].valid | line[u].pending))
      -> line[w].tag != line[u].tag
  endforall endforall;

invariant "entry count matches its rays"
  update.valid |
  forall e: entry_t do
    entry[e].state != FREE -> (entry[e].count = attached(e) & entry[e].count > 0)
  endforall;

-- Data

invariant "valid line holds both halves of its node"
  update.valid |
  forall w: way_t do
    line[w].valid -> (line[w].low = line[w].tag & line[w].high = line[w].tag)
  endforall;

-- Wake-up

invariant "entry waiter has a fill to come"
  update.valid |
  forall r: ray_t do
    ray[r].state = PARK_ENTRY ->
      (entry[ray[r].entry].state = OPEN
       & ((exists i: queue_index_t do i < queue_length & queue[i] = ray[r].entry endexists)
          | l1[ray[r].entry].beats > 0
          | (hold.valid & !hold.stray & hold.tag = ray[r].entry)))
  endforall;

invariant "set waiter has an owned way or a wake on its way"
  update.valid |
  forall r: ray_t do
    ray[r].state = PARK_SET ->
      (set_event | forall w: way_t do line[w].pending | line[w].pinned endforall)
  endforall;

invariant "pin holder finds its line"
  update.valid |
  forall r: ray_t do
    ray[r].holder ->
      (entry[ray[r].entry].state = PINNED & line[entry[ray[r].entry].way].tag = ray[r].node)
  endforall;

liveness "every parked ray can be woken"
  forall r: ray_t do ray[r].state != PARK_ENTRY & ray[r].state != PARK_SET endforall;
