const
  ENTRIES: 3;
  REMOTE_DIES: 2;
  VERSIONS: 2;
  IO_VERSIONS: 1;
  QUEUE_DEPTH: 3;

  -- hazard switches, true in the design
  SNOOP_DATA_SETS_DIRTY_ONLY: true;
  WAIT_FOR_GRANT: true;
  SNOOP_LOCAL_DIE: true;
  MARK_STALE_WRITEBACKS: true;
  ANSWER_AFTER_WRITEBACK_GRANT: true;
  DROP_ANSWERED_WRITEBACK: true;
  WRITE_LINE_AFTER_WRITEBACK_COMP: true;
  RETIRE_WHEN_NOTHING_OWED: true;
  MODIFY_ONLY_UNIQUE: true;
  DROP_UNIQUE_DIE_AT_RETIRE: true;

type
  entry_t: scalarset(ENTRIES);
  -- die 0 is the local die on the mesh, the others are remote behind the adapter
  die_t: 0..REMOTE_DIES;
  remote_t: 1..REMOTE_DIES;
  version_t: 0..VERSIONS;
  io_version_t: 0..IO_VERSIONS;

  op_t: enum {
    READ_LINE, READ_UNIQUE, WRITE_LINE, WRITE_BACK, IO_READ, IO_WRITE,
    RETRY, GRANT, COMP, COMP_DATA, COMP_ACK, WR_DATA,
    SNP_SHARED, SNP_INVALID, SNP_RESP, SNP_RESP_DATA,
    MEM_READ, MEM_WRITE, MEM_DATA, MEM_COMP
  };

  status_t: enum { SNOOP_MISS, SNOOP_SHARED, SNOOP_DIRTY };

  message_t: record
    op: op_t;
    kind: op_t;
    entry: entry_t;
    die: die_t;
    version: version_t;
    -- the copy a merged store started from, defined only for a WriteLine merged into a shared copy
    base: version_t;
    status: array [die_t] of status_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of message_t;
  end;

  phase_t: enum { WAITING, SNOOPING, WRITE_WAIT, MEMORY, ACK_WAIT };

  entry_rec_t: record
    live: boolean;
    kind: op_t;
    die: remote_t;
    owner: boolean;
    pred: entry_t;
    phase: phase_t;
    wait_mesh: boolean;
    wait_d2d: boolean;
    data_owed: -2..2;
    snooped_data: boolean;
    write_data: boolean;
    buffer: version_t;
    written: version_t;
    base: version_t;
    answered: array [die_t] of boolean;
    inherited: array [die_t] of boolean;
    acked: boolean;
    memory_done: boolean;
  end;

  -- CACHE_E is the unmodified copy of a ReadUnique, which its holder may modify
  cache_t: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  slot_state_t: enum { SLOT_IDLE, SLOT_SENT, SLOT_RETRIED, SLOT_GRANTED };

  slot_t: record
    state: slot_state_t;
    kind: op_t;
    entry: entry_t;
    version: version_t;
    base: version_t;
    holds_line: boolean;
  end;

  die_rec_t: record
    cache: cache_t;
    version: version_t;
    request: slot_t;
    writeback: slot_t;
  end;

  adapter_rec_t: record
    active: boolean;
    entry: entry_t;
    waiting: array [remote_t] of boolean;
    status: array [die_t] of status_t;
  end;

var
  entry: array [entry_t] of entry_rec_t;
  die: array [die_t] of die_rec_t;
  adapter: adapter_rec_t;

  -- d2d port, one queue per remote die and channel
  request_in: array [remote_t] of queue_t;
  response_out: array [remote_t] of queue_t;
  data_out: array [remote_t] of queue_t;
  ack_in: array [remote_t] of queue_t;
  data_in: array [remote_t] of queue_t;
  snoop_to_die: array [remote_t] of queue_t;
  d2d_snoop: queue_t;
  d2d_snoop_response: queue_t;

  -- mesh port
  local_snoop: queue_t;
  local_response: queue_t;
  local_data: queue_t;
  memory_request: queue_t;
  memory_response: queue_t;

  memory: version_t;
  io_target: io_version_t;
  latest: version_t;
  io_latest: io_version_t;
  versions_used: version_t;
  io_versions_used: io_version_t;

procedure push(var q: queue_t; m: message_t);
begin
  assert "queue overflow" q.count < QUEUE_DEPTH;
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure clear_queue(var q: queue_t);
begin
  undefine q;
  q.count := 0;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.state := SLOT_IDLE;
