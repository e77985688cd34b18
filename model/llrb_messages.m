-- Retry message model

const
  SEQ_COUNT: 12;
  WINDOW: 3;
  QUEUE_SIZE: 2;
  PORT_SIZE: 1;
  LINK_SIZE: 1;
  HEADER_SIZE: 2;

  -- Rule choices, set to the decided behaviour. Each one set the other way
  -- gives a counterexample (see the protocol models document).
  SORT_BY_ACK_DISTANCE: false;
  SKIP_FREED_IN_PASS: true;
  RECORD_CLEARED_ON_FREE: true;
  END_PASS_AT_ACK: true;
  PASS_END_AT_SENT: false;

type
  seq_t: 0..SEQ_COUNT-1;
  distance_t: 0..SEQ_COUNT-1;
  lap_t: 0..1;
  count_t: 0..SEQ_COUNT*2-1;
  slot_t: 0..WINDOW-1;
  queue_index_t: 0..QUEUE_SIZE-1;
  port_index_t: 0..PORT_SIZE-1;
  link_index_t: 0..LINK_SIZE-1;
  header_index_t: 0..HEADER_SIZE-1;
  header_kind_t: enum { ACK, NAK, SELECTIVE };

  -- The pass marks are set for the go-back-N host only, which checks
  -- what follows a pass.
  flit_t: record
    seq: seq_t;
    lap: lap_t;
    opens_pass: boolean;
    closes_pass: boolean;
  end;

  header_t: record
    kind: header_kind_t;
    seq: seq_t;
  end;

var
  -- block pointers
  ack: seq_t;
  send: seq_t;
  launch: seq_t;
  next: seq_t;
  next_lap: lap_t;

  -- buffer
  stored: array[slot_t] of boolean;
  buffer: array[slot_t] of flit_t;

  -- selective queue
  queue: array[queue_index_t] of seq_t;
  queue_count: 0..QUEUE_SIZE;

  -- go-back-N pass
  replaying: boolean;
  replay_pointer: seq_t;
  replay_end: seq_t;
  pass_opened: boolean;

  -- most recently queued request
  revision_b0: boolean;
  record_seq: seq_t;
  record_lap: lap_t;
  record_valid: boolean;

  -- channels, the port holding flits chosen and not yet at the link
  port: array[port_index_t] of flit_t;
  port_replay: array[port_index_t] of boolean;
  port_count: 0..PORT_SIZE;
  link: array[link_index_t] of flit_t;
  link_count: 0..LINK_SIZE;
  headers: array[header_index_t] of header_t;
  header_count: 0..HEADER_SIZE;

  -- host
  go_back_n: boolean;
  deliver: count_t;
  holding: array[seq_t] of boolean;
  error_seen: boolean;
  pass_clean: boolean;
  pass_complete: boolean;

-- Serial-number arithmetic

function distance(a: seq_t; b: seq_t): distance_t;
begin
  return (b + SEQ_COUNT - a) % SEQ_COUNT;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= SEQ_COUNT / 2 - 1;
end;

