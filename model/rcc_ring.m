-- RCC spill ring model

const
  RING: 4;
  LIMIT: 3;
  TXMAX: 10;
  SPQ: 3;
  CAP_IDLE: 2 * RING - 1;
  CAP_PENDING: 4 * RING - 1;
  -- boundaries that the extension keeps after the ring, the smallest number at which it gives one to the ring
  EXT: 1;

  -- design choices, each checked false in a variant
  TAKEN_SKIP: true;
  CAP_WAIT: true;
  STALE_MARK: true;
  REFILL_SKIP: true;
  RING_END: true;

type
  Msg: 0..TXMAX + 1;
  Place: 0..RING-1;
  Count: 0..CAP_PENDING;

  Spill: record
    place: Place;
    id: Msg;
  end;

  -- a refill between its record and its beat
  JobState: enum { J_NONE, J_READ, J_BEAT };
  Job: record
    state: JobState;
    stale: boolean;
    head: Place;
    skip: Count;
    span: Count;
    una: Msg;
    nxt: Msg;
    last: Msg;
    wait: 0..SPQ;
    pos: Count;
    passed: Count;
    kept: Msg;
    got: 0..1;
    start: Msg;
  end;

var
  -- QP as sent and acknowledged
  una: Msg;
  nxt: Msg;

  -- slice line
  cached: Msg;
  head: Place;
  count: Count;
  pending: boolean;
  stale: boolean;
  start: Msg;

  -- newest messages kept in the extension after the ring
  held: 0..EXT;

  -- spill records on their way, memory ring, refill job
  spq: array [0..SPQ-1] of Spill;
  spq_size: 0..SPQ;
  mem: array [Place] of Msg;
  job: Job;

-- helpers

function At(p: Count): Place;
begin
  return (head + p) % RING;
end;

-- message at ring position p of the line
function IdAt(p: Count): Msg;
begin
  return nxt - held - count + 1 + p;
end;

-- newest value of a place, from memory or a spill on its way
function Newest(l: Place): Msg;
var v: Msg;
begin
  v := mem[l];
  for i: 0..SPQ-1 do
    if i < spq_size then
      if spq[i].place = l then v := spq[i].id; endif;
    endif;
  endfor;
  return v;
end;

procedure ClearJob();
begin
  job.state := J_NONE;
  job.stale := false;
  undefine job.head;
  undefine job.skip;
  undefine job.span;
  undefine job.una;
  undefine job.nxt;
  undefine job.last;
  undefine job.wait;
  undefine job.pos;
  undefine job.passed;
  undefine job.kept;
  undefine job.got;
  undefine job.start;
end;

-- the last message of the ring that a record names, the one before the extension's first
function RingEnd(): Msg;
begin
  if RING_END then return nxt - held; endif;
  return nxt;
end;

startstate "idle"
begin
  una := 0;
  nxt := 0;
  cached := 0;
  head := 0;
  count := 0;
  pending := false;
  stale := false;
  start := 1;
  held := 0;
  undefine spq;
  spq_size := 0;
  for l: Place do mem[l] := 0; endfor;
  ClearJob();
end;

-- put message id at ring place spill_head + spill_count, moving the head at the cap
procedure SpillMessage(id: Msg);
var full: boolean;
begin
  if pending & !stale then
    full := count = CAP_PENDING;
  else
    full := count >= CAP_IDLE;
  endif;
  -- every place taken again holds an acknowledged entry with an acknowledged successor
  if count >= RING then
    assert IdAt(count - RING) <= una & IdAt(count - RING + 1) <= una "place of an outstanding boundary taken";
  endif;
  spq[spq_size].place := At(count);
  spq[spq_size].id := id;
  spq_size := spq_size + 1;
  if full & CAP_WAIT then
    head := At(1);
  else
    assert count < CAP_PENDING "ring count overflow";
    count := count + 1;
  endif;
end;

-- a transmit event: slot, extension after a ring when it is free, or ring place spill_head + spill_count
-- A full extension gives its oldest message to the ring and keeps the new one.
ruleset free: boolean do
  rule "transmit"
    nxt < TXMAX & nxt - una < LIMIT & spq_size < SPQ
  ==>
  begin
    if cached = 0 & count = 0 & held = 0 then
      nxt := nxt + 1;
      cached := nxt;
      start := nxt;
    else
      assert cached != 0 -> count + held < RING "boundary dropped under the limit";
      if held = EXT then
        SpillMessage(nxt - held + 1);
      elsif held > 0 | (free & count > 0) then
        held := held + 1;
      else
        SpillMessage(nxt + 1);
      endif;
      nxt := nxt + 1;
    endif;
  end;
end;

