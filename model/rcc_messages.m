-- RCC message model

const
  WAYS: 1;
  MSHRS: 2;
  EVMAX: 4;
  EVTOTAL: 4;
  TXMAX: 3;
  SLOTS: 1;
  RING: 2;
  INQ: 1;
  RECQ: 3;
  FBQ: 2;
  CMQ: 2;
  TAGS: 2;
  CM_REQ_CREDITS: 2;
  CM_RSP_CREDITS: 2;
  TABLE: 1;
  OVERFLOW: 1;
  RESETS: 0;
  LIST: EVTOTAL + 2;

  -- design choices, each checked false in a variant
  ONE_RECORD_PATH: true;
  INSTALL_ROOM: true;
  RESTART_DRAIN: true;
  READBACK_SLOT: true;
  COLLECTOR_CHECK: true;

type
  Qp: scalarset(2);
  Way: 0..WAYS-1;
  Mshr: 0..MSHRS-1;
  Seq: 0..EVMAX;
  Msg: 0..TXMAX;
  Lane: 0..RING-1;
  Tag: 0..TAGS-1;
  Kind: enum { TX, ACK1, ACKALL, NAK, TMO };

  Event: record
    kind: Kind;
    qp: Qp;
    seq: Seq;
  end;

  Ctx: record
    ver: Seq;
    una: Msg;
    nxt: Msg;
    cached: Msg;
    spilled: 0..RING;
    head: Lane;
    armed: boolean;
  end;

  Lanes: array [Lane] of Msg;
  Mask: array [Lane] of boolean;

  RecKind: enum { R_MISS, R_EVICT, R_SPILL, R_REWIND };
  SliceRecord: record
    kind: RecKind;
    first: boolean;
    mshr: Mshr;
    event: Event;
    qp: Qp;
    ctx: Ctx;
    lane: Lane;
    id: Msg;
  end;

  BeatKind: enum { B_INSTALL, B_REPLAY };
  Beat: record
    kind: BeatKind;
    mshr: Mshr;
    ctx: Ctx;
    event: Event;
  end;

  Area: enum { A_CTX, A_RING, A_OVF };
  CmReq: record
    write: boolean;
    area: Area;
    qp: Qp;
    ctx: Ctx;
    lanes: Lanes;
    mask: Mask;
    entry: Qp;
    slot: 0..OVERFLOW-1;
    tag: Tag;
  end;

  ReadKind: enum { RD_FILL, RD_REWIND, RD_OVF };
  Read: record
    busy: boolean;
    kind: ReadKind;
    mshr: Mshr;
    qp: Qp;
    first: Msg;
    lane: Lane;
    snap: Lanes;
    mask: Mask;
  end;

  Response: record
    valid: boolean;
    tag: Tag;
    ctx: Ctx;
    lanes: Lanes;
    entry: Qp;
  end;

  Line: record
    valid: boolean;
    qp: Qp;
    ctx: Ctx;
    locked: boolean;
    mshr: Mshr;
  end;

  MshrEntry: record
    busy: boolean;
    qp: Qp;
    installed: boolean;
    count: 0..LIST;
  end;

  PendState: enum { P_IDLE, P_READ, P_REPLAY };
  Pending: record
    state: PendState;
    qp: Qp;
    list: array [0..LIST-1] of Event;
    size: 0..LIST;
  end;

  Collector: record
    valid: boolean;
    qp: Qp;
    lanes: Lanes;
    mask: Mask;
  end;

  Armed: record
    valid: boolean;
    qp: Qp;
  end;

var
  -- ghost counters
  issued: array [Qp] of Seq;
  retired: array [Qp] of Seq;
  sent: array [Qp] of Msg;
  total: 0..EVTOTAL;
  resets: 0..RESETS;

  -- slice
  inq: array [0..INQ-1] of Event;
  inq_size: 0..INQ;
  line: array [Way] of Line;
  mshr: array [Mshr] of MshrEntry;
  rec: array [0..RECQ-1] of SliceRecord;
  rec_size: 0..RECQ;
  side: array [0..RECQ-1] of SliceRecord;
  side_size: 0..RECQ;

  -- top
  pend: array [Mshr] of Pending;
  fb: array [0..FBQ-1] of Beat;
  fb_size: 0..FBQ;
  collector: Collector;
  table: array [0..TABLE-1] of Armed;
  ovf_head: 0..OVERFLOW-1;
  ovf_count: 0..OVERFLOW;
  ovf_reading: boolean;
  reads: array [Tag] of Read;
  cmq: array [0..CMQ-1] of CmReq;
  cmq_size: 0..CMQ;
  req_credits: 0..CM_REQ_CREDITS;
  restart_req: boolean;

  -- context memory and DMA
  dma: array [0..CM_REQ_CREDITS-1] of CmReq;
  dma_size: 0..CM_REQ_CREDITS;
  rsp: array [0..CM_RSP_CREDITS-1] of Response;
  rsp_credits: 0..CM_RSP_CREDITS;
  req_credit_wire: 0..CM_REQ_CREDITS;
  rsp_credit_wire: 0..CM_RSP_CREDITS;
  restart_ack: boolean;
  mem_ctx: array [Qp] of Ctx;
  mem_ring: array [Qp] of Lanes;
  mem_ovf: array [0..OVERFLOW-1] of Armed;

