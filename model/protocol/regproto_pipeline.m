-- ----------------------------------------------------------------------------
-- regproto_pipeline.m  Register request pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  HOSTS   : 2;
  OPS     : 2;     -- requests in each host's program, after its session query
  CHANNEL : 2;     -- messages in flight, both directions
  RESETS  : 1;     -- system resets
  ANYTIME : 0;     -- 1 lets a reset also strike between any two steps
  DEPTH   : 1;     -- response store entries, fewer than hosts so they collide
  TIMEOUT : 1;     -- cycles the execute stage waits before a timeout
  MAXID   : OPS;
  SESSIONS: RESETS + 1;

  -- 0 for the pipeline as specified, otherwise one planted fault
  --   1  response store lookup disabled
  --   2  key interlock ignores the store stage
  --   3  no key interlock
  --   4  new entry claimed at the store stage instead of at lookup
  --   5  new entry claimed one cycle after the lookup decision
  --   6  pick of the next free entry not corrected for a claim
  BROKEN  : 0;

type
  host_t    : scalarset(HOSTS);
  id_t      : 0..MAXID;
  session_t : 0..SESSIONS;
  slot_t    : 1..CHANNEL;
  count_t   : 0..CHANNEL;
  entry_t   : 1..DEPTH;
  pick_t    : 0..DEPTH;
  kind_t    : enum { QUERY, WRITE, RESET, QUERY_RESPONSE, RESPONSE };
  status_t  : enum { OK, TIMEOUT_ERROR, NO_SESSION, STALE, BUSY };
  action_t  : enum { A_QUERY, A_EXECUTE, A_REPLAY, A_REJECT };

  message_t : record
    kind          : kind_t;
    host          : host_t;
    id            : id_t;
    session       : session_t;
    status        : status_t;
    board_session : session_t;
    origin_host   : host_t;
    origin_id     : id_t;
  end;

  -- a request inside the pipeline
  stage_t : record
    valid   : boolean;
    request : message_t;
    action  : action_t;
    entry   : entry_t;
    status  : status_t;
    wait    : 0..TIMEOUT;
  end;

  entry_rec_t : record
    valid       : boolean;
    busy        : boolean;
    host        : host_t;
    id          : id_t;
    status      : status_t;
    origin_host : host_t;
    origin_id   : id_t;
  end;

  host_state_t : enum { H_START, H_QUERY, H_READY, H_WAIT, H_DONE };

  host_rec_t : record
    state   : host_state_t;
    session : session_t;
    last_id : id_t;
    op      : kind_t;
    done    : 0..OPS;
  end;

var
  channel      : array [slot_t] of message_t;
  in_flight    : count_t;
  hosts        : array [host_t] of host_rec_t;
  session      : session_t;
  store        : array [entry_t] of entry_rec_t;
  reset_budget : 0..RESETS;
  reset_armed  : boolean;

  -- free entry for the next claim, chosen one cycle ahead (0 for none)
  pick         : pick_t;

  -- claim waiting to be applied, planted fault 5 only
  late_entry   : pick_t;
  late_host    : host_t;

  -- receive, lookup, execute, store, transmit
  rx : stage_t;
  lk : stage_t;
  ex : stage_t;
  st : stage_t;
  tx : stage_t;

  -- ghost state for the checks
  executed      : array [host_t] of array [session_t] of array [id_t] of boolean;
  last_executed : array [host_t] of array [session_t] of id_t;

-- ============================================================================
-- Channel
-- ============================================================================

procedure Send(m: message_t);
begin
  assert in_flight < CHANNEL "channel overflow";
  in_flight := in_flight + 1;
  channel[in_flight] := m;
end;

