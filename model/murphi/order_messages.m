const
  slot_count: 3;
  fetch_count: 2;
  stream_count: 2;
  guest_count: 2;
  capacity_evictions: 2;
  invalidation_evictions: 1;
  invalidation_count: 1;

  later_messages_join_unknown: true;
  replay_enters_after_order_check: true;
  relook_before_new_slot: true;
  invalidate_waits_for_messages: true;
  sweep_after_drain: true;
  drain_waits_for_write_responses: true;
  fill_port_checks_id_range: true;
  fill_port_checks_outstanding: true;

type
  slot_id: scalarset(slot_count);
  fetch_id: scalarset(fetch_count);
  stream_id: scalarset(stream_count);
  guest_id: scalarset(guest_count);
  position: 0..slot_count - 1;
  depth: 0..slot_count;

  table_id: enum { st, cd };
  record_state: enum { idle, looking, waiting, replaying, writing };
  pass_kind: enum { first, lookup, replay };
  fetch_state: enum { free, fetching, foreign };
  command_state: enum { none, draining };

  wait_record: record
    state: record_state;
    stream: stream_id;
    age: position;
    vmid: guest_id;
    queue: guest_id;
    fetch: fetch_id;
    slotless: boolean;
    in_pass: boolean;
    failed: boolean;
    current: array [guest_id] of boolean;
    overtaken: array [guest_id] of boolean;
  end;

  slot_fifo: record
    entries: array [position] of slot_id;
    count: depth;
  end;

  pass: record
    slot: slot_id;
    kind: pass_kind;
  end;

  pass_fifo: record
    entries: array [position] of pass;
    count: depth;
  end;

  fetch_slot: record
    state: fetch_state;
    stream: stream_id;
    step: table_id;
    vmid: guest_id;
    queue: guest_id;
    outstanding: boolean;
    value: guest_id;
  end;

  command: record
    state: command_state;
    all: boolean;
    stream: stream_id;
  end;

var
  records: array [slot_id] of wait_record;
  pipe: pass_fifo;
  unknown: slot_fifo;
  lists: array [guest_id] of slot_fifo;
  fetches: array [fetch_id] of fetch_slot;
  bus: array [guest_id] of slot_fifo;
  st_cache: array [stream_id] of guest_id;
  cd_cache: array [stream_id] of guest_id;
  memory: array [stream_id] of guest_id;
  evictions: 0..capacity_evictions;
  invalidations: 0..invalidation_count;
  ingress_open: boolean;
  invalidating: boolean;
  invalidation: command;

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

function in_scope(s: stream_id): boolean;
begin
  return invalidation.all | invalidation.stream = s;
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

procedure push_pass(r: slot_id; k: pass_kind);
begin
  pipe.entries[pipe.count].slot := r;
  pipe.entries[pipe.count].kind := k;
  pipe.count := pipe.count + 1;
end;

procedure pop_pass();
begin
  for i: position do
    if i + 1 < pipe.count then
      pipe.entries[i] := pipe.entries[i + 1];
    endif;
  endfor;
  pipe.count := pipe.count - 1;
  undefine pipe.entries[pipe.count];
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

-- an order mark matters only while the record can still reach that queue
procedure take_queue(r: slot_id; q: guest_id);
begin
  records[r].queue := q;
  for other: guest_id do
    if other != q then
      records[r].overtaken[other] := false;
    endif;
  endfor;
end;

procedure write(r: slot_id);
begin
  alias m: records[r] do
    if m.overtaken[m.queue] then
      error "write follows a later message of its queue";
    endif;
    for other: slot_id do
      alias o: records[other] do
        if o.state != idle & o.state != writing & o.age < m.age then
          if isundefined(o.queue) then
            o.overtaken[m.queue] := true;
          elsif o.queue = m.queue then
            o.overtaken[m.queue] := true;
          endif;
        endif;
      endalias;
    endfor;

    m.state := writing;
    push_slot(bus[m.queue], r);
  endalias;
end;

-- drops for a fill error, a queue of another vmid, or a full queue
procedure leave(r: slot_id; full: boolean);
begin
  alias m: records[r] do
    if !m.failed then
      if !m.current[m.vmid] | !m.current[m.queue] then
        error "message uses a descriptor that was not current";
      endif;
    endif;

    if m.failed then
      release(r);
    elsif m.queue != m.vmid then
      release(r);
    elsif full then
      release(r);
    else
      write(r);
    endif;
  endalias;
