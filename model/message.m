const
  SEQUENCE_SPACE: 4;
  WINDOW: 2;
  LIFETIME: 2;
  DATA_SLOTS: 3;
  ACKNOWLEDGEMENT_SLOTS: 3;
  REQUEST_SLOTS: 2;
  NUMBER_SLOTS: 3;

  -- Numbers are held modulo twice the sequence space so that the checks can
  -- tell a stale number from a current one. The device and the host only ever
  -- look at the wire value.
  TRUE_SPACE: SEQUENCE_SPACE * 2;

type
  number_t: 0..TRUE_SPACE - 1;
  wire_t: 0..SEQUENCE_SPACE - 1;
  slot_t: 0..WINDOW - 1;
  offset_t: 1..WINDOW - 1;

  datagram_t: record
    number: number_t;
    payload: number_t;
  end;

  data_channel_t: record
    count: 0..DATA_SLOTS;
    entry: array [0..DATA_SLOTS - 1] of datagram_t;
  end;

  number_channel_t: record
    count: 0..NUMBER_SLOTS;
    entry: array [0..NUMBER_SLOTS - 1] of number_t;
  end;

var
  base: number_t;
  next: number_t;
  stored: array [slot_t] of number_t;

  expected: number_t;
  held: array [offset_t] of number_t;

  data: data_channel_t;
  acknowledgements: number_channel_t;
  requests: number_channel_t;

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
  return wire(x) % WINDOW;
end;

function increment(x: number_t): number_t;
begin
  return (x + 1) % TRUE_SPACE;
end;

-- ghost age behind next
function age(x: number_t): number_t;
begin
  return (next + TRUE_SPACE - x) % TRUE_SPACE;
end;

function datagram_before(a: datagram_t; b: datagram_t): boolean;
begin
  return a.number < b.number | (a.number = b.number & a.payload < b.payload);
end;

-- channels are kept sorted, so a channel is a multiset

procedure send_datagram(var channel: data_channel_t; number: number_t; payload: number_t);
var
  i: 0..DATA_SLOTS;
  swap: datagram_t;
begin
  if channel.count < DATA_SLOTS then
    i := channel.count;
    channel.entry[i].number := number;
    channel.entry[i].payload := payload;
    while i > 0 & datagram_before(channel.entry[i], channel.entry[i - 1]) do
      swap := channel.entry[i];
      channel.entry[i] := channel.entry[i - 1];
      channel.entry[i - 1] := swap;
      i := i - 1;
    end;
    channel.count := channel.count + 1;
  end;
end;

procedure send_number(var channel: number_channel_t; limit: 0..NUMBER_SLOTS; number: number_t);
var
  i: 0..NUMBER_SLOTS;
  swap: number_t;
begin
  if channel.count < limit then
    i := channel.count;
    channel.entry[i] := number;
    while i > 0 & channel.entry[i] < channel.entry[i - 1] do
      swap := channel.entry[i];
      channel.entry[i] := channel.entry[i - 1];
      channel.entry[i - 1] := swap;
      i := i - 1;
    end;
    channel.count := channel.count + 1;
  end;
end;

procedure take_datagram(var channel: data_channel_t; index: 0..DATA_SLOTS - 1);
begin
  for i := 0 to DATA_SLOTS - 2 do
    if i >= index & i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  undefine channel.entry[channel.count - 1];
  channel.count := channel.count - 1;
end;

procedure take_number(var channel: number_channel_t; index: 0..NUMBER_SLOTS - 1);
begin
  for i := 0 to NUMBER_SLOTS - 2 do
    if i >= index & i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  undefine channel.entry[channel.count - 1];
  channel.count := channel.count - 1;
end;

-- A message is lost once next is more than LIFETIME past its number. Without
-- this bound no finite sequence space is sound, because the channel could hold
-- a message across any number of wraps.
procedure expire();
var
  d: 0..DATA_SLOTS;
  i: 0..NUMBER_SLOTS;
begin
  d := DATA_SLOTS;
  while d > 0 do
    d := d - 1;
    if d < data.count then
      if age(data.entry[d].number) > LIFETIME then
        take_datagram(data, d);
      end;
    end;
  end;

  i := NUMBER_SLOTS;
  while i > 0 do
    i := i - 1;
    if i < acknowledgements.count then
      if age(acknowledgements.entry[i]) > LIFETIME then
        take_number(acknowledgements, i);
      end;
    end;
  end;

  i := NUMBER_SLOTS;
  while i > 0 do
    i := i - 1;
    if i < requests.count then
      if age(requests.entry[i]) > LIFETIME then
        take_number(requests, i);
      end;
    end;
  end;