function increment(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_COUNT;
end;

function slot(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

-- Block state queries

function held_count(): distance_t;
begin
  return distance(ack, next) - 1;
end;

function held(s: seq_t): boolean;
begin
  return distance(ack, s) >= 1 & distance(ack, s) < distance(ack, next);
end;

function held_and_sent(s: seq_t): boolean;
begin
  return distance(ack, s) >= 1 & distance(ack, s) < distance(ack, send);
end;

function sent_unacknowledged(): boolean;
begin
  return send != increment(ack);
end;

function replay_pending(): boolean;
begin
  return replaying | queue_count > 0;
end;

-- Host state queries

function host_next(): seq_t;
begin
  return deliver % SEQ_COUNT;
end;

function host_lap(offset: count_t): lap_t;
begin
  return ((deliver + offset) % (2 * SEQ_COUNT)) / SEQ_COUNT;
end;

function host_delivered(s: seq_t): boolean;
begin
  return distance(s, host_next()) >= 1 & distance(s, host_next()) <= 2 * WINDOW;
end;

function host_has_gap_before(s: seq_t): boolean;
begin
  for later: seq_t do
    if distance(host_next(), later) > distance(host_next(), s)
       & distance(host_next(), later) < WINDOW
       & holding[later] then
      return true;
    end;
  end;
  return false;
end;

function host_has_gap(): boolean;
begin
  return host_has_gap_before(host_next());
end;

-- Channel operations

procedure put_flit(s: seq_t; replay: boolean; opens: boolean; closes: boolean);
begin
  assert stored[slot(s)] "a flit is sent from a free slot";
  port[port_count].seq := s;
  port[port_count].lap := buffer[slot(s)].lap;
  if buffer[slot(s)].seq != s then
    -- Stand in for the wrong content so that the host sees it.
    port[port_count].lap := 1 - buffer[slot(s)].lap;
  end;
  port[port_count].opens_pass := opens;
  port[port_count].closes_pass := closes;
  port_replay[port_count] := replay;
  port_count := port_count + 1;
end;

procedure pop_port();
begin
  for i: port_index_t do
    if i < port_count - 1 then
      port[i] := port[i + 1];
      port_replay[i] := port_replay[i + 1];
    end;
  end;
  port_count := port_count - 1;
  undefine port[port_count];
  undefine port_replay[port_count];
end;

procedure pop_flit();
begin
  for i: link_index_t do
    if i < link_count - 1 then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure put_header(kind: header_kind_t; s: seq_t);
begin
  headers[header_count].kind := kind;
  headers[header_count].seq := s;
  header_count := header_count + 1;
end;

procedure pop_header();
begin
  for i: header_index_t do
    if i < header_count - 1 then
      headers[i] := headers[i + 1];
    end;
  end;
  header_count := header_count - 1;
  undefine headers[header_count];
end;

-- Block actions

procedure free_up_to(s: seq_t);
var
  freed: seq_t;
begin
  while ack != s do
    freed := increment(ack);
    assert host_delivered(freed) "a flit is freed before the host has it";
    assert stored[slot(freed)] "a held flit was lost";
    stored[slot(freed)] := false;
    undefine buffer[slot(freed)];
    if RECORD_CLEARED_ON_FREE & record_valid & record_seq = freed then
      record_valid := false;
      undefine record_seq;
      undefine record_lap;
    end;
    ack := freed;
  end;
end;

procedure flush_queue();
begin
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_count := 0;
end;

procedure end_pass();
begin
  replaying := false;
  undefine replay_pointer;
  undefine replay_end;
  pass_opened := false;
end;

procedure start_pass(from: seq_t);
var
  last: seq_t;
begin
  flush_queue();
  if PASS_END_AT_SENT then
    last := send;
  else
    last := launch;
  end;
  if from = last then
    end_pass();
  else
    replaying := true;
    replay_pointer := from;
    replay_end := last;
    pass_opened := false;
  end;
end;

function sorts_before(a: seq_t; b: seq_t): boolean;
begin
  if SORT_BY_ACK_DISTANCE then
    return distance(ack, a) < distance(ack, b);
  else
    return before(a, b);
  end;
end;

procedure enqueue(s: seq_t);
var
  position: 0..QUEUE_SIZE;
begin
  position := queue_count;
  for i: queue_index_t do
    if i < queue_count & position = queue_count & sorts_before(s, queue[i]) then
      position := i;
    end;
  end;
  for i := QUEUE_SIZE - 1 to 1 by -1 do
    if i > position & i <= queue_count then
      queue[i] := queue[i - 1];
    end;
  end;
  cover "selective request sorted ahead of an earlier one" position < queue_count;
  queue[position] := s;
  queue_count := queue_count + 1;
  record_seq := s;
  record_lap := buffer[slot(s)].lap;
  record_valid := true;
end;

-- Receive a header

function queued_up_to(s: seq_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & held(queue[i]) & distance(ack, queue[i]) <= distance(ack, s) then
      return true;
    end;
  end;
  return false;
end;

function queued_after(s: seq_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & held(queue[i]) & distance(ack, queue[i]) > distance(ack, s) then
      return true;
    end;
  end;
  return false;
end;

function queued(s: seq_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & queue[i] = s then
      return true;
    end;
  end;
  return false;
end;

procedure check_stale(s: seq_t);
begin
  if distance(s, ack) > 2 * WINDOW then
    error "a header names a flit that was never sent";
  end;
  error "a header from the host is stale";
end;

procedure take_acknowledge(s: seq_t);
begin
  if held_and_sent(s) then
    cover "acknowledge while requests are queued" queued_up_to(s) & queued_after(s);
    free_up_to(s);
  elsif s != ack then
    check_stale(s);
  end;
end;

procedure take_nak(s: seq_t);
begin
  if s = ack | held_and_sent(s) then
    free_up_to(s);
    start_pass(increment(s));
  else
    check_stale(s);
  end;
end;

procedure take_selective(s: seq_t);
begin
  if !held_and_sent(s) then
    check_stale(s);
    return;
  end;
  if revision_b0 & record_valid & record_seq = s then
    assert record_lap = buffer[slot(s)].lap
      "B0 drops a request for a flit of a later lap";
    cover "B0 drops a repeated request" true;
    cover "B0 drops a request whose replay has left" !queued(s);
    return;
  end;
  if queue_count = QUEUE_SIZE then
    cover "selective request dropped on a full queue" true;
    return;
  end;
  if replaying then
    cover "selective request during a go-back-N pass" distance(replay_pointer, s) < distance(replay_pointer, replay_end);
  end;
  enqueue(s);
end;

-- Start states

procedure reset(b0: boolean; go_back: boolean);
begin
  ack := SEQ_COUNT - 1;
  send := 0;
  launch := 0;
  next := 0;
  next_lap := 0;
  for i: slot_t do
    stored[i] := false;
    undefine buffer[i];
  end;
  flush_queue();
  end_pass();
  revision_b0 := b0;
  record_valid := false;
  undefine record_seq;
  undefine record_lap;
  for i: port_index_t do
    undefine port[i];
    undefine port_replay[i];
  end;
  port_count := 0;
  for i: link_index_t do
    undefine link[i];
  end;
  link_count := 0;
  for i: header_index_t do
    undefine headers[i];
  end;
  header_count := 0;
  go_back_n := go_back;
  deliver := 0;
  for i: seq_t do
    holding[i] := false;
  end;
  error_seen := false;
  pass_clean := false;
  pass_complete := false;
end;

ruleset revision: boolean do
  startstate "reset with a holding host"
  begin
    reset(revision, false);
  end;
end;

-- The go-back-N host sends no selective NAK, so the revision makes no
-- difference to it.
startstate "reset with a go-back-N host"
begin
  reset(true, true);
end;

-- ARB/MUX offers a data flit

rule "take flit"
  held_count() < WINDOW
==>
begin
  assert !stored[slot(next)] "a flit is stored over a held one";
  stored[slot(next)] := true;
  buffer[slot(next)].seq := next;
  buffer[slot(next)].lap := next_lap;
  next := increment(next);
  if next = 0 then
    next_lap := 1 - next_lap;
  end;
end;

-- Send a new flit

rule "send new flit"
  launch != next & !replay_pending() & port_count < PORT_SIZE
==>
begin
  put_flit(launch, false, false, false);
  launch := increment(launch);
end;

-- Send the next flit of a go-back-N pass

rule "send go-back-N replay"
  replaying & port_count < PORT_SIZE
==>
begin
  if END_PASS_AT_ACK & !before(increment(ack), replay_end) then
    cover "acknowledge reaches the last flit of a go-back-N pass" true;
    end_pass();
  else
    if SKIP_FREED_IN_PASS & !held(replay_pointer) then
      replay_pointer := increment(ack);
    end;
    cover "go-back-N replay after a wrap" next_lap = 1;
    put_flit(replay_pointer, true, go_back_n & !pass_opened,
             go_back_n & increment(replay_pointer) = replay_end);
    pass_opened := go_back_n;
    replay_pointer := increment(replay_pointer);
    if replay_pointer = replay_end then
      end_pass();
    end;
  end;
end;

-- Send or drop the head of the selective queue

rule "send selective replay"
  !replaying & queue_count > 0 & port_count < PORT_SIZE
==>
var
  head: seq_t;
begin
  head := queue[0];
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if held_and_sent(head) then
    for i: queue_index_t do
      if i < queue_count then
        if held_and_sent(queue[i]) then
          assert !before(queue[i], head) "selective replays leave out of order";
        end;
      end;
    end;
    put_flit(head, true, false, false);
  else
    cover "stale request dropped at the head" true;
  end;
end;

-- Replay timer expires

rule "replay timer expires"
  !replaying & sent_unacknowledged()
==>
begin
  start_pass(increment(ack));
end;

-- Block takes a receive header

rule "take header"
  header_count > 0
==>
var
  header: header_t;
begin
  header := headers[0];
  pop_header();
  switch header.kind
    case ACK:
      take_acknowledge(header.seq);
    case NAK:
      take_nak(header.seq);
    case SELECTIVE:
      take_selective(header.seq);
  end;
end;

-- Chosen flit reaches the link

rule "flit leaves the port"
  port_count > 0 & link_count < LINK_SIZE
==>
begin
  link[link_count] := port[0];
  link_count := link_count + 1;
  if !port_replay[0] then
    assert port[0].seq = send "new flits leave out of order";
    send := increment(send);
  end;
  pop_port();
end;

-- Link loses or corrupts a flit

rule "link drops flit"
  link_count > 0
==>
begin
  pop_flit();
  pass_clean := false;
  pass_complete := false;
end;

rule "link corrupts flit"
  link_count > 0
==>
begin
  pop_flit();
  error_seen := true;
  pass_clean := false;
  pass_complete := false;
end;

-- Host takes an intact flit

rule "host receives flit"
  link_count > 0
==>
var
  flit: flit_t;
  ahead: distance_t;
  behind: distance_t;
begin
  flit := link[0];
  pop_flit();
  ahead := distance(host_next(), flit.seq);
  behind := distance(flit.seq, host_next());

  -- After a pass that arrived whole, the next flit is a copy or the next
  -- one the host expects
  if pass_complete then
    assert ahead = 0 | ahead >= WINDOW
      "the go-back-N host finds a flit missing after a whole pass";
    pass_complete := false;
  end;
  if flit.opens_pass then
    pass_clean := true;
  end;

  if ahead < WINDOW then
    assert flit.lap = host_lap(ahead) "the host receives another flit's content";
    if ahead = 0 then
      deliver := (deliver + 1) % (2 * SEQ_COUNT);
      while holding[host_next()] do
        holding[host_next()] := false;
        deliver := (deliver + 1) % (2 * SEQ_COUNT);
      end;
    elsif go_back_n then
      error_seen := true;
    else
      holding[flit.seq] := true;
    end;
  elsif behind <= 2 * WINDOW then
    assert flit.lap = host_lap(2 * SEQ_COUNT - behind)
      "the host receives another flit's content";
  else
    error "the host receives a flit outside its window";
  end;

  if flit.closes_pass & pass_clean then
    pass_complete := true;
    pass_clean := false;
  end;
end;

-- Host sends a header

rule "host sends acknowledge"
  header_count < HEADER_SIZE
==>
begin
  put_header(ACK, (host_next() + SEQ_COUNT - 1) % SEQ_COUNT);
end;

rule "host sends NAK"
  header_count < HEADER_SIZE & (error_seen | host_has_gap())
==>
begin
  put_header(NAK, (host_next() + SEQ_COUNT - 1) % SEQ_COUNT);
  error_seen := false;
end;

ruleset missing: seq_t do
  rule "host sends selective NAK"
    !go_back_n
    & header_count < HEADER_SIZE
    & distance(host_next(), missing) < WINDOW
    & !holding[missing]
    & host_has_gap_before(missing)
  ==>
  begin
    put_header(SELECTIVE, missing);
  end;
end;

-- Properties

invariant "every held flit is stored"
  forall s: seq_t do
    held(s) -> (stored[slot(s)] & buffer[slot(s)].seq = s)
  end;

invariant "the window is never exceeded"
  held_count() <= WINDOW;

invariant "the record names a held flit"
  (RECORD_CLEARED_ON_FREE & record_valid) -> held(record_seq);

invariant "some progress rule is enabled"
  held_count() > 0 ->
    (port_count > 0
     | link_count > 0
     | header_count > 0
     | (launch != next & !replay_pending() & port_count < PORT_SIZE)
     | (replay_pending() & port_count < PORT_SIZE)
     | sent_unacknowledged());

invariant "a pass ends at the first flit not chosen when it started"
  replaying -> (PASS_END_AT_SENT | replay_end = launch);
