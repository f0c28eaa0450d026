-- Node cache messages with the L1

const
  RAYS: 3;
  NODES: 3;
  WAYS: 2;
  STRAYS: 1;

type
  ray_t: scalarset(RAYS);
  node_t: scalarset(NODES);
  entry_t: scalarset(RAYS);
  way_t: 0..WAYS-1;
  count_t: 0..RAYS;
  queue_index_t: 0..RAYS-1;
  queue_length_t: 0..RAYS;

  ray_state_t: enum { READY, PARK_ENTRY, PARK_SET, DONE };
  entry_state_t: enum { FREE, QUEUED, SENT, PINNED };

  -- One way of the single set: flop bits, tag SRAM word and the node
  -- whose halves the data SRAMs hold (the last two are for checking only).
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

  -- L1 side of one request tag
  request_t: record
    beats: 0..2;
    node: node_t;
  end;

var
  line: array[way_t] of line_t;
  entry: array[entry_t] of entry_rec_t;
  ray: array[ray_t] of ray_rec_t;
  queue: array[queue_index_t] of entry_t;
  queue_length: queue_length_t;
  l1: array[entry_t] of request_t;
  strays: 0..STRAYS;

-- Lookup functions

function wants(r: ray_t; n: node_t): boolean;
begin
  return ray[r].state = READY & (isundefined(ray[r].node) | ray[r].node = n);
end;

function hits(w: way_t; n: node_t): boolean;
begin
  return line[w].valid & line[w].tag = n;
end;

function any_hit(n: node_t): boolean;
begin
  return exists w: way_t do hits(w, n) endexists;
end;

function is_open(e: entry_t): boolean;
begin
  return entry[e].state = QUEUED | entry[e].state = SENT;
end;

function joins(e: entry_t; n: node_t): boolean;
begin
  return is_open(e) & entry[e].node = n;
end;

function any_join(n: node_t): boolean;
begin
  return exists e: entry_t do joins(e, n) endexists;
end;

function evictable(w: way_t): boolean;
begin
  return !line[w].pending & !line[w].pinned;
end;

function any_evictable(): boolean;
begin
  return exists w: way_t do evictable(w) endexists;
end;

function any_free(): boolean;
begin
  return exists e: entry_t do entry[e].state = FREE endexists;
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

-- State changes

procedure wake_set();
begin
  for r: ray_t do
    if ray[r].state = PARK_SET then
      ray[r].state := READY;
    endif;
  endfor;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure release_pin(e: entry_t);
var
  w: way_t;
begin
  w := entry[e].way;
  line[w].pinned := false;
  free_entry(e);
  wake_set();
end;

procedure complete(e: entry_t);
var
  w: way_t;
begin
  w := entry[e].way;
  line[w].pending := false;
  line[w].valid := true;
  line[w].pinned := true;
  entry[e].state := PINNED;
  undefine entry[e].low_done;
  for r: ray_t do
    if ray[r].state = PARK_ENTRY & ray[r].entry = e then
      ray[r].state := READY;
      ray[r].holder := true;
    endif;
  endfor;
  wake_set();
end;

procedure deliver(e: entry_t; half: 0..1; n: node_t);
var
  w: way_t;
begin
  switch entry[e].state
  case SENT:
    w := entry[e].way;
    assert n = entry[e].node "fill beat of another node";
    if !entry[e].low_done then
      assert half = 0 "high half arrived first";
      line[w].low := n;
      entry[e].low_done := true;
    else
      assert half = 1 "low half arrived twice";
      line[w].high := n;
      complete(e);
    endif;
  case QUEUED:
    error "fill before its request";
  else
    error "fill for a closed entry dropped";
  endswitch;
end;

-- Start after reset

startstate "reset"
begin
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
  undefine queue;
  queue_length := 0;
  strays := STRAYS;
end;

-- Lookups