end;

function ungranted(s: slot_t): boolean;
begin
  return s.state = SLOT_SENT | s.state = SLOT_RETRIED;
end;

function is_write_class(kind: op_t): boolean;
begin
  return kind = WRITE_LINE | kind = WRITE_BACK | kind = IO_WRITE;
end;

-- messages from the home
procedure send_response(d: remote_t; op: op_t; kind: op_t; e: entry_t);
var
  m: message_t;
begin
  undefine m;
  m.op := op;
  m.kind := kind;
  m.entry := e;
  push(response_out[d], m);
end;

procedure send_retry(d: remote_t; kind: op_t);
var
  m: message_t;
begin
  undefine m;
  m.op := RETRY;
  m.kind := kind;
  push(response_out[d], m);
end;

procedure send_memory(op: op_t; e: entry_t; version: version_t);
var
  m: message_t;
begin
  assert "memory request from an entry that does not own the line" entry[e].owner;
  undefine m;
  m.op := op;
  m.entry := e;
  if op = MEM_WRITE | op = IO_WRITE then
    m.version := version;
  end;
  push(memory_request, m);
end;

procedure send_comp_data(e: entry_t; version: version_t);
var
  m: message_t;
begin
  assert "completion from an entry that does not own the line" entry[e].owner;
  undefine m;
  m.op := COMP_DATA;
  m.entry := e;
  m.version := version;
  push(data_out[entry[e].die], m);
end;

procedure send_snoops(e: entry_t; op: op_t);
var
  m: message_t;
begin
  assert "snoop from an entry that does not own the line" entry[e].owner;
  undefine m;
  m.op := op;
  m.entry := e;
  m.die := entry[e].die;
  entry[e].phase := SNOOPING;
  entry[e].data_owed := 0;
  entry[e].snooped_data := false;
  entry[e].wait_mesh := SNOOP_LOCAL_DIE;
  if SNOOP_LOCAL_DIE then
    push(local_snoop, m);
  end;
  entry[e].wait_d2d := REMOTE_DIES > 1;
  if REMOTE_DIES > 1 then
    push(d2d_snoop, m);
  end;
end;

procedure retire(e: entry_t);
begin
  undefine entry[e];
  entry[e].live := false;
end;

procedure finish(e: entry_t);
begin
  assert "completion from an entry that does not own the line" entry[e].owner;
  send_response(entry[e].die, COMP, entry[e].kind, e);
end;

-- move an owner on as far as the messages it holds allow, done when it may retire
procedure advance(e: entry_t; var done: boolean);
var
  snoops_done: boolean;
begin
  done := false;
  snoops_done := entry[e].phase = SNOOPING & !entry[e].wait_mesh & !entry[e].wait_d2d
                 & entry[e].data_owed = 0;
  switch entry[e].kind
  case READ_LINE, READ_UNIQUE:
    if snoops_done then
      if entry[e].snooped_data then
        send_memory(MEM_WRITE, e, entry[e].buffer);
        send_comp_data(e, entry[e].buffer);
        entry[e].phase := ACK_WAIT;
        entry[e].memory_done := false;
        entry[e].acked := false;
      else
        send_memory(MEM_READ, e, 0);
        entry[e].phase := MEMORY;
      end;
    end;
  case WRITE_LINE:
    if snoops_done then
      entry[e].phase := WRITE_WAIT;
    end;
    if entry[e].phase = WRITE_WAIT & entry[e].write_data then
      assert "store merged into data older than the latest write"
        isundefined(entry[e].base) | entry[e].base = latest;
      latest := entry[e].written;
      send_memory(MEM_WRITE, e, entry[e].buffer);
      entry[e].phase := MEMORY;
    end;
  case WRITE_BACK:
    if entry[e].phase = WRITE_WAIT
       & (entry[e].write_data | !RETIRE_WHEN_NOTHING_OWED & entry[e].inherited[entry[e].die]) then
      if MARK_STALE_WRITEBACKS & entry[e].inherited[entry[e].die] then
        cover "stale write-back completes without writing memory" true;
        finish(e);
        done := true;
      else
        assert "write-back writes data older than the latest write" entry[e].buffer = latest;
        send_memory(MEM_WRITE, e, entry[e].buffer);
        entry[e].phase := MEMORY;
      end;
    end;
  case IO_WRITE:
    if entry[e].phase = WRITE_WAIT & entry[e].write_data then
      io_latest := entry[e].written;
      send_memory(IO_WRITE, e, entry[e].buffer);
      entry[e].phase := MEMORY;
    end;
  end;
