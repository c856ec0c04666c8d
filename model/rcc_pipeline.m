-- RCC slice pipeline model

const
  WAYS: 2;
  VERSIONS: 4;
  WRITE_BUFFER: 2;
  DRAINED: 2;
  MEM_CREDITS: 2;

  -- forwarding sources, each checked false in a variant
  POST_STAGES: true;
  TAG_BYPASS: true;

type
  Qp: scalarset(2);
  Way: 0..WAYS-1;
  Ver: 0..VERSIONS-1;
  OpKind: enum { NONE, UPD, KEEP, FILL, TAGW };

  Data: record
    qp: Qp;
    ver: Ver;
  end;

  TagEntry: record
    valid: boolean;
    qp: Qp;
  end;
  TagWord: array [Way] of TagEntry;

  Op: record
    kind: OpKind;
    qp: Qp;
    word: TagWord;
    way: Way;
    read: boolean;
    evict: boolean;
    victim: Qp;
    data: Data;
    bank: Data;
    changed: boolean;
  end;

  Entry: record
    valid: boolean;
    way: Way;
    data: Data;
  end;

var
  s1: Op;
  s2: Op;
  s3: Op;
  s4: Op;
  s5: Op;
  s6: Op;
  tag: TagWord;
  bypass_valid: boolean;
  bypass: TagWord;
  bank: array [Way] of Data;
  buffer: array [0..WRITE_BUFFER-1] of Entry;
  drained: array [0..DRAINED-1] of Entry;
  credits: 0..MEM_CREDITS;
  reserved: 0..MEM_CREDITS;

  -- ghost state
  newest: TagWord;
  latest: array [Qp] of Ver;
  filling: array [Qp] of boolean;

-- helpers

