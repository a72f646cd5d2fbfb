const
  slot_count: 4;
  fetch_count: 2;
  key_count: 2;
  way_count: 2;
  stage_count: 10;
  index_count: 4;

  bypass_depth: 2;
  fill_takes_pipeline_slot: true;
  fill_probe_checks_presence: true;
  fetch_held_until_check: true;
  replay_enters_stage_seven: true;

type
  slot_id: scalarset(slot_count);
  fetch_id: scalarset(fetch_count);
  key_id: scalarset(key_count);
  way_id: scalarset(way_count);
  stage_id: 1..stage_count;
  index_t: 0..index_count - 1;
  position: 0..slot_count - 1;
  depth: 0..slot_count;
  stage_ref: 0..stage_count;

  item_kind: enum { bubble, message, replay, probe, write };
  record_state: enum { idle, flight, waiting };
  fetch_state: enum { free, requested, arrived, probing, write_pending, writing };

  item: record
    kind: item_kind;
    slot: slot_id;
    fetch: fetch_id;
    key: key_id;
    hit: boolean;
    way: way_id;
    data: key_id;
    present: boolean;
    index: index_t;
  end;

  wait_record: record
    state: record_state;
    key: key_id;
    age: position;
    known: boolean;
    fetch: fetch_id;
    overtaken: boolean;
  end;

  slot_fifo: record
    entries: array [position] of slot_id;
    count: depth;
  end;

  fetch_slot: record
    state: fetch_state;
    key: key_id;
    victim: way_id;
  end;

  cache_way: record
    valid: boolean;
    tag: key_id;
    data: key_id;
  end;

  write_back: record
    valid: boolean;
    key: key_id;
    index: index_t;
  end;

var
  stages: array [stage_id] of item;
  records: array [slot_id] of wait_record;
  lists: array [key_id] of slot_fifo;
  fetches: array [fetch_id] of fetch_slot;
  ways: array [way_id] of cache_way;
  queue_state: array [key_id] of index_t;
  stage_eleven: write_back;
  pick: key_id;
  go: key_id;

function live(): depth;
var n: depth;
begin
  n := 0;
  for r: slot_id do
    if records[r].state != idle then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function next_index(i: index_t): index_t;
begin
  if i = index_count - 1 then
    return 0;
  endif;
  return i + 1;
end;

function writes_queue(s: stage_id): boolean;
begin
  return stages[s].kind = message | stages[s].kind = replay;
end;

procedure empty_stage(s: stage_id);
begin
  undefine stages[s];
  stages[s].kind := bubble;
end;

-- fifo helpers
procedure push_slot(var l: slot_fifo; r: slot_id);
begin
  l.entries[l.count] := r;
  l.count := l.count + 1;
end;

procedure pop_slot(var l: slot_fifo);
begin
  for i: position do
    if i + 1 < l.count then
      l.entries[i] := l.entries[i + 1];
    endif;
  endfor;
  l.count := l.count - 1;
  undefine l.entries[l.count];
end;

procedure release(r: slot_id);
begin
  for other: slot_id do
    if records[other].state != idle & records[other].age > records[r].age then
      records[other].age := records[other].age - 1;
    endif;
  endfor;
  undefine records[r];
  records[r].state := idle;
end;

-- list heads
function head_ready(k: key_id): boolean;
begin
  if lists[k].count = 0 then
    return false;
  endif;
  if !isundefined(go) then
    if go = k then
      return false;
    endif;
  endif;
  return records[lists[k].entries[0]].known;
end;

function must_pick(): boolean;
begin
  return isundefined(pick) & exists k: key_id do head_ready(k) endexists;
end;

-- one fill of the cache in the pipeline at a time
function fill_in_pipeline(): boolean;
begin
  return exists f: fetch_id do
           fetches[f].state = probing | fetches[f].state = write_pending | fetches[f].state = writing
         endexists;
end;

function probe_stage(): stage_ref;
var found: stage_ref;
begin
  found := 0;
  for s: stage_id do
    if stages[s].kind = probe then
      found := s;
    endif;
  endfor;
  return found;
end;

