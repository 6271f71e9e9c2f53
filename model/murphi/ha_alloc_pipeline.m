const
  ENTRIES: 3;
  DIES: 2;
  CLASSES: 2;
  THRESHOLD: 1;
  HOLD_CYCLES: 2;
  MINIMUM_MAX: 1;

  -- hazard switches, true in the design
  PROMOTE_LINK_AT_RETIRE: true;
  HOLD_FROM_SHARED_POOL: true;
  REFUSE_MINIMUM_OVERFLOW: true;
  SNOOP_STATUS_IN_FLOPS: true;
  CLEAR_STARVATION_WHEN_DISABLED: true;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  die_t: 0..DIES-1;
  kind_t: 0..CLASSES-1;
  pair_t: 0..CLASSES*DIES-1;
  line_t: enum { LINE_X, LINE_OTHER };
  starve_t: 0..THRESHOLD+1;
  timer_t: 0..HOLD_CYCLES;
  minimum_t: 0..MINIMUM_MAX;

  -- 0 is no arrival, otherwise kind and line of the arriving request
  arrival_t: 0..CLASSES*2;
  retire_t: 0..ENTRIES;
  response_t: 0..ENTRIES*2;

  request_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
  end;

  entry_rec_t: record
    live: boolean;
    pair: pair_t;
    line: line_t;
    owner: boolean;
    tail: boolean;
    pred: entry_t;
    snoop_mesh: boolean;
    snoop_d2d: boolean;
    payload_writes: 0..2;
  end;

  hold_state_t: enum { HOLD_NONE, HOLD_ARMED, HOLD_HELD };

  hold_rec_t: record
    state: hold_state_t;
    pair: pair_t;
    entry: entry_t;
    timer: timer_t;
  end;

  write_rec_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  entry: array [entry_t] of entry_rec_t;
  occupancy: array [pair_t] of count_t;
  minimum: array [pair_t] of minimum_t;
  starvation: array [pair_t] of starve_t;
  unused: 0..CLASSES*DIES*MINIMUM_MAX;
  shared: -ENTRIES..ENTRIES;
  hold: hold_rec_t;
  head: array [die_t] of request_t;
  priority: die_t;
  enable: boolean;
  payload_write: write_rec_t;
  status_write: write_rec_t;

function pair_of(kind: kind_t; die: die_t): pair_t;
begin
  return kind * DIES + die;
end;

function unused_of(pair: pair_t; occupied: count_t): count_t;
begin
  if occupied < minimum[pair] then
    return minimum[pair] - occupied;
  end;
  return 0;
end;

function free_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].live then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_count(): count_t;
begin
  if hold.state = HOLD_HELD then
    return 1;
  end;
  return 0;
end;

function unused_sum(): count_t;
var
  n: 0..CLASSES*DIES*MINIMUM_MAX;
begin
  n := 0;
  for p: pair_t do
    n := n + unused_of(p, occupancy[p]);
  end;
  return n;
end;

function minimum_sum(): 0..CLASSES*DIES*MINIMUM_MAX;
var
  n: 0..CLASSES*DIES*MINIMUM_MAX;
begin
  n := 0;
  for p: pair_t do
    n := n + minimum[p];
  end;
  return n;
end;

function can_take(pair: pair_t): boolean;
begin
  return enable
       & (occupancy[pair] < minimum[pair]
          | shared > 0
          | (hold.state = HOLD_HELD & hold.pair = pair));
end;

function is_held(e: entry_t): boolean;
begin
  return hold.state = HOLD_HELD & hold.entry = e;
end;

function idle(): boolean;
begin
  return forall e: entry_t do !entry[e].live end;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].live := false;
end;

startstate
begin
  for e: entry_t do
    free_entry(e);
  end;
  for p: pair_t do
    occupancy[p] := 0;
    minimum[p] := 0;
    starvation[p] := 0;
  end;
  unused := 0;
  shared := ENTRIES;
  undefine hold;
  hold.state := HOLD_NONE;
  for d: die_t do
    undefine head[d];
    head[d].valid := false;
  end;
  priority := 0;
  enable := false;
  undefine payload_write;
  payload_write.valid := false;
  undefine status_write;
  status_write.valid := false;
