const
  ENTRIES: 3;
  DIES: 2;
  THRESHOLD: 0;
  HOLD_CYCLES: 2;
  MINIMUM_MAX: 2;

  -- hazard switches, true in the design
  PROMOTE_LINK_AT_RETIRE: true;
  HOLD_FROM_SHARED_POOL: true;
  REFUSE_MINIMUM_OVERFLOW: true;
  KEEP_SHARED_ENTRY: true;
  SNOOP_STATUS_IN_FLOPS: true;
  CLEAR_STARVATION_WHEN_DISABLED: true;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  die_t: 0..DIES-1;
  pair_t: 0..DIES-1;
  line_t: enum { LINE_X, LINE_OTHER };
  starve_t: 0..THRESHOLD+1;
  timer_t: 0..HOLD_CYCLES-1;
  minimum_t: 0..MINIMUM_MAX;
  minimum_sum_t: 0..DIES*MINIMUM_MAX;

  -- 0 is no arrival, 1 a request to line X, 2 one to another line
  arrival_t: 0..2;
  -- one bit an entry
  retire_t: 0..(1 << ENTRIES) - 1;
  response_t: 0..ENTRIES;

  request_t: record
    valid: boolean;
    line: line_t;
  end;

  entry_rec_t: record
    live: boolean;
    pair: pair_t;
    line: line_t;
    owner: boolean;
    tail: boolean;
    pred: entry_t;
    snooping: boolean;
  end;

  hold_state_t: enum { HOLD_NONE, HOLD_HELD };

  hold_rec_t: record
    state: hold_state_t;
    pair: pair_t;
    entry: entry_t;
    timer: timer_t;
  end;

var
  entry: array [entry_t] of entry_rec_t;
  occupancy: array [pair_t] of count_t;
  minimum: array [pair_t] of minimum_t;
  starvation: array [pair_t] of starve_t;
  unused: minimum_sum_t;
  shared: -ENTRIES..ENTRIES;
  hold: hold_rec_t;
  head: array [die_t] of request_t;
  priority: die_t;
  enable: boolean;
  payload_write: boolean;
  status_write: boolean;

function unused_of(pair: pair_t; occupied: count_t): minimum_t;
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

function held_count(): 0..1;
begin
  if hold.state = HOLD_HELD then
    return 1;
  end;
  return 0;
end;

function unused_sum(): minimum_sum_t;
var
  n: minimum_sum_t;
begin
  n := 0;
  for p: pair_t do
    n := n + unused_of(p, occupancy[p]);
  end;
  return n;
end;

function minimum_sum(): minimum_sum_t;
var
  n: minimum_sum_t;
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

-- head that the allocation stage decides this cycle, DIES if none
function picked_die(): 0..DIES;
var
  starving: array [die_t] of boolean;
begin
  for d: die_t do
    starving[d] := head[d].valid & starvation[d] > THRESHOLD;
  end;
  if head[0].valid & head[1].valid then
    if starving[0] = starving[1] then
      return priority;
    elsif starving[0] then
      return 0;
    end;
    return 1;
  elsif head[0].valid then
    return 0;
  elsif head[1].valid then
    return 1;
  end;
  return DIES;
end;

function retires(mask: retire_t; e: entry_t): boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

function retirable(mask: retire_t): boolean;
begin
  return forall e: entry_t do
           retires(mask, e) -> (entry[e].live & entry[e].owner & !entry[e].snooping)
         end;
end;

function is_held(e: entry_t): boolean;
begin
  return hold.state = HOLD_HELD & hold.entry = e;
end;

function idle(): boolean;
begin
  return forall e: entry_t do !entry[e].live end;
end;

function line_owners(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].live & entry[e].line = LINE_X & entry[e].owner then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_tails(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].live & entry[e].line = LINE_X & entry[e].tail then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].live := false;
end;