procedure Take(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < in_flight then
      channel[j] := channel[j + 1];
    endif;
  endfor;
  undefine channel[in_flight];
  in_flight := in_flight - 1;
end;

function IsRequest(m: message_t): boolean;
begin
  return m.kind = QUERY | m.kind = WRITE | m.kind = RESET;
end;

function Request(h: host_t; kind: kind_t; id: id_t; s: session_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.host := h;
  m.id := id;
  m.session := s;
  return m;
end;

-- ============================================================================
-- Board
-- ============================================================================

procedure Empty(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearStore();
begin
  for e: entry_t do
    undefine store[e];
    store[e].valid := false;
  endfor;
end;

procedure SystemReset();
begin
  session := session + 1;
  ClearStore();
  reset_armed := false;
  pick := 0;
  late_entry := 0;
  undefine late_host;
  Empty(rx);
  Empty(lk);
  Empty(ex);
  Empty(st);
  Empty(tx);
end;

function SameKey(s: stage_t; h: host_t): boolean;
begin
  return s.valid & s.request.host = h;
end;

function Interlock(h: host_t): boolean;
begin
  if BROKEN = 3 then
    return false;
  endif;
  if BROKEN = 2 then
    return SameKey(ex, h) | SameKey(tx, h);
  endif;
  return SameKey(ex, h) | SameKey(st, h) | SameKey(tx, h);
end;

-- first free entry other than the one given
function FreeEntry(except: pick_t): pick_t;
begin
  for e: entry_t do
    if !store[e].valid & e != except then
      return e;
    endif;
  endfor;
  return 0;
end;

procedure Claim(e: entry_t; h: host_t);
begin
  store[e].valid := true;
  store[e].busy := true;
  store[e].host := h;
  store[e].id := 0;
end;

-- Lookup stage decision. The key compare reads the store as it stands this
-- cycle, and a new key takes the entry picked in the cycle before.
procedure Decide(var s: stage_t; var claimed: pick_t);
var found: 0..DEPTH;
begin
  alias r: s.request do

  if r.kind = QUERY then
    s.action := A_QUERY;
    return;
  endif;

  assert r.session <= session "request from a session the board never had";
  if r.session != session then
    s.action := A_REJECT;
    s.status := NO_SESSION;
    return;
  endif;

  if BROKEN = 1 then
    s.action := A_EXECUTE;
    s.entry := 1;
    s.wait := 0;
    return;
  endif;

  found := 0;
  for e: entry_t do
    if store[e].valid & store[e].host = r.host then
      found := e;
    endif;
  endfor;

  if found != 0 then
    if r.id = store[found].id then
      s.action := A_REPLAY;
      s.entry := found;
    elsif r.id > store[found].id then
      s.action := A_EXECUTE;
      s.entry := found;
      s.wait := 0;
    else
      s.action := A_REJECT;
      s.status := STALE;
    endif;
  elsif pick != 0 then
    s.action := A_EXECUTE;
    s.entry := pick;
    s.wait := 0;
    if BROKEN = 5 then
      late_entry := pick;
      late_host := r.host;
    elsif BROKEN != 4 then
      Claim(pick, r.host);
      claimed := pick;
    endif;
  else
    s.action := A_REJECT;
    s.status := BUSY;
  endif;

  endalias;
end;

-- transmit stage output
function Response(s: stage_t): message_t;
var m: message_t;
begin
  undefine m;
  m.host := s.request.host;
  m.id := s.request.id;
  m.session := s.request.session;
  m.board_session := session;

  switch s.action
  case A_QUERY:
    m.kind := QUERY_RESPONSE;
  case A_REJECT:
    m.kind := RESPONSE;
    m.status := s.status;
    m.origin_host := s.request.host;
    m.origin_id := s.request.id;
  case A_EXECUTE, A_REPLAY:
    -- both read the response back from the store entry
    m.kind := RESPONSE;
    m.status := store[s.entry].status;
    m.origin_host := store[s.entry].origin_host;
    m.origin_id := store[s.entry].origin_id;
    if s.action = A_EXECUTE & s.request.kind = RESET then
      m.board_session := session + 1;
    endif;
  endswitch;
  return m;
end;

procedure Execute(var s: stage_t; status: status_t);
begin
  alias r: s.request do
  assert !executed[r.host][r.session][r.id] "request executed twice";
  assert r.id > last_executed[r.host][r.session] "request executed out of order";
  executed[r.host][r.session][r.id] := true;
  last_executed[r.host][r.session] := r.id;
  s.status := status;
  endalias;
end;

-- One clock edge. Every decision is taken from the registers as they stand
-- in this cycle, then the stages are updated from the transmit end back.
procedure Clock(arrival: 0..CHANNEL; ack: boolean);
var ex_done, lk_moves, reset_executed, reset_sent: boolean;
    next_pick, claimed, late_applied: pick_t;
    late_applied_host: host_t;
begin
  ex_done := ex.valid & (ex.action != A_EXECUTE | ack | ex.wait = TIMEOUT);
  reset_executed := ex_done & ex.action = A_EXECUTE & ex.request.kind = RESET;
  lk_moves := lk.valid & (!ex.valid | ex_done) & !reset_executed
              & !Interlock(lk.request.host);

  -- The next pick is taken from the store before this cycle's decision and
  -- then loses the entry that the decision claims.
  next_pick := FreeEntry(0);
  claimed := 0;
  late_applied := late_entry;
  if late_entry != 0 then
    late_applied_host := late_host;
    late_entry := 0;
    undefine late_host;
  endif;
  if lk_moves then
    Decide(lk, claimed);
  endif;
  if BROKEN = 5 & late_applied != 0 then
    Claim(late_applied, late_applied_host);
    claimed := late_applied;
  endif;
  if BROKEN != 6 & claimed != 0 & next_pick = claimed then
    next_pick := FreeEntry(claimed);
  endif;
  pick := next_pick;

  -- transmit
  reset_sent := false;
  if tx.valid then
    if in_flight < CHANNEL then
      Send(Response(tx));
    endif;
    reset_sent := tx.action = A_EXECUTE & tx.request.kind = RESET;
  endif;
  Empty(tx);
  if reset_sent then
    SystemReset();
    return;
  endif;

  -- store
  if st.valid then
    if st.action = A_EXECUTE then
      alias e: store[st.entry] do
      e.valid := true;
      e.busy := false;
      e.host := st.request.host;
      e.id := st.request.id;
      e.status := st.status;
      e.origin_host := st.request.host;
      e.origin_id := st.request.id;
      endalias;
    endif;
    tx := st;
    Empty(st);
  endif;

  -- execute
  if ex_done then
    if ex.action = A_EXECUTE then
      if ack then
        Execute(ex, OK);
      else
        Execute(ex, TIMEOUT_ERROR);
      endif;
    endif;
    st := ex;
    Empty(ex);
  elsif ex.valid then
    ex.wait := ex.wait + 1;
  endif;

  -- Requests behind an executed reset are dropped, because their responses
  -- could not leave before the reset.
  if reset_executed then
    reset_armed := true;
    Empty(lk);
    Empty(rx);
  endif;

  -- lookup
  if lk_moves then
    ex := lk;
    Empty(lk);
  endif;

  -- receive
  if rx.valid & !lk.valid then
    lk := rx;
    Empty(rx);
  endif;
  if arrival != 0 then
    if !reset_armed & !rx.valid then
      rx.valid := true;
      rx.request := channel[arrival];
    endif;
    Take(arrival);
  endif;
end;

-- ============================================================================
-- Host
-- ============================================================================

function Outstanding(h: host_t): message_t;
begin
  if hosts[h].state = H_QUERY then
    return Request(h, QUERY, hosts[h].last_id, 0);
  endif;
  return Request(h, hosts[h].op, hosts[h].last_id, hosts[h].session);
end;

procedure NewSession(h: host_t; s: session_t);
begin
  hosts[h].session := s;
  hosts[h].last_id := 0;
end;

procedure Finish(h: host_t);
begin
  hosts[h].done := hosts[h].done + 1;
  undefine hosts[h].op;
  if hosts[h].done = OPS then
    hosts[h].state := H_DONE;
  else
    hosts[h].state := H_READY;
  endif;
end;

procedure HostReceive(m: message_t);
var h: host_t;
begin
  h := m.host;
  assert m.session <= hosts[h].session "response for a session the host never used";

  if m.session != hosts[h].session then
    return;
  endif;
  assert m.id <= hosts[h].last_id "response to a packet id never sent";
  if m.id != hosts[h].last_id then
    return;
  endif;

  if hosts[h].state = H_QUERY then
    assert m.kind = QUERY_RESPONSE "session query answered by another kind";
    NewSession(h, m.board_session);
    hosts[h].state := H_READY;
    return;
  endif;

  if hosts[h].state != H_WAIT then
    return;
  endif;

  assert m.kind = RESPONSE "request answered by a query response";
  assert m.origin_host = h & m.origin_id = m.id "response belongs to another request";

  switch m.status
  case OK, TIMEOUT_ERROR:
    assert executed[h][m.session][m.id] "response for a request never executed";
    if hosts[h].op = RESET then
      NewSession(h, m.board_session);
    endif;
    Finish(h);
  case NO_SESSION:
    NewSession(h, m.board_session);
    Finish(h);
  case BUSY:
  case STALE:
    error "current request answered as stale";
  endswitch;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset h: host_t do

  rule "host sends a session query"
    hosts[h].state = H_START & in_flight < CHANNEL
  ==>
  begin
    hosts[h].last_id := hosts[h].last_id + 1;
    hosts[h].state := H_QUERY;
    Send(Outstanding(h));
  end;

  ruleset kind: kind_t do
    rule "host sends a request"
      hosts[h].state = H_READY & in_flight < CHANNEL
      & (kind = WRITE | (kind = RESET & reset_budget > 0))
    ==>
    begin
      if kind = RESET then
        reset_budget := reset_budget - 1;
      endif;
      hosts[h].last_id := hosts[h].last_id + 1;
      hosts[h].op := kind;
      hosts[h].state := H_WAIT;
      Send(Outstanding(h));
    end;
  endruleset;

  rule "host retries"
    (hosts[h].state = H_QUERY | hosts[h].state = H_WAIT) & in_flight < CHANNEL
  ==>
  begin
    Send(Outstanding(h));
  end;

endruleset;

ruleset i: slot_t do

  rule "host receives"
    i <= in_flight & !IsRequest(channel[i])
  ==>
  var m: message_t;
  begin
    m := channel[i];
    Take(i);
    HostReceive(m);
  end;

  rule "lose"
    i <= in_flight
  ==>
  begin
    Take(i);
  end;

  rule "duplicate"
    i <= in_flight & in_flight < CHANNEL
  ==>
  begin
    Send(channel[i]);
  end;

endruleset;

-- The execute stage's acknowledge matters only while it holds an access.
ruleset arrival: 0..CHANNEL; ack: boolean do
  rule "clock"
    (arrival = 0 | (arrival <= in_flight & IsRequest(channel[arrival])))
    & (ack | (ex.valid & ex.action = A_EXECUTE))
    & (rx.valid | lk.valid | ex.valid | st.valid | tx.valid | arrival != 0)
  ==>
  begin
    Clock(arrival, ack);
  end;
endruleset;

rule "spontaneous reset"
  ANYTIME = 1 & reset_budget > 0
==>
begin
  reset_budget := reset_budget - 1;
  SystemReset();
end;

-- The lease stands for the timing rule that no copy of this request, or of
-- an older one from the same requester, arrives after the entry is replaced.
ruleset e: entry_t do
  rule "store entry lease expires"
    store[e].valid & !store[e].busy
    & !(exists i: slot_t do
          i <= in_flight & IsRequest(channel[i])
          & channel[i].host = store[e].host
          & channel[i].id <= store[e].id
        endexists)
    & !SameKey(rx, store[e].host) & !SameKey(lk, store[e].host)
    & !SameKey(ex, store[e].host) & !SameKey(st, store[e].host)
    & !SameKey(tx, store[e].host)
    & !(hosts[store[e].host].state = H_WAIT
        & hosts[store[e].host].last_id = store[e].id)
  ==>
  begin
    undefine store[e];
    store[e].valid := false;
  end;
endruleset;

rule "finished"
  forall h: host_t do hosts[h].state = H_DONE endforall & in_flight = 0
  & !rx.valid & !lk.valid & !ex.valid & !st.valid & !tx.valid
==>
begin
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  undefine channel;
  in_flight := 0;
  for h: host_t do
    undefine hosts[h];
    hosts[h].state := H_START;
    hosts[h].session := 0;
    hosts[h].last_id := 0;
    hosts[h].done := 0;
    for s: session_t do
      for id: id_t do
        executed[h][s][id] := false;
      endfor;
      last_executed[h][s] := 0;
    endfor;
  endfor;
  session := 1;
  ClearStore();
  reset_budget := RESETS;
  reset_armed := false;
  pick := 0;
  late_entry := 0;
  undefine late_host;
  Empty(rx);
  Empty(lk);
  Empty(ex);
  Empty(st);
  Empty(tx);
end;

invariant "a busy entry belongs to a request in flight"
  forall e: entry_t do
    (store[e].valid & store[e].busy)
    -> ((ex.valid & ex.action = A_EXECUTE & ex.entry = e)
        | (st.valid & st.action = A_EXECUTE & st.entry = e))
  endforall;

liveness "every host completes its program"
  forall h: host_t do hosts[h].state = H_DONE endforall;