end;

function cached(t: table_id; s: stream_id): boolean;
begin
  if t = st then
    return !isundefined(st_cache[s]);
  endif;
  return !isundefined(cd_cache[s]);
end;

-- one request at a time per slot, sent by its own rule
procedure next_step(f: fetch_id);
begin
  alias e: fetches[f] do
    if isundefined(e.vmid) then
      e.step := st;
    else
      e.step := cd;
    endif;
    if cached(e.step, e.stream) then
      error "descriptor fetched while cached";
    endif;
    e.outstanding := false;
    undefine e.value;
  endalias;
end;

function key_slot(s: stream_id): boolean;
begin
  return exists f: fetch_id do fetches[f].state = fetching & fetches[f].stream = s endexists;
end;

function free_slot(): boolean;
begin
  return exists f: fetch_id do fetches[f].state = free endexists;
end;

function slotless_waiting(): boolean;
begin
  return exists r: slot_id do records[r].state != idle & records[r].slotless endexists;
end;

-- join the slot of the key, take a free one, or wait without one
procedure find_slot(r: slot_id; relook: boolean);
var found: boolean;
begin
  alias m: records[r] do
    found := false;
    for f: fetch_id do
      if !found & fetches[f].state = fetching then
        if fetches[f].stream = m.stream then
          found := true;
          m.fetch := f;
          if isundefined(m.vmid) & !isundefined(fetches[f].vmid) then
            m.vmid := fetches[f].vmid;
          endif;
        endif;
      endif;
    endfor;

    if !found & (relook | !slotless_waiting()) then
      for f: fetch_id do
        if !found & fetches[f].state = free then
          found := true;
          m.fetch := f;
          alias e: fetches[f] do
            e.state := fetching;
            e.stream := m.stream;
            if !isundefined(m.vmid) then
              e.vmid := m.vmid;
            endif;
            if !isundefined(m.queue) then
              e.queue := m.queue;
            endif;
          endalias;
          next_step(f);
        endif;
      endfor;
    endif;

    m.slotless := !found;
  endalias;
end;

procedure look_up(r: slot_id; relook: boolean);
begin
  alias m: records[r] do
    if isundefined(m.vmid) & !isundefined(st_cache[m.stream]) then
      m.vmid := st_cache[m.stream];
    endif;
    if isundefined(m.queue) & !isundefined(cd_cache[m.stream]) then
      take_queue(r, cd_cache[m.stream]);
    endif;
    if isundefined(m.vmid) | isundefined(m.queue) then
      find_slot(r, relook);
    else
      m.slotless := false;
    endif;
  endalias;
end;

procedure join_list(r: slot_id);
begin
  alias m: records[r] do
    m.state := waiting;
    if isundefined(m.vmid) then
      push_slot(unknown, r);
    elsif later_messages_join_unknown & unknown.count > 0 then
      push_slot(unknown, r);
    else
      push_slot(lists[m.vmid], r);
    endif;
  endalias;
end;

function known(r: slot_id): boolean;
begin
  return records[r].failed | (!isundefined(records[r].vmid) & !isundefined(records[r].queue));
end;

-- whether the pass at the head of the pipe is written
function head_writes(): boolean;
var r: slot_id;
var s: stream_id;
begin
  if pipe.count = 0 then
    return false;
  endif;
  r := pipe.entries[0].slot;
  s := records[r].stream;
  switch pipe.entries[0].kind
    case first:
      return !isundefined(st_cache[s]) & !isundefined(cd_cache[s])
           & unknown.count = 0 & lists[st_cache[s]].count = 0
           & cd_cache[s] = st_cache[s];
    case replay:
      return !records[r].failed & records[r].queue = records[r].vmid;
    else
      return false;
  endswitch;
end;

function drained(): boolean;
begin
  return forall r: slot_id do
           records[r].state = idle | (!drain_waits_for_write_responses & records[r].state = writing)
         endforall
       & forall f: fetch_id do fetches[f].state = free endforall;
end;

procedure sweep();
begin
  for x: stream_id do
    if in_scope(x) then
      undefine st_cache[x];
      undefine cd_cache[x];
    endif;
  endfor;
end;