end;

procedure start_owner(e: entry_t; var done: boolean);
begin
  entry[e].owner := true;
  undefine entry[e].pred;
  switch entry[e].kind
  case READ_LINE:
    send_snoops(e, SNP_SHARED);
  case READ_UNIQUE, WRITE_LINE:
    send_snoops(e, SNP_INVALID);
  case WRITE_BACK, IO_WRITE:
    entry[e].phase := WRITE_WAIT;
  case IO_READ:
    send_memory(IO_READ, e, 0);
    entry[e].phase := MEMORY;
  end;
  advance(e, done);
end;

-- the successor becomes owner with the answered dies, and a stale write-back holding its data completes at once
procedure retire_and_pass(e: entry_t);
var
  current: entry_t;
  successor: entry_t;
  found: boolean;
  done: boolean;
  passed: array [die_t] of boolean;
  unique_die: array [die_t] of boolean;
begin
  current := e;
  done := true;
  while done do
    -- a retiring ReadUnique has given its die newer data, so that die's earlier answers are not passed on
    for d: die_t do
      passed[d] := MARK_STALE_WRITEBACKS & (entry[current].answered[d] | entry[current].inherited[d])
                   & !(DROP_UNIQUE_DIE_AT_RETIRE & entry[current].kind = READ_UNIQUE & d = entry[current].die);
      unique_die[d] := entry[current].kind = READ_UNIQUE & d = entry[current].die
                       & (entry[current].answered[d] | entry[current].inherited[d]);
    end;
    retire(current);
    found := false;
    for s: entry_t do
      if entry[s].live & !entry[s].owner then
        if entry[s].pred = current then
          successor := s;
          found := true;
        end;
      end;
    end;
    done := false;
    if found then
      current := successor;
      for d: die_t do
        entry[current].inherited[d] := entry[current].inherited[d] | passed[d];
        if passed[d] & entry[current].kind = WRITE_BACK & d = entry[current].die then
          cover "write-back inherits its own die's answer" true;
        end;
        if unique_die[d] & entry[current].kind = WRITE_BACK & d = entry[current].die then
          cover "write-back behind its own die's ReadUnique" true;
        end;
      end;
      start_owner(current, done);
    end;
  end;
end;

procedure advance_and_retire(e: entry_t);
var
  done: boolean;
begin
  advance(e, done);
  if done then
    retire_and_pass(e);
  end;
end;

-- a snoop answered by one die, from its cache or its write-back buffer
procedure answer_snoop(d: die_t; op: op_t; var status: status_t; var data: boolean; var version: version_t);
begin
  data := false;
  status := SNOOP_MISS;
  if die[d].cache = CACHE_M then
    status := SNOOP_DIRTY;
    data := true;
    version := die[d].version;
    if d != 0 then
      cover "remote die supplies its modified line" true;
    end;
    if op = SNP_SHARED then
      die[d].cache := CACHE_S;
    end;
  elsif d != 0 & die[d].writeback.state != SLOT_IDLE & die[d].writeback.holds_line then
    status := SNOOP_DIRTY;
    data := true;
    version := die[d].writeback.version;
    cover "write-back buffer answers a snoop" true;
    if die[d].writeback.state = SLOT_GRANTED then
      cover "write-back buffer answers after its Grant" true;
    end;
    -- a write-back buffer gives its line up to a SnpInvalid, so it never answers with overwritten data
    if op = SNP_INVALID then
      die[d].writeback.holds_line := false;
    end;
    if die[d].writeback.state = SLOT_RETRIED & DROP_ANSWERED_WRITEBACK then
      cover "retried write-back dropped after its die answered" true;
      clear_slot(die[d].writeback);
    end;
  elsif die[d].cache = CACHE_S | die[d].cache = CACHE_E then
    status := SNOOP_SHARED;
    if op = SNP_SHARED then
      die[d].cache := CACHE_S;
    end;
  end;
  if op = SNP_INVALID then
    die[d].cache := CACHE_I;
    undefine die[d].version;
  end;
end;

procedure die_sends(d: remote_t; op: op_t);
var
  m: message_t;
begin
  undefine m;
  m.op := op;
  push(request_in[d], m);
end;

function die_may_request(d: remote_t): boolean;
begin
  return !WAIT_FOR_GRANT | (!ungranted(die[d].request) & !ungranted(die[d].writeback));
end;

