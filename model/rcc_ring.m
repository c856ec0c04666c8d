-- RCC spill ring model

const
  -- boundaries per ring word and cached slots, 4 in the design
  WORD: 2;
  -- ring places, 64 in the design
  RING: 4;
  -- messages a QP may have outstanding, 36 in the design
  LIMIT: 4;
  -- words that a rewind searches, 9 in the design
  SEARCH: 2;
  TXMAX: 14;
  SPQ: 3;

  -- design choices, each checked false in a variant
  EMPTY_AT_START: true;
  CAP_MOVE: true;
  REWIND_HOLD: true;

type
  Msg: 0..TXMAX;
  Place: 0..RING-1;
  Count: 0..2 * RING;

  -- a whole word on its way to context memory
  Spill: record
    place: Place;
    first: Msg;
    younger: boolean;
  end;

  -- a rewind between its record and its request
  Rewind: record
    open: boolean;
    target: Msg;
    head: Place;
    first: Count;
    pos: Count;
    last: Count;
  end;

var
  -- QP as sent and acknowledged, message i being PSN i
  una: Msg;
  nxt: Msg;

  -- slice line: cached slots hold the newest messages, the ring the older ones
  cached: 0..WORD;
  head: Place;
  count: Count;

  -- spill records on their way, memory ring, rewind engine
  spq: array [0..SPQ-1] of Spill;
  spq_size: 0..SPQ;
  mem: array [Place] of Msg;
  job: Rewind;

-- helpers

function At(p: Count): Place;
begin
  return (head + p) % RING;
end;

-- message at ring position p of the line, the ring lying right before the slots
function IdAt(p: Count): Msg;
begin
  return nxt - cached - count + 1 + p;
end;

-- value of a place as a ring read sees it: memory, under the words that were on their way before its record
function Seen(l: Place): Msg;
var v: Msg;
begin
  v := mem[l];
  for i: 0..SPQ-1 do
    if i < spq_size then
      if !spq[i].younger & l >= spq[i].place & l < spq[i].place + WORD then
        v := spq[i].first + l - spq[i].place;
      endif;
    endif;
  endfor;
  return v;
end;

-- newest value of a place, from memory or a word on its way
function Newest(l: Place): Msg;
var v: Msg;
begin
  v := mem[l];
  for i: 0..SPQ-1 do
    if i < spq_size then
      if l >= spq[i].place & l < spq[i].place + WORD then
        v := spq[i].first + l - spq[i].place;
      endif;
    endif;
  endfor;
  return v;
end;

-- a place that the open rewind's record names
function Searched(l: Place): boolean;
begin
  if !job.open then return false; endif;
  for p: 0..2 * RING do
    if p >= job.first & p < job.last & (job.head + p) % RING = l then return true; endif;
  endfor;
  return false;
end;

procedure ClearJob();
begin
  job.open := false;
  undefine job.target;
  undefine job.head;
  undefine job.first;
  undefine job.pos;
  undefine job.last;
end;

-- the request is sent, and the words still on their way count as older for the next rewind
procedure CloseRewind();
begin
  ClearJob();
  for k: 0..SPQ-1 do
    if k < spq_size then spq[k].younger := false; endif;
  endfor;
end;

-- name the newest SEARCH words of the ring for message t
procedure OpenRewind(t: Msg);
var span: Count;
begin
  if count > SEARCH * WORD then span := SEARCH * WORD; else span := count; endif;
  job.open := true;
  job.target := t;
  job.head := head;
  job.first := count - span;
  job.pos := count - span;
  job.last := count;
end;

-- empty the ring
procedure EmptyRing();
begin
  head := At(count);
  count := 0;
end;

startstate "idle"
begin
  una := 0;
  nxt := 0;
  cached := 0;
  head := 0;
  count := 0;
  undefine spq;
  spq_size := 0;
  for l: Place do mem[l] := 0; endfor;
  ClearJob();
end;

-- a transmit event: a free slot, or the full slots spilled as one word at spill_head + spill_count
rule "transmit"
  nxt < TXMAX & nxt - una < LIMIT & spq_size < SPQ