-- helpers

function ZeroCtx(): Ctx;
var c: Ctx;
begin
  c.ver := 0;
  c.una := 0;
  c.nxt := 0;
  c.cached := 0;
  c.spilled := 0;
  c.head := 0;
  c.armed := false;
  return c;
end;

function NextLane(l: Lane): Lane;
begin
  if l = RING - 1 then return 0; else return l + 1; endif;
end;

function LaneAt(l: Lane; n: 0..RING): Lane;
var r: Lane;
begin
  r := l;
  for i: 1..RING do
    if i <= n then r := NextLane(r); endif;
  endfor;
  return r;
end;

function HitWay(q: Qp): 0..WAYS;
begin
  for w: Way do
    if line[w].valid & line[w].qp = q then return w; endif;
  endfor;
  return WAYS;
end;

function MshrOf(q: Qp): 0..MSHRS;
begin
  for m: Mshr do
    if mshr[m].busy & mshr[m].qp = q then return m; endif;
  endfor;
  return MSHRS;
end;

function FreeMshr(): 0..MSHRS;
begin
  for m: Mshr do
    if !mshr[m].busy then return m; endif;
  endfor;
  return MSHRS;
end;

function BusyMshrs(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: Mshr do
    if mshr[m].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function FreeTag(): 0..TAGS;
begin
  for t: Tag do
    if !reads[t].busy then return t; endif;
  endfor;
  return TAGS;
end;

function RecRoom(): 0..RECQ;
begin
  if ONE_RECORD_PATH then
    return RECQ - rec_size;
  else
    if RECQ - rec_size < RECQ - side_size then return RECQ - rec_size; endif;
    return RECQ - side_size;
  endif;
end;

-- record and queue pushes

procedure PushRecord(r: SliceRecord);
begin
  if ONE_RECORD_PATH | r.kind = R_MISS then
    assert rec_size < RECQ "record path overflow";
    rec[rec_size] := r;
    rec_size := rec_size + 1;
  else
    assert side_size < RECQ "memory record path overflow";
    side[side_size] := r;
    side_size := side_size + 1;
  endif;
end;

procedure PushBeat(b: Beat);
begin
  assert fb_size < FBQ "fill port overflow";
  fb[fb_size] := b;
  fb_size := fb_size + 1;
end;

procedure PushCm(c: CmReq);
begin
  assert cmq_size < CMQ "context memory queue overflow";
  cmq[cmq_size] := c;
  cmq_size := cmq_size + 1;
end;

procedure PopInq();
begin
  for i: 0..INQ-1 do
    if i + 1 < inq_size then inq[i] := inq[i + 1]; endif;
  endfor;
  inq_size := inq_size - 1;
  undefine inq[inq_size];
end;

procedure PopFb();
begin
  for i: 0..FBQ-2 do
    if i + 1 < fb_size then fb[i] := fb[i + 1]; endif;
  endfor;
  fb_size := fb_size - 1;
  undefine fb[fb_size];
end;

procedure PopRec();
begin
  for i: 0..RECQ-2 do
    if i + 1 < rec_size then rec[i] := rec[i + 1]; endif;
  endfor;
  rec_size := rec_size - 1;
  undefine rec[rec_size];
end;

procedure PopSide();
begin
  for i: 0..RECQ-2 do
    if i + 1 < side_size then side[i] := side[i + 1]; endif;
  endfor;
  side_size := side_size - 1;
  undefine side[side_size];
end;

procedure PopCm();
begin
  for i: 0..CMQ-2 do
    if i + 1 < cmq_size then cmq[i] := cmq[i + 1]; endif;
  endfor;
  cmq_size := cmq_size - 1;
  undefine cmq[cmq_size];
end;

procedure PopDma(k: 0..CM_REQ_CREDITS-1);
begin
  for i: 0..CM_REQ_CREDITS-2 do
    if i >= k & i + 1 < dma_size then dma[i] := dma[i + 1]; endif;
  endfor;
  dma_size := dma_size - 1;
  undefine dma[dma_size];
end;

-- apply one event to the cached context

procedure Apply(e: Event; w: Way);
var c: Ctx;
var r: SliceRecord;
begin
  c := line[w].ctx;
  if e.kind != TMO then
    assert e.seq = c.ver + 1 "event applied out of order or twice";
    assert c.ver = retired[e.qp] "event applied to a stale context";
    c.ver := c.ver + 1;
    retired[e.qp] := retired[e.qp] + 1;
  endif;

  switch e.kind
  case TX:
    -- A full slot is spilled as one whole ring word and the new message takes the slot.
    c.nxt := c.nxt + 1;
    c.armed := true;
    if c.cached != 0 then
      assert c.spilled < RING "spill ring overflow";
      undefine r;
      r.kind := R_SPILL;
      r.qp := e.qp;
      r.lane := LaneAt(c.head, c.spilled);
      r.id := c.cached;
      PushRecord(r);
      c.spilled := c.spilled + 1;
    endif;
    c.cached := c.nxt;
  case ACK1:
    if c.una < c.nxt then c.una := c.una + 1; endif;
  case ACKALL:
    c.una := c.nxt;
  case NAK, TMO:
  endswitch;

  -- An ACK that reaches the cached message has passed every ring entry, which lie before it.
  if c.spilled > 0 & c.una + 1 >= c.cached then
    c.head := LaneAt(c.head, c.spilled);
    c.spilled := 0;
  endif;
  if c.cached != 0 & c.cached <= c.una then c.cached := 0; endif;

  -- A NAK into the oldest outstanding message reads the ring when that message is spilled. A timeout takes the
  -- same path in the RCC, but left out here it keeps the check within its time.
  if e.kind = NAK & c.una < c.nxt & c.cached != c.una + 1 then
    assert c.spilled > 0 & c.una + 1 + c.spilled >= c.cached "oldest outstanding message neither cached nor in the ring";
    undefine r;
    r.kind := R_REWIND;
    r.qp := e.qp;
    r.lane := LaneAt(c.head, c.spilled + c.una + 1 - c.cached);
    r.id := c.una + 1;
    PushRecord(r);
  endif;
  c.armed := c.una < c.nxt;
  line[w].ctx := c;
end;

-- park an event on its MSHR

procedure Park(e: Event);
var m: 0..MSHRS;
var r: SliceRecord;
begin
  undefine r;
  r.kind := R_MISS;
  r.event := e;
  m := MshrOf(e.qp);
  if m = MSHRS then
    m := FreeMshr();
    assert m != MSHRS "no free MSHR";
    mshr[m].busy := true;
    mshr[m].qp := e.qp;
    mshr[m].installed := false;
    mshr[m].count := 0;
    r.first := true;
  else
    r.first := false;
  endif;
  mshr[m].count := mshr[m].count + 1;
  r.mshr := m;
  PushRecord(r);
end;

-- ways of the set that are locked or promised to a fill

function SetReserved(): 0..MSHRS;
begin
  return BusyMshrs();
end;

-- clear every functional flop

procedure ClearRcc();
begin
  undefine inq;
  inq_size := 0;
  for w: Way do
    line[w].valid := false;
    undefine line[w].qp;
    undefine line[w].ctx;
    line[w].locked := false;
    undefine line[w].mshr;
  endfor;
  for m: Mshr do
    mshr[m].busy := false;
    undefine mshr[m].qp;
    mshr[m].installed := false;
    mshr[m].count := 0;
    pend[m].state := P_IDLE;
    undefine pend[m].qp;
    undefine pend[m].list;
    pend[m].size := 0;
  endfor;
  undefine rec;
  rec_size := 0;
  undefine side;
  side_size := 0;
  undefine fb;
  fb_size := 0;
  collector.valid := false;
  undefine collector.qp;
  undefine collector.lanes;
  undefine collector.mask;
  for i: 0..TABLE-1 do
    table[i].valid := false;
    undefine table[i].qp;
  endfor;
  ovf_head := 0;
  ovf_count := 0;
  ovf_reading := false;
  for t: Tag do
    reads[t].busy := false;
    undefine reads[t].kind;
    undefine reads[t].mshr;
    undefine reads[t].qp;
    undefine reads[t].first;
    undefine reads[t].lane;
    undefine reads[t].snap;
    undefine reads[t].mask;
  endfor;
  undefine cmq;
  cmq_size := 0;
end;

-- ownership views


function Owners(q: Qp): 0..4;
var n: 0..4;
begin
  n := 0;
  if HitWay(q) != WAYS then n := n + 1; endif;
  for i: 0..RECQ-1 do
    if i < rec_size then
      if rec[i].kind = R_EVICT & rec[i].qp = q then n := n + 1; endif;
    endif;
    if i < side_size then
      if side[i].kind = R_EVICT & side[i].qp = q then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Latest(q: Qp): Ctx;
var w: 0..WAYS;
var c: Ctx;
begin
  w := HitWay(q);
  if w != WAYS then return line[w].ctx; endif;
  for i: 0..RECQ-1 do
    if i < rec_size then
      if rec[i].kind = R_EVICT & rec[i].qp = q then return rec[i].ctx; endif;
    endif;
    if i < side_size then
      if side[i].kind = R_EVICT & side[i].qp = q then return side[i].ctx; endif;
    endif;
  endfor;
  c := mem_ctx[q];
  for i: 0..CMQ-1 do
    if i < cmq_size then
      if cmq[i].write & cmq[i].area = A_CTX & cmq[i].qp = q then c := cmq[i].ctx; endif;
    endif;
  endfor;
  for i: 0..CM_REQ_CREDITS-1 do
    if i < dma_size then
      if dma[i].write & dma[i].area = A_CTX & dma[i].qp = q then c := dma[i].ctx; endif;
    endif;
  endfor;
  return c;
end;

function Current(q: Qp): boolean;
var c: Ctx;
begin
  c := Latest(q);
  return c.ver = retired[q];
end;

function ArmedAway(q: Qp): boolean;
var c: Ctx;
begin
  if HitWay(q) != WAYS then return false; endif;
  c := Latest(q);
  return c.armed;
end;

function Tracked(q: Qp): boolean;
begin
  if MshrOf(q) != MSHRS then return true; endif;
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].qp = q then return true; endif;
  endfor;
  for i: 0..OVERFLOW-1 do
    if mem_ovf[i].valid & mem_ovf[i].qp = q then return true; endif;
  endfor;
  for i: 0..INQ-1 do
    if i < inq_size then
      if inq[i].qp = q then return true; endif;
    endif;
  endfor;
  for i: 0..RECQ-1 do
    if i < rec_size then
      if rec[i].kind = R_EVICT & rec[i].qp = q then return true; endif;
    endif;
    if i < side_size then
      if side[i].kind = R_EVICT & side[i].qp = q then return true; endif;
    endif;
  endfor;
  for i: 0..CMQ-1 do
    if i < cmq_size then
      if cmq[i].write & cmq[i].area = A_OVF & cmq[i].entry = q then return true; endif;
    endif;
  endfor;
  for i: 0..CM_REQ_CREDITS-1 do
    if i < dma_size then
      if dma[i].write & dma[i].area = A_OVF & dma[i].entry = q then return true; endif;
    endif;
  endfor;
  for t: Tag do
    if reads[t].busy then
      if reads[t].kind = RD_OVF & reads[t].qp = q then return true; endif;
    endif;
  endfor;
  return false;
