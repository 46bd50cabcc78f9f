const
  SEQUENCE_SPACE: 4;
  DESCRIPTORS: 2;
  LIFETIME: 2;
  RING: 2;
  LONGEST: 2;
  QUEUE: 1;
  TRUE_SPACE: SEQUENCE_SPACE * 2;
  PROGRESS: true;
  CANONICAL: true;

  -- broken variants
  --   1 copies a new datagram into the ring when it is allocated
  --   2 keeps the window decision a request got when it was queued
  --   3 is 2 without the check that a released request is ignored
  --   4 is 3 with new datagrams selected ahead of queued requests
  --   5 drops a release that meets an allocation
  --   6 judges an offer in the cycle after a pop
  BROKEN: 0;

type
  number_t: 0..TRUE_SPACE - 1;
  wire_t: 0..SEQUENCE_SPACE - 1;
  slot_t: 0..DESCRIPTORS - 1;
  count_t: 0..DESCRIPTORS;
  cell_t: 0..RING - 1;
  length_t: 1..LONGEST;
  room_t: 0..RING;
  kind_t: enum { reply_frame, new_datagram, resend };
  select_t: enum { select_none, select_reply, select_request, select_timeout, select_new };

  entry_t: record
    start: cell_t;
    words: length_t;
  end;

  pending_t: record
    occupied: boolean;
    loaded: boolean;
    delay: 0..3;
    kind: kind_t;
    number: number_t;
    start: cell_t;
    words: length_t;
  end;

  stream_t: record
    valid: boolean;
    kind: kind_t;
    number: number_t;
    start: cell_t;
    words: length_t;
    index: 0..LONGEST;
  end;

  request_t: record
    number: number_t;
    inside: boolean;
  end;

var
  -- window
  base: number_t;
  next: number_t;
  outstanding: count_t;
  write: cell_t;
  tail: cell_t;
  room: room_t;

  -- offered datagram, 0 for none
  offer: 0..LONGEST;
  offer_fits: boolean;
  allocated: boolean;

  -- descriptor table and its select port
  descriptor: array [slot_t] of entry_t;
  select_stage: entry_t;
  select_entry: entry_t;
  pending: pending_t;
  chosen: select_t;
  stream: stream_t;

  queue: array [0..QUEUE - 1] of request_t;
  queued: 0..QUEUE;

  restarted: boolean;
  expired: boolean;

  -- acknowledgement stages 2 and 3 with the release port
  release_delay: 0..3;
  release_number: number_t;
  tail_from_write: boolean;
  saved_write: cell_t;
  release_stage: cell_t;
  release_entry: cell_t;
  new_tail: cell_t;
  release_ready: boolean;
  release_valid: boolean;
  release_words: 1..RING;

  -- ghost state: ring contents by sequence number, and the first number not
  -- yet sent completely
  ring: array [cell_t] of number_t;
  sent: number_t;

function wire(x: number_t): wire_t;
begin
  return x % SEQUENCE_SPACE;
end;

function distance(a: number_t; b: number_t): wire_t;
begin
  return (wire(a) + SEQUENCE_SPACE - wire(b)) % SEQUENCE_SPACE;
end;

function slot(x: number_t): slot_t;
begin
  return wire(x) % DESCRIPTORS;
end;

function increment(x: number_t): number_t;
begin
  return (x + 1) % TRUE_SPACE;
end;

function older(x: number_t; reference: number_t): number_t;
begin
  return (reference + TRUE_SPACE - x) % TRUE_SPACE;
end;

function age(x: number_t): number_t;
begin
  return older(x, next);
end;

function cell(start: cell_t; index: 0..LONGEST): cell_t;
begin
  return (start + index) % RING;
end;

function used(): room_t;
begin
  if base = next then
    return 0;
  end;
  return (write + RING - tail + RING - 1) % RING + 1;
end;

function quiet(): boolean;
begin
  return release_delay = 0 & !release_ready & !release_valid;
end;

function owned(s: slot_t): boolean;
begin
  return exists j: 0..DESCRIPTORS - 1 do
    j < age(base) & slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE) = s
  end;
end;

procedure mark(var live: array [cell_t] of boolean; number: number_t; start: cell_t; words: length_t);
begin
  for i: 0..LONGEST - 1 do
    if i < words then
      if !isundefined(ring[cell(start, i)]) then
        if ring[cell(start, i)] = number then
          live[cell(start, i)] := true;
        end;
      end;
    end;
  end;
end;

