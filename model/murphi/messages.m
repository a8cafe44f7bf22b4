-- two lines share one set of one way, so every miss of one evicts the other
const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 3;
  SNOOP_SLOTS: 2;
  DEFER_SLOTS: 2;

  -- each of these restores a rule, or a reading of the specification, that
  -- this model refuted. All are false in the checked configuration.
  GO_KEEPS_SHARED: false;
  DONE_ON_PENDING_FILL: false;
  DEFER_ON_DEFERRED_READ: false;
  FREE_FLUSHED_READS: false;
  DEFERRED_READ_FILLS_EXCLUSIVE: false;

type
  bus_t: 0..1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  entry_count_t: 0..ENTRY_COUNT;
  snoop_index_t: 0..SNOOP_SLOTS-1;
  snoop_count_t: 0..SNOOP_SLOTS;
  defer_index_t: 0..DEFER_SLOTS-1;
  defer_count_t: 0..DEFER_SLOTS;
  channel_index_t: 0..LINE_COUNT-1;
  channel_count_t: 0..LINE_COUNT;

  copy_state_t: enum { COPY_I, COPY_S, COPY_E, COPY_M };
  request_t: enum { READ, READ_OWN, WRITEBACK, EVICT };
  pending_t: enum { NO_REQUEST, ISSUED, DEFERRED, FILLING };
  result_t: enum { GO, SHARED, DEFER, RETRY };
  filter_state_t: enum { WAY_INVALID, WAY_SHARED, WAY_OWNED };
  entry_kind_t: enum { READ_ENTRY, VICTIM_ENTRY };
  snoop_kind_t: enum { SHARE, INVALIDATE };

  -- the caches of one bus, seen as one copy per line
  copy_t: record
    state: copy_state_t;
    fresh: boolean;
    pending: pending_t;
    request: request_t;
    fill_shared: boolean;
  end;

  way_word_t: record
    state: filter_state_t;
    line: line_t;
    present: array [bus_t] of boolean;
  end;

  -- deferred is set until the defer reply is taken. orphan marks a read whose
  -- bus has been reset, so no cache waits for its data.
  entry_word_t: record
    valid: boolean;
    kind: entry_kind_t;
    line: line_t;
    bus: bus_t;
    deferred: boolean;
    orphan: boolean;
    backinval: array [bus_t] of boolean;
  end;

  snoop_word_t: record
    line: line_t;
    kind: snoop_kind_t;
    has_victim: boolean;
    victim: entry_t;
    has_cause: boolean;
    cause: entry_t;
    taken: boolean;
    applied: boolean;
  end;

  defer_word_t: record
    entry: entry_t;
    wait: array [entry_t] of boolean;
  end;

  channel_t: record
    count: channel_count_t;
    line: array [channel_index_t] of line_t;
  end;

  snoop_queue_t: record
    count: snoop_count_t;
    slot: array [snoop_index_t] of snoop_word_t;
  end;

  defer_queue_t: record
    count: defer_count_t;
    slot: array [defer_index_t] of defer_word_t;
  end;

var
  cache: array [bus_t] of array [line_t] of copy_t;
  memory_fresh: array [line_t] of boolean;
  channel: array [bus_t] of channel_t;
  filter: array [way_t] of way_word_t;
  tracker: array [entry_t] of entry_word_t;
  snoop_queue: array [bus_t] of snoop_queue_t;
  defer_queue: array [bus_t] of defer_queue_t;
  reservation: array [bus_t] of boolean;
  in_reset: array [bus_t] of boolean;

-- helpers

function other(b: bus_t): bus_t;
begin
  return 1 - b;
end;