==>
begin
  if cached < WORD then
    cached := cached + 1;
  else
    -- every place taken again holds an acknowledged entry
    if count >= RING then
      for w: 0..WORD-1 do
        assert IdAt(count - RING + w) <= una "place of an outstanding boundary taken";
      endfor;
    endif;
    spq[spq_size].place := At(count);
    spq[spq_size].first := nxt - WORD + 1;
    spq[spq_size].younger := job.open;
    spq_size := spq_size + 1;
    if count >= RING & CAP_MOVE then
      head := At(WORD);
    else
      count := count + WORD;
    endif;
    cached := 1;
  endif;
  nxt := nxt + 1;
end;

-- the ACK part of an ACK or NAK up to message n
procedure Acknowledge(n: Msg);
begin
  if n > una & n <= nxt then
    una := n;
    -- an ACK from the slots' first message on has passed the whole ring
    if EMPTY_AT_START then
      if una >= nxt - cached then EmptyRing(); endif;
    else
      if una = nxt then EmptyRing(); endif;
    endif;
    -- retire the acknowledged slots
    if una > nxt - cached then cached := nxt - una; endif;
  endif;
end;

ruleset n: Msg do
  rule "acknowledge"
    n > una & n <= nxt
  ==>
  begin
    Acknowledge(n);
  end;
end;

-- a NAK into message m: slot 0 after its ACK part when the ring is empty, else a rewind
ruleset m: Msg do
  rule "NAK"
    m > una & m <= nxt & !job.open
  ==>
  begin
    Acknowledge(m - 1);
    if count = 0 then
      assert cached > 0 & nxt - cached + 1 = m "NAK finds its message in slot 0";
    else
      OpenRewind(m);
    endif;
  end;
end;

-- a timeout: the oldest outstanding message is slot 0 with an empty ring, else in the ring
rule "timeout"
  una < nxt & !job.open
==>
begin
  if count = 0 then
    assert cached > 0 & nxt - cached + 1 = una + 1 "timeout finds the oldest message in slot 0";
  else
    OpenRewind(una + 1);
  endif;
end;

-- the rewind engine reads the next searched place
-- Words that were on their way before the record are taken from memory or the collector's snapshot.
rule "rewind reads a place"
  job.open & job.pos < job.last
==>
var v: Msg;
begin
  v := Seen((job.head + job.pos) % RING);
  if v >= job.target then
    assert v = job.target "rewind finds another message";
    CloseRewind();
  else
    job.pos := job.pos + 1;
  endif;
end;

rule "rewind misses"
  job.open & job.pos = job.last
==>
begin
  error "rewind misses the message";
end;

-- the oldest word on its way that may go reaches context memory
-- A word into a place that the open rewind searches waits for it, and the words behind it pass it.
ruleset i: 0..SPQ-1 do
  rule "spill written"
    i < spq_size
    & !(REWIND_HOLD & spq[i].younger & Searched(spq[i].place))
    & forall j: 0..SPQ-1 do
        j >= i | (REWIND_HOLD & spq[j].younger & Searched(spq[j].place) & spq[j].place != spq[i].place)
      end
  ==>
  begin
    for w: 0..WORD-1 do
      mem[spq[i].place + w] := spq[i].first + w;
    endfor;
    for k: 0..SPQ-2 do
      if k >= i & k + 1 < spq_size then spq[k] := spq[k + 1]; endif;
    endfor;
    spq_size := spq_size - 1;
    undefine spq[spq_size];
  end;
end;

-- an eviction writes the line with its ring fields and a fill brings it back; nothing else is waiting
rule "idle"
  spq_size = 0 & !job.open
==>
begin
end;

-- properties

invariant "every outstanding boundary is cached or at its place"
  forall p: 0..2 * RING do
    (p < count & IdAt(p) > una) -> Newest(At(p)) = IdAt(p)
  end;

invariant "a line with a ring keeps a slot"
  count = 0 | cached > 0;

invariant "ring counts at most its places"
  count <= RING;

invariant "ring and slots hold every outstanding message"
  una >= nxt - cached - count;