function quiet(): boolean;
begin
  return (forall e: entry_t do !entry[e].live end)
       & (forall d: remote_t do
            request_in[d].count = 0 & response_out[d].count = 0 & data_out[d].count = 0
            & ack_in[d].count = 0 & data_in[d].count = 0 & snoop_to_die[d].count = 0
            & die[d].request.state = SLOT_IDLE & die[d].writeback.state = SLOT_IDLE
          end)
       & !adapter.active
       & d2d_snoop.count = 0 & d2d_snoop_response.count = 0
       & local_snoop.count = 0 & local_response.count = 0 & local_data.count = 0
       & memory_request.count = 0 & memory_response.count = 0;
end;

function owners(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].live & entry[e].owner then
      n := n + 1;
    end;
  end;
  return n;
end;

function successors(p: entry_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].live & !entry[e].owner then
      if entry[e].pred = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function writers(): 0..REMOTE_DIES+1;
var
  n: 0..REMOTE_DIES+1;
begin
  n := 0;
  for d: die_t do
    if die[d].cache = CACHE_M | die[d].cache = CACHE_E then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(): 0..REMOTE_DIES+1;
var
  n: 0..REMOTE_DIES+1;
begin
  n := 0;
  for d: die_t do
    if die[d].cache != CACHE_I then
      n := n + 1;
    end;
  end;
  return n;
end;

-- die modified starts with X modified if dirty, the only way a die holds X dirty
ruleset modified: die_t; dirty: boolean do
startstate
begin
  for e: entry_t do
    retire(e);
  end;
  for d: die_t do
    undefine die[d];
    die[d].cache := CACHE_I;
    clear_slot(die[d].request);
    clear_slot(die[d].writeback);
  end;
  undefine adapter;
  adapter.active := false;
  for d: remote_t do
    clear_queue(request_in[d]);
    clear_queue(response_out[d]);
    clear_queue(data_out[d]);
    clear_queue(ack_in[d]);
    clear_queue(data_in[d]);
    clear_queue(snoop_to_die[d]);
  end;
  clear_queue(d2d_snoop);
  clear_queue(d2d_snoop_response);
  clear_queue(local_snoop);
  clear_queue(local_response);
  clear_queue(local_data);
  clear_queue(memory_request);
  clear_queue(memory_response);
  memory := 0;
  io_target := 0;
  io_latest := 0;
  io_versions_used := 0;
  latest := 0;
  versions_used := 0;
  if dirty then
    die[modified].cache := CACHE_M;
    die[modified].version := 1;
    latest := 1;
    versions_used := 1;
  end;
end;
end;