end;

-- reset state

startstate "reset"
begin
  for q: Qp do
    issued[q] := 0;
    retired[q] := 0;
    sent[q] := 0;
    mem_ctx[q] := ZeroCtx();
    for l: Lane do mem_ring[q][l] := 0; endfor;
  endfor;
  total := 0;
  resets := 0;
  ClearRcc();
  req_credits := CM_REQ_CREDITS;
  restart_req := false;
  undefine dma;
  dma_size := 0;
  undefine rsp;
  for i: 0..CM_RSP_CREDITS-1 do rsp[i].valid := false; endfor;
  rsp_credits := CM_RSP_CREDITS;
  req_credit_wire := 0;
  rsp_credit_wire := 0;
  restart_ack := false;
  for i: 0..OVERFLOW-1 do
    mem_ovf[i].valid := false;
    undefine mem_ovf[i].qp;
  endfor;
end;

-- events from the link and the transmit path

ruleset q: Qp; k: Kind do
  rule "event arrives"
    k != TMO & !restart_req & inq_size < INQ & total < EVTOTAL & issued[q] < EVMAX
    & (k != TX | sent[q] < TXMAX)
  ==>
  var e: Event;
  begin
    e.kind := k;
    e.qp := q;
    e.seq := issued[q] + 1;
    issued[q] := issued[q] + 1;
    total := total + 1;
    if k = TX then sent[q] := sent[q] + 1; endif;
    inq[inq_size] := e;
    inq_size := inq_size + 1;
  end;