end;

function moved(x: number_t; shift: number_t): number_t;
begin
  return (x + TRUE_SPACE - shift) % TRUE_SPACE;
end;

procedure sort_datagrams(var channel: data_channel_t);
var
  j: 0..DATA_SLOTS;
  swap: datagram_t;
begin
  for i := 1 to DATA_SLOTS - 1 do
    if i < channel.count then
      j := i;
      while j > 0 & datagram_before(channel.entry[j], channel.entry[j - 1]) do
        swap := channel.entry[j];
        channel.entry[j] := channel.entry[j - 1];
        channel.entry[j - 1] := swap;
        j := j - 1;
      end;
    end;
  end;
end;

procedure sort_numbers(var channel: number_channel_t);
var
  j: 0..NUMBER_SLOTS;
  swap: number_t;
begin
  for i := 1 to NUMBER_SLOTS - 1 do
    if i < channel.count then
      j := i;
      while j > 0 & channel.entry[j] < channel.entry[j - 1] do
        swap := channel.entry[j];
        channel.entry[j] := channel.entry[j - 1];
        channel.entry[j - 1] := swap;
        j := j - 1;
      end;
    end;
  end;
end;

-- Store every state with base moved to 0. The rules and checks compare
-- numbers only with each other, so a state and its shifted copies have the
-- same future. The slots turn with the numbers, and the channels are sorted
-- again afterwards. Only an accepted acknowledgement moves base.
procedure normalize();
var
  shift: number_t;
  table: array [slot_t] of number_t;
begin
  shift := base;
  base := moved(base, shift);
  next := moved(next, shift);
  expected := moved(expected, shift);

  undefine table;
  for s: slot_t do
    if !isundefined(stored[s]) then
      table[(s + WINDOW - shift % WINDOW) % WINDOW] := moved(stored[s], shift);
    end;
  end;
  stored := table;

  for k: offset_t do
    if !isundefined(held[k]) then
      held[k] := moved(held[k], shift);
    end;
  end;

  -- channels
  for i := 0 to DATA_SLOTS - 1 do
    if i < data.count then
      data.entry[i].number := moved(data.entry[i].number, shift);
      data.entry[i].payload := moved(data.entry[i].payload, shift);
    end;
  end;
  for i := 0 to NUMBER_SLOTS - 1 do
    if i < acknowledgements.count then
      acknowledgements.entry[i] := moved(acknowledgements.entry[i], shift);
    end;
    if i < requests.count then
      requests.entry[i] := moved(requests.entry[i], shift);
    end;
  end;
  sort_datagrams(data);
  sort_numbers(acknowledgements);
  sort_numbers(requests);
end;

procedure deliver(payload: number_t);
var
  carry: boolean;
begin
  assert payload = expected "delivered payload differs from the datagram sent";
  carry := true;
  while carry do
    expected := increment(expected);
    carry := !isundefined(held[1]);
    if carry then
      assert held[1] = expected "delivered payload differs from the datagram sent";
    end;
    for k: offset_t do
      if k < WINDOW - 1 then
        if isundefined(held[k + 1]) then
          undefine held[k];
        else
          held[k] := held[k + 1];
        end;
      end;
    end;
    undefine held[WINDOW - 1];
  end;
end;

startstate
begin
  base := 0;
  next := 0;
  undefine stored;
  expected := 0;
  undefine held;
  data.count := 0;
  undefine data.entry;
  acknowledgements.count := 0;
  undefine acknowledgements.entry;
  requests.count := 0;
  undefine requests.entry;
end;

-- device

rule "device sends new datagram"
  distance(next, base) < WINDOW
==>
begin
  assert isundefined(stored[slot(next)]) "slot reused while in flight";
  stored[slot(next)] := next;
  send_datagram(data, next, stored[slot(next)]);
  next := increment(next);
  expire();
end;

rule "device resends base on timeout"
  distance(next, base) > 0
==>
begin
  send_datagram(data, base, stored[slot(base)]);
end;