-- an ACK of the messages up to n
ruleset n: Msg do
  rule "acknowledge"
    n > una & n <= nxt
  ==>
  begin
    una := n;
    if cached != 0 & cached <= una then
      cached := 0;
      start := una + 1;
    endif;
    -- passing the ring to the extension's first message empties the ring, and the extension follows the slot
    if held > 0 & una + held >= nxt then
      head := At(count);
      count := 0;
      if STALE_MARK then stale := pending; endif;
      if una < nxt then cached := una + 1; endif;
      start := una + 1;
      held := 0;
    endif;
    if una = nxt then
      head := At(count);
      count := 0;
      start := nxt + 1;
      if STALE_MARK then stale := pending; endif;
    endif;
  end;
end;

-- a spill record reaches context memory
rule "spill written"
  spq_size > 0
==>
begin
  mem[spq[0].place] := spq[0].id;
  if job.state = J_READ & job.wait > 0 then job.wait := job.wait - 1; endif;
  for i: 0..SPQ-2 do
    if i + 1 < spq_size then spq[i] := spq[i + 1]; endif;
  endfor;
  spq_size := spq_size - 1;
  undefine spq[spq_size];
end;

-- the line asks for a refill and skips entries unread
-- The RTL bounds the outstanding entries by min(36, snd_nxt - snd_una); any skip between the limit's bound and the
-- exact count of outstanding messages stands for it.
ruleset s: Count do
  rule "refill record"
    cached = 0 & count > 0 & !pending & job.state = J_NONE
    & (s = 0 | s + (RingEnd() - una) + 1 <= count) & s + LIMIT + 1 >= count
  ==>
  begin
    assert count <= CAP_IDLE "refill asked for above its count limit";
    pending := true;
    stale := false;
    job.state := J_READ;
    job.stale := false;
    job.head := head;
    job.skip := s;
    job.span := count - s;
    job.una := una;
    job.nxt := RingEnd();
    job.last := nxt - held;
    job.wait := spq_size;
    job.pos := s;
    job.passed := s;
    job.kept := 0;
    job.got := 0;
    job.start := 0;
  end;
end;

-- the refill engine reads the next position once older spills are written
rule "refill reads a place"
  job.state = J_READ & job.wait = 0 & job.pos < job.skip + job.span & job.got = 0
==>
var v: Msg;
var p: Place;
var taken: boolean;
begin
  p := (job.head + job.pos) % RING;
  v := Newest(p);
  taken := TAKEN_SKIP & v > job.nxt;
  if v <= job.una | taken then
    job.passed := job.pos + 1;
    if taken then job.start := 0; else job.start := v + 1; endif;
  else
    assert v = job.last - (job.skip + job.span) + 1 + job.pos "ring read finds another message";
    job.kept := v;
    job.got := 1;
  endif;
  job.pos := job.pos + 1;
end;

rule "refill beat sent"
  job.state = J_READ & job.wait = 0 & (job.got = 1 | job.pos = job.skip + job.span)
==>
begin
  job.state := J_BEAT;
end;

-- the slice applies the beat
rule "refill beat applied"
  job.state = J_BEAT
==>
var used: Count;
var left: Count;
begin
  if job.stale | !pending then
    -- the QP was evicted since
  elsif stale then
    pending := false;
    stale := false;
  else
    used := job.passed + job.got;
    assert count >= used "beat uses more entries than the ring counts";
    assert job.passed = 0 | job.last - (job.skip + job.span) + job.passed <= una "beat skips an outstanding entry";
    if count - used > RING then left := RING; else left := count - used; endif;
    if job.got = 1 & job.kept <= una & REFILL_SKIP then
      start := job.kept + 1;
    elsif job.passed > 0 then
      start := job.start;
    endif;
    if job.got = 1 & (job.kept > una | !REFILL_SKIP) then
      cached := job.kept;
    endif;
    head := At(count - left);
    count := left;
    pending := false;
  endif;
  ClearJob();
end;

-- flush of the extension before an eviction: its messages go behind the ring, oldest first
rule "flush"
  held > 0 & spq_size < SPQ
==>
begin
  SpillMessage(nxt - held + 1);
  held := held - 1;
end;

-- eviction and install: the line goes to memory and comes back, the refill's beat is lost
rule "evict and refetch"
  held = 0
==>
begin
  pending := false;
  stale := false;
  if job.state != J_NONE then job.stale := true; endif;
  if count > CAP_IDLE then
    head := At(count - CAP_IDLE);
    count := CAP_IDLE;
  endif;
end;

-- properties

invariant "cached boundary is the oldest outstanding message"
  cached = 0 | (cached = una + 1 & count = nxt - held - cached);

invariant "the extension after the ring holds no acknowledged message"
  held = 0 | una + held <= nxt;

invariant "every outstanding ring entry is at its place"
  forall p: 0..CAP_PENDING do
    (p < count & IdAt(p) > una) -> Newest(At(p)) = IdAt(p)
  end;

invariant "ring counts at most its caps"
  count <= CAP_PENDING & (!(pending & !stale) -> count <= CAP_IDLE);

invariant "msg_start names the message at the head while it is outstanding"
  cached != 0 | count = 0 | IdAt(0) <= una | start = IdAt(0);
