-- Scheduler slot pipeline model

const
  SEQ_COUNT: 12;
  WINDOW: 3;
  QUEUE_SIZE: 2;
  HOLD_FLITS: 2;
  REPLAY_TIMEOUT: 2;
  OUTPUT_STAGES: 3;

  -- A0 differs only in queueing a repeat of the last request, which the
  -- message model covers, so this model runs B0 alone.
  REVISION_B0: true;

  -- Rule choices, set to the decided behaviour. Each one set the other way
  -- gives a counterexample (see the protocol models document).
  READY_ON_ANY_FULL: true;
  TIMER_HELD_IN_PASS: true;
  RECORD_CLEARED_ON_FREE: true;
  SKIP_FREED_IN_PASS: true;
  END_PASS_AT_ACK: true;
  READS_WIN_BANK: true;
  PASS_END_AT_SENT: false;

type
  seq_t: 0..SEQ_COUNT-1;
  distance_t: 0..SEQ_COUNT-1;
  lap_t: 0..1;
  count_t: 0..SEQ_COUNT*2-1;
  slot_t: 0..WINDOW-1;
  bank_t: 0..1;
  queue_index_t: 0..QUEUE_SIZE-1;
  stage_t: 0..OUTPUT_STAGES-1;
  timer_t: 0..REPLAY_TIMEOUT;
  header_kind_t: enum { NONE, ACK, NAK, SELECTIVE };
  fate_t: enum { INTACT, CORRUPTED };

  flit_t: record
    seq: seq_t;
    lap: lap_t;
  end;

  pipe_entry_t: record
    valid: boolean;
    replay: boolean;
    flit: flit_t;
  end;

  header_t: record
    valid: boolean;
    kind: header_kind_t;
    seq: seq_t;
  end;

var
  -- slot phase, 0 in the compare stage and 1 in the update stage
  phase: 0..1;

  -- pointers
  ack: seq_t;
  sent: seq_t;
  decided: seq_t;
  written: seq_t;
  next: seq_t;
  next_lap: lap_t;
  word_written: boolean;
  beat0_only: boolean;
  ready: boolean;

  -- buffer
  stored: array[slot_t] of boolean;
  buffer: array[slot_t] of flit_t;

  -- header path
  header_register: header_t;
  compare_register: header_t;
  almost_full_register: boolean;
  almost_full_compare: boolean;

  -- selective queue
  queue: array[queue_index_t] of seq_t;
  queue_count: 0..QUEUE_SIZE;

  -- go-back-N pass and timer
  replaying: boolean;
  replay_pointer: seq_t;
  replay_end: seq_t;
  timer: timer_t;

  -- most recently queued request
  record_seq: seq_t;
  record_lap: lap_t;
  record_valid: boolean;

  -- bank read and output stages, one slot each, oldest last
  read: pipe_entry_t;
  pipe: array[stage_t] of pipe_entry_t;

  -- host
  deliver: count_t;
  holding: array[seq_t] of boolean;
  error_seen: boolean;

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

function decrement(a: seq_t): seq_t;
begin
  return (a + SEQ_COUNT - 1) % SEQ_COUNT;
end;