ruleset i: 0..NUMBER_SLOTS - 1 do
  rule "device receives acknowledgement"
    i < acknowledgements.count
  ==>
  var
    number: number_t;
  begin
    number := acknowledgements.entry[i];
    take_number(acknowledgements, i);
    if distance(number, base) >= 1 & distance(number, base) <= distance(next, base) then
      assert age(number) < age(base) "stale acknowledgement taken as new";
      while distance(number, base) != 0 do
        undefine stored[slot(base)];
        base := increment(base);
      end;
      normalize();
    else
      -- ignored and counted
      assert age(number) >= age(base) "new acknowledgement ignored";
    end;
  end;
end;

ruleset i: 0..NUMBER_SLOTS - 1 do
  rule "device receives resend request"
    i < requests.count
  ==>
  var
    number: number_t;
  begin
    number := requests.entry[i];
    take_number(requests, i);
    if distance(number, base) < distance(next, base) then
      assert age(number) <= age(base) & age(number) >= 1 "stale resend request taken as current";
      assert !isundefined(stored[slot(number)]) "resend from a free slot";
      send_datagram(data, number, stored[slot(number)]);
    else
      -- ignored and counted
      assert age(number) > age(base) "current resend request ignored";
    end;
  end;
end;

-- host

ruleset i: 0..DATA_SLOTS - 1 do
  rule "host receives datagram"
    i < data.count
  ==>
  var
    number: number_t;
    payload: number_t;
    offset: wire_t;
  begin
    number := data.entry[i].number;
    payload := data.entry[i].payload;
    take_datagram(data, i);
    offset := distance(number, expected);
    if offset = 0 then
      assert number = expected "stale datagram delivered";
      deliver(payload);
    elsif offset < WINDOW then
      assert number = (expected + offset) % TRUE_SPACE "stale datagram held as ahead";
      held[offset] := payload;
    else
      -- duplicate
      assert age(number) > age(expected) "new datagram discarded as duplicate";
    end;
  end;
end;

rule "host acknowledges"
  acknowledgements.count < ACKNOWLEDGEMENT_SLOTS
==>
begin
  send_number(acknowledgements, ACKNOWLEDGEMENT_SLOTS, expected);
end;

ruleset k: 0..WINDOW - 2 do
  rule "host requests missing datagram"
    requests.count < REQUEST_SLOTS &
    (k = 0 | isundefined(held[k])) &
    exists j: offset_t do j > k & !isundefined(held[j]) end
  ==>
  begin
    send_number(requests, REQUEST_SLOTS, (expected + k) % TRUE_SPACE);
  end;
end;

-- channel

ruleset i: 0..DATA_SLOTS - 1 do
  rule "channel drops datagram"
    i < data.count
  ==>
  begin
    take_datagram(data, i);
  end;

  rule "channel duplicates datagram"
    i < data.count & data.count < DATA_SLOTS
  ==>
  begin
    send_datagram(data, data.entry[i].number, data.entry[i].payload);
  end;
end;

ruleset i: 0..NUMBER_SLOTS - 1 do
  rule "channel drops acknowledgement"
    i < acknowledgements.count
  ==>
  begin
    take_number(acknowledgements, i);
  end;

  rule "channel duplicates acknowledgement"
    i < acknowledgements.count & acknowledgements.count < ACKNOWLEDGEMENT_SLOTS
  ==>
  begin
    send_number(acknowledgements, ACKNOWLEDGEMENT_SLOTS, acknowledgements.entry[i]);
  end;

  rule "channel drops resend request"
    i < requests.count
  ==>
  begin
    take_number(requests, i);
  end;

  rule "channel duplicates resend request"
    i < requests.count & requests.count < REQUEST_SLOTS
  ==>
  begin
    send_number(requests, REQUEST_SLOTS, requests.entry[i]);
  end;
end;

-- properties

invariant "window within descriptors"
  age(base) <= WINDOW;

invariant "released only after delivery"
  age(expected) <= age(base);

invariant "slots hold their datagrams"
  forall s: slot_t do
    (exists j: 0..WINDOW - 1 do
       j < age(base) & slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE) = s
     end)
    ->
    (exists j: 0..WINDOW - 1 do
       j < age(base) & stored[s] = (next + TRUE_SPACE - 1 - j) % TRUE_SPACE
     end)
  end;

invariant "free slots are undefined"
  forall s: slot_t do
    isundefined(stored[s]) |
    (exists j: 0..WINDOW - 1 do
       j < age(base) & slot((next + TRUE_SPACE - 1 - j) % TRUE_SPACE) = s
     end)
  end;

invariant "held datagrams were sent"
  forall k: offset_t do
    !isundefined(held[k]) -> k < age(expected)
  end;

liveness "everything delivered and released"
  base = next & expected = next;