-- the write follows its probe once the probe has left stages 2 and 3
function write_can_enter(): boolean;
begin
  return exists f: fetch_id do fetches[f].state = write_pending endexists
       & (probe_stage() = 0 | probe_stage() >= 3);
end;

function probe_can_enter(f: fetch_id): boolean;
begin
  return fill_takes_pipeline_slot & fetches[f].state = arrived & !fill_in_pipeline();
end;

function fill_can_enter(): boolean;
begin
  return write_can_enter() | exists f: fetch_id do probe_can_enter(f) endexists;
end;

procedure deliver(f: fetch_id);
begin
  for r: slot_id do
    if records[r].state = waiting & !records[r].known then
      if records[r].fetch = f then
        records[r].known := true;
        undefine records[r].fetch;
      endif;
    endif;
  endfor;
  undefine fetches[f];
  fetches[f].state := free;
end;

procedure write_tag(w: way_id; k: key_id);
begin
  for other: way_id do
    if other != w & ways[other].valid & ways[other].tag = k then
      error "descriptor cached in two ways";
    endif;
  endfor;
  ways[w].valid := true;
  ways[w].tag := k;
end;

procedure read_tags(s: stage_id);
var matches: 0..way_count;
begin
  matches := 0;
  stages[s].hit := false;
  for w: way_id do
    if ways[w].valid & ways[w].tag = stages[s].key then
      matches := matches + 1;
      stages[s].hit := true;
      stages[s].way := w;
    endif;
  endfor;
  if matches > 1 then
    error "lookup matched two ways";
  endif;
end;

procedure join_fetch(r: slot_id; k: key_id);
var found: boolean;
begin
  found := false;
  for f: fetch_id do
    if !found & fetches[f].state != free then
      if fetches[f].key = k then
        found := true;
        records[r].fetch := f;
      endif;
    endif;
  endfor;
  for f: fetch_id do
    if !found & fetches[f].state = free then
      found := true;
      records[r].fetch := f;
      fetches[f].state := requested;
      fetches[f].key := k;
    endif;
  endfor;
  if !found then
    error "no fetch slot for a miss";
  endif;
end;

procedure order_check(var passes: boolean);
begin
  passes := false;
  alias it: stages[6] do
    switch it.kind
      case message:
        alias m: records[it.slot] do
          if m.state != flight then
            error "order check of a message that is not in flight";
          endif;
          if it.hit & it.data != it.key then
            error "message read another descriptor";
          endif;

          if it.hit & lists[it.key].count = 0 then
            passes := true;
          else
            m.state := waiting;
            m.known := it.hit;
            push_slot(lists[it.key], it.slot);
            if !it.hit then
              join_fetch(it.slot, it.key);
            endif;
          endif;
        endalias;

      case replay:
        passes := true;

      case probe:
        if it.present then
          deliver(it.fetch);
        endif;

      case write:
        if fetch_held_until_check then
          deliver(it.fetch);
        endif;

      else
    endswitch;
  endalias;
end;

procedure issue_write(s: stage_id);
begin
  alias m: records[stages[s].slot] do
    if m.state != flight then
      error "write of a message that is not in flight";
    endif;
    if m.overtaken then
      error "write follows a later message of its queue";
    endif;
    for other: slot_id do
      if records[other].state != idle & records[other].key = m.key then
        if records[other].age < m.age then
          records[other].overtaken := true;
        endif;
      endif;
    endfor;
  endalias;
  release(stages[s].slot);
end;