-- after the acknowledge only the new descriptor is current
procedure acknowledge();
begin
  for r: slot_id do
    alias m: records[r] do
      if m.state != idle & in_scope(m.stream) then
        for g: guest_id do
          m.current[g] := g = memory[m.stream];
        endfor;
      endif;
    endalias;
  endfor;
  undefine invalidation;
  invalidation.state := none;
  ingress_open := invalidations > 0;
end;

-- ingress
ruleset s: stream_id do
  rule "accept"
    live() < slot_count & ingress_open
  ==>
  var found: boolean;
  var r: slot_id;
  begin
    found := false;
    for i: slot_id do
      if !found & records[i].state = idle then
        found := true;
        r := i;
      endif;
    endfor;

    alias m: records[r] do
      m.state := looking;
      m.stream := s;
      m.age := live() - 1;
      m.slotless := false;
      m.in_pass := false;
      m.failed := false;
      for g: guest_id do
        m.current[g] := g = memory[s];
        m.overtaken[g] := false;
      endfor;
    endalias;
    push_pass(r, first);
  endrule;
endruleset;

-- order check
ruleset full: boolean do
  rule "order check"
    pipe.count > 0 & (!full | head_writes())
  ==>
  var r: slot_id;
  var k: pass_kind;
  begin
    r := pipe.entries[0].slot;
    k := pipe.entries[0].kind;
    pop_pass();

    alias m: records[r] do
      switch k
        case first:
          if m.state != looking then
            error "first pass of a record that is not looking";
          endif;
          look_up(r, false);
          if known(r) & unknown.count = 0 & lists[m.vmid].count = 0 then
            leave(r, full);
          else
            join_list(r);
          endif;

        case lookup:
          if m.state != waiting | !m.in_pass then
            error "second lookup of a record that is not waiting";
          endif;
          m.in_pass := false;
          if !m.failed then
            look_up(r, true);
          endif;

        case replay:
          if m.state != replaying then
            error "replay of a record that is not replaying";
          endif;
          leave(r, full);
      endswitch;
    endalias;
  endrule;
endruleset;

-- messages without a fetch slot are served one at a time, oldest first
ruleset r: slot_id do
  rule "serve a message without a fetch slot"
    records[r].state = waiting & records[r].slotless & !records[r].in_pass & !records[r].failed
    & free_slot()
    & !exists o: slot_id do
         records[o].state != idle & records[o].slotless
         & (records[o].in_pass | records[o].age < records[r].age)
       endexists
  ==>
  begin
    if relook_before_new_slot then
      records[r].in_pass := true;
      push_pass(r, lookup);
    else
      find_slot(r, true);
    endif;
  endrule;
endruleset;

-- list heads
rule "unknown head moves"
  unknown.count > 0
  & !records[unknown.entries[0]].in_pass
  & (records[unknown.entries[0]].failed | !isundefined(records[unknown.entries[0]].vmid))
==>
var r: slot_id;
begin
  r := unknown.entries[0];
  pop_slot(unknown);
  if records[r].failed then
    release(r);
  else
    push_slot(lists[records[r].vmid], r);
  endif;
endrule;

ruleset g: guest_id; full: boolean do
  rule "head replays"
    lists[g].count > 0
    & !records[lists[g].entries[0]].in_pass
    & known(lists[g].entries[0])
    & (!full | !records[lists[g].entries[0]].failed & records[lists[g].entries[0]].queue = g)
  ==>
  var r: slot_id;
  begin
    r := lists[g].entries[0];
    pop_slot(lists[g]);
    if replay_enters_after_order_check then
      leave(r, full);
    else
      records[r].state := replaying;
      push_pass(r, replay);
    endif;
  endrule;
endruleset;

-- fill requests, memory read when one leaves
ruleset f: fetch_id do
  rule "fill request"
    fetches[f].state = fetching & !fetches[f].outstanding
  ==>
  begin
    fetches[f].value := memory[fetches[f].stream];
    fetches[f].outstanding := true;
  endrule;
endruleset;

-- fill responses
function port_takes(f: fetch_id; high: boolean): boolean;
begin
  if high & fill_port_checks_id_range then
    return false;
  endif;
  if fetches[f].state != fetching then
    return false;
  endif;
  return fetches[f].outstanding | !fill_port_checks_outstanding;
end;