function slot(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function bank(s: seq_t): bank_t;
begin
  return s % 2;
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
  return distance(ack, s) >= 1 & distance(ack, s) < distance(ack, sent);
end;

function is_written(s: seq_t): boolean;
begin
  return distance(ack, s) >= 1 & distance(ack, s) < distance(ack, written);
end;

function lap_of(s: seq_t): lap_t;
begin
  if s < next then
    return next_lap;
  else
    return 1 - next_lap;
  end;
end;

function sent_unacknowledged(): boolean;
begin
  return sent != increment(ack);
end;

function replay_pending(): boolean;
begin
  return replaying | queue_count > 0;
end;

-- Flits taken and not yet both written and decided
function holding_count(): distance_t;
begin
  if distance(ack, decided) < distance(ack, written) then
    return distance(decided, next);
  else
    return distance(written, next);
  end;
end;

function complete(s: seq_t): boolean;
begin
  return s != next & !(beat0_only & s = decrement(next));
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

-- Host takes a flit from the PHY

procedure host_receive(flit: flit_t);
var
  ahead: distance_t;
  behind: distance_t;
begin
  ahead := distance(host_next(), flit.seq);
  behind := distance(flit.seq, host_next());
  if ahead < WINDOW then
    assert flit.lap = host_lap(ahead) "the host receives another flit's content";
    if ahead = 0 then
      deliver := (deliver + 1) % (2 * SEQ_COUNT);
      while holding[host_next()] do
        holding[host_next()] := false;
        deliver := (deliver + 1) % (2 * SEQ_COUNT);
      end;
    else
      holding[flit.seq] := true;
    end;
  elsif behind <= 2 * WINDOW then
    assert flit.lap = host_lap(2 * SEQ_COUNT - behind)
      "the host receives another flit's content";
  else
    error "the host receives a flit outside its window";
  end;
end;

-- Scheduler actions

procedure clear_record();
begin
  record_valid := false;
  undefine record_seq;
  undefine record_lap;
end;

procedure free_up_to(s: seq_t);
var
  freed: seq_t;
begin
  while ack != s do
    freed := increment(ack);
    assert host_delivered(freed) "a flit is freed before the host has it";
    assert stored[slot(freed)] & buffer[slot(freed)].seq = freed
      "a held flit was lost";
    stored[slot(freed)] := false;
    undefine buffer[slot(freed)];
    if RECORD_CLEARED_ON_FREE & record_valid & record_seq = freed then
      clear_record();
    end;
    ack := freed;
  end;
  timer := 0;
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
end;

procedure start_pass(from: seq_t);
var
  last: seq_t;
begin
  flush_queue();
  timer := 0;
  if PASS_END_AT_SENT then
    last := sent;
  else
    last := decided;
  end;
  if from = last then
    end_pass();
  else
    replaying := true;
    replay_pointer := from;
    replay_end := last;
  end;

  -- Check the new flits chosen and not yet sent, which leave ahead of the
  -- pass
  for i: stage_t do
    if pipe[i].valid & !pipe[i].replay
       & distance(ack, pipe[i].flit.seq) >= distance(ack, sent) then
      if replaying then
        assert distance(replay_pointer, pipe[i].flit.seq)
               < distance(replay_pointer, replay_end)
          "a new flit leaves ahead of a pass and outside it";
      else
        error "a new flit leaves ahead of a pass and outside it";
      end;
    end;
  end;
end;

procedure enqueue(s: seq_t);
var
  position: 0..QUEUE_SIZE;
begin
  position := queue_count;
  for i: queue_index_t do
    if i < queue_count & position = queue_count & before(s, queue[i]) then
      position := i;
    end;
  end;
  for i := QUEUE_SIZE - 1 to 1 by -1 do
    if i > position & i <= queue_count then
      queue[i] := queue[i - 1];
    end;
  end;
  queue[position] := s;
  queue_count := queue_count + 1;
  record_seq := s;
  record_lap := lap_of(s);
  record_valid := true;
end;

function pop_queue(): seq_t;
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
  return head;
end;

-- Compare stage for a selective NAK, which inserts the request
procedure compare_selective(s: seq_t);
begin
  if !held_and_sent(s) then
    error "a selective NAK names a flit that is not held and sent";
  end;
  if REVISION_B0 & record_valid & record_seq = s then
    assert record_lap = lap_of(s) "B0 drops a request for a flit of a later lap";
    return;
  end;
  if queue_count = QUEUE_SIZE then
    return;
  end;
  if replaying then
    cover "selective request during a go-back-N pass"
      distance(replay_pointer, s) < distance(replay_pointer, replay_end);
  end;
  cover "selective request sorted ahead of an earlier one"
    queue_count > 0 & before(s, queue[0]);
  cover "selective request after a full wrap" next_lap = 1 & s = 0;
  enqueue(s);
end;

-- Update stage for an acknowledge or a NAK
procedure update_header(header: header_t; var restarted: boolean);
begin
  restarted := false;
  switch header.kind
    case ACK:
      if held_and_sent(header.seq) then
        cover "acknowledge while requests are queued" queue_count > 0;
        free_up_to(header.seq);
        restarted := true;
      elsif header.seq != ack then
        error "an acknowledge names a flit that is not held and sent";
      end;
    case NAK:
      if header.seq = ack | held_and_sent(header.seq) then
        cover "NAK that frees nothing just before the timer expires"
          header.seq = ack & sent_unacknowledged() & timer >= REPLAY_TIMEOUT - 1;
        if header.seq != ack then
          free_up_to(header.seq);
          restarted := true;
        end;
        start_pass(increment(header.seq));
        restarted := restarted | replaying;
      else
        error "a NAK names a flit that is not held and sent";
      end;
  else
  end;
end;

-- Update stage choice of the flit that starts in this slot
procedure decide(var choice: pipe_entry_t);
var
  head: seq_t;
begin
  choice.valid := false;
  undefine choice.replay;
  undefine choice.flit;

  if replaying then
    -- New flits that were on their way when the pass started are in it, so
    -- the host can acknowledge the last flit of the pass before the pass
    -- reads it. The pointer would then move to the end and read a flit
    -- that was never chosen.
    if END_PASS_AT_ACK & !before(increment(ack), replay_end) then
      cover "acknowledge reaches the last flit of a go-back-N pass" true;
      end_pass();
      return;
    end;
    if SKIP_FREED_IN_PASS & !held(replay_pointer) then
      replay_pointer := increment(ack);
    end;
    choice.valid := true;
    choice.replay := true;
    choice.flit.seq := replay_pointer;
    choice.flit.lap := lap_of(replay_pointer);
    replay_pointer := increment(replay_pointer);
    if replay_pointer = replay_end then
      end_pass();
    end;
    return;
  end;

  if queue_count > 0 then
    head := pop_queue();
    if held_and_sent(head) then
      for i: queue_index_t do
        if i < queue_count then
          if held_and_sent(queue[i]) then
            assert !before(queue[i], head) "selective replays leave out of order";
          end;
        end;
      end;
      choice.valid := true;
      choice.replay := true;
      choice.flit.seq := head;
      choice.flit.lap := lap_of(head);
    else
      cover "stale request dropped at the head" true;
    end;
    return;
  end;

  if decided != next & complete(decided) then
    choice.valid := true;
    choice.replay := false;
    choice.flit.seq := decided;
    choice.flit.lap := lap_of(decided);
    decided := increment(decided);
  end;
end;

-- Start states

startstate "reset"
begin
  phase := 0;
  ack := SEQ_COUNT - 1;
  sent := 0;
  decided := 0;
  written := 0;
  next := 0;
  next_lap := 0;
  word_written := false;
  beat0_only := false;
  ready := true;
  for i: slot_t do
    stored[i] := false;
    undefine buffer[i];
  end;
  header_register.valid := false;
  undefine header_register.kind;
  undefine header_register.seq;
  compare_register.valid := false;
  undefine compare_register.kind;
  undefine compare_register.seq;
  almost_full_register := false;
  almost_full_compare := false;
  flush_queue();
  end_pass();
  timer := 0;
  clear_record();
  read.valid := false;
  undefine read.replay;
  undefine read.flit;
  for i: stage_t do
    pipe[i].valid := false;
    undefine pipe[i].replay;
    undefine pipe[i].flit;
  end;
  deliver := 0;
  for i: seq_t do
    holding[i] := false;
  end;
  error_seen := false;
end;

-- One core_clk cycle with its inputs

procedure cycle(take: boolean; almost_full: boolean; fate: fate_t;
                kind: header_kind_t; header_seq: seq_t);
var
  bank_use: array[bank_t] of 0..2;
  choice: pipe_entry_t;
  timer_restarted: boolean;
begin
  -- Read a word of the flit decided in the last slot
  for b: bank_t do
    bank_use[b] := 0;
  end;
  if read.valid then
    bank_use[bank(read.flit.seq)] := bank_use[bank(read.flit.seq)] + 1;
    assert stored[slot(read.flit.seq)]
           & buffer[slot(read.flit.seq)].seq = read.flit.seq
           & buffer[slot(read.flit.seq)].lap = read.flit.lap
      "a replay reads a slot that does not hold its flit";
  end;

  -- Write one word of the oldest unwritten flit unless a read has its bank
  if written != next & complete(written) then
    if READS_WIN_BANK & read.valid & bank(read.flit.seq) = bank(written) then
      cover "write loses its bank to a read" true;
    elsif !word_written then
      bank_use[bank(written)] := bank_use[bank(written)] + 1;
      assert !stored[slot(written)] "a flit is stored over a held one";
      word_written := true;
    else
      bank_use[bank(written)] := bank_use[bank(written)] + 1;
      stored[slot(written)] := true;
      buffer[slot(written)].seq := written;
      buffer[slot(written)].lap := lap_of(written);
      written := increment(written);
      word_written := false;
    end;
  end;

  for b: bank_t do
    assert bank_use[b] <= 1 "two accesses meet on one bank";
  end;

  -- Drive beat 1 of the oldest output flit in the update cycle
  if phase = 1 & pipe[OUTPUT_STAGES - 1].valid then
    if !pipe[OUTPUT_STAGES - 1].replay then
      assert pipe[OUTPUT_STAGES - 1].flit.seq = sent "new flits leave out of order";
      assert is_written(sent) "a flit is sent before it is written";
      sent := increment(sent);
    end;
    switch fate
      case INTACT:
        host_receive(pipe[OUTPUT_STAGES - 1].flit);
      case CORRUPTED:
        error_seen := true;
    else
    end;
  end;

  -- Compare stage
  timer_restarted := false;
  if phase = 0 then
    almost_full_compare := almost_full_register;
    compare_register := header_register;
    if header_register.valid & header_register.kind = SELECTIVE then
      compare_selective(header_register.seq);
    end;
    header_register.valid := false;
    undefine header_register.kind;
    undefine header_register.seq;
  end;

  -- Update stage
  if phase = 1 then
    if compare_register.valid then
      update_header(compare_register, timer_restarted);
    end;
    compare_register.valid := false;
    undefine compare_register.kind;
    undefine compare_register.seq;

    if timer = REPLAY_TIMEOUT & !timer_restarted then
      assert !replaying "the replay timer cuts a go-back-N pass";
      start_pass(increment(ack));
      timer_restarted := true;
    end;

    if almost_full_compare then
      choice.valid := false;
      undefine choice.replay;
      undefine choice.flit;
    else
      decide(choice);
    end;
    if choice.valid & choice.replay then
      read := choice;
    else
      read.valid := false;
      undefine read.replay;
      undefine read.flit;
    end;
    for i := OUTPUT_STAGES - 1 to 1 by -1 do
      pipe[i] := pipe[i - 1];
    end;
    pipe[0] := choice;
  end;

  -- Take a beat from the ARB/MUX
  if take then
    if beat0_only then
      beat0_only := false;
    else
      assert held_count() < WINDOW "a flit is taken into a full buffer";
      assert holding_count() < HOLD_FLITS "the holding queue overflows";
      next := increment(next);
      if next = 0 then
        next_lap := 1 - next_lap;
      end;
      beat0_only := true;
    end;
  end;

  -- Register a receive header
  if kind != NONE then
    header_register.valid := true;
    header_register.kind := kind;
    header_register.seq := header_seq;
  end;
  almost_full_register := almost_full;

  -- Count the replay timer
  if !timer_restarted & sent_unacknowledged()
     & (!TIMER_HELD_IN_PASS | !replaying) & timer < REPLAY_TIMEOUT then
    timer := timer + 1;
  end;

  -- Register arb_ready for the next cycle
  if beat0_only then
    ready := true;
  elsif held_count() = WINDOW then
    ready := false;
  elsif holding_count() = HOLD_FLITS then
    ready := !(READY_ON_ANY_FULL | replay_pending());
  else
    ready := true;
  end;

  phase := 1 - phase;
end;

-- The flag is registered for the compare stage only at the end of an update
-- cycle, so it is a free input in update cycles and held low otherwise.
function inputs_allowed(take: boolean; almost_full: boolean; fate: fate_t): boolean;
begin
  return (ready | !take)
         & (phase = 1 | !almost_full)
         & (fate = INTACT | (phase = 1 & pipe[OUTPUT_STAGES - 1].valid));
end;

-- Headers arrive in update cycles only. One that arrives in the compare
-- cycle before it carries the same number and meets the same compare stage.
ruleset take: boolean; almost_full: boolean; fate: fate_t do
  rule "cycle"
    inputs_allowed(take, almost_full, fate)
  ==>
  begin
    cycle(take, almost_full, fate, NONE, 0);
  end;

  -- Skip an acknowledge of ack, which changes nothing
  rule "cycle with acknowledge"
    phase = 1 & decrement(host_next()) != ack
    & inputs_allowed(take, almost_full, fate)
  ==>
  begin
    cycle(take, almost_full, fate, ACK, decrement(host_next()));
  end;

  rule "cycle with NAK"
    phase = 1 & inputs_allowed(take, almost_full, fate)
    & (error_seen | host_has_gap_before(host_next()))
  ==>
  begin
    cycle(take, almost_full, fate, NAK, decrement(host_next()));
  end;
end;

ruleset missing: seq_t do
  ruleset take: boolean; almost_full: boolean; fate: fate_t do
    rule "cycle with selective NAK"
      phase = 1 & !holding[missing]
      & distance(host_next(), missing) < WINDOW
      & inputs_allowed(take, almost_full, fate)
      & host_has_gap_before(missing)
    ==>
    begin
      cycle(take, almost_full, fate, SELECTIVE, missing);
    end;
  end;
end;

-- Properties

invariant "every held and written flit is stored"
  forall s: seq_t do
    is_written(s) -> (stored[slot(s)] & buffer[slot(s)].seq = s & buffer[slot(s)].lap = lap_of(s))
  end;

invariant "pointers stay in order"
  distance(ack, sent) <= distance(ack, next)
  & distance(ack, decided) <= distance(ack, next)
  & distance(ack, written) <= distance(ack, next)
  & distance(ack, sent) <= distance(ack, decided);

invariant "the record names a held flit"
  (RECORD_CLEARED_ON_FREE & record_valid) -> held(record_seq);

invariant "a pass ends at the first flit not chosen when it started"
  replaying -> (replay_pointer != replay_end
                & (PASS_END_AT_SENT | replay_end = decided));

invariant "some progress is possible"
  held_count() > 0 ->
    (exists i: stage_t do pipe[i].valid end
     | replay_pending() | sent_unacknowledged()
     | decided != next | written != next);