-- remote requesters
ruleset d: remote_t do

  rule "die sends ReadLine"
    die[d].request.state = SLOT_IDLE & die[d].cache = CACHE_I & die_may_request(d)
  ==>
  begin
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := READ_LINE;
    die_sends(d, READ_LINE);
  end;

  rule "die sends WriteLine"
    die[d].request.state = SLOT_IDLE & die[d].cache = CACHE_I & die_may_request(d)
    & versions_used < VERSIONS
    & (!WRITE_LINE_AFTER_WRITEBACK_COMP | die[d].writeback.state = SLOT_IDLE)
  ==>
  begin
    versions_used := versions_used + 1;
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := WRITE_LINE;
    die[d].request.version := versions_used;
    die_sends(d, WRITE_LINE);
  end;

  rule "die sends ReadUnique"
    die[d].request.state = SLOT_IDLE & die[d].cache = CACHE_I & die_may_request(d)
    & (!WRITE_LINE_AFTER_WRITEBACK_COMP | die[d].writeback.state = SLOT_IDLE)
  ==>
  begin
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := READ_UNIQUE;
    die_sends(d, READ_UNIQUE);
  end;

  -- one store a ReadUnique, since a second store into a modified line changes nothing at the home
  rule "die stores into its unique line"
    die[d].cache = CACHE_E & versions_used < VERSIONS
  ==>
  begin
    assert "store merged into data older than the latest write" die[d].version = latest;
    versions_used := versions_used + 1;
    die[d].cache := CACHE_M;
    die[d].version := versions_used;
    latest := versions_used;
  end;

  -- off in the design: a die merges a store into its ReadLine copy and writes the line with WriteLine
  rule "die merges a store into a shared copy"
    !MODIFY_ONLY_UNIQUE & die[d].cache = CACHE_S & die[d].request.state = SLOT_IDLE & die_may_request(d)
    & versions_used < VERSIONS & die[d].writeback.state = SLOT_IDLE
  ==>
  begin
    versions_used := versions_used + 1;
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := WRITE_LINE;
    die[d].request.version := versions_used;
    die[d].request.base := die[d].version;
    die[d].cache := CACHE_I;
    undefine die[d].version;
    die_sends(d, WRITE_LINE);
  end;

  rule "die sends IoRead"
    die[d].request.state = SLOT_IDLE & die_may_request(d)
  ==>
  begin
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := IO_READ;
    die_sends(d, IO_READ);
  end;

  rule "die sends IoWrite"
    die[d].request.state = SLOT_IDLE & die_may_request(d) & io_versions_used < IO_VERSIONS
  ==>
  begin
    io_versions_used := io_versions_used + 1;
    die[d].request.state := SLOT_SENT;
    die[d].request.kind := IO_WRITE;
    die[d].request.version := io_versions_used;
    die_sends(d, IO_WRITE);
  end;

  rule "die evicts dirty line"
    die[d].cache = CACHE_M & die[d].writeback.state = SLOT_IDLE & die_may_request(d)
  ==>
  begin
    die[d].writeback.state := SLOT_SENT;
    die[d].writeback.version := die[d].version;
    die[d].writeback.holds_line := true;
    die[d].cache := CACHE_I;
    undefine die[d].version;
    die_sends(d, WRITE_BACK);
  end;

  rule "die drops clean line"
    die[d].cache = CACHE_S | die[d].cache = CACHE_E
  ==>
  begin
    die[d].cache := CACHE_I;
    undefine die[d].version;
  end;

  rule "die resends request"
    die[d].request.state = SLOT_RETRIED
    & (!WAIT_FOR_GRANT | !ungranted(die[d].writeback))
  ==>
  begin
    die[d].request.state := SLOT_SENT;
    die_sends(d, die[d].request.kind);
  end;

  rule "die resends write-back"
    die[d].writeback.state = SLOT_RETRIED
    & (!WAIT_FOR_GRANT | !ungranted(die[d].request))
  ==>
  begin
    die[d].writeback.state := SLOT_SENT;
    die_sends(d, WRITE_BACK);
  end;

  rule "die receives response"
    response_out[d].count > 0
  ==>
  var
    m: message_t;
    wr: message_t;
  begin
    m := response_out[d].item[0];
    pop(response_out[d]);
    switch m.op
    case RETRY:
      if m.kind = WRITE_BACK then
        if die[d].writeback.state != SLOT_SENT then error "Retry for a write-back not sent"; end;
        die[d].writeback.state := SLOT_RETRIED;
      else
        if die[d].request.state != SLOT_SENT | die[d].request.kind != m.kind then
          error "Retry for a request not sent";
        end;
        die[d].request.state := SLOT_RETRIED;
      end;
    case GRANT:
      undefine wr;
      wr.op := WR_DATA;
      wr.entry := m.entry;
      if m.kind = WRITE_BACK then
        if die[d].writeback.state != SLOT_SENT then error "Grant for a write-back not sent"; end;
        die[d].writeback.state := SLOT_GRANTED;
        die[d].writeback.entry := m.entry;
        wr.version := die[d].writeback.version;
        push(data_in[d], wr);
      else
        if die[d].request.state != SLOT_SENT | die[d].request.kind != m.kind then
          error "Grant for a request not sent";
        end;
        die[d].request.state := SLOT_GRANTED;
        die[d].request.entry := m.entry;
        if m.kind = WRITE_LINE | m.kind = IO_WRITE then
          wr.version := die[d].request.version;
          if !isundefined(die[d].request.base) then
            wr.base := die[d].request.base;
          end;
          push(data_in[d], wr);
        end;
      end;
    case COMP:
      if m.kind = WRITE_BACK then
        if die[d].writeback.state != SLOT_GRANTED | die[d].writeback.entry != m.entry then
          error "Comp for a write-back not granted";
        end;
        clear_slot(die[d].writeback);
      else
        if die[d].request.state != SLOT_GRANTED | die[d].request.entry != m.entry
           | !(m.kind = WRITE_LINE | m.kind = IO_WRITE) then
          error "Comp for a request not granted";
        end;
        clear_slot(die[d].request);
      end;
    else
      error "unexpected message on the response channel";
    end;
  end;

  -- the slice holds CompData until its Grant has left, and CompData never overtakes that Grant
  rule "die receives CompData"
    data_out[d].count > 0
    & !exists i: 0..QUEUE_DEPTH-1 do
         i < response_out[d].count & response_out[d].item[i].op = GRANT
         & response_out[d].item[i].entry = data_out[d].item[0].entry
       end
  ==>
  var
    m: message_t;
    ack: message_t;
  begin
    m := data_out[d].item[0];
    pop(data_out[d]);
    if m.op != COMP_DATA then error "unexpected message on the data channel"; end;
    if die[d].request.state != SLOT_GRANTED | die[d].request.entry != m.entry then
      error "CompData for no granted read";
    end;
    if die[d].request.kind = READ_LINE | die[d].request.kind = READ_UNIQUE then
      assert "read returns data older than the latest write" m.version = latest;
      if die[d].request.kind = READ_LINE then
        die[d].cache := CACHE_S;
      else
        die[d].cache := CACHE_E;
      end;
      die[d].version := m.version;
    elsif die[d].request.kind != IO_READ then
      error "CompData for a write";
    end;
    undefine ack;
    ack.op := COMP_ACK;
    ack.entry := m.entry;
    push(ack_in[d], ack);
    clear_slot(die[d].request);
  end;

  -- a die whose write-back is in flight answers only once that write-back's Grant or Retry is in
  rule "die answers snoop"
    snoop_to_die[d].count > 0
    & (!ANSWER_AFTER_WRITEBACK_GRANT | die[d].writeback.state != SLOT_SENT)
  ==>
  var
    m: message_t;
    status: status_t;
    data: boolean;
    version: version_t;
    out: message_t;
  begin
    m := snoop_to_die[d].item[0];
    pop(snoop_to_die[d]);
    if !(m.op = SNP_SHARED | m.op = SNP_INVALID) then error "unexpected snoop"; end;
    if !adapter.active | !adapter.waiting[d] then error "snoop the adapter does not expect"; end;
    answer_snoop(d, m.op, status, data, version);
    adapter.waiting[d] := false;
    adapter.status[d] := status;
    if data then
      undefine out;
      out.op := SNP_RESP_DATA;
      out.entry := m.entry;
      out.version := version;
      push(data_in[d], out);
    end;
  end;