end;

-- slice lookup, S0 to S4 in one step

function CanIssue(e: Event): boolean;
var w: 0..WAYS;
begin
  w := HitWay(e.qp);
  if w != WAYS then
    if !line[w].locked then return true; endif;
  endif;
  if MshrOf(e.qp) != MSHRS then return true; endif;
  if FreeMshr() = MSHRS then return false; endif;

  -- Hold a new miss at S0 while its set has no way left for the fill to take.
  if INSTALL_ROOM & SetReserved() >= WAYS then return false; endif;
  return true;
end;

rule "slice event"
  inq_size > 0 & !restart_req & RecRoom() >= 1 & CanIssue(inq[0])
==>
var e: Event;
var w: 0..WAYS;
begin
  e := inq[0];
  PopInq();
  w := HitWay(e.qp);
  if w != WAYS & !line[w].locked then
    Apply(e, w);
  else
    Park(e);
  endif;
end;

-- slice fill port

function Victim(): 0..WAYS;
begin
  for w: Way do
    if !line[w].valid then return w; endif;
  endfor;
  for w: Way do
    if !line[w].locked then return w; endif;
  endfor;
  return WAYS;
end;

-- An install beat stays at the head of the fill port while every way is locked.
rule "slice install"
  fb_size > 0 & !restart_req & fb[0].kind = B_INSTALL & RecRoom() >= 1 & Victim() != WAYS