end;

-- one clock edge: die 0 arrives on the mesh queue, die 1 on the d2d queue
ruleset mesh_in: arrival_t; d2d_in: arrival_t; retire: retire_t; response: response_t do
rule "cycle"
  (retire = ENTRIES
     | (entry[retire].live & entry[retire].owner
        & !entry[retire].snoop_mesh & !entry[retire].snoop_d2d))
  & (response = 0
     | (entry[(response - 1) / 2].live & entry[(response - 1) / 2].owner
        & ((response - 1) % 2 = 0 -> entry[(response - 1) / 2].snoop_mesh)
        & ((response - 1) % 2 = 1 -> entry[(response - 1) / 2].snoop_d2d)))
==>
var
  winner: die_t;
  granted: boolean;
  grant_pair: pair_t;
  grant_entry: 0..ENTRIES;
  grant_held: boolean;
  grant_linked: boolean;
  link_target: entry_t;
  candidate: array [die_t] of boolean;
  consumed: array [die_t] of boolean;
  starving: array [die_t] of boolean;
  retiring: boolean;
  retire_pair: pair_t;
  occupied_next: array [pair_t] of count_t;
  unused_next: 0..CLASSES*DIES*MINIMUM_MAX;
  shared_next: -ENTRIES*2..ENTRIES*2;
  free_delta: -1..1;
  held_delta: -1..1;
  into_shared: boolean;
  disarm: boolean;
  take_hold: boolean;
  release_hold: boolean;
  payload_conflict: boolean;
  arrival: arrival_t;