function free_entries(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if !tracker[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function find_way(line: line_t): way_search_t;
begin
  for w: way_t do
    if filter[w].state != WAY_INVALID & filter[w].line = line then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function first_invalid_way(): way_search_t;
begin
  for w: way_t do
    if filter[w].state = WAY_INVALID then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function snoop_pending(b: bus_t; line: line_t; kind: snoop_kind_t): boolean;
begin
  for i: snoop_index_t do
    if i < snoop_queue[b].count then
      if snoop_queue[b].slot[i].line = line
         & snoop_queue[b].slot[i].kind = kind
         & !snoop_queue[b].slot[i].applied then
        return true;
      end;
    end;
  end;
  return false;
end;

function cause_pending(e: entry_t): boolean;
begin
  for b: bus_t do
    for i: snoop_index_t do
      if i < snoop_queue[b].count then
        if snoop_queue[b].slot[i].has_cause & snoop_queue[b].slot[i].cause = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

-- retirement clears the entry's bit in every wait set and drops it as a cause
procedure retire_entry(e: entry_t);
begin
  clear_entry(e);
  for b: bus_t do
    for i: defer_index_t do
      if i < defer_queue[b].count then
        defer_queue[b].slot[i].wait[e] := false;
      end;
    end;
    for i: snoop_index_t do
      if i < snoop_queue[b].count then
        if snoop_queue[b].slot[i].has_cause & snoop_queue[b].slot[i].cause = e then
          snoop_queue[b].slot[i].has_cause := false;
          undefine snoop_queue[b].slot[i].cause;
        end;
      end;
    end;
  end;
end;

function allocate_entry(): entry_t;
begin
  for e: entry_t do
    if !tracker[e].valid then
      undefine tracker[e];
      tracker[e].valid := true;
      return e;
    end;
  end;
  error "tracker overflow";
end;

procedure backinval_done(v: entry_t; b: bus_t);
begin
  assert tracker[v].valid & tracker[v].kind = VICTIM_ENTRY "back-invalidation without victim entry";
  tracker[v].backinval[b] := false;
  if !tracker[v].backinval[0] & !tracker[v].backinval[1] then
    retire_entry(v);
  end;
end;

procedure pop_snoop(b: bus_t);
begin
  for i: snoop_index_t do
    if i + 1 < snoop_queue[b].count then
      snoop_queue[b].slot[i] := snoop_queue[b].slot[i + 1];
    end;
  end;
  snoop_queue[b].count := snoop_queue[b].count - 1;
  undefine snoop_queue[b].slot[snoop_queue[b].count];
end;

procedure pop_defer(b: bus_t);
begin
  for i: defer_index_t do
    if i + 1 < defer_queue[b].count then
      defer_queue[b].slot[i] := defer_queue[b].slot[i + 1];
    end;
  end;
  defer_queue[b].count := defer_queue[b].count - 1;
  undefine defer_queue[b].slot[defer_queue[b].count];
end;

procedure pop_channel(b: bus_t);
begin
  for i: channel_index_t do
    if i + 1 < channel[b].count then
      channel[b].line[i] := channel[b].line[i + 1];
    end;
  end;
  channel[b].count := channel[b].count - 1;
  undefine channel[b].line[channel[b].count];
end;

-- a snoop to a bus in reset is dropped at once and counts as done
procedure push_snoop(b: bus_t; line: line_t; kind: snoop_kind_t;
                     has_victim: boolean; victim: entry_t;
                     has_cause: boolean; cause: entry_t);
var slot: snoop_index_t;
begin
  if in_reset[b] then
    if has_victim then
      backinval_done(victim, b);
    end;
  else
    if snoop_queue[b].count = SNOOP_SLOTS then
      error "snoop queue overflow";
    end;
    slot := snoop_queue[b].count;
    snoop_queue[b].slot[slot].line := line;
    snoop_queue[b].slot[slot].kind := kind;
    snoop_queue[b].slot[slot].has_victim := has_victim;
    if has_victim then
      snoop_queue[b].slot[slot].victim := victim;
    end;
    snoop_queue[b].slot[slot].has_cause := has_cause;
    if has_cause then
      snoop_queue[b].slot[slot].cause := cause;
    end;
    snoop_queue[b].slot[slot].taken := false;
    snoop_queue[b].slot[slot].applied := false;
    snoop_queue[b].count := snoop_queue[b].count + 1;
  end;
end;

procedure write_back(b: bus_t; line: line_t);
begin
  if cache[b][line].state = COPY_M then
    memory_fresh[line] := cache[b][line].fresh;
  end;
end;

procedure drop_copy(b: bus_t; line: line_t);
begin
  cache[b][line].state := COPY_I;
  undefine cache[b][line].fresh;
end;

-- a snoop is held while its bus has an ordered read of the line whose data
-- has not arrived. An earlier snoop of the same line is applied first.
function snoop_blocked(b: bus_t; i: snoop_index_t): boolean;
var line: line_t;
begin
  line := snoop_queue[b].slot[i].line;
  if !DONE_ON_PENDING_FILL & cache[b][line].pending = FILLING then
    return true;
  end;
  for j: snoop_index_t do
    if j < i then
      if snoop_queue[b].slot[j].line = line & !snoop_queue[b].slot[j].applied then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure apply_snoop(b: bus_t; i: snoop_index_t);
var line: line_t;
begin
  line := snoop_queue[b].slot[i].line;
  if cache[b][line].state != COPY_I then
    write_back(b, line);
    if snoop_queue[b].slot[i].kind = SHARE then
      cache[b][line].state := COPY_S;
    else
      drop_copy(b, line);
    end;
  end;
  snoop_queue[b].slot[i].applied := true;
end;

-- results reach the bus ahead of any snoop or defer reply pushed later
procedure deliver_result(b: bus_t; line: line_t; result: result_t);
begin
  if cache[b][line].pending != ISSUED then
    error "result without request";
  end;
  switch cache[b][line].request
  case READ, READ_OWN:
    switch result
    case RETRY:
      cache[b][line].pending := NO_REQUEST;
      undefine cache[b][line].request;
    case GO:
      cache[b][line].pending := FILLING;
      cache[b][line].fill_shared := false;
    case SHARED:
      if cache[b][line].request = READ_OWN then
        error "SHARED for READ_OWN";
      end;
      cache[b][line].pending := FILLING;
      cache[b][line].fill_shared := true;
    case DEFER:
      -- the defer reply carries no result, so a deferred READ fills shared
      cache[b][line].pending := DEFERRED;
      cache[b][line].fill_shared := cache[b][line].request = READ
                                    & !DEFERRED_READ_FILLS_EXCLUSIVE;
    end;
  case WRITEBACK, EVICT:
    if result != GO then
      error "WRITEBACK or EVICT not answered GO";
    end;
    cache[b][line].pending := NO_REQUEST;
    undefine cache[b][line].request;
  end;
end;

function lookup_choice_ok(b: bus_t; w: way_t): boolean;
var line: line_t;
begin
  line := channel[b].line[0];
  if cache[b][line].request != READ & cache[b][line].request != READ_OWN then
    return w = 0;
  end;
  if find_way(line) != WAY_COUNT | first_invalid_way() != WAY_COUNT then
    return w = 0;
  end;
  return true;
end;

-- lookup, atomic at this level

ruleset b: bus_t; w: way_t do
  rule "lookup"
    channel[b].count > 0 & !in_reset[b] & lookup_choice_ok(b, w)
  ==>
  var
    line: line_t;
    request: request_t;
    o: bus_t;
    hit: way_search_t;
    fill: way_t;
    result: result_t;
    conflict: boolean;
    has_wait: boolean;
    wait: array [entry_t] of boolean;
    has_victim: boolean;
    victim_line: line_t;
    victim: entry_t;
    e: entry_t;
    tracker_need: 0..4;
    snoop_need: 0..2;
  begin
    line := channel[b].line[0];
    request := cache[b][line].request;
    o := other(b);
    pop_channel(b);
    hit := find_way(line);
    result := GO;

    if request = WRITEBACK | request = EVICT then
      if hit != WAY_COUNT then
        filter[hit].present[b] := false;
        if !filter[hit].present[o] then
          undefine filter[hit];
          filter[hit].state := WAY_INVALID;
        end;
      end;
    else

      -- tracker compare
      conflict := false;
      has_wait := false;
      for x: entry_t do
        wait[x] := false;
        if tracker[x].valid then
          if tracker[x].line = line then
            if tracker[x].kind = VICTIM_ENTRY then
              wait[x] := true;
              has_wait := true;
            elsif tracker[x].bus = b then
              conflict := true;
            else
              wait[x] := true;
              has_wait := true;
              if tracker[x].deferred & !DEFER_ON_DEFERRED_READ then
                conflict := true;
              end;
            end;
          end;
        end;
      end;

      -- admission
      tracker_need := 2;
      snoop_need := 1;
      if reservation[o] then
        tracker_need := 4;
        snoop_need := 2;
      end;
      if conflict then
        result := RETRY;
      elsif free_entries() < tracker_need
            | SNOOP_SLOTS - snoop_queue[0].count < snoop_need
            | SNOOP_SLOTS - snoop_queue[1].count < snoop_need then
        result := RETRY;
        reservation[b] := true;
      elsif DEFER_SLOTS - defer_queue[b].count < 1 then
        result := RETRY;
      end;

      -- victim compare
      has_victim := false;
      if result != RETRY & hit = WAY_COUNT then
        if first_invalid_way() != WAY_COUNT then
          fill := first_invalid_way();
        else
          fill := w;
          has_victim := true;
          victim_line := filter[fill].line;
          for x: entry_t do
            if tracker[x].valid then
              if tracker[x].line = victim_line then
                result := RETRY;
              end;
            end;
          end;
        end;
      end;

      if result != RETRY then
        reservation[b] := false;
        e := allocate_entry();
        tracker[e].kind := READ_ENTRY;
        tracker[e].line := line;
        tracker[e].bus := b;
        tracker[e].deferred := has_wait;
        tracker[e].orphan := false;

        -- filter update and cross-bus snoop
        if hit != WAY_COUNT then
          if filter[hit].present[o] then
            if request = READ then
              result := SHARED;
              if filter[hit].state = WAY_OWNED then
                push_snoop(o, line, SHARE, false, e, true, e);
              end;
              filter[hit].state := WAY_SHARED;
              filter[hit].present[b] := true;
            else
              push_snoop(o, line, INVALIDATE, false, e, true, e);
              filter[hit].state := WAY_OWNED;
              filter[hit].present[b] := true;
              filter[hit].present[o] := false;
            end;
          elsif GO_KEEPS_SHARED & filter[hit].state = WAY_SHARED then
            filter[hit].present[b] := true;
          else
            filter[hit].state := WAY_OWNED;
            filter[hit].present[b] := true;
          end;
        else

          -- eviction and fill
          if has_victim then
            victim := allocate_entry();
            tracker[victim].kind := VICTIM_ENTRY;
            tracker[victim].line := victim_line;
            for n: bus_t do
              tracker[victim].backinval[n] := filter[fill].present[n];
            end;
            for n: bus_t do
              if filter[fill].present[n] then
                push_snoop(n, victim_line, INVALIDATE, true, victim, false, e);
              end;
            end;
          end;
          filter[fill].state := WAY_OWNED;
          filter[fill].line := line;
          filter[fill].present[b] := true;
          filter[fill].present[o] := false;
        end;

        -- deferral
        if has_wait then
          result := DEFER;
          if defer_queue[b].count = DEFER_SLOTS then
            error "defer-reply queue overflow";
          end;
          defer_queue[b].slot[defer_queue[b].count].entry := e;
          for x: entry_t do
            defer_queue[b].slot[defer_queue[b].count].wait[x] := wait[x];
          end;
          defer_queue[b].count := defer_queue[b].count + 1;
        end;
      end;
    end;

    deliver_result(b, line, result);
  end;
end;

-- caches

ruleset b: bus_t; line: line_t do
  rule "issue READ"
    !in_reset[b] & cache[b][line].state = COPY_I & cache[b][line].pending = NO_REQUEST
  ==>
  begin
    cache[b][line].pending := ISSUED;
    cache[b][line].request := READ;
    channel[b].line[channel[b].count] := line;
    channel[b].count := channel[b].count + 1;
  end;

  rule "issue READ_OWN"
    !in_reset[b] & (cache[b][line].state = COPY_I | cache[b][line].state = COPY_S)
    & cache[b][line].pending = NO_REQUEST
  ==>
  begin
    cache[b][line].pending := ISSUED;
    cache[b][line].request := READ_OWN;
    channel[b].line[channel[b].count] := line;
    channel[b].count := channel[b].count + 1;
  end;

  -- write-back data is ordered at memory when the request is issued
  rule "issue WRITEBACK"
    !in_reset[b] & cache[b][line].state = COPY_M & cache[b][line].pending = NO_REQUEST
  ==>
  begin
    write_back(b, line);
    drop_copy(b, line);
    cache[b][line].pending := ISSUED;
    cache[b][line].request := WRITEBACK;
    channel[b].line[channel[b].count] := line;
    channel[b].count := channel[b].count + 1;
  end;

  rule "issue EVICT"
    !in_reset[b] & (cache[b][line].state = COPY_S | cache[b][line].state = COPY_E)
    & cache[b][line].pending = NO_REQUEST
  ==>
  begin
    drop_copy(b, line);
    cache[b][line].pending := ISSUED;
    cache[b][line].request := EVICT;
    channel[b].line[channel[b].count] := line;
    channel[b].count := channel[b].count + 1;
  end;

  rule "silent drop"
    !in_reset[b] & (cache[b][line].state = COPY_S | cache[b][line].state = COPY_E)
    & cache[b][line].pending = NO_REQUEST
  ==>
  begin
    drop_copy(b, line);
  end;

  rule "store"
    !in_reset[b] & (cache[b][line].state = COPY_E | cache[b][line].state = COPY_M)
  ==>
  begin
    cache[b][line].state := COPY_M;
    cache[b][line].fresh := true;
    memory_fresh[line] := false;
    if cache[other(b)][line].state != COPY_I then
      cache[other(b)][line].fresh := false;
    end;
  end;
end;

-- snoop channel

ruleset b: bus_t do
  rule "snoop taken"
    !in_reset[b] & exists i: snoop_index_t do
      i < snoop_queue[b].count & !snoop_queue[b].slot[i].taken end
  ==>
  var first: snoop_index_t;
  begin
    first := 0;
    while snoop_queue[b].slot[first].taken do
      first := first + 1;
    end;
    snoop_queue[b].slot[first].taken := true;
    if !snoop_blocked(b, first) then
      apply_snoop(b, first);
    end;
  end;

  rule "snp_done"
    !in_reset[b] & snoop_queue[b].count > 0 & snoop_queue[b].slot[0].applied
  ==>
  var slot: snoop_word_t;
  begin
    slot := snoop_queue[b].slot[0];
    pop_snoop(b);
    if slot.has_victim then
      backinval_done(slot.victim, b);
    end;
  end;
end;

ruleset b: bus_t; i: snoop_index_t do
  rule "held snoop applied"
    !in_reset[b] & i < snoop_queue[b].count & snoop_queue[b].slot[i].taken
    & !snoop_queue[b].slot[i].applied & !snoop_blocked(b, i)
  ==>
  begin
    apply_snoop(b, i);
  end;
end;

-- defer-reply channel

ruleset b: bus_t do
  rule "defer reply taken"
    !in_reset[b] & defer_queue[b].count > 0
    & forall x: entry_t do !defer_queue[b].slot[0].wait[x] end
  ==>
  var e: entry_t; line: line_t;
  begin
    e := defer_queue[b].slot[0].entry;
    pop_defer(b);
    assert tracker[e].valid & tracker[e].kind = READ_ENTRY & tracker[e].bus = b
      & tracker[e].deferred "defer reply without deferred read";
    line := tracker[e].line;
    for x: entry_t do
      if tracker[x].valid then
        if tracker[x].line = line & x != e then
          assert tracker[x].kind = READ_ENTRY
            & (tracker[x].bus = b | tracker[x].deferred | tracker[x].orphan)
            "defer reply ahead of a conflicting read or victim";
        end;
      end;
    end;
    tracker[e].deferred := false;
    if cache[b][line].pending != DEFERRED then
      error "defer reply without deferred request";
    end;
    cache[b][line].pending := FILLING;
  end;
end;

-- memory completion, ordered behind the done of the snoop that the read caused

ruleset e: entry_t do
  rule "memory completion"
    tracker[e].valid & tracker[e].kind = READ_ENTRY & !tracker[e].deferred
    & !cause_pending(e)
  ==>
  var b: bus_t; line: line_t;
  begin
    b := tracker[e].bus;
    line := tracker[e].line;
    if !tracker[e].orphan then
      if cache[b][line].pending != FILLING then
        error "data without request";
      end;
      if cache[b][line].request = READ & cache[b][line].fill_shared then
        cache[b][line].state := COPY_S;
      else
        cache[b][line].state := COPY_E;
      end;
      cache[b][line].fresh := memory_fresh[line];
      cache[b][line].pending := NO_REQUEST;
      undefine cache[b][line].request;
      undefine cache[b][line].fill_shared;
    end;
    retire_entry(e);
  end;
end;

-- bus reset

ruleset b: bus_t do
  rule "bus reset asserted"
    !in_reset[b]
  ==>
  begin
    -- modified data is lost, so memory holds the newest value again
    for line: line_t do
      if cache[b][line].state = COPY_M then
        memory_fresh[line] := true;
      end;
      undefine cache[b][line];
      cache[b][line].state := COPY_I;
      cache[b][line].pending := NO_REQUEST;
    end;
    undefine channel[b];
    channel[b].count := 0;

    -- a flushed deferred read keeps its entry until the snoop that its
    -- lookup queued is done, which the completion rule models
    while defer_queue[b].count > 0 do
      if FREE_FLUSHED_READS then
        retire_entry(defer_queue[b].slot[0].entry);
      else
        tracker[defer_queue[b].slot[0].entry].deferred := false;
      end;
      pop_defer(b);
    end;
    while snoop_queue[b].count > 0 do
      if snoop_queue[b].slot[0].has_victim then
        backinval_done(snoop_queue[b].slot[0].victim, b);
      end;
      pop_snoop(b);
    end;
    for e: entry_t do
      if tracker[e].valid then
        if tracker[e].kind = READ_ENTRY & tracker[e].bus = b then
          tracker[e].orphan := true;
        end;
      end;
    end;
    reservation[b] := false;
    in_reset[b] := true;
  end;

  rule "bus reset released"
    in_reset[b]
  ==>
  begin
    in_reset[b] := false;
  end;
end;

startstate
begin
  for b: bus_t do
    for line: line_t do
      undefine cache[b][line];
      cache[b][line].state := COPY_I;
      cache[b][line].pending := NO_REQUEST;
    end;
    undefine channel[b];
    channel[b].count := 0;
    undefine snoop_queue[b];
    snoop_queue[b].count := 0;
    undefine defer_queue[b];
    defer_queue[b].count := 0;
    reservation[b] := false;
    in_reset[b] := false;
  end;
  for line: line_t do
    memory_fresh[line] := true;
  end;
  for w: way_t do
    undefine filter[w];
    filter[w].state := WAY_INVALID;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
end;

-- ownership

invariant "one owner"
  forall line: line_t do forall b: bus_t do
    (cache[b][line].state = COPY_E | cache[b][line].state = COPY_M)
    -> cache[other(b)][line].state = COPY_I
  end end;

-- inclusion: a copy is recorded in the filter or has an invalidation on its way

invariant "inclusion"
  forall line: line_t do forall b: bus_t do
    cache[b][line].state != COPY_I
    -> (find_way(line) != WAY_COUNT & filter[find_way(line)].present[b])
       | snoop_pending(b, line, INVALIDATE)
  end end;

invariant "owner recorded"
  forall line: line_t do forall b: bus_t do
    (cache[b][line].state = COPY_E | cache[b][line].state = COPY_M)
    -> (find_way(line) != WAY_COUNT & filter[find_way(line)].state = WAY_OWNED
        & filter[find_way(line)].present[b])
       | snoop_pending(b, line, INVALIDATE) | snoop_pending(b, line, SHARE)
  end end;

-- data

invariant "copies hold the newest value"
  forall line: line_t do forall b: bus_t do
    cache[b][line].state != COPY_I -> cache[b][line].fresh
  end end;

invariant "memory newest unless modified"
  forall line: line_t do
    memory_fresh[line] | exists b: bus_t do cache[b][line].state = COPY_M end
  end;

-- progress

liveness "everything completes"
  forall b: bus_t do
    channel[b].count = 0 & snoop_queue[b].count = 0 & defer_queue[b].count = 0
    & forall line: line_t do cache[b][line].pending = NO_REQUEST end
  end
  & forall e: entry_t do !tracker[e].valid end;