==>
var b: Beat;
var v: Way;
var r: SliceRecord;
var c: Ctx;
var q: Qp;
begin
  b := fb[0];
  PopFb();
  assert mshr[b.mshr].busy & !mshr[b.mshr].installed "install without a waiting MSHR";
  q := mshr[b.mshr].qp;
  assert HitWay(q) = WAYS "QP cached twice";
  v := Victim();

  -- evict the victim
  if line[v].valid then
    undefine r;
    r.kind := R_EVICT;
    r.qp := line[v].qp;
    r.ctx := line[v].ctx;
    PushRecord(r);
  endif;

  -- install and lock
  c := b.ctx;
  assert c.ver = retired[q] "fill installs a stale context";
  line[v].valid := true;
  line[v].qp := q;
  line[v].locked := true;
  line[v].mshr := b.mshr;
  mshr[b.mshr].installed := true;
  line[v].ctx := c;
end;

rule "slice replay"
  fb_size > 0 & !restart_req & fb[0].kind = B_REPLAY & RecRoom() >= 1
==>
var b: Beat;
var w: 0..WAYS;
var m: Mshr;
begin
  b := fb[0];
  PopFb();
  m := b.mshr;
  assert mshr[m].busy & mshr[m].installed & mshr[m].qp = b.event.qp "replay without an installed MSHR";
  w := HitWay(b.event.qp);
  assert w != WAYS & line[w].locked & line[w].mshr = m "replay misses its locked line";
  Apply(b.event, w);
  mshr[m].count := mshr[m].count - 1;
  if mshr[m].count = 0 then
    mshr[m].busy := false;
    undefine mshr[m].qp;
    mshr[m].installed := false;
    line[w].locked := false;
    undefine line[w].mshr;
  endif;
end;

-- top takes one record

procedure TakeRecord(r: SliceRecord);
var t: 0..TAGS;
var c: CmReq;
begin
  switch r.kind
  case R_MISS:
    if r.first then
      assert pend[r.mshr].state != P_READ "miss_first on an MSHR still reading";
      assert pend[r.mshr].state = P_IDLE | pend[r.mshr].size = 0 "miss_first on an MSHR with parked events";
      t := FreeTag();
      pend[r.mshr].state := P_READ;
      pend[r.mshr].qp := r.event.qp;
      undefine pend[r.mshr].list;
      pend[r.mshr].list[0] := r.event;
      pend[r.mshr].size := 1;
      reads[t].busy := true;
      reads[t].kind := RD_FILL;
      reads[t].mshr := r.mshr;
      reads[t].qp := r.event.qp;
      undefine c;
      c.write := false;
      c.area := A_CTX;
      c.qp := r.event.qp;
      c.tag := t;
      PushCm(c);
    else
      assert pend[r.mshr].state != P_IDLE & pend[r.mshr].qp = r.event.qp "miss record for an idle fill";
      pend[r.mshr].list[pend[r.mshr].size] := r.event;
      pend[r.mshr].size := pend[r.mshr].size + 1;
    endif;
  case R_EVICT:
    undefine c;
    c.write := true;
    c.area := A_CTX;
    c.qp := r.qp;
    c.ctx := r.ctx;
    PushCm(c);
  case R_SPILL:
    -- The collector holds one whole word, which goes to the port before the next one takes its place.
    if collector.valid then
      undefine c;
      c.write := true;
      c.area := A_RING;
      c.qp := collector.qp;
      c.lanes := collector.lanes;
      c.mask := collector.mask;
      PushCm(c);
      collector.valid := false;
    endif;
    collector.valid := true;
    collector.qp := r.qp;
    for l: Lane do
      collector.lanes[l] := 0;
      collector.mask[l] := false;
    endfor;
    collector.lanes[r.lane] := r.id;
    collector.mask[r.lane] := true;
  case R_REWIND:
    t := FreeTag();
    reads[t].busy := true;
    reads[t].kind := RD_REWIND;
    reads[t].qp := r.qp;
    reads[t].first := r.id;
    for l: Lane do
      reads[t].snap[l] := 0;
      reads[t].mask[l] := false;
    endfor;
    if COLLECTOR_CHECK & collector.valid & collector.qp = r.qp then
      reads[t].snap := collector.lanes;
      reads[t].mask := collector.mask;
    endif;
    undefine c;
    c.write := false;
    c.area := A_RING;
    c.qp := r.qp;
    c.tag := t;
    reads[t].lane := r.lane;
    PushCm(c);
  endswitch;
