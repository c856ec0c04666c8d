-- RCC spill ring model

const
  -- boundaries per ring word and cached slots, 4 in the design
  WORD: 2;
  -- ring places, 64 in the design
  RING: 4;
  -- messages a QP may have outstanding, 36 in the design
  LIMIT: 4;
  -- words that a rewind searches at most, 9 in the design
  SEARCH: 2;
  TXMAX: 14;
  -- spill records in the inbox and words in the spill collector
  INBOX: 2;
  COLLECT: 2;

  -- design choices, each checked false in a variant
  EMPTY_AT_START: true;
  CAP_MOVE: true;
  REWIND_HOLD: true;
  HOLD_UNTIL_READ: true;
  BOUND_WHOLE_WORDS: true;
  COLLECTOR_READ: true;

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
    started: boolean;
    target: Msg;
    head: Place;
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

  -- spill records in the inbox, words in the collector, memory ring, rewind engine
  inbox: array [0..INBOX-1] of Spill;
  inbox_size: 0..INBOX;
  collect: array [0..COLLECT-1] of Spill;
  collect_size: 0..COLLECT;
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

-- value of a place as a ring read sees it when the port accepts it: memory under the collector's words, the
-- newest last
function Seen(l: Place): Msg;
var v: Msg;
begin
  v := mem[l];
  if COLLECTOR_READ then
    for i: 0..COLLECT-1 do
      if i < collect_size then
        if l >= collect[i].place & l < collect[i].place + WORD then
          v := collect[i].first + l - collect[i].place;
        endif;
      endif;
    endfor;
  endif;
  return v;
end;

-- newest value of a place, from memory, the collector or a record in the inbox
function Newest(l: Place): Msg;
var v: Msg;
begin
  v := mem[l];
  for i: 0..COLLECT-1 do
    if i < collect_size then
      if l >= collect[i].place & l < collect[i].place + WORD then
        v := collect[i].first + l - collect[i].place;
      endif;
    endif;
  endfor;
  for i: 0..INBOX-1 do
    if i < inbox_size then
      if l >= inbox[i].place & l < inbox[i].place + WORD then
        v := inbox[i].first + l - inbox[i].place;
      endif;
    endif;
  endfor;
  return v;
end;

-- a place that the open rewind names and has not read yet
function Unread(l: Place): boolean;
begin
  if !job.open then return false; endif;
  if job.started & !HOLD_UNTIL_READ then return false; endif;
  for p: 0..2 * RING do
    if p >= job.pos & p < job.last & (job.head + p) % RING = l then return true; endif;
  endfor;
  return false;
end;

-- a spill record that waits in the inbox for the open rewind
function Held(i: 0..INBOX-1): boolean;
begin
  return REWIND_HOLD & inbox[i].younger & Unread(inbox[i].place);
end;

procedure ClearJob();
begin
  job.open := false;
  job.started := false;
  undefine job.target;
  undefine job.head;
  undefine job.pos;
  undefine job.last;
end;

-- the request is sent, and the records still in the inbox count as older for the next rewind
procedure CloseRewind();
begin
  ClearJob();
  for k: 0..INBOX-1 do
    if k < inbox_size then inbox[k].younger := false; endif;
  endfor;
end;

-- name the newest ring entries that can hold message t: t's message and every later ring entry hold one PSN
-- each, so it lies among the newest (slot 0's message - t) entries, taken to whole words
procedure OpenRewind(t: Msg);
var span: Count;
var reach: Count;
begin
  reach := nxt - cached + 1 - t;
  if BOUND_WHOLE_WORDS then
    span := ((reach + WORD - 1) / WORD) * WORD;
  else
    span := (reach / WORD) * WORD;
  endif;
  if span > SEARCH * WORD then span := SEARCH * WORD; endif;
  if span > count then span := count; endif;
  job.open := true;
  job.started := false;
  job.target := t;
  job.head := head;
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
  undefine inbox;
  inbox_size := 0;
  undefine collect;
  collect_size := 0;
  for l: Place do mem[l] := 0; endfor;
  ClearJob();
end;

-- a transmit event: a free slot, or the full slots spilled as one word at spill_head + spill_count
rule "transmit"
  nxt < TXMAX & nxt - una < LIMIT & inbox_size < INBOX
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
    inbox[inbox_size].place := At(count);
    inbox[inbox_size].first := nxt - WORD + 1;
    inbox[inbox_size].younger := job.open;
    inbox_size := inbox_size + 1;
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

-- the engine takes the record once every spill record that came before it has left the inbox
rule "rewind taken"
  job.open & !job.started
  & forall k: 0..INBOX-1 do k >= inbox_size | inbox[k].younger end
==>
begin
  job.started := true;
end;

-- the port accepts the engine's read of the next named word, and the lanes are decoded in ring order
rule "rewind reads a word"
  job.open & job.started & job.pos < job.last
==>
var v: Msg;
var done: boolean;
begin
  done := false;
  for w: 0..WORD-1 do
    if !done then
      v := Seen((job.head + job.pos + w) % RING);
      if v >= job.target then
        assert v = job.target "rewind finds another message";
        done := true;
      endif;
    endif;
  endfor;
  if done then
    CloseRewind();
  else
    job.pos := job.pos + WORD;
  endif;
end;

rule "rewind misses"
  job.open & job.started & job.pos = job.last
==>
begin
  error "rewind misses the message";
end;

-- the oldest spill record that may go moves from the inbox to the collector
-- A record held by the open rewind waits, and later records into other places pass it.
ruleset i: 0..INBOX-1 do
  rule "spill taken"
    i < inbox_size & collect_size < COLLECT & !Held(i)
    & forall j: 0..INBOX-1 do
        j >= i | (Held(j) & inbox[j].place != inbox[i].place)
      end
  ==>
  begin
    collect[collect_size] := inbox[i];
    collect_size := collect_size + 1;
    for k: 0..INBOX-2 do
      if k >= i & k + 1 < inbox_size then inbox[k] := inbox[k + 1]; endif;
    endfor;
    inbox_size := inbox_size - 1;
    undefine inbox[inbox_size];
  end;
end;

-- the collector's head word is written to context memory
rule "spill written"
  collect_size > 0
==>
begin
  for w: 0..WORD-1 do
    mem[collect[0].place + w] := collect[0].first + w;
  endfor;
  for k: 0..COLLECT-2 do
    if k + 1 < collect_size then collect[k] := collect[k + 1]; endif;
  endfor;
  collect_size := collect_size - 1;
  undefine collect[collect_size];
end;

-- an eviction writes the line with its ring fields and a fill brings it back; nothing else is waiting
rule "idle"
  inbox_size = 0 & collect_size = 0 & !job.open
==>
begin
end;

-- properties

invariant "every outstanding boundary is cached or at its place, or on its way there"
  forall p: 0..2 * RING do
    (p < count & IdAt(p) > una) -> Newest(At(p)) = IdAt(p)
  end;

invariant "a line with a ring keeps a slot"
  count = 0 | cached > 0;

invariant "ring counts at most its places"
  count <= RING;

invariant "ring and slots hold every outstanding message"
  una >= nxt - cached - count;