-- stages 7 to 11 on an edge
procedure back_edge(full: boolean);
var read_value: index_t;
var value: index_t;
var at_ten: item;
var at_eleven: write_back;
begin
  -- a read and a write of one word on one edge return the old word
  if writes_queue(7) then
    read_value := queue_state[stages[7].key];
  endif;
  at_ten := stages[stage_count];
  at_eleven := stage_eleven;

  -- state from the memory or the bypass, nearer first, then checks and write-back
  if writes_queue(9) then
    alias it: stages[9] do
      value := it.index;
      if bypass_depth >= 2 & at_eleven.valid then
        if at_eleven.key = it.key then
          value := at_eleven.index;
        endif;
      endif;
      if bypass_depth >= 1 & (at_ten.kind = message | at_ten.kind = replay) then
        if at_ten.key = it.key then
          value := at_ten.index;
        endif;
      endif;

      if full then
        release(it.slot);
        empty_stage(9);
      else
        if value != queue_state[it.key] then
          error "queue index used twice";
        endif;
        it.index := next_index(value);
        queue_state[it.key] := it.index;
      endif;
    endalias;
  endif;

  -- write pushed to the write master, staging slot freed
  undefine stage_eleven;
  stage_eleven.valid := false;
  if writes_queue(stage_count) then
    issue_write(stage_count);
    stage_eleven.valid := true;
    stage_eleven.key := stages[stage_count].key;
    stage_eleven.index := stages[stage_count].index;
  endif;

  stages[stage_count] := stages[9];
  stages[9] := stages[8];
  stages[8] := stages[7];
  if writes_queue(8) then
    stages[8].index := read_value;
  endif;
  empty_stage(7);
end;

-- stages 1 to 6 on an edge that moves them
procedure front_edge();
var passes: boolean;
begin
  passes := false;
  if stages[6].kind != bubble then
    order_check(passes);
  endif;
  if passes then
    stages[7] := stages[6];
    undefine stages[7].hit;
    undefine stages[7].way;
    undefine stages[7].data;
  endif;

  -- data read or fill entry write
  stages[6] := stages[5];
  stages[5] := stages[4];
  if stages[5].kind = message & stages[5].hit then
    stages[5].data := ways[stages[5].way].data;
  elsif stages[5].kind = write then
    ways[stages[5].way].data := stages[5].key;
  endif;
  undefine stages[6].way;

  -- tag read, probe or fill tag write
  stages[4] := stages[3];
  stages[3] := stages[2];
  switch stages[3].kind
    case message:
      read_tags(3);
    case probe:
      stages[3].present := false;
      if fill_probe_checks_presence then
        for w: way_id do
          if ways[w].valid & ways[w].tag = stages[3].key then
            stages[3].present := true;
          endif;
        endfor;
      endif;
      if !stages[3].present then
        fetches[stages[3].fetch].state := write_pending;
      endif;
    case write:
      write_tag(stages[3].way, stages[3].key);
      if !fetch_held_until_check then
        deliver(stages[3].fetch);
      endif;
    else
  endswitch;
  stages[2] := stages[1];
  empty_stage(1);
end;

procedure register_pick();
begin
  if isundefined(pick) then
    undefine go;
  else
    go := pick;
  endif;
  undefine pick;
end;

-- the registered pick of a ready head, made in the cycle before it replays
ruleset k: key_id do
  rule "pick"
    isundefined(pick) & head_ready(k)
  ==>
  begin
    pick := k;
  endrule;
endruleset;

-- clock edges, by what enters
-- Back-pressure on the write channel holds every stage, so it is a gap between two edges in which
-- fills arrive.
ruleset f: fetch_id; full: boolean do
  rule "fill probe enters"
    !must_pick() & isundefined(go) & probe_can_enter(f) & (!full | writes_queue(9))
  ==>
  begin
    back_edge(full);
    front_edge();
    stages[1].kind := probe;
    stages[1].fetch := f;
    stages[1].key := fetches[f].key;
    fetches[f].state := probing;
    register_pick();
  endrule;
endruleset;

ruleset full: boolean do
  rule "fill write enters"
    !must_pick() & isundefined(go) & write_can_enter() & (!full | writes_queue(9))
  ==>
  var found: boolean;
  begin
    back_edge(full);
    front_edge();
    found := false;
    for f: fetch_id do
      if !found & fetches[f].state = write_pending then
        found := true;
        stages[1].kind := write;
        stages[1].fetch := f;
        stages[1].key := fetches[f].key;
        stages[1].way := fetches[f].victim;
        fetches[f].state := writing;
      endif;
    endfor;
    register_pick();
  endrule;
endruleset;