-- Ghost cleanup at the end of every cycle. A descriptor stays in use while
-- its datagram is outstanding, from the cycle in which the table is written,
-- and while a resend of it waits in the pending frame register or the queue.
-- A ring cell stays in use while it holds the words of such a datagram or of
-- a frame waiting or streaming.
procedure collect();
var
  live: array [cell_t] of boolean;
  keep: array [slot_t] of boolean;
  owner: array [slot_t] of number_t;
  x: number_t;
begin
  for c: cell_t do
    live[c] := false;
  end;
  for s: slot_t do
    keep[s] := false;
  end;

  for j: 0..DESCRIPTORS - 1 do
    if j < age(base) & !(allocated & j = 0) then
      x := (next + TRUE_SPACE - 1 - j) % TRUE_SPACE;
      keep[slot(x)] := true;
      owner[slot(x)] := x;
    end;
  end;
  if pending.occupied & pending.kind = resend then
    keep[slot(pending.number)] := true;
    owner[slot(pending.number)] := pending.number;
  end;
  for i: 0..QUEUE - 1 do
    if i < queued then
      if queue[i].inside then
        keep[slot(queue[i].number)] := true;
        owner[slot(queue[i].number)] := queue[i].number;
      end;
    end;
  end;

  for s: slot_t do
    if !keep[s] then
      undefine descriptor[s];
    elsif !isundefined(descriptor[s].start) then
      mark(live, owner[s], descriptor[s].start, descriptor[s].words);
    end;
  end;
  if pending.occupied & pending.loaded & pending.kind != reply_frame then
    mark(live, pending.number, pending.start, pending.words);
  end;
  if stream.valid & stream.kind != reply_frame then
    mark(live, stream.number, stream.start, stream.words);
  end;

  for c: cell_t do
    if !live[c] then
      undefine ring[c];
    end;
  end;
end;

function moved(x: number_t; shift: number_t): number_t;
begin
  return (x + TRUE_SPACE - shift) % TRUE_SPACE;
end;

function turned(c: cell_t; turn: cell_t): cell_t;
begin
  return (c + RING - turn) % RING;
end;

-- Store every state with base moved to 0 and the tail to cell 0. Every
-- rule and check sees numbers only relative to each other and cells only
-- modulo the ring, so this drops no behaviour and keeps one state of each
-- class of shifted copies. The descriptor table turns with the numbers,
-- because a number selects its slot.
procedure normalize();
var
  shift: number_t;
  turn: cell_t;
  table: array [slot_t] of entry_t;
  cells: array [cell_t] of number_t;
  position: slot_t;
begin
  shift := base;
  turn := tail;

  -- numbers
  base := moved(base, shift);
  next := moved(next, shift);
  sent := moved(sent, shift);
  if !isundefined(pending.number) then
    pending.number := moved(pending.number, shift);
  end;
  if !isundefined(stream.number) then
    stream.number := moved(stream.number, shift);
  end;
  for i: 0..QUEUE - 1 do
    if !isundefined(queue[i].number) then
      queue[i].number := moved(queue[i].number, shift);
    end;
  end;
  if !isundefined(release_number) then
    release_number := moved(release_number, shift);
  end;

  -- cells
  write := turned(write, turn);
  tail := turned(tail, turn);
  if !isundefined(pending.start) then
    pending.start := turned(pending.start, turn);
  end;
  if !isundefined(stream.start) then
    stream.start := turned(stream.start, turn);
  end;
  if !isundefined(select_stage.start) then
    select_stage.start := turned(select_stage.start, turn);
  end;
  if !isundefined(select_entry.start) then
    select_entry.start := turned(select_entry.start, turn);
  end;
  if !isundefined(saved_write) then
    saved_write := turned(saved_write, turn);
  end;
  if !isundefined(release_stage) then
    release_stage := turned(release_stage, turn);
  end;
  if !isundefined(release_entry) then
    release_entry := turned(release_entry, turn);
  end;
  if !isundefined(new_tail) then
    new_tail := turned(new_tail, turn);
  end;

  -- descriptor slots and ring contents
  undefine table;
  for s: slot_t do
    position := (s + DESCRIPTORS - shift % DESCRIPTORS) % DESCRIPTORS;
    if !isundefined(descriptor[s].start) then
      table[position].start := turned(descriptor[s].start, turn);
    end;
    if !isundefined(descriptor[s].words) then
      table[position].words := descriptor[s].words;
    end;
  end;
  descriptor := table;

  undefine cells;
  for c: cell_t do
    if !isundefined(ring[c]) then
      cells[turned(c, turn)] := moved(ring[c], shift);
    end;
  end;
  ring := cells;