procedure clear_hold();
begin
  undefine hold;
  hold.state := HOLD_NONE;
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
  clear_hold();
  for d: die_t do
    undefine head[d];
    head[d].valid := false;
  end;
  priority := 0;
  enable := false;
  payload_write := false;
  status_write := false;
end;

-- one clock edge: die 0 queues on the mesh port, die 1 on the d2d port
ruleset mesh_in: arrival_t; d2d_in: arrival_t; retire: retire_t; response: response_t do
rule "cycle"
  (response = ENTRIES
   | (entry[response].live & entry[response].owner & entry[response].snooping))
  & (retire = 0 | retirable(retire))
  & (mesh_in = 0 | !head[0].valid | picked_die() = 0)
  & (d2d_in = 0 | !head[1].valid | picked_die() = 1)
==>
var
  picked: 0..DIES;
  pair: pair_t;
  granted: boolean;
  grant_entry: 0..ENTRIES;
  grant_held: boolean;
  grant_linked: boolean;
  link_target: entry_t;
  starving_pair: 0..DIES;
  hold_entry: 0..ENTRIES;
  retire_pair: pair_t;
  earlier: array [pair_t] of count_t;
  occupied_next: array [pair_t] of count_t;
  unused_next: minimum_sum_t;
  shared_next: -ENTRIES*2..ENTRIES*2;
  free_delta: -1..ENTRIES;
  held_delta: -1..1;
  take_hold: boolean;
  release_hold: boolean;
  counting: boolean;
  arrival: arrival_t;
begin
  counting := enable | !CLEAR_STARVATION_WHEN_DISABLED;
  granted := false;
  grant_held := false;
  grant_linked := false;
  starving_pair := DIES;
  for p: pair_t do
    if starving_pair = DIES & starvation[p] > THRESHOLD then
      starving_pair := p;
    end;
  end;

  -- allocation-grant stage, from the registered state
  picked := picked_die();
  if picked != DIES then
    pair := picked;
    priority := 1 - picked;
    if can_take(pair) then
      granted := true;
      if hold.state = HOLD_HELD & hold.pair = pair then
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
      if head[picked].line = LINE_X then
        for e: entry_t do
          if entry[e].live & entry[e].line = LINE_X & entry[e].tail then
            grant_linked := true;
            link_target := e;
          end;
        end;
      end;
    elsif counting & starvation[pair] <= THRESHOLD then
      starvation[pair] := starvation[pair] + 1;
    end;
  end;

  -- retirements, and the entry a starving pair may hold
  for p: pair_t do
    earlier[p] := 0;
    occupied_next[p] := occupancy[p];
  end;
  free_delta := 0;
  hold_entry := ENTRIES;
  for e: entry_t do
    if retires(retire, e) then
      retire_pair := entry[e].pair;
      if hold_entry = ENTRIES
         & (occupancy[retire_pair] - earlier[retire_pair] > minimum[retire_pair] | !HOLD_FROM_SHARED_POOL) then
        hold_entry := e;
      end;
      earlier[retire_pair] := earlier[retire_pair] + 1;
      occupied_next[retire_pair] := occupied_next[retire_pair] - 1;
      free_delta := free_delta + 1;
    end;
  end;
  if granted then
    occupied_next[pair] := occupied_next[pair] + 1;
    free_delta := free_delta - 1;
  end;
  if earlier[0] + earlier[1] > 1 then
    cover "two retirements in one cycle" true;
  end;

  -- hold, started and ended only from the registered hold state
  take_hold := counting & hold.state = HOLD_NONE & starving_pair != DIES & hold_entry != ENTRIES;
  release_hold := hold.state = HOLD_HELD & !grant_held & hold.timer = 0;
  held_delta := 0;
  if grant_held | release_hold then
    held_delta := -1;
  end;
  if take_hold then
    held_delta := 1;
  end;

  -- registered sums
  unused_next := 0;
  for p: pair_t do
    unused_next := unused_next + unused_of(p, occupied_next[p]);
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
    hold.pair := starving_pair;
    hold.entry := hold_entry;
    hold.timer := HOLD_CYCLES - 1;
    cover "hold taken" true;
  elsif grant_held then
    clear_hold();
    cover "held entry taken by its pair" true;
  elsif release_hold then
    starvation[hold.pair] := 0;
    clear_hold();
    cover "hold timed out" true;
  elsif hold.state = HOLD_HELD then
    hold.timer := hold.timer - 1;
  end;

  if granted & payload_write & response != ENTRIES then
    cover "back-to-back grants during a snoop response" true;
  end;

  -- payload port: last cycle's allocation and, in the hazard, snoop status
  assert "payload written twice in one cycle" !(payload_write & status_write);
  status_write := response != ENTRIES & !SNOOP_STATUS_IN_FLOPS;
  if response != ENTRIES then
    entry[response].snooping := false;
  end;

  -- retirement and successor promotion
  for r: entry_t do
    if retires(retire, r) then
      for e: entry_t do
        if entry[e].live & !entry[e].owner then
          if entry[e].pred = r then
            entry[e].owner := true;
            undefine entry[e].pred;
          end;
        end;
      end;
    end;
  end;
  for r: entry_t do
    if retires(retire, r) then
      free_entry(r);
    end;
  end;

  -- new entry, its payload written next cycle
  payload_write := granted;
  if granted then
    entry[grant_entry].live := true;
    entry[grant_entry].pair := pair;
    entry[grant_entry].line := head[picked].line;
    entry[grant_entry].tail := head[picked].line = LINE_X;
    entry[grant_entry].snooping := head[picked].line = LINE_X;
    entry[grant_entry].owner := !grant_linked;
    if grant_linked then
      entry[link_target].tail := false;
      if retires(retire, link_target) & PROMOTE_LINK_AT_RETIRE then
        entry[grant_entry].owner := true;
        cover "link behind a retiring owner" true;
      else
        entry[grant_entry].pred := link_target;
      end;
    end;
    starvation[pair] := 0;
  end;

  -- queue heads
  if picked != DIES then
    undefine head[picked];
    head[picked].valid := false;
  end;
  for d: die_t do
    if d = 0 then
      arrival := mesh_in;
    else
      arrival := d2d_in;
    end;
    if arrival != 0 then
      head[d].valid := true;
      if arrival = 1 then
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
    clear_hold();
  end;