end;

function TableFree(): 0..TABLE;
begin
  for i: 0..TABLE-1 do
    if !table[i].valid then return i; endif;
  endfor;
  return TABLE;
end;

-- A free entry is kept for a read-back in flight, so an eviction never takes it.
function TableSlot(): 0..TABLE;
var n: 0..TABLE;
begin
  n := 0;
  for i: 0..TABLE-1 do
    if !table[i].valid then n := n + 1; endif;
  endfor;
  if READBACK_SLOT & ovf_reading then
    if n <= 1 then return TABLE; endif;
  endif;
  return TableFree();
end;

function CanTake(r: SliceRecord): boolean;
begin
  switch r.kind
  case R_MISS:
    if r.first then return FreeTag() != TAGS & cmq_size < CMQ; endif;
    return true;
  case R_EVICT:
    if r.ctx.armed & TableSlot() = TABLE & ovf_count = OVERFLOW then return false; endif;
    return cmq_size + 2 <= CMQ;
  case R_SPILL:
    return cmq_size < CMQ;
  case R_REWIND:
    return FreeTag() != TAGS & cmq_size < CMQ;
  endswitch;
end;

-- enter an evicted armed QP, displacing the table entry when its deadline is later

procedure ArmedEnter(q: Qp; displace: boolean);
var f: 0..TABLE;
var c: CmReq;
var out: Qp;
begin
  f := TableSlot();
  if f != TABLE then
    table[f].valid := true;
    table[f].qp := q;
  else
    out := q;
    if displace then
      out := table[0].qp;
      table[0].qp := q;
    endif;
    undefine c;
    c.write := true;
    c.area := A_OVF;
    c.entry := out;
    c.slot := (ovf_head + ovf_count) % OVERFLOW;
    PushCm(c);
    ovf_count := ovf_count + 1;
  endif;
end;

ruleset displace: boolean do
  rule "top takes record"
    rec_size > 0 & !restart_req & CanTake(rec[0])
    & (displace -> table[0].valid & rec[0].kind = R_EVICT & rec[0].ctx.armed & TableSlot() = TABLE)
  ==>
  var r: SliceRecord;
  begin
    r := rec[0];
    PopRec();
    TakeRecord(r);
    if r.kind = R_EVICT & r.ctx.armed then ArmedEnter(r.qp, displace); endif;
  end;

  rule "top takes memory record"
    !ONE_RECORD_PATH & side_size > 0 & !restart_req & CanTake(side[0])
    & (displace -> table[0].valid & side[0].kind = R_EVICT & side[0].ctx.armed & TableSlot() = TABLE)
  ==>
  var r: SliceRecord;
  begin
    r := side[0];
    PopSide();
    TakeRecord(r);
    if r.kind = R_EVICT & r.ctx.armed then ArmedEnter(r.qp, displace); endif;
  end;
end;

-- collector writes out its word

rule "collector drains"
  collector.valid & !restart_req & cmq_size < CMQ
==>
var c: CmReq;
begin
  undefine c;
  c.write := true;
  c.area := A_RING;
  c.qp := collector.qp;
  c.lanes := collector.lanes;
  c.mask := collector.mask;
  PushCm(c);
  collector.valid := false;
  undefine collector.qp;
  undefine collector.lanes;
  undefine collector.mask;
end;

-- replay parked events in order