ruleset k: key_id; full: boolean do
  rule "message enters"
    !must_pick() & isundefined(go) & !fill_can_enter() & live() < slot_count & (!full | writes_queue(9))
  ==>
  var found: boolean;
  var r: slot_id;
  begin
    back_edge(full);
    front_edge();
    found := false;
    for i: slot_id do
      if !found & records[i].state = idle then
        found := true;
        r := i;
      endif;
    endfor;
    records[r].state := flight;
    records[r].key := k;
    records[r].age := live() - 1;
    records[r].known := false;
    records[r].overtaken := false;
    stages[1].kind := message;
    stages[1].slot := r;
    stages[1].key := k;
    register_pick();
  endrule;
endruleset;

ruleset full: boolean do
  rule "nothing enters"
    !must_pick() & isundefined(go) & !fill_can_enter() & (!full | writes_queue(9))
  ==>
  begin
    back_edge(full);
    front_edge();
    register_pick();
  endrule;
endruleset;

-- the head leaves its list as it enters
ruleset full: boolean do
  rule "replay enters"
    !must_pick() & !isundefined(go) & (!full | writes_queue(9))
  ==>
  var r: slot_id;
  begin
    r := lists[go].entries[0];
    pop_slot(lists[go]);
    records[r].state := flight;
    back_edge(full);
    if replay_enters_stage_seven then
      stages[7].kind := replay;
      stages[7].slot := r;
      stages[7].key := records[r].key;
    else
      front_edge();
      stages[1].kind := replay;
      stages[1].slot := r;
      stages[1].key := records[r].key;
    endif;
    register_pick();
  endrule;
endruleset;

-- fill port, with any way as the victim so that every replacement policy is covered
ruleset f: fetch_id; w: way_id do
  rule "fill arrives"
    fetches[f].state = requested
  ==>
  begin
    if fill_takes_pipeline_slot then
      fetches[f].state := arrived;
      fetches[f].victim := w;
    else
      write_tag(w, fetches[f].key);
      ways[w].data := fetches[f].key;
      deliver(f);
    endif;
  endrule;
endruleset;

startstate
begin
  for s: stage_id do
    empty_stage(s);
  endfor;
  undefine records;
  for r: slot_id do
    records[r].state := idle;
  endfor;
  undefine lists;
  for k: key_id do
    lists[k].count := 0;
    queue_state[k] := 0;
  endfor;
  undefine fetches;
  for f: fetch_id do
    fetches[f].state := free;
  endfor;
  undefine ways;
  for w: way_id do
    ways[w].valid := false;
  endfor;
  undefine stage_eleven;
  stage_eleven.valid := false;
  undefine pick;
  undefine go;
endstartstate;

invariant "one fetch slot per descriptor"
  forall f: fetch_id do
    forall g: fetch_id do
      f = g | fetches[f].state = free | fetches[g].state = free | fetches[f].key != fetches[g].key
    endforall
  endforall;

liveness "drains"
  live() = 0
  & forall f: fetch_id do fetches[f].state = free endforall
  & forall s: stage_id do stages[s].kind = bubble endforall;

cover "fill write replaces a way that a message has matched"
  exists s: stage_id do
    s >= 4 & s <= 5 & stages[s].kind = message & stages[s].hit
    & exists t: stage_id do
        t >= 4 & t < s & stages[t].kind = write & stages[t].way = stages[s].way
      endexists
  endexists;

cover "message joins a fetch slot whose write is in the pipeline"
  stages[6].kind = message & !stages[6].hit
  & exists s: stage_id do s < 6 & stages[s].kind = write & stages[s].key = stages[6].key endexists;

cover "messages to one queue two apart"
  writes_queue(7) & writes_queue(9) & stages[7].key = stages[9].key
  & !(writes_queue(8) & stages[8].key = stages[7].key);

cover "replay enters while the front holds a message"
  !isundefined(go) & stages[6].kind = message;

cover "hit waits behind a waiting record"
  exists k: key_id do
    lists[k].count > 1 & records[lists[k].entries[1]].known
  endexists;

cover "every staging slot taken with a message before its order check"
  live() = slot_count
  & exists s: stage_id do s <= 6 & stages[s].kind = message endexists;