end;

ruleset pair: pair_t; value: minimum_t do
rule "write minimum"
  !enable & idle() & minimum[pair] != value
==>
begin
  assert "starvation state outlives reconfiguration"
    hold.state = HOLD_NONE & forall p: pair_t do starvation[p] = 0 end;
  -- one entry stays outside every reservation, or no entry frees into the shared pool and no hold starts
  if !REFUSE_MINIMUM_OVERFLOW | minimum_sum() - minimum[pair] + value < ENTRIES
     | !KEEP_SHARED_ENTRY & minimum_sum() - minimum[pair] + value = ENTRIES then
    minimum[pair] := value;
    unused := unused_sum();
    shared := free_count() - unused_sum() - held_count();
  end;
end;
end;

-- otherwise no entry ever frees into the shared pool, no hold starts, and a pair with no minimum starves
invariant "a full slice frees an entry into the shared pool"
  free_count() = 0 -> exists p: pair_t do occupancy[p] > minimum[p] end;

invariant "registered sums match the tables"
  unused = unused_sum()
  & shared + unused + held_count() = free_count();

invariant "reservations backed by free entries"
  shared >= 0;

invariant "held entry is free"
  hold.state = HOLD_HELD -> !entry[hold.entry].live;

invariant "one owner and one youngest entry per line"
  line_owners() <= 1 & line_tails() <= 1;

invariant "waiting entry has a live predecessor"
  forall e: entry_t do
    (entry[e].live & !entry[e].owner)
      -> (entry[e].line = LINE_X & entry[entry[e].pred].live & entry[entry[e].pred].line = LINE_X)
  end;

liveness "slice can drain" idle();
