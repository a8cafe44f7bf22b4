-- one set of one way and two lines, so a miss of one line evicts the other
const
  WAY_COUNT: 1;
  ENTRY_COUNT: 4;
  SNOOP_SLOTS: 2;
  DEFER_SLOTS: 2;
  HISTORY_DEPTH: 4;

  -- a run issues at most this many requests and then drains, which keeps the
  -- state count within a few minutes of checking
  REQUEST_BUDGET: 5;

  -- each of these set to false removes one stated bypass or rule, to show the
  -- checks fail without it
  FORWARD_FROM_L4: true;
  VICTIM_AGAINST_PIPELINE: true;
  RETRY_FREES_ENTRY: true;
  RETIRE_CLEARS_PIPELINE: true;

type
  bus_t: scalarset(2);
  line_t: scalarset(2);
  entry_t: scalarset(ENTRY_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_count_t: 0..ENTRY_COUNT;
  snoop_count_t: 0..SNOOP_SLOTS;
  defer_index_t: 0..DEFER_SLOTS-1;
  defer_count_t: 0..DEFER_SLOTS;
  history_index_t: 0..HISTORY_DEPTH-1;

  request_t: enum { READ, EVICT };
  refusal_t: enum { NOT_REFUSED, REFUSED_CONFLICT, REFUSED_ROOM, REFUSED_DEFER_ROOM };
  filter_state_t: enum { WAY_INVALID, WAY_SHARED, WAY_OWNED };
  entry_kind_t: enum { READ_ENTRY, VICTIM_ENTRY };
  entry_phase_t: enum { IN_PIPELINE, DEFERRED, ORDERED };

  way_word_t: record
    state: filter_state_t;
    line: line_t;
    present: array [bus_t] of boolean;
  end;

  set_word_t: array [way_t] of way_word_t;

  update_t: record
    valid: boolean;
    written: array [way_t] of boolean;
    data: set_word_t;
  end;

  -- a retried lookup keeps only its request and, in L2 and L3, the flag
  -- that L1 set for the victim compare
  stage_t: record
    valid: boolean;
    bus: bus_t;
    line: line_t;
    request: request_t;
    retry: boolean;
    refused: boolean;
    admitted: boolean;
    entry: entry_t;
    matched: boolean;
    wait: array [entry_t] of boolean;
    data: set_word_t;
  end;

  entry_word_t: record
    valid: boolean;
    kind: entry_kind_t;
    line: line_t;
    bus: bus_t;
    phase: entry_phase_t;
    backinval: array [bus_t] of boolean;
  end;

  defer_word_t: record
    entry: entry_t;
    fresh: boolean;
    wait: array [entry_t] of boolean;
  end;

  defer_queue_t: record
    count: defer_count_t;
    slot: array [defer_index_t] of defer_word_t;
  end;

  entry_set_t: array [entry_t] of boolean;
  tracker_t: array [entry_t] of entry_word_t;

var
  sram: set_word_t;
  l1: stage_t;
  l2: stage_t;
  l3: stage_t;
  l4: stage_t;
  l5: update_t;
  history: array [history_index_t] of update_t;
  tracker: tracker_t;
  -- snoops are counted, and done in any order
  snoop_count: array [bus_t] of snoop_count_t;
  defer_queue: array [bus_t] of defer_queue_t;
  reservation: array [bus_t] of boolean;
  requests: 0..REQUEST_BUDGET;

  -- filter contents after every lookup that has passed L4, in order
  reference: set_word_t;

-- helpers

function other(b: bus_t): bus_t;
begin
  for x: bus_t do
    if x != b then
      return x;
    end;
  end;
  error "one bus";
end;

function same_way(a: way_word_t; b: way_word_t): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = WAY_INVALID then
    return true;
  end;
  return a.line = b.line & forall n: bus_t do a.present[n] = b.present[n] end;
end;

function find_way(data: set_word_t; line: line_t): way_search_t;
begin
  for w: way_t do
    if data[w].state != WAY_INVALID then
      if data[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function pick_way(data: set_word_t): way_t;
begin
  for w: way_t do
    if data[w].state = WAY_INVALID then
      return w;
    end;
  end;
  return 0;
end;

procedure merge(var data: set_word_t; update: update_t);
begin
  if update.valid then
    for w: way_t do
      if update.written[w] then
        data[w] := update.data[w];
      end;
    end;
  end;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_update(var update: update_t);
begin
  undefine update;
  update.valid := false;
end;

procedure mark_retry(var stage: stage_t);
begin
  stage.retry := true;
  undefine stage.admitted;
  undefine stage.entry;
  undefine stage.matched;
  undefine stage.wait;
  undefine stage.data;
end;

function free_entries(registered: tracker_t): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if !registered[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function owns(stage: stage_t; e: entry_t): boolean;
begin
  if !stage.valid then
    return false;
  end;
  if stage.retry then
    return false;
  end;
  return stage.admitted & stage.entry = e;
end;

function pending(stage: stage_t): 0..1;
begin
  if !stage.valid then
    return 0;
  end;
  if stage.retry then
    return 0;
  end;
  if stage.admitted then
    return 1;
  end;
  return 0;
end;

function pending_of(stage: stage_t; b: bus_t): 0..1;
begin
  if pending(stage) = 1 then
    if stage.bus = b then
      return 1;
    end;
  end;
  return 0;
end;

function waits_on(stage: stage_t; freed: entry_set_t): boolean;
begin
  if !stage.valid then
    return false;
  end;
  if stage.retry then
    return false;
  end;
  if !stage.admitted then
    return false;
  end;
  return exists x: entry_t do stage.wait[x] & freed[x] end;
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

procedure push_snoop(b: bus_t);
begin
  if snoop_count[b] = SNOOP_SLOTS then
    error "snoop queue overflow";
  end;
  snoop_count[b] := snoop_count[b] + 1;
end;

function backinvals(b: bus_t): snoop_count_t;
var count: snoop_count_t;
begin
  count := 0;
  for e: entry_t do
    if tracker[e].valid then
      if tracker[e].kind = VICTIM_ENTRY then
        if tracker[e].backinval[b] then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function defer_ready(b: bus_t): boolean;
begin
  if defer_queue[b].count = 0 then
    return false;
  end;
  if defer_queue[b].slot[0].fresh then
    return false;
  end;
  return forall e: entry_t do !defer_queue[b].slot[0].wait[e] end;
end;

-- every set wait bit points at a live entry of the line that is not a read
-- of the waiting bus
function wait_consistent(wait: entry_set_t; line: line_t; b: bus_t): boolean;
begin
  for e: entry_t do
    if wait[e] then
      if !tracker[e].valid then
        return false;
      end;
      if tracker[e].line != line then
        return false;
      end;
      if tracker[e].kind = READ_ENTRY then
        if tracker[e].bus = b then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function stage_consistent(stage: stage_t): boolean;
begin
  if !stage.valid then
    return true;
  end;
  if stage.retry then
    return true;
  end;
  if !stage.admitted then
    return true;
  end;
  return wait_consistent(stage.wait, stage.line, stage.bus);
end;

-- conflict and room of the read in L1
function l1_refusal(): refusal_t;
var
  b: bus_t;
  o: bus_t;
  pending_all: 0..3;
  pending_own: 0..3;
  tracker_need: 0..7;
  snoop_need: 0..5;
begin
  if !l1.valid then
    return NOT_REFUSED;
  end;
  if l1.request != READ then
    return NOT_REFUSED;
  end;
  b := l1.bus;
  o := other(b);
  for x: entry_t do
    if tracker[x].valid then
      if tracker[x].line = l1.line & tracker[x].kind = READ_ENTRY & tracker[x].bus = b then
        return REFUSED_CONFLICT;
      end;
    end;
  end;
  pending_all := pending(l2) + pending(l3) + pending(l4);
  pending_own := pending_of(l2, b) + pending_of(l3, b) + pending_of(l4, b);
  tracker_need := 2 + pending_all;
  snoop_need := 1 + pending_all;
  if reservation[o] then
    tracker_need := tracker_need + 2;
    snoop_need := snoop_need + 1;
  end;
  if free_entries(tracker) < tracker_need
     | exists n: bus_t do SNOOP_SLOTS - snoop_count[n] < snoop_need end then
    return REFUSED_ROOM;
  end;
  if DEFER_SLOTS - defer_queue[b].count < 1 + pending_own then
    return REFUSED_DEFER_ROOM;
  end;
  return NOT_REFUSED;
end;

-- inputs sampled at the edge before, whose slots are free after this edge

procedure completion(e: entry_t; var retiring: entry_set_t);
begin
  retiring[e] := true;
end;

procedure backinval_done(b: bus_t; v: entry_t; var retiring: entry_set_t);
begin
  tracker[v].backinval[b] := false;
  if forall n: bus_t do !tracker[v].backinval[n] end then
    retiring[v] := true;
  end;
end;

procedure defer_reply(b: bus_t);
begin
  tracker[defer_queue[b].slot[0].entry].phase := ORDERED;
  pop_defer(b);
end;

-- one core clock edge, after which L1 is empty for the next request

procedure clock(retiring: entry_set_t);
var
  registered: tracker_t;
  refusal: refusal_t;
  evicting: boolean;
  freed: entry_set_t;
  taken: entry_set_t;
  view: set_word_t;
  next: set_word_t;
  update: update_t;
  new_l2: stage_t;
  new_l3: stage_t;
  new_l4: stage_t;
  o: bus_t;
  b: bus_t;
  hit: way_search_t;
  fill: way_t;
  has_victim: boolean;
  victim_line: line_t;
  found: boolean;
  victim: entry_t;
  has_wait: boolean;
  retry: boolean;
  slot: defer_index_t;
begin
  -- L1 sees the tracker and queue counts held at the start of the cycle
  registered := tracker;
  refusal := l1_refusal();
  evicting := false;
  for x: entry_t do
    freed[x] := false;
    taken[x] := false;
  end;
  for n: bus_t do
    for i: defer_index_t do
      if i < defer_queue[n].count then
        defer_queue[n].slot[i].fresh := false;
      end;
    end;
  end;

  -- L4: forwarding, decision, victim compare, pushes
  empty_update(update);
  if l4.valid & !l4.retry then
    view := l4.data;
    if FORWARD_FROM_L4 then
      merge(view, l5);
    end;
    for w: way_t do
      if !same_way(view[w], reference[w]) then
        error "L4 sees a filter other than the sequential one";
      end;
    end;
    next := view;
    o := other(l4.bus);
    retry := false;
    has_victim := false;
    hit := find_way(view, l4.line);

    if l4.request = READ then

      -- the wait set must hold every older entry of the line
      for x: entry_t do
        if tracker[x].valid & x != l4.entry & !owns(l3, x) & !owns(l2, x) then
          if tracker[x].line = l4.line then
            if tracker[x].kind = VICTIM_ENTRY then
              if !l4.wait[x] then
                error "older victim of the line missing from the wait set";
              end;
            elsif tracker[x].bus = o then
              if !l4.wait[x] then
                error "older read of the line missing from the wait set";
              end;
            else
              error "second read of one bus and line admitted";
            end;
          end;
        end;
      end;

      -- a read that matched at L1 is deferred even when its wait set has
      -- emptied since
      has_wait := l4.matched;
      for x: entry_t do
        if l4.wait[x] then
          if tracker[x].kind = READ_ENTRY then
            if tracker[x].phase = DEFERRED then
              retry := true;
            end;
          end;
        end;
      end;

      if !retry & hit = WAY_COUNT then
        fill := pick_way(view);
        if view[fill].state != WAY_INVALID then
          has_victim := true;
          victim_line := view[fill].line;
          for x: entry_t do
            if tracker[x].valid then
              if tracker[x].line = victim_line then
                retry := true;
              end;
            end;
          end;
          -- a read refused at admission in L2 or L3 changes no state, so it is
          -- left out; a read in L1 is retried instead when the victim is
          -- evicted (L1 below)
          if VICTIM_AGAINST_PIPELINE then
            if l1.valid & l1.request != READ then
              if l1.line = victim_line then retry := true; end;
            end;
            if l2.valid then
              if !l2.refused & l2.line = victim_line then retry := true; end;
            end;
            if l3.valid then
              if !l3.refused & l3.line = victim_line then retry := true; end;
            end;
          end;
        end;
      end;

      if retry then
        if RETRY_FREES_ENTRY then
          freed[l4.entry] := true;
        end;
      else
        if hit != WAY_COUNT then
          if next[hit].present[o] then
            if next[hit].state = WAY_OWNED then
              push_snoop(o);
            end;
            next[hit].state := WAY_SHARED;
          else
            next[hit].state := WAY_OWNED;
          end;
          next[hit].present[l4.bus] := true;
          update.written[hit] := true;
        else
          if has_victim then
            found := false;
            for x: entry_t do
              if !found & !tracker[x].valid & !taken[x] then
                found := true;
                victim := x;
              end;
            end;
            if !found then
              error "tracker overflow";
            end;
            taken[victim] := true;
            evicting := true;
            undefine tracker[victim];
            tracker[victim].valid := true;
            tracker[victim].kind := VICTIM_ENTRY;
            tracker[victim].line := victim_line;
            for n: bus_t do
              tracker[victim].backinval[n] := view[fill].present[n];
              if view[fill].present[n] then
                push_snoop(n);
              end;
            end;
          end;
          undefine next[fill];
          next[fill].state := WAY_OWNED;
          next[fill].line := l4.line;
          next[fill].present[l4.bus] := true;
          next[fill].present[o] := false;
          update.written[fill] := true;
        end;

        -- deferral, whose bits retiring at this edge are cleared below
        if has_wait then
          tracker[l4.entry].phase := DEFERRED;
          if defer_queue[l4.bus].count = DEFER_SLOTS then
            error "defer-reply queue overflow";
          end;
          slot := defer_queue[l4.bus].count;
          defer_queue[l4.bus].slot[slot].entry := l4.entry;
          defer_queue[l4.bus].slot[slot].fresh := true;
          for x: entry_t do
            defer_queue[l4.bus].slot[slot].wait[x] := l4.wait[x];
          end;
          defer_queue[l4.bus].count := defer_queue[l4.bus].count + 1;
        else
          tracker[l4.entry].phase := ORDERED;
        end;
      end;

    elsif hit != WAY_COUNT then
      if next[hit].present[l4.bus] then
        next[hit].present[l4.bus] := false;
        if !next[hit].present[o] then
          undefine next[hit];
          next[hit].state := WAY_INVALID;
        end;
        update.written[hit] := true;
      end;
    end;

    if !retry then
      reference := next;
      for w: way_t do
        if isundefined(update.written[w]) then
          update.written[w] := false;
        elsif update.written[w] then
          update.valid := true;
        end;
      end;
      if update.valid then
        update.data := next;
      else
        empty_update(update);
      end;
    end;
  end;

  -- retry cascade through the younger lookups, oldest first
  new_l4 := l3;
  new_l3 := l2;
  new_l2 := l1;
  undefine new_l4.refused;
  if RETRY_FREES_ENTRY then
    if waits_on(new_l4, freed) then
      freed[new_l4.entry] := true;
      mark_retry(new_l4);
    end;
    if waits_on(new_l3, freed) then
      freed[new_l3.entry] := true;
      mark_retry(new_l3);
    end;
  end;

  -- L3: merge of the update history, oldest first
  if new_l4.valid & !new_l4.retry then
    for i: history_index_t do
      merge(new_l4.data, history[HISTORY_DEPTH - 1 - i]);
    end;
  end;

  -- L1: tracker compare, admission, allocation, SRAM read
  if new_l2.valid then
    b := new_l2.bus;
    o := other(b);
    new_l2.retry := false;
    new_l2.refused := refusal != NOT_REFUSED;
    new_l2.admitted := false;
    for x: entry_t do
      new_l2.wait[x] := false;
      if registered[x].valid then
        if registered[x].line = new_l2.line then
          if registered[x].kind = VICTIM_ENTRY | registered[x].bus = o then
            new_l2.wait[x] := true;
          end;
        end;
      end;
    end;

    if new_l2.request = READ then
      new_l2.matched := exists x: entry_t do new_l2.wait[x] end;
      if refusal = REFUSED_CONFLICT | refusal = REFUSED_DEFER_ROOM then
        mark_retry(new_l2);
      elsif refusal = REFUSED_ROOM then
        mark_retry(new_l2);
        reservation[b] := true;
      elsif RETRY_FREES_ENTRY & exists x: entry_t do new_l2.wait[x] & freed[x] end then
        mark_retry(new_l2);
        reservation[b] := false;
      elsif VICTIM_AGAINST_PIPELINE & evicting & new_l2.line = victim_line then
        -- the RTL admits this read and retries it in its own L4, freeing the
        -- entry there; the model retries it at once, as it does a cascade
        mark_retry(new_l2);
        reservation[b] := false;
      else
        reservation[b] := false;
        found := false;
        for x: entry_t do
          if !found & !registered[x].valid & !taken[x] then
            found := true;
            new_l2.entry := x;
          end;
        end;
        if !found then
          error "tracker overflow";
        end;
        new_l2.admitted := true;
        taken[new_l2.entry] := true;
        undefine tracker[new_l2.entry];
        tracker[new_l2.entry].valid := true;
        tracker[new_l2.entry].kind := READ_ENTRY;
        tracker[new_l2.entry].line := new_l2.line;
        tracker[new_l2.entry].bus := b;
        tracker[new_l2.entry].phase := IN_PIPELINE;
      end;
    else
      undefine new_l2.wait;
    end;

    -- a way written at this edge reads back undefined
    if !new_l2.retry then
      new_l2.data := sram;
      if l5.valid then
        for w: way_t do
          if l5.written[w] then
            undefine new_l2.data[w];
          end;
        end;
      end;
    end;
  end;

  -- L5: SRAM write
  merge(sram, l5);

  -- retirements and frees clear their wait bits at this edge
  for x: entry_t do
    if retiring[x] | freed[x] then
      if !taken[x] then
        undefine tracker[x];
        tracker[x].valid := false;
      end;
      for n: bus_t do
        for i: defer_index_t do
          if i < defer_queue[n].count then
            defer_queue[n].slot[i].wait[x] := false;
          end;
        end;
      end;
      if RETIRE_CLEARS_PIPELINE | freed[x] then
        if new_l2.valid & !new_l2.retry & new_l2.request = READ then
          new_l2.wait[x] := false;
        end;
        if new_l3.valid & !new_l3.retry & new_l3.request = READ then
          new_l3.wait[x] := false;
        end;
        if new_l4.valid & !new_l4.retry & new_l4.request = READ then
          new_l4.wait[x] := false;
        end;
      end;
    end;
  end;

  -- shift
  for i: history_index_t do
    if i < HISTORY_DEPTH - 1 then
      history[HISTORY_DEPTH - 1 - i] := history[HISTORY_DEPTH - 2 - i];
    end;
  end;
  history[0] := update;
  l5 := update;
  l4 := new_l4;
  l3 := new_l3;
  l2 := new_l2;
  empty_stage(l1);
end;

procedure issue(b: bus_t; line: line_t; request: request_t);
begin
  requests := requests + 1;
  l1.valid := true;
  l1.bus := b;
  l1.line := line;
  l1.request := request;
end;

procedure clear_set(var set: entry_set_t);
begin
  for x: entry_t do
    set[x] := false;
  end;
end;

-- one rule per combination of a new request and one input event

ruleset b: bus_t; line: line_t; request: request_t do
  rule "request"
    requests < REQUEST_BUDGET
  ==>
  var retiring: entry_set_t;
  begin
    clear_set(retiring);
    clock(retiring);
    issue(b, line, request);
  end;

  ruleset e: entry_t do
    rule "request, completion"
      requests < REQUEST_BUDGET & tracker[e].valid & tracker[e].kind = READ_ENTRY & tracker[e].phase = ORDERED
    ==>
    var retiring: entry_set_t;
    begin
      clear_set(retiring);
      completion(e, retiring);
      clock(retiring);
      issue(b, line, request);
    end;
  end;

  ruleset n: bus_t do
    rule "request, snp_done"
      requests < REQUEST_BUDGET & snoop_count[n] > backinvals(n)
    ==>
    var retiring: entry_set_t;
    begin
      clear_set(retiring);
      clock(retiring);
      snoop_count[n] := snoop_count[n] - 1;
      issue(b, line, request);
    end;

    ruleset v: entry_t do
      rule "request, back-invalidation done"
        requests < REQUEST_BUDGET & tracker[v].valid & tracker[v].kind = VICTIM_ENTRY & tracker[v].backinval[n]
      ==>
      var retiring: entry_set_t;
      begin
        clear_set(retiring);
        backinval_done(n, v, retiring);
        clock(retiring);
        snoop_count[n] := snoop_count[n] - 1;
        issue(b, line, request);
      end;
    end;

    rule "request, defer reply"
      requests < REQUEST_BUDGET & defer_ready(n)
    ==>
    var retiring: entry_set_t;
    begin
      clear_set(retiring);
      clock(retiring);
      defer_reply(n);
      issue(b, line, request);
    end;
  end;
end;

rule "idle"
  true
==>
var retiring: entry_set_t;
begin
  clear_set(retiring);
  clock(retiring);
end;

ruleset e: entry_t do
  rule "idle, completion"
    tracker[e].valid & tracker[e].kind = READ_ENTRY & tracker[e].phase = ORDERED
  ==>
  var retiring: entry_set_t;
  begin
    clear_set(retiring);
    completion(e, retiring);
    clock(retiring);
  end;
end;

ruleset n: bus_t do
  rule "idle, snp_done"
    snoop_count[n] > backinvals(n)
  ==>
  var retiring: entry_set_t;
  begin
    clear_set(retiring);
    clock(retiring);
    snoop_count[n] := snoop_count[n] - 1;
  end;

  ruleset v: entry_t do
    rule "idle, back-invalidation done"
      tracker[v].valid & tracker[v].kind = VICTIM_ENTRY & tracker[v].backinval[n]
    ==>
    var retiring: entry_set_t;
    begin
      clear_set(retiring);
      backinval_done(n, v, retiring);
      clock(retiring);
      snoop_count[n] := snoop_count[n] - 1;
    end;
  end;

  rule "idle, defer reply"
    defer_ready(n)
  ==>
  var retiring: entry_set_t;
  begin
    clear_set(retiring);
    clock(retiring);
    defer_reply(n);
  end;
end;

startstate
begin
  for w: way_t do
    undefine sram[w];
    sram[w].state := WAY_INVALID;
  end;
  reference := sram;
  requests := 0;
  empty_stage(l1);
  empty_stage(l2);
  empty_stage(l3);
  empty_stage(l4);
  empty_update(l5);
  for i: history_index_t do
    empty_update(history[i]);
  end;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for b: bus_t do
    snoop_count[b] := 0;
    undefine defer_queue[b];
    defer_queue[b].count := 0;
    reservation[b] := false;
  end;
end;

-- wait sets

invariant "wait bits point at live entries"
  stage_consistent(l2) & stage_consistent(l3) & stage_consistent(l4)
  & forall b: bus_t do forall i: defer_index_t do
      i < defer_queue[b].count
      -> wait_consistent(defer_queue[b].slot[i].wait,
                         tracker[defer_queue[b].slot[i].entry].line, b)
    end end;

-- victim compare flag

invariant "refused read retried"
  l2.valid -> (l2.refused -> l2.retry);

-- progress

liveness "pipeline and tracker drain"
  !l1.valid & !l2.valid & !l3.valid & !l4.valid
  & forall e: entry_t do !tracker[e].valid end
  & forall b: bus_t do snoop_count[b] = 0 & defer_queue[b].count = 0 end;