ruleset m: Mshr do
  rule "top replays"
    pend[m].state = P_REPLAY & pend[m].size > 0 & fb_size < FBQ & !restart_req
  ==>
  var b: Beat;
  begin
    undefine b;
    b.kind := B_REPLAY;
    b.mshr := m;
    b.event := pend[m].list[0];
    PushBeat(b);
    for i: 0..LIST-2 do
      if i + 1 < pend[m].size then pend[m].list[i] := pend[m].list[i + 1]; endif;
    endfor;
    pend[m].size := pend[m].size - 1;
    undefine pend[m].list[pend[m].size];
  end;
end;

-- evicted armed QPs

ruleset i: 0..TABLE-1 do
  rule "armed entry expires"
    table[i].valid & !restart_req & inq_size < INQ
  ==>
  var e: Event;
  begin
    undefine e;
    e.kind := TMO;
    e.qp := table[i].qp;
    e.seq := 0;
    inq[inq_size] := e;
    inq_size := inq_size + 1;
    table[i].valid := false;
    undefine table[i].qp;
  end;
end;

rule "overflow ring read back"
  ovf_count > 0 & !ovf_reading & TableFree() != TABLE & FreeTag() != TAGS & cmq_size < CMQ & !restart_req
==>
var t: Tag;
var c: CmReq;
begin
  t := FreeTag();
  reads[t].busy := true;
  reads[t].kind := RD_OVF;
  undefine c;
  c.write := false;
  c.area := A_OVF;
  c.slot := ovf_head;
  c.tag := t;
  PushCm(c);
  ovf_reading := true;
end;

-- context memory port

rule "request to DMA"
  cmq_size > 0 & req_credits > 0 & !restart_req
==>
begin
  dma[dma_size] := cmq[0];
  dma_size := dma_size + 1;
  req_credits := req_credits - 1;
  PopCm();
end;

function OlderSame(k: 0..CM_REQ_CREDITS-1): boolean;
begin
  for i: 0..CM_REQ_CREDITS-1 do
    if i < k then
      if dma[i].area = dma[k].area & (dma[k].area = A_OVF | dma[i].qp = dma[k].qp) then return true; endif;
    endif;
  endfor;
  return false;
end;

ruleset k: 0..CM_REQ_CREDITS-1 do
  rule "DMA serves request"
    k < dma_size & !OlderSame(k) & (dma[k].write | rsp_credits > 0) & req_credit_wire < CM_REQ_CREDITS
  ==>
  var c: CmReq;
  var s: 0..CM_RSP_CREDITS;
  begin
    c := dma[k];
    if c.write then
      switch c.area
      case A_CTX:
        mem_ctx[c.qp] := c.ctx;
      case A_RING:
        for l: Lane do
          if c.mask[l] then mem_ring[c.qp][l] := c.lanes[l]; endif;
        endfor;
      case A_OVF:
        mem_ovf[c.slot].valid := true;
        mem_ovf[c.slot].qp := c.entry;
      endswitch;
    else
      s := CM_RSP_CREDITS;
      for i: 0..CM_RSP_CREDITS-1 do
        if s = CM_RSP_CREDITS & !rsp[i].valid then s := i; endif;
      endfor;
      assert s != CM_RSP_CREDITS "response without buffer";
      rsp[s].valid := true;
      rsp[s].tag := c.tag;
      switch c.area
      case A_CTX:
        rsp[s].ctx := mem_ctx[c.qp];
      case A_RING:
        rsp[s].lanes := mem_ring[c.qp];
      case A_OVF:
        assert mem_ovf[c.slot].valid "overflow ring read before its write";
        rsp[s].entry := mem_ovf[c.slot].qp;
      endswitch;
      rsp_credits := rsp_credits - 1;
    endif;
    PopDma(k);
    req_credit_wire := req_credit_wire + 1;
  end;
end;

rule "request credit arrives"
  req_credit_wire > 0
==>
begin
  req_credit_wire := req_credit_wire - 1;
  if !restart_req then
    assert req_credits < CM_REQ_CREDITS "request credit overflow";
    req_credits := req_credits + 1;
  endif;
end;

rule "response credit arrives"
  rsp_credit_wire > 0
==>
begin
  rsp_credit_wire := rsp_credit_wire - 1;
  if !(RESTART_DRAIN & restart_req) then
    assert rsp_credits < CM_RSP_CREDITS "response credit overflow";
    rsp_credits := rsp_credits + 1;
  endif;
end;

-- RCC takes a response