begin
  retiring := retire != ENTRIES;
  granted := false;
  grant_held := false;
  grant_linked := false;
  for d: die_t do
    consumed[d] := false;
    candidate[d] := false;
    starving[d] := false;
  end;

  -- allocation-grant stage, from the registered state
  for d: die_t do
    if head[d].valid then
      candidate[d] := can_take(pair_of(head[d].kind, d));
      starving[d] := starvation[pair_of(head[d].kind, d)] > THRESHOLD;
    end;
  end;

  if candidate[0] & candidate[1] then
    if starving[0] != starving[1] then
      if starving[0] then winner := 0; else winner := 1; end;
    else
      winner := priority;
    end;
    granted := true;
  elsif candidate[0] then
    winner := 0;
    granted := true;
  elsif candidate[1] then
    winner := 1;
    granted := true;
  end;

  if granted then
    grant_pair := pair_of(head[winner].kind, winner);
    if hold.state = HOLD_HELD & hold.pair = grant_pair then
      grant_entry := hold.entry;
      grant_held := true;
    else
      grant_entry := ENTRIES;
      for e: entry_t do
        if grant_entry = ENTRIES & !entry[e].live & !is_held(e) then
          grant_entry := e;
        end;
      end;
      assert "grant without a free unheld entry" grant_entry != ENTRIES;
    end;
    assert "grant of a live entry" !entry[grant_entry].live;

    if head[winner].line = LINE_X then
      for e: entry_t do
        if entry[e].live & entry[e].line = LINE_X & entry[e].tail then
          grant_linked := true;
          link_target := e;
        end;
      end;
    end;
    consumed[winner] := true;
    priority := 1 - winner;
  end;

  for d: die_t do
    if head[d].valid & !candidate[d] then
      consumed[d] := true;
      if enable | !CLEAR_STARVATION_WHEN_DISABLED then
        if starvation[pair_of(head[d].kind, d)] <= THRESHOLD then
          starvation[pair_of(head[d].kind, d)] := starvation[pair_of(head[d].kind, d)] + 1;
        end;
      end;
    end;
  end;

  -- occupancy and the pool an entry frees into
  for p: pair_t do
    occupied_next[p] := occupancy[p];
  end;
  if granted then
    occupied_next[grant_pair] := occupied_next[grant_pair] + 1;
  end;
  if retiring then
    retire_pair := entry[retire].pair;
    occupied_next[retire_pair] := occupied_next[retire_pair] - 1;
    into_shared := occupied_next[retire_pair] >= minimum[retire_pair];
  end;

  -- starvation hold
  disarm := granted & hold.state = HOLD_ARMED & hold.pair = grant_pair;
  take_hold := retiring & hold.state = HOLD_ARMED & !disarm
             & (into_shared | !HOLD_FROM_SHARED_POOL);
  release_hold := hold.state = HOLD_HELD & !grant_held & hold.timer = 0;
  if !enable & CLEAR_STARVATION_WHEN_DISABLED then
    take_hold := false;
    release_hold := hold.state = HOLD_HELD;
  end;
  free_delta := 0;
  held_delta := 0;
  if granted then
    free_delta := free_delta - 1;
  end;
  if retiring then
    free_delta := free_delta + 1;
  end;
  if grant_held | release_hold then
    held_delta := held_delta - 1;
  end;
  if take_hold then
    held_delta := held_delta + 1;
  end;

  -- registered sums, from each pair's net change in the cycle
  unused_next := unused;
  if granted then
    unused_next := unused_next - unused_of(grant_pair, occupancy[grant_pair])
                 + unused_of(grant_pair, occupied_next[grant_pair]);
  end;
  if retiring & !(granted & retire_pair = grant_pair) then
    unused_next := unused_next - unused_of(retire_pair, occupancy[retire_pair])
                 + unused_of(retire_pair, occupied_next[retire_pair]);
  end;
  shared_next := shared + free_delta - (unused_next - unused) - held_delta;
  assert "shared-pool count underflow" shared_next >= 0;
  unused := unused_next;
  shared := shared_next;
  for p: pair_t do
    occupancy[p] := occupied_next[p];
  end;

  if take_hold then
    hold.state := HOLD_HELD;
    hold.entry := retire;
    hold.timer := HOLD_CYCLES;
    cover "hold taken" true;
  elsif grant_held | release_hold | disarm then
    undefine hold;
    hold.state := HOLD_NONE;
  elsif hold.state = HOLD_HELD then
    hold.timer := hold.timer - 1;
  end;
  if !enable & CLEAR_STARVATION_WHEN_DISABLED then
    for p: pair_t do
      starvation[p] := 0;
    end;
    if hold.state = HOLD_ARMED then
      undefine hold;
      hold.state := HOLD_NONE;
    end;
  end;

  if granted & payload_write.valid & response != 0 then
    cover "back-to-back grants during a snoop response" true;
  end;

  -- payload port: the write built by last cycle's grant, and snoop status
  payload_conflict := payload_write.valid & status_write.valid;
  assert "payload written twice in one cycle" !payload_conflict;
  if payload_write.valid then
    entry[payload_write.entry].payload_writes := entry[payload_write.entry].payload_writes + 1;
  end;
  if status_write.valid then
    if entry[status_write.entry].live then
      entry[status_write.entry].payload_writes := entry[status_write.entry].payload_writes + 1;
    end;
  end;
  undefine status_write;
  status_write.valid := false;
  if response != 0 & !SNOOP_STATUS_IN_FLOPS then
    status_write.valid := true;
    status_write.entry := (response - 1) / 2;
  end;

  -- snoop responses into the entry engine
  if response != 0 then
    if (response - 1) % 2 = 0 then
      entry[(response - 1) / 2].snoop_mesh := false;
    else
      entry[(response - 1) / 2].snoop_d2d := false;
    end;
  end;

  -- retirement and successor promotion
  if retiring then
    for e: entry_t do
      if entry[e].live & !entry[e].owner & entry[e].pred = retire then
        entry[e].owner := true;
        undefine entry[e].pred;
      end;
    end;
    free_entry(retire);
  end;

  -- new entry
  undefine payload_write;
  payload_write.valid := false;
  if granted then
    entry[grant_entry].live := true;
    entry[grant_entry].pair := grant_pair;
    entry[grant_entry].line := head[winner].line;
    entry[grant_entry].tail := head[winner].line = LINE_X;
    entry[grant_entry].payload_writes := 0;
    entry[grant_entry].owner := !grant_linked;
    if grant_linked then
      entry[link_target].tail := false;
      if retiring & link_target = retire & PROMOTE_LINK_AT_RETIRE then
        entry[grant_entry].owner := true;
        cover "link behind a retiring owner" true;
      else
        entry[grant_entry].pred := link_target;
      end;
    end;
    entry[grant_entry].snoop_mesh := head[winner].kind = 0;
    entry[grant_entry].snoop_d2d := head[winner].kind = 0;
    payload_write.valid := true;
    payload_write.entry := grant_entry;
    starvation[grant_pair] := 0;
  end;

  -- arm the hold for the lowest starving pair
  if hold.state = HOLD_NONE & (enable | !CLEAR_STARVATION_WHEN_DISABLED) then
    for p: pair_t do
      if hold.state = HOLD_NONE & starvation[p] > THRESHOLD then
        hold.state := HOLD_ARMED;
        hold.pair := p;
      end;
    end;
  end;

  -- queue heads
  for d: die_t do
    if consumed[d] then
      undefine head[d];
      head[d].valid := false;
    end;
    if d = 0 then arrival := mesh_in; else arrival := d2d_in; end;
    if arrival != 0 then
      assume !head[d].valid;
      head[d].valid := true;
      head[d].kind := (arrival - 1) / 2;
      if (arrival - 1) % 2 = 0 then
        head[d].line := LINE_X;
      else
        head[d].line := LINE_OTHER;
      end;
    end;
  end;