end;

procedure write_cell(number: number_t; position: cell_t);
begin
  assert isundefined(ring[position]) "ring cell overwritten while in use";
  ring[position] := number;
end;

procedure clear_pending();
begin
  undefine pending;
  pending.occupied := false;
  pending.loaded := false;
  pending.delay := 0;
end;

procedure clear_stream();
begin
  undefine stream;
  stream.valid := false;
end;

startstate
begin
  base := 0;
  next := 0;
  outstanding := 0;
  write := 0;
  tail := 0;
  room := RING;
  offer := 0;
  offer_fits := false;
  allocated := false;
  undefine descriptor;
  undefine select_stage;
  undefine select_entry;
  clear_pending();
  chosen := select_none;
  clear_stream();
  undefine queue;
  queued := 0;
  restarted := false;
  expired := false;
  release_delay := 0;
  undefine release_number;
  undefine tail_from_write;
  undefine saved_write;
  undefine release_stage;
  undefine release_entry;
  undefine new_tail;
  release_ready := false;
  release_valid := false;
  undefine release_words;
  undefine ring;
  sent := 0;
end;

-- One rule firing is one eth clock cycle. Its parameters are the inputs of
-- the cycle: an acknowledgement or resend request leaving the receive
-- registers (control 1 or 2, its number given by its age behind next), a
-- register reply ready, the retransmit count reaching the timeout, a word
-- step of the framer, and the datagram the fragment buffer shows next.
ruleset control: 0..2; control_age: 0..LIFETIME; reply: boolean; fire: boolean;
        advance: boolean; arrival: 0..LONGEST do
rule "cycle"
  (control = 0 -> control_age = 0) &
  (control = 1 -> control_age >= age(sent)) &
  (control = 2 -> control_age > age(sent)) &
  (control != 0 -> quiet()) &
  (!stream.valid -> !advance) &
  (fire -> (outstanding != 0 & !restarted)) &
  ((offer != 0 & !allocated) -> arrival = 0)
==>
var
  old_base: number_t;
  old_next: number_t;
  old_outstanding: count_t;
  old_write: cell_t;
  old_tail: cell_t;
  old_room: room_t;
  old_offer: 0..LONGEST;
  old_allocated: boolean;
  old_pending: pending_t;
  old_select_stage: entry_t;
  old_select_entry: entry_t;
  old_release_stage: cell_t;
  old_release_entry: cell_t;
  old_release_delay: 0..3;
  old_release_ready: boolean;
  old_release_valid: boolean;
  old_restarted: boolean;
  old_queue: array [0..QUEUE - 1] of request_t;
  old_queued: 0..QUEUE;

  pending_valid: boolean;
  take: boolean;
  pending_free: boolean;
  choice: select_t;
  selection: select_t;
  allocate: boolean;
  timer_restart: boolean;

  number: number_t;
  offset: wire_t;
  ack_valid: boolean;
  request_valid: boolean;
  ack_accept: boolean;
  inside: boolean;

  head: request_t;
  count: 0..QUEUE;