procedure Empty(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

function Busy(o: Op): boolean;
begin
  return o.kind = UPD | o.kind = KEEP | o.kind = FILL;
end;

function OnLine(o: Op; w: Way): boolean;
begin
  if !Busy(o) then return false; endif;
  return o.way = w;
end;

function BufferHas(w: Way): boolean;
begin
  for i: 0..WRITE_BUFFER-1 do
    if buffer[i].valid then
      if buffer[i].way = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function BufferUsed(): 0..WRITE_BUFFER;
var n: 0..WRITE_BUFFER;
begin
  n := 0;
  for i: 0..WRITE_BUFFER-1 do
    if buffer[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function Writers(): 0..4;
var n: 0..4;
begin
  n := 0;
  if Busy(s1) then n := n + 1; endif;
  if Busy(s2) then n := n + 1; endif;
  if Busy(s3) then n := n + 1; endif;
  if Busy(s4) then n := n + 1; endif;
  return n;
end;

function Cached(q: Qp): boolean;
begin
  for w: Way do
    if newest[w].valid & newest[w].qp = q then return true; endif;
  endfor;
  return false;
end;

function NextVer(v: Ver): Ver;
begin
  if v = VERSIONS - 1 then return 0; endif;
  return v + 1;
end;

-- newest copy of a line as seen from S3, newest source first

function Forward(o: Op): Data;
var w: Way;
begin
  w := o.way;
  if OnLine(s4, w) then return s4.data; endif;
  if POST_STAGES then
    if OnLine(s5, w) then return s5.data; endif;
    if OnLine(s6, w) then return s6.data; endif;
  endif;
  for i := WRITE_BUFFER - 1 to 0 by -1 do
    if buffer[i].valid then
      if buffer[i].way = w then return buffer[i].data; endif;
    endif;
  endfor;
  for i: 0..DRAINED-1 do
    if drained[i].valid then
      if drained[i].way = w then return drained[i].data; endif;
    endif;
  endfor;
  assert o.read "line skipped its bank read and has no forwarding source";
  return o.bank;
end;

-- empty cache at reset

startstate "reset"
begin
  for w: Way do
    tag[w].valid := false;
    undefine tag[w].qp;
    undefine bank[w];
  endfor;
  for q: Qp do
    latest[q] := 0;
    filling[q] := false;
  endfor;
  newest := tag;
  bypass_valid := false;
  undefine bypass;
  Empty(s1);
  Empty(s2);
  Empty(s3);
  Empty(s4);
  Empty(s5);
  Empty(s6);
  for i: 0..WRITE_BUFFER-1 do
    buffer[i].valid := false;
    undefine buffer[i].way;
    undefine buffer[i].data;
  endfor;
  for i: 0..DRAINED-1 do
    drained[i].valid := false;
    undefine drained[i].way;
    undefine drained[i].data;
  endfor;
  credits := MEM_CREDITS;
  reserved := 0;
end;

-- one clock cycle

ruleset kind: OpKind; q: Qp; victim: Way; credit: boolean do
  rule "cycle"
    ((kind = TAGW) = (s2.kind = FILL))
    & (kind = FILL -> !Cached(q) & !filling[q] & credits >= 2)
    & (kind != NONE & kind != TAGW -> BufferUsed() + Writers() <= WRITE_BUFFER)
    & (credit -> credits + reserved < MEM_CREDITS)
  ==>
  var n1: Op;
  var n2: Op;
  var n3: Op;
  var n4: Op;
  var word: TagWord;
  var d: Data;
  var merged: boolean;
  var bank_read: boolean;
  var free: 0..WRITE_BUFFER;
  begin
    -- S3 forwards and applies
    n4 := s3;
    if Busy(s3) then
      if s3.kind != FILL | s3.evict then d := Forward(s3); endif;
      switch s3.kind
      case UPD:
        assert d.qp = s3.qp & d.ver = latest[s3.qp] "update reads a stale line";
        d.ver := NextVer(d.ver);
        latest[s3.qp] := d.ver;
        n4.changed := true;
      case KEEP:
        assert d.qp = s3.qp & d.ver = latest[s3.qp] "read sees a stale line";
        n4.changed := false;
      case FILL:
        if s3.evict then
          assert d.qp = s3.victim & d.ver = latest[s3.victim] "evict record misses an update";
        endif;
        d.qp := s3.qp;
        d.ver := latest[s3.qp];
        n4.changed := true;
      endswitch;
      n4.data := d;
      undefine n4.bank;
      undefine n4.word;
    endif;

    -- S4 pushes its record
    if s4.kind = FILL then
      if s4.evict then
        assert reserved >= 2 "evict record without credit";
      endif;
      reserved := reserved - 2;
      if !s4.evict then credits := credits + 2; endif;
      filling[s4.qp] := false;
    endif;

    -- S1 compares the tag word
    n2 := s1;
    bank_read := false;
    if s1.kind = UPD | s1.kind = KEEP | s1.kind = FILL then
      if TAG_BYPASS & bypass_valid then word := bypass; else word := s1.word; endif;
      assert word = newest "tag compare uses a stale tag word";
      undefine n2.word;
      if s1.kind = FILL then
        n2.way := victim;
        n2.evict := word[victim].valid;
        if word[victim].valid then n2.victim := word[victim].qp; endif;
        word[victim].valid := true;
        word[victim].qp := s1.qp;
        newest := word;
        bypass := word;
        bypass_valid := true;
      else
        n2.kind := NONE;
        for w: Way do
          if word[w].valid & word[w].qp = s1.qp then
            n2.kind := s1.kind;
            n2.way := w;
          endif;
        endfor;
        if n2.kind = NONE then
          Empty(n2);
        endif;
      endif;

      -- S1 skips the bank read for a line in flight or buffered
      if n2.kind = FILL & !n2.evict then
        n2.read := false;
      elsif n2.kind != NONE then
        n2.read := !(OnLine(s2, n2.way) | OnLine(s3, n2.way) | OnLine(s4, n2.way) | BufferHas(n2.way));
        if n2.read then
          bank_read := true;
          n2.bank := bank[n2.way];
        endif;
      endif;
    endif;

    -- S0 writes the tag word of the fill in S2
    if kind = TAGW then
      tag := newest;
      if s1.kind != FILL then
        bypass_valid := false;
        undefine bypass;
      endif;
    endif;

    -- S0 issues
    Empty(n1);
    if kind = UPD | kind = KEEP | kind = FILL then
      n1.kind := kind;
      n1.qp := q;
      n1.word := tag;
      if kind = FILL then
        filling[q] := true;
        credits := credits - 2;
        reserved := reserved + 2;
      endif;
    endif;

    -- bank drains in a free cycle
    if !bank_read & buffer[0].valid then
      bank[buffer[0].way] := buffer[0].data;
      for i := DRAINED - 1 to 1 by -1 do
        drained[i] := drained[i - 1];
      endfor;
      drained[0] := buffer[0];
      for i: 0..WRITE_BUFFER-2 do
        buffer[i] := buffer[i + 1];
      endfor;
      buffer[WRITE_BUFFER - 1].valid := false;
      undefine buffer[WRITE_BUFFER - 1].way;
      undefine buffer[WRITE_BUFFER - 1].data;
    endif;

    -- S4 writes a changed line into the buffer
    if Busy(s4) & s4.changed then
      merged := false;
      for i: 0..WRITE_BUFFER-1 do
        if buffer[i].valid & !merged then
          if buffer[i].way = s4.way then
            buffer[i].data := s4.data;
            merged := true;
          endif;
        endif;
      endfor;
      if !merged then
        free := BufferUsed();
        assert free < WRITE_BUFFER "write buffer overflow";
        buffer[free].valid := true;
        buffer[free].way := s4.way;
        buffer[free].data := s4.data;
      endif;
    endif;

    -- record credit comes back
    if credit then credits := credits + 1; endif;

    -- shift the stages
    if POST_STAGES then
      s6 := s5;
      s5 := s4;
      if Busy(s5) then undefine s5.word; undefine s5.bank; endif;
    endif;
    s4 := n4;
    s3 := s2;
    s2 := n2;
    s1 := n1;
  end;
end;

-- properties

function Stored(w: Way): Data;
begin
  for i: 0..WRITE_BUFFER-1 do
    if buffer[i].valid then
      if buffer[i].way = w then return buffer[i].data; endif;
    endif;
  endfor;
  return bank[w];
end;

function Kept(w: Way): boolean;
var d: Data;
begin
  if !newest[w].valid | OnLine(s2, w) | OnLine(s3, w) | OnLine(s4, w) then return true; endif;
  d := Stored(w);
  return d.qp = newest[w].qp & d.ver = latest[newest[w].qp];
end;

invariant "no write lost"
  forall w: Way do Kept(w) end;

liveness "pipeline drains"
  s1.kind = NONE & s2.kind = NONE & s3.kind = NONE & s4.kind = NONE & BufferUsed() = 0;