procedure take_response(f: fetch_id; err: boolean; data: guest_id);
var done: boolean;
begin
  alias e: fetches[f] do
    done := err | e.step = cd | !isundefined(e.queue);
    if !err then
      if e.step = st then
        if isundefined(st_cache[e.stream]) then
          st_cache[e.stream] := data;
        endif;
        e.vmid := data;
      else
        if isundefined(cd_cache[e.stream]) then
          cd_cache[e.stream] := data;
        endif;
        e.queue := data;
      endif;
    endif;

    for r: slot_id do
      alias m: records[r] do
        if m.state = waiting & !isundefined(m.fetch) then
          if m.fetch = f then
            if err then
              m.failed := true;
            else
              if isundefined(m.vmid) then
                m.vmid := e.vmid;
              endif;
              if done & isundefined(m.queue) then
                take_queue(r, e.queue);
              endif;
            endif;
            if done then
              undefine m.fetch;
            endif;
          endif;
        endif;
      endalias;
    endfor;

    if done then
      undefine fetches[f];
      fetches[f].state := free;
    else
      next_step(f);
    endif;
  endalias;
end;

ruleset f: fetch_id; err: boolean do
  rule "fill response"
    fetches[f].state = fetching & fetches[f].outstanding
  ==>
  begin
    if port_takes(f, false) then
      take_response(f, err, fetches[f].value);
    endif;
  endrule;
endruleset;

-- a response to slot f with no request outstanding, or one whose id is MISS_ENTRIES or more with f in its
-- low bits (high). when invalidating it comes only while some slot is busy, so that a stuck state is still seen.
ruleset f: fetch_id; high: boolean; err: boolean do
  rule "unexpected fill response"
    (high | fetches[f].state = free | (fetches[f].state = fetching & !fetches[f].outstanding))
    & (!invalidating | exists g: fetch_id do fetches[g].state != free endexists)
  ==>
  var records_before: array [slot_id] of wait_record;
  var fetches_before: array [fetch_id] of fetch_slot;
  var st_before: array [stream_id] of guest_id;
  var cd_before: array [stream_id] of guest_id;
  var pipe_before: pass_fifo;
  var unknown_before: slot_fifo;
  var lists_before: array [guest_id] of slot_fifo;
  var bus_before: array [guest_id] of slot_fifo;
  begin
    records_before := records;
    fetches_before := fetches;
    st_before := st_cache;
    cd_before := cd_cache;
    pipe_before := pipe;
    unknown_before := unknown;
    lists_before := lists;
    bus_before := bus;

    if port_takes(f, high) then
      take_response(f, err, memory[fetches[f].stream]);
    endif;

    if records != records_before | fetches != fetches_before
       | st_cache != st_before | cd_cache != cd_before
       | pipe != pipe_before | unknown != unknown_before
       | lists != lists_before | bus != bus_before then
      error "unexpected fill response changes a fetch slot, cache or message";
    endif;
  endrule;
endruleset;

-- a fetch of a key outside the model holds a slot for a while
ruleset f: fetch_id do
  rule "foreign fetch starts"
    fetches[f].state = free & !invalidating
  ==>
  begin
    fetches[f].state := foreign;
  endrule;

  rule "foreign fetch ends"
    fetches[f].state = foreign
  ==>
  begin
    fetches[f].state := free;
  endrule;
endruleset;

-- write responses return in order per queue
ruleset q: guest_id do
  rule "write response"
    bus[q].count > 0
  ==>
  var r: slot_id;
  begin
    r := bus[q].entries[0];
    pop_slot(bus[q]);
    if records[r].state != writing then
      error "write response for a record that is not writing";
    endif;
    if !records[r].current[q] then
      error "write completes after the invalidation of its descriptor";
    endif;
    release(r);
  endrule;
endruleset;

-- cache evictions
ruleset s: stream_id; t: table_id do
  rule "evict"
    evictions > 0 & cached(t, s)
  ==>
  begin
    evictions := evictions - 1;
    if t = st then
      undefine st_cache[s];
    else
      undefine cd_cache[s];
    endif;
  endrule;
endruleset;