begin
  old_base := base;
  old_next := next;
  old_outstanding := outstanding;
  old_write := write;
  old_tail := tail;
  old_room := room;
  old_offer := offer;
  old_allocated := allocated;
  old_pending := pending;
  old_select_stage := select_stage;
  old_select_entry := select_entry;
  undefine old_release_stage;
  if !isundefined(release_stage) then
    old_release_stage := release_stage;
  end;
  undefine old_release_entry;
  if !isundefined(release_entry) then
    old_release_entry := release_entry;
  end;
  old_release_delay := release_delay;
  old_release_ready := release_ready;
  old_release_valid := release_valid;
  old_restarted := restarted;
  old_queue := queue;
  old_queued := queued;

  pending_valid := pending.occupied & pending.loaded;
  take := pending_valid & !stream.valid;
  pending_free := !pending.occupied & chosen = select_none;

  -- control arrival
  -- The offset from base is exact because base has not moved for three
  -- cycles whenever a control message arrives, see quiet().
  ack_valid := control = 1;
  request_valid := control = 2;
  number := (old_next + TRUE_SPACE - control_age) % TRUE_SPACE;
  offset := distance(number, old_base);
  ack_accept := ack_valid & offset != 0 & offset <= old_outstanding;

  if ack_valid then
    if ack_accept then
      assert older(number, old_next) < older(old_base, old_next) "stale acknowledgement taken as new";
    else
      assert older(number, old_next) >= older(old_base, old_next) "new acknowledgement ignored";
    end;
  end;

  if old_queued > 0 then
    head := old_queue[0];
  end;

  -- select stage
  -- The choice is made from the registers of this cycle and applied in the
  -- next. A timeout is dropped when base advanced in between, and a new
  -- datagram when a resend request arrives in the cycle of application.
  choice := select_none;
  if pending_free then
    if reply then
      choice := select_reply;
    elsif old_queued > 0 & !(BROKEN = 4 & offer_fits & old_outstanding < DESCRIPTORS & !request_valid) then
      choice := select_request;
    elsif expired then
      choice := select_timeout;
    elsif offer_fits & old_outstanding < DESCRIPTORS & !request_valid then
      choice := select_new;
    end;
  end;
  selection := chosen;
  if (selection = select_timeout & old_restarted) | (selection = select_new & request_valid) then
    selection := select_none;
  end;
  chosen := choice;
  allocate := selection = select_new;
  timer_restart := ack_accept | selection = select_timeout;

  -- framer word step
  if stream.valid & advance then
    if stream.kind = reply_frame | stream.index = stream.words then
      if stream.kind = new_datagram then
        assert stream.number = sent "first transmissions out of order";
        sent := increment(sent);
      end;
      clear_stream();
    else
      if stream.kind = new_datagram & BROKEN != 1 then
        write_cell(stream.number, cell(stream.start, stream.index));
      elsif stream.kind = resend then
        assert !isundefined(ring[cell(stream.start, stream.index)]) &
               ring[cell(stream.start, stream.index)] = stream.number "sent bytes differ from the datagram";
      end;
      stream.index := stream.index + 1;
    end;
  end;

  if take then
    stream.valid := true;
    stream.kind := old_pending.kind;
    if old_pending.kind != reply_frame then
      stream.number := old_pending.number;
      stream.start := old_pending.start;
      stream.words := old_pending.words;
      stream.index := 0;
    end;
    clear_pending();
  end;

  -- descriptor table, select port
  if old_allocated then
    assert isundefined(descriptor[slot(old_pending.number)].start) "slot reused while in flight";
    descriptor[slot(old_pending.number)].start := old_pending.start;
    descriptor[slot(old_pending.number)].words := old_pending.words;
  end;
  undefine select_stage;
  if old_pending.occupied & old_pending.kind = resend & old_pending.delay = 3 then
    assert !isundefined(descriptor[slot(old_pending.number)].start) "resend from a free descriptor";
    select_stage := descriptor[slot(old_pending.number)];
  end;
  select_entry := old_select_stage;

  -- pending frame
  if old_pending.delay != 0 then
    pending.delay := old_pending.delay - 1;
    if old_pending.delay = 1 then
      pending.loaded := true;
      pending.start := old_select_entry.start;
      pending.words := old_select_entry.words;
    end;
  end;

  switch selection
  case select_reply:
    pending.occupied := true;
    pending.loaded := true;
    pending.kind := reply_frame;

  case select_request:
    for i: 0..QUEUE - 1 do
      if i + 1 < old_queued then
        queue[i] := old_queue[i + 1];
      end;
    end;
    undefine queue[old_queued - 1];
    queued := old_queued - 1;
    if head.inside then
      if BROKEN != 3 & BROKEN != 4 then
        assert older(head.number, old_next) >= 1 & older(head.number, old_next) <= older(old_base, old_next)
          "stale resend request taken as current";
      end;
      pending.occupied := true;
      pending.loaded := false;
      pending.delay := 3;
      pending.kind := resend;
      pending.number := head.number;
    else
      -- ignored and counted
      assert !(older(head.number, old_next) >= 1 & older(head.number, old_next) <= older(old_base, old_next))
        "current resend request ignored";
    end;

  case select_timeout:
    pending.occupied := true;
    pending.loaded := false;
    pending.delay := 3;
    pending.kind := resend;
    pending.number := old_base;

  case select_new:
    assert old_offer != 0 "allocation without an offered datagram";
    assert old_offer <= old_room "allocation beyond the free room";
    pending.occupied := true;
    pending.loaded := true;
    pending.kind := new_datagram;
    pending.number := old_next;
    pending.start := old_write;
    pending.words := old_offer;
    if BROKEN = 1 then
      for i: 0..LONGEST - 1 do
        if i < old_offer then
          write_cell(old_next, cell(old_write, i));
        end;
      end;
    end;
    next := increment(old_next);
    write := (old_write + old_offer) % RING;
  else
  end;

  -- acknowledgement stage 1
  if ack_accept then
    base := number;
    release_delay := 3;
    tail_from_write := offset = old_outstanding;
    saved_write := old_write;
    release_number := number;
  end;
  if ack_accept then
    outstanding := old_outstanding - offset + (allocate ? 1 : 0);
  elsif allocate then
    outstanding := old_outstanding + 1;
  end;

  -- acknowledgement stage 2
  undefine release_stage;
  if old_release_delay = 3 & !tail_from_write then
    assert !isundefined(descriptor[slot(release_number)].start) "tail read from a free descriptor";
    release_stage := descriptor[slot(release_number)].start;
  end;
  undefine release_entry;
  if !isundefined(old_release_stage) then
    release_entry := old_release_stage;
  end;
  if old_release_delay != 0 & !ack_accept then
    release_delay := old_release_delay - 1;
  end;
  if old_release_delay = 1 then
    new_tail := tail_from_write ? saved_write : old_release_entry;
    release_ready := true;
    undefine release_number;
    undefine saved_write;
  end;
  if old_release_ready then
    release_ready := false;
    release_valid := true;
    release_words := new_tail = old_tail ? RING : (new_tail + RING - old_tail) % RING;
  end;

  -- acknowledgement stage 3
  -- A release that meets an allocation waits a cycle.
  if allocate then
    room := old_room - old_offer;
    if BROKEN = 5 & old_release_valid then
      tail := new_tail;
      release_valid := false;
    end;
  elsif old_release_valid then
    assert old_room + release_words <= RING "room beyond the ring";
    room := old_room + release_words;
    tail := new_tail;
    release_valid := false;
  end;
  if !release_valid & !release_ready & release_delay = 0 & !ack_accept then
    undefine release_words;
    undefine new_tail;
    undefine tail_from_write;
  end;

  -- retransmit timer
  restarted := timer_restart;
  expired := fire & !timer_restart & !old_restarted & old_outstanding != 0;

  -- resend queue
  -- A queued request leaves the window only when an acknowledgement passes
  -- it, because nothing is allocated while the queue holds a request.
  if ack_accept & BROKEN != 2 & BROKEN != 3 & BROKEN != 4 then
    for i := 0 to QUEUE - 1 do
      if i < queued & distance(queue[i].number, old_base) < offset then
        queue[i].inside := false;
      end;
    end;
  end;
  if request_valid then
    inside := offset < old_outstanding;
    count := queued;
    if count < QUEUE then
      queue[count].number := number;
      queue[count].inside := inside;
      queued := count + 1;
    end;
  end;

  -- offered datagram
  -- The fragment buffer shows its next datagram in the cycle after the pop,
  -- and the room is judged a cycle ahead.
  offer_fits := old_offer != 0 & !allocate & (!old_allocated | BROKEN = 6) & old_offer <= old_room;
  allocated := allocate;
  if old_allocated | old_offer = 0 then
    offer := arrival;
  end;

  collect();
  if CANONICAL then
    normalize();
  end;