ruleset s: 0..CM_RSP_CREDITS-1 do
  rule "response arrives"
    rsp[s].valid & !restart_req
    & (reads[rsp[s].tag].kind = RD_FILL -> fb_size < FBQ)
  ==>
  var t: Tag;
  var b: Beat;
  var lanes: Lanes;
  var l: Lane;
  var f: 0..TABLE;
  begin
    t := rsp[s].tag;
    assert reads[t].busy "response to a free tag";
    switch reads[t].kind
    case RD_FILL:
      undefine b;
      b.kind := B_INSTALL;
      b.mshr := reads[t].mshr;
      b.ctx := rsp[s].ctx;
      PushBeat(b);
      pend[reads[t].mshr].state := P_REPLAY;
    case RD_REWIND:
      l := reads[t].lane;
      for j: Lane do
        if reads[t].mask[j] then lanes[j] := reads[t].snap[j]; else lanes[j] := rsp[s].lanes[j]; endif;
      endfor;
      assert lanes[l] = reads[t].first "ring read misses a spilled boundary";
    case RD_OVF:
      f := TableFree();
      assert f != TABLE "overflow read-back finds the table full";
      table[f].valid := true;
      table[f].qp := rsp[s].entry;
      mem_ovf[ovf_head].valid := false;
      undefine mem_ovf[ovf_head].qp;
      ovf_head := (ovf_head + 1) % OVERFLOW;
      ovf_count := ovf_count - 1;
      ovf_reading := false;
    endswitch;
    reads[t].busy := false;
    undefine reads[t].kind;
    undefine reads[t].mshr;
    undefine reads[t].qp;
    undefine reads[t].first;
    undefine reads[t].lane;
    undefine reads[t].snap;
    undefine reads[t].mask;
    rsp[s].valid := false;
    undefine rsp[s].tag;
    undefine rsp[s].ctx;
    undefine rsp[s].lanes;
    undefine rsp[s].entry;
    rsp_credit_wire := rsp_credit_wire + 1;
  end;
end;

-- reset and restart handshake

rule "rst_n pulse"
  resets < RESETS & !restart_req
==>
begin
  resets := resets + 1;
  ClearRcc();
  restart_req := true;
  req_credits := 0;
end;

rule "DMA acknowledges restart"
  restart_req & !restart_ack & (RESTART_DRAIN -> req_credit_wire = 0 & rsp_credit_wire = 0)
==>
begin
  undefine dma;
  dma_size := 0;
  for i: 0..CM_RSP_CREDITS-1 do
    rsp[i].valid := false;
    undefine rsp[i].tag;
    undefine rsp[i].ctx;
    undefine rsp[i].lanes;
    undefine rsp[i].entry;
  endfor;
  rsp_credits := CM_RSP_CREDITS;
  restart_ack := true;

  -- software sets every QP up again
  for q: Qp do
    issued[q] := 0;
    retired[q] := 0;
    sent[q] := 0;
    mem_ctx[q] := ZeroCtx();
    for l: Lane do mem_ring[q][l] := 0; endfor;
  endfor;
  for i: 0..OVERFLOW-1 do
    mem_ovf[i].valid := false;
    undefine mem_ovf[i].qp;
  endfor;
end;

rule "RCC ends restart"
  restart_req & restart_ack
==>
begin
  restart_req := false;
  req_credits := CM_REQ_CREDITS;
end;

rule "DMA drops acknowledge"
  !restart_req & restart_ack
==>
begin
  restart_ack := false;
end;

-- idle once every event has retired

function Quiet(): boolean;
begin
  return !restart_req & inq_size = 0 & fb_size = 0
    & forall q: Qp do retired[q] = issued[q] & MshrOf(q) = MSHRS end;
end;

rule "idle"
  Quiet()
==>
begin
end;

-- properties

invariant "QP cached in at most one line"
  forall q: Qp do
    forall a: Way do forall b: Way do
      (a != b & line[a].valid & line[b].valid) -> line[a].qp != q | line[b].qp != q
    end end
  end;

invariant "latest context held exactly once and current"
  restart_req | forall q: Qp do Owners(q) <= 1 & Current(q) end;

invariant "evicted armed QP keeps a timer"
  restart_req | forall q: Qp do
    ArmedAway(q) -> Tracked(q)
  end;

invariant "cached boundary not yet acknowledged"
  forall w: Way do
    line[w].valid -> (line[w].ctx.cached = 0 | line[w].ctx.cached > line[w].ctx.una)
  end;

invariant "a line with a ring keeps its cached boundary"
  forall w: Way do
    (line[w].valid & line[w].ctx.spilled > 0) -> line[w].ctx.cached != 0
  end;

invariant "locked line has its MSHR"
  forall w: Way do
    line[w].locked -> (mshr[line[w].mshr].busy & mshr[line[w].mshr].installed & mshr[line[w].mshr].qp = line[w].qp)
  end;

liveness "every event retires"
  Quiet();