end;

-- the local die is snooped on the mesh
rule "local die answers snoop"
  local_snoop.count > 0
==>
var
  m: message_t;
  status: status_t;
  data: boolean;
  version: version_t;
  out: message_t;
begin
  m := local_snoop.item[0];
  pop(local_snoop);
  if !(m.op = SNP_SHARED | m.op = SNP_INVALID) then error "unexpected snoop"; end;
  answer_snoop(0, m.op, status, data, version);
  undefine out;
  out.op := SNP_RESP;
  out.entry := m.entry;
  out.status[0] := status;
  push(local_response, out);
  if data then
    undefine out;
    out.op := SNP_RESP_DATA;
    out.entry := m.entry;
    out.version := version;
    push(local_data, out);
  end;
end;

rule "local die drops clean line"
  die[0].cache = CACHE_S
==>
begin
  die[0].cache := CACHE_I;
  undefine die[0].version;
end;

-- the adapter sends one snoop to every remote die but the requester, and gathers the answers
rule "adapter forwards snoop"
  d2d_snoop.count > 0 & !adapter.active
==>
var
  m: message_t;
begin
  m := d2d_snoop.item[0];
  pop(d2d_snoop);
  adapter.active := true;
  adapter.entry := m.entry;
  for d: remote_t do
    adapter.waiting[d] := d != m.die;
    if d != m.die then
      push(snoop_to_die[d], m);
    end;
  end;
end;

rule "adapter returns snoop response"
  adapter.active & forall d: remote_t do !adapter.waiting[d] end
==>
var
  m: message_t;
begin
  undefine m;
  m.op := SNP_RESP;
  m.entry := adapter.entry;
  m.status := adapter.status;
  push(d2d_snoop_response, m);
  undefine adapter;
  adapter.active := false;
end;

rule "memory serves request"
  memory_request.count > 0
==>
var
  m: message_t;
  out: message_t;
begin
  m := memory_request.item[0];
  pop(memory_request);
  undefine out;
  out.entry := m.entry;
  switch m.op
  case MEM_READ:
    out.op := MEM_DATA;
    out.version := memory;
  case MEM_WRITE:
    memory := m.version;
    out.op := MEM_COMP;
  case IO_READ:
    out.op := MEM_DATA;
    out.version := io_target;
  case IO_WRITE:
    io_target := m.version;
    out.op := MEM_COMP;
  else
    error "unexpected memory request";
  end;
  push(memory_response, out);
end;