-- software moves a stream to a guest, then invalidates it
ruleset s: stream_id; g: guest_id; all: boolean do
  rule "update and invalidate"
    invalidation.state = none & invalidations > 0
  ==>
  begin
    invalidations := invalidations - 1;
    memory[s] := g;
    for r: slot_id do
      if records[r].state != idle & records[r].stream = s then
        records[r].current[g] := true;
      endif;
    endfor;

    invalidation.all := all;
    invalidation.stream := s;
    if !invalidate_waits_for_messages then
      sweep();
      acknowledge();
    else
      ingress_open := false;
      invalidation.state := draining;
      if !sweep_after_drain then
        sweep();
      endif;
    endif;
  endrule;
endruleset;

rule "sweep and acknowledge"
  invalidation.state = draining & drained()
==>
begin
  if sweep_after_drain then
    sweep();
  endif;
  acknowledge();
endrule;

-- drained after the invalidation
rule "finished"
  !ingress_open & invalidation.state = none & live() = 0
==>
begin
end;

-- the first stream starts in guest g and the others in guest h, or all in g when invalidating
ruleset g: guest_id; h: guest_id; mode: boolean do
startstate
var first: boolean;
begin
  undefine records;
  for r: slot_id do
    records[r].state := idle;
  endfor;
  undefine pipe;
  pipe.count := 0;
  undefine unknown;
  unknown.count := 0;
  undefine lists;
  for l: guest_id do
    lists[l].count := 0;
  endfor;
  undefine fetches;
  for f: fetch_id do
    fetches[f].state := free;
  endfor;
  undefine bus;
  for q: guest_id do
    bus[q].count := 0;
  endfor;
  undefine st_cache;
  undefine cd_cache;
  first := true;
  for s: stream_id do
    if first | mode then
      memory[s] := g;
    else
      memory[s] := h;
    endif;
    first := false;
  endfor;
  invalidating := mode;
  if mode then
    evictions := invalidation_evictions;
    invalidations := invalidation_count;
  else
    evictions := capacity_evictions;
    invalidations := 0;
  endif;
  ingress_open := true;
  undefine invalidation;
  invalidation.state := none;
endstartstate;
endruleset;

invariant "ages are distinct"
  forall r: slot_id do
    records[r].state = idle
    | (records[r].age < live()
       & forall o: slot_id do
           o = r | records[o].state = idle | records[o].age != records[r].age
         endforall)
  endforall;

invariant "lists hold only waiting records"
  forall i: position do
    (i >= unknown.count | records[unknown.entries[i]].state = waiting)
    & forall g: guest_id do
        i >= lists[g].count | records[lists[g].entries[i]].state = waiting
      endforall
  endforall;

invariant "one fetch slot per key"
  forall f: fetch_id do
    forall e: fetch_id do
      f = e | fetches[f].state != fetching | fetches[e].state != fetching
      | fetches[f].stream != fetches[e].stream
    endforall
  endforall;

invariant "caches hold only current descriptors outside an invalidation"
  invalidation.state = draining
  | forall s: stream_id do
      (isundefined(st_cache[s]) | st_cache[s] = memory[s])
      & (isundefined(cd_cache[s]) | cd_cache[s] = memory[s])
    endforall;

liveness "drains"
  live() = 0 & invalidation.state = none
  & forall f: fetch_id do fetches[f].state != fetching endforall;

cover "hit held behind an st miss"
  exists i: position do
    i > 0 & i < unknown.count
    & !isundefined(records[unknown.entries[i]].vmid)
  endexists;

cover "message waits without a fetch slot"
  exists r: slot_id do records[r].state = waiting & records[r].slotless endexists;

cover "second lookup in flight"
  exists i: position do
    i < pipe.count & pipe.entries[i].kind = lookup
  endexists;

cover "message learns its vmid from its fetch slot before the cd"
  exists r: slot_id do
    records[r].state = waiting & !isundefined(records[r].vmid) & !isundefined(records[r].fetch)
  endexists;

cover "invalidation drains a write response"
  invalidation.state = draining
  & exists r: slot_id do records[r].state = writing endexists;

cover "invalidation drains a fetch"
  invalidation.state = draining
  & exists f: fetch_id do fetches[f].state = fetching endexists;

cover "fetch slot busy without a request outstanding"
  exists f: fetch_id do fetches[f].state = fetching & !fetches[f].outstanding endexists;

cover "fill error drops a waiting message"
  exists r: slot_id do records[r].state = waiting & records[r].failed endexists;