ruleset r: ray_t; n: node_t do

  rule "lookup hits"
    wants(r, n) & any_hit(n)
  ==>
  var
    e: entry_t;
  begin
    for w: way_t do
      if hits(w, n) then
        assert line[w].low = n & line[w].high = n "hit on a partial or foreign line";
        if ray[r].holder then
          e := ray[r].entry;
          assert entry[e].state = PINNED & entry[e].way = w "holder hit another line";
          entry[e].count := entry[e].count - 1;
          if entry[e].count = 0 then
            release_pin(e);
          endif;
          ray[r].holder := false;
        endif;
      endif;
    endfor;
    undefine ray[r].node;
    undefine ray[r].entry;
  end;

  rule "lookup joins"
    wants(r, n) & !any_hit(n) & any_join(n)
  ==>
  begin
    assert !ray[r].holder "holder missed its pinned line";
    for e: entry_t do
      if joins(e, n) then
        entry[e].count := entry[e].count + 1;
        ray[r].entry := e;
      endif;
    endfor;
    ray[r].state := PARK_ENTRY;
    ray[r].node := n;
  end;

  ruleset w: way_t; e: entry_t do
    rule "lookup misses"
      wants(r, n) & !any_hit(n) & !any_join(n) & evictable(w) & entry[e].state = FREE
    ==>
    begin
      assert !ray[r].holder "holder missed its pinned line";
      assert !line[w].pending & !line[w].pinned "victim is owned";
      line[w].valid := false;
      line[w].pending := true;
      line[w].tag := n;
      entry[e].state := QUEUED;
      entry[e].node := n;
      entry[e].way := w;
      entry[e].low_done := false;
      entry[e].count := 1;
      queue[queue_length] := e;
      queue_length := queue_length + 1;
      ray[r].state := PARK_ENTRY;
      ray[r].node := n;
      ray[r].entry := e;
    end;
  end;

  rule "lookup finds no free entry"
    wants(r, n) & !any_hit(n) & !any_join(n) & any_evictable() & !any_free()
  ==>
  begin
    error "miss table full";
  end;

  rule "lookup parks on set"
    wants(r, n) & !any_hit(n) & !any_join(n) & !any_evictable()
  ==>
  begin
    assert !ray[r].holder "holder missed its pinned line";
    ray[r].state := PARK_SET;
    ray[r].node := n;
  end;

end;

-- Requests and fills

rule "L1 takes request"
  queue_length > 0
==>
var
  e: entry_t;
begin
  e := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
  assert entry[e].state = QUEUED "request for an entry not waiting to send";
  assert l1[e].beats = 0 "request reuses a busy tag";
  l1[e].beats := 2;
  l1[e].node := entry[e].node;
  entry[e].state := SENT;
end;

ruleset e: entry_t do

  rule "L1 returns beat"
    l1[e].beats > 0
  ==>
  var
    half: 0..1;
    n: node_t;
  begin
    half := 2 - l1[e].beats;
    n := l1[e].node;
    l1[e].beats := l1[e].beats - 1;
    if l1[e].beats = 0 then
      undefine l1[e].node;
    endif;
    deliver(e, half, n);
  end;

  rule "stray fill dropped"
    strays > 0 & l1[e].beats = 0 & !is_open(e)
  ==>
  begin
    strays := strays - 1;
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
  forall r: ray_t do ray[r].state = DONE endforall
==>
begin
  for r: ray_t do
    ray[r].state := READY;
  endfor;
end;

rule "flush"
  (forall r: ray_t do ray[r].state = DONE endforall)
  & (exists w: way_t do line[w].valid endexists)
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
  forall e: entry_t do
    is_open(e) ->
      (line[entry[e].way].pending & !line[entry[e].way].valid
       & !line[entry[e].way].pinned & line[entry[e].way].tag = entry[e].node)
  endforall;

invariant "pinned entry owns a pinned line"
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
  forall w: way_t do
    (line[w].pending | line[w].pinned) ->
      exists e: entry_t do entry[e].state != FREE & entry[e].way = w endexists
  endforall;

invariant "node in one way at most"
  forall w: way_t do forall v: way_t do
    (w != v & (line[w].valid | line[w].pending) & (line[v].valid | line[v].pending))
      -> line[w].tag != line[v].tag
  endforall endforall;

invariant "entry count matches its rays"
  forall e: entry_t do
    entry[e].state != FREE -> (entry[e].count = attached(e) & entry[e].count > 0)
  endforall;

-- Data and order

invariant "valid line holds both halves of its node"
  forall w: way_t do
    line[w].valid -> (line[w].low = line[w].tag & line[w].high = line[w].tag)
  endforall;

invariant "queue holds exactly the queued entries"
  forall e: entry_t do
    (entry[e].state = QUEUED) =
      (exists i: queue_index_t do i < queue_length & queue[i] = e endexists)
  endforall;

-- Wake-up

invariant "entry waiter has a fill to come"
  forall r: ray_t do
    ray[r].state = PARK_ENTRY ->
      (is_open(ray[r].entry)
       & (entry[ray[r].entry].state = SENT ->
            l1[ray[r].entry].beats = (entry[ray[r].entry].low_done ? 1 : 2)))
  endforall;

invariant "set waiter has an owned way to wait for"
  forall r: ray_t do
    ray[r].state = PARK_SET -> forall w: way_t do line[w].pending | line[w].pinned endforall
  endforall;

invariant "pin holder finds its line"
  forall r: ray_t do
    ray[r].holder ->
      (ray[r].state = READY & entry[ray[r].entry].state = PINNED
       & line[entry[ray[r].entry].way].tag = ray[r].node)
  endforall;

liveness "every parked ray can be woken"
  forall r: ray_t do ray[r].state = READY | ray[r].state = DONE endforall;