-- home
ruleset d: remote_t; e: entry_t do

  rule "home grants request"
    request_in[d].count > 0 & !entry[e].live
  ==>
  var
    m: message_t;
    tail: entry_t;
    linked: boolean;
    done: boolean;
  begin
    m := request_in[d].item[0];
    pop(request_in[d]);
    if !(m.op = READ_LINE | m.op = READ_UNIQUE | m.op = WRITE_LINE | m.op = WRITE_BACK | m.op = IO_READ
         | m.op = IO_WRITE) then
      error "unexpected message on the request channel";
    end;
    linked := false;
    for t: entry_t do
      if entry[t].live & !exists s: entry_t do entry[s].live & !entry[s].owner & entry[s].pred = t end then
        tail := t;
        linked := true;
      end;
    end;
    entry[e].live := true;
    entry[e].kind := m.op;
    entry[e].die := d;
    entry[e].write_data := false;
    for x: die_t do
      entry[e].answered[x] := false;
      entry[e].inherited[x] := false;
    end;
    entry[e].owner := false;
    entry[e].phase := WAITING;
    send_response(d, GRANT, m.op, e);
    if m.op = WRITE_BACK & snoop_to_die[d].count > 0 then
      cover "write-back granted while its die holds a snoop" true;
    end;
    if !linked then
      start_owner(e, done);
      if done then
        retire_and_pass(e);
      end;
    else
      entry[e].pred := tail;
      if m.op = READ_LINE & exists w: entry_t do
           entry[w].live & entry[w].kind = WRITE_BACK & entry[w].die = d end then
        cover "read waits behind its own die's write-back" true;
      end;
    end;
  end;

end;

ruleset d: remote_t do

  rule "home retries request"
    request_in[d].count > 0
  ==>
  var
    m: message_t;
  begin
    m := request_in[d].item[0];
    pop(request_in[d]);
    if !(m.op = READ_LINE | m.op = READ_UNIQUE | m.op = WRITE_LINE | m.op = WRITE_BACK | m.op = IO_READ
         | m.op = IO_WRITE) then
      error "unexpected message on the request channel";
    end;
    if m.op = WRITE_BACK & snoop_to_die[d].count > 0 then
      cover "write-back retried while its die holds a snoop" true;
    end;
    send_retry(d, m.op);
  end;

  rule "home receives CompAck"
    ack_in[d].count > 0
  ==>
  var
    m: message_t;
    e: entry_t;
  begin
    m := ack_in[d].item[0];
    pop(ack_in[d]);
    e := m.entry;
    if m.op != COMP_ACK | !entry[e].live
       | !(entry[e].kind = READ_LINE | entry[e].kind = READ_UNIQUE | entry[e].kind = IO_READ)
       | entry[e].die != d
       | entry[e].phase != ACK_WAIT | entry[e].acked then
      error "unexpected CompAck";
    end;
    entry[e].acked := true;
    if entry[e].memory_done | !RETIRE_WHEN_NOTHING_OWED then
      retire_and_pass(e);
    end;
  end;

  rule "home receives data from remote die"
    data_in[d].count > 0
  ==>
  var
    m: message_t;
    e: entry_t;
  begin
    m := data_in[d].item[0];
    pop(data_in[d]);
    e := m.entry;
    if m.op = WR_DATA then
      if !entry[e].live | !is_write_class(entry[e].kind) | entry[e].die != d | entry[e].write_data then
        error "unexpected WrData";
      end;
      entry[e].write_data := true;
      entry[e].buffer := m.version;
      entry[e].written := m.version;
      if !isundefined(m.base) then
        entry[e].base := m.base;
      end;
      if entry[e].owner then
        advance_and_retire(e);
      end;
    elsif m.op = SNP_RESP_DATA then
      if !entry[e].live | !entry[e].owner | entry[e].phase != SNOOPING
         | !(entry[e].wait_d2d | entry[e].data_owed > 0) then
        error "unexpected SnpRespData";
      end;
      entry[e].data_owed := entry[e].data_owed - 1;
      if entry[e].kind = WRITE_LINE then
        cover "WriteLine owner snooped dirty data" true;
      end;
      if entry[e].kind = READ_LINE | entry[e].kind = READ_UNIQUE | !SNOOP_DATA_SETS_DIRTY_ONLY then
        entry[e].buffer := m.version;
        entry[e].snooped_data := true;
      end;
      advance_and_retire(e);
    else
      error "unexpected message on the data channel";
    end;
  end;

end;