end;
end;

rule "set enable"
  !enable
==>
begin
  enable := true;
end;

rule "clear enable"
  enable
==>
begin
  enable := false;
  if CLEAR_STARVATION_WHEN_DISABLED then
    for p: pair_t do
      starvation[p] := 0;
    end;
    if hold.state = HOLD_HELD then
      shared := shared + 1;
    end;
    undefine hold;
    hold.state := HOLD_NONE;
  end;
end;

ruleset pair: pair_t; value: minimum_t do
rule "write minimum"
  !enable & idle() & minimum[pair] != value
==>
begin
  assert "hold outlives reconfiguration"
    hold.state = HOLD_NONE & forall p: pair_t do starvation[p] = 0 end;
  if !REFUSE_MINIMUM_OVERFLOW | minimum_sum() - minimum[pair] + value <= ENTRIES then
    minimum[pair] := value;
    unused := unused_sum();
    shared := free_count() - unused_sum() - held_count();
  end;
end;
end;

invariant "minimums within ENTRIES"
  minimum_sum() <= ENTRIES;

invariant "registered sums match the tables"
  unused = unused_sum()
  & shared + unused + held_count() = free_count();

invariant "reservations backed by free entries"
  free_count() - held_count() >= unused_sum();

invariant "held entry is free"
  hold.state = HOLD_HELD -> !entry[hold.entry].live;

invariant "one owner per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].live & entry[b].live & entry[a].line = LINE_X & entry[b].line = LINE_X)
      -> !(entry[a].owner & entry[b].owner)
  end end;

invariant "one tail per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].live & entry[b].live & entry[a].line = LINE_X & entry[b].line = LINE_X)
      -> !(entry[a].tail & entry[b].tail)
  end end;

invariant "waiting entry has a live predecessor"
  forall e: entry_t do
    (entry[e].live & !entry[e].owner)
      -> (entry[e].line = LINE_X & entry[entry[e].pred].live & entry[entry[e].pred].line = LINE_X)
  end;

invariant "payload written once at allocation"
  forall e: entry_t do
    entry[e].live -> entry[e].payload_writes <= 1
  end;

invariant "line X has an owner"
  (exists e: entry_t do entry[e].live & entry[e].line = LINE_X end)
    -> (exists e: entry_t do entry[e].live & entry[e].line = LINE_X & entry[e].owner end);

cover "full occupancy" free_count() = 0;

liveness "slice can drain" idle();