end;
end;

invariant "outstanding counts the window"
  outstanding = distance(next, base) & distance(next, base) = age(base);

invariant "window within descriptors"
  age(base) <= DESCRIPTORS;

invariant "sent within window"
  age(sent) <= age(base);

invariant "descriptors of outstanding datagrams"
  forall j: 0..DESCRIPTORS - 1 do
    (j < age(base) & !(allocated & j = 0)) ->
    !isundefined(descriptor[slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE)].start)
  end;

invariant "ring cells of outstanding datagrams"
  forall j: 0..DESCRIPTORS - 1 do
    (j < age(base) & j >= age(sent)) ->
    forall i: 0..LONGEST - 1 do
      i < descriptor[slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE)].words ->
      (!isundefined(ring[cell(descriptor[slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE)].start, i)]) &
       ring[cell(descriptor[slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE)].start, i)] =
         (next + TRUE_SPACE - 1 - j) % TRUE_SPACE)
    end
  end;

invariant "tail follows base"
  quiet() ->
  ((base = next -> tail = write) &
   ((base != next & !isundefined(descriptor[slot(base)].start)) -> tail = descriptor[slot(base)].start));

invariant "room matches the ring"
  quiet() -> room = RING - used();

liveness "drained"
  !PROGRESS |
  base = next & !pending.occupied & !stream.valid & queued = 0 & quiet() & room = RING;