procedure receive_snoop_response(m: message_t; mesh: boolean);
var
  e: entry_t;
begin
  e := m.entry;
  if m.op != SNP_RESP | !entry[e].live | !entry[e].owner | entry[e].phase != SNOOPING
     | (mesh & !entry[e].wait_mesh) | (!mesh & !entry[e].wait_d2d) then
    error "unexpected SnpResp";
  end;
  if mesh then
    entry[e].wait_mesh := false;
  else
    entry[e].wait_d2d := false;
  end;
  for d: die_t do
    if (mesh & d = 0) | (!mesh & d != 0 & d != entry[e].die) then
      if m.status[d] = SNOOP_DIRTY then
        entry[e].data_owed := entry[e].data_owed + 1;
      end;
      entry[e].answered[d] := true;
    end;
  end;
  advance_and_retire(e);
end;

rule "home receives local snoop response"
  local_response.count > 0
==>
var
  m: message_t;
begin
  m := local_response.item[0];
  pop(local_response);
  receive_snoop_response(m, true);
end;

rule "home receives d2d snoop response"
  d2d_snoop_response.count > 0
==>
var
  m: message_t;
begin
  m := d2d_snoop_response.item[0];
  pop(d2d_snoop_response);
  receive_snoop_response(m, false);
end;

rule "home receives local snoop data"
  local_data.count > 0
==>
var
  m: message_t;
  e: entry_t;
begin
  m := local_data.item[0];
  pop(local_data);
  e := m.entry;
  if m.op != SNP_RESP_DATA | !entry[e].live | !entry[e].owner | entry[e].phase != SNOOPING
     | !(entry[e].wait_mesh | entry[e].data_owed > 0) then
    error "unexpected SnpRespData";
  end;
  entry[e].data_owed := entry[e].data_owed - 1;
  if entry[e].kind = READ_LINE then
    cover "local die supplies data to a read" true;
  end;
  if entry[e].kind = READ_LINE | entry[e].kind = READ_UNIQUE | !SNOOP_DATA_SETS_DIRTY_ONLY then
    entry[e].buffer := m.version;
    entry[e].snooped_data := true;
  end;
  advance_and_retire(e);
end;

rule "home receives memory response"
  memory_response.count > 0
==>
var
  m: message_t;
  e: entry_t;
begin
  m := memory_response.item[0];
  pop(memory_response);
  e := m.entry;
  if !entry[e].live | !entry[e].owner then
    error "memory response for an entry that does not own the line";
  end;
  if m.op = MEM_DATA & entry[e].phase = MEMORY & (entry[e].kind = READ_LINE | entry[e].kind = READ_UNIQUE) then
    send_comp_data(e, m.version);
    entry[e].phase := ACK_WAIT;
    entry[e].memory_done := true;
    entry[e].acked := false;
  elsif m.op = MEM_DATA & entry[e].phase = MEMORY & entry[e].kind = IO_READ then
    assert "I/O read returns data older than the latest I/O write" m.version = io_latest;
    send_comp_data(e, m.version);
    entry[e].phase := ACK_WAIT;
    entry[e].memory_done := true;
    entry[e].acked := false;
  elsif m.op = MEM_COMP & entry[e].phase = MEMORY & is_write_class(entry[e].kind) then
    finish(e);
    retire_and_pass(e);
  elsif m.op = MEM_COMP & entry[e].phase = ACK_WAIT & !entry[e].memory_done then
    entry[e].memory_done := true;
    if entry[e].acked then
      retire_and_pass(e);
    end;
  else
    error "unexpected memory response";
  end;
end;

invariant "one owner per line"
  owners() = 1 | (owners() = 0 & forall e: entry_t do !entry[e].live end);

invariant "waiting entries form one chain"
  forall a: entry_t do
    (entry[a].live & !entry[a].owner) -> (entry[entry[a].pred].live & successors(entry[a].pred) = 1)
  end;

invariant "one writer"
  writers() = 0 | (writers() = 1 & holders() = 1);

invariant "cached copies hold the latest write"
  forall d: die_t do
    die[d].cache != CACHE_I -> die[d].version = latest
  end;

invariant "write-back buffers hold the latest write"
  forall d: remote_t do
    (die[d].writeback.state != SLOT_IDLE & die[d].writeback.holds_line) -> die[d].writeback.version = latest
  end;

invariant "memory holds the latest write once the home is idle"
  (quiet() & forall d: die_t do die[d].cache != CACHE_M end) -> memory = latest;

liveness "home can drain" quiet();
