-- Deskew pool ordering protocol, one rule per descriptor, beat or tail step

const
  LANES: 3;
  SECTIONS: 3;
  MAX_PRB: 2;
  RING: 5;
  LOOK_AHEAD: 4;
  LOSSES: 1;
  CHANGES: 2;

  -- Rule choices and the two stricter checks. run.sh flips each one in a
  -- copy to show the sequence that it prevents or that the rules allow.
  HEADER_HELD: true;
  REJOIN_AT_HEAD: false;
  UNCLAIMED_AGE: true;
  REFUSE_SENT_KEY: true;
  DRAG_ON_FREE: true;
  COMPLETE_BY_COUNT: false;
  CHECK_SECTION_LOSS: false;
  CHECK_SHUT_OUT: false;

type
  Lane: 0..LANES-1;
  Section: 0..SECTIONS-1;
  Prb: 0..MAX_PRB-1;
  PrbCount: 0..MAX_PRB;
  Address: 0..2*RING-1;
  Used: 0..RING;
  WordKind: enum { Free, Header, Data };
  LaneState: enum { Idle, Adding, Dropping };

  Word: record
    kind: WordKind;
    section: Section;
    prb: Prb;
    stored: PrbCount;
    truncated: boolean;
    header_sent: boolean;
    mask: array [Lane] of boolean;
    adds: array [Lane] of 0..2;
    unexpected: array [Lane] of boolean;
  end;

  LaneRecord: record
    expected: boolean;
    next: 0..SECTIONS;
    state: LaneState;
    current: Section;
    prb: Prb;
    header: Address;
    position: Address;
    always_expected: boolean;
  end;

var
  pool: array [0..RING-1] of Word;
  tail: Address;
  used: Used;
  send: Address;
  out_header: Address;
  out_next: PrbCount;
  out_busy: boolean;
  lanes: array [Lane] of LaneRecord;
  losses: 0..LOSSES;
  changes: 0..CHANGES;
  claimed: array [Section] of boolean;
  sent: array [Section] of boolean;
  delivered: array [Section] of boolean;

function prbs(s: Section): PrbCount;
begin
  if s = 0 then return 2; else return 1; endif;
end;

function plus(a: Address; n: 0..2*RING): Address;
begin
  return (a + n) % (2*RING);
end;

function offset(a: Address): 0..2*RING-1;
begin
  return (a + 2*RING - tail) % (2*RING);
end;

function head(): Address;
begin
  return plus(tail, used);
end;

function live(a: Address): boolean;
begin
  return offset(a) < used;
end;

function sent_already(a: Address): boolean;
begin
  return offset(a) < offset(send);
end;

function passed(l: Lane; h: Address): boolean;
begin
  return offset(h) < offset(lanes[l].position);
end;

-- The lane will never deliver this word again: its stream has moved past it.
function past(l: Lane; s: Section; p: Prb): boolean;
begin
  if lanes[l].state != Idle & lanes[l].current = s then
    return lanes[l].prb > p | lanes[l].state = Dropping;
  endif;
  return lanes[l].next > s;
end;

function header_of(a: Address): Address;
var h: Address;
begin
  h := a;
  while pool[h % RING].kind != Header do
    h := plus(h, 2*RING-1);
  endwhile;
  return h;
end;

function complete(a: Address): boolean;
var w: Word; done: 0..LANES; wanted: 0..LANES;
begin
  w := pool[a % RING];
  if COMPLETE_BY_COUNT then
    done := 0;
    wanted := 0;
    for l: Lane do
      if w.mask[l] | (lanes[l].expected & passed(l, header_of(a))) then
        done := done + 1;
      endif;
      if lanes[l].expected then
        wanted := wanted + 1;
      endif;
    endfor;
    return done >= wanted;
  endif;
  for l: Lane do
    if lanes[l].expected & !w.mask[l] & !passed(l, header_of(a)) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_lane(l: Lane);
begin
  lanes[l].state := Idle;
  undefine lanes[l].current;
  undefine lanes[l].prb;
  undefine lanes[l].header;
end;

procedure claim_word(a: Address);
begin
  assert used < RING "claim with the pool full";
  assert a = head() "claim away from the head";
  assert pool[a % RING].kind = Free "word claimed twice";
  used := used + 1;
end;

-- Free the section now sent and drag every lane that still points into it.
procedure free_section();
var h: Address; n: Used; next_header: Address;
begin
  h := out_header;
  assert h = tail "section freed out of ring order";
  n := 1 + pool[h % RING].stored;
  next_header := plus(h, n);
  for i: 0..MAX_PRB do
    if i < n then
      assert pool[plus(h, i) % RING].kind != Free "word freed twice";
      undefine pool[plus(h, i) % RING];
      pool[plus(h, i) % RING].kind := Free;
    endif;
  endfor;
  tail := next_header;
  used := used - n;
  send := next_header;
  out_busy := false;
  undefine out_header;
  undefine out_next;
  for l: Lane do
    if lanes[l].expected & DRAG_ON_FREE then
      if lanes[l].position = h then
        lanes[l].position := next_header;
      endif;
      if lanes[l].state = Adding & lanes[l].header = h then
        lanes[l].state := Dropping;
        undefine lanes[l].header;
      endif;
    endif;
  endfor;
end;

procedure finish_if_done();
var h: Address;
begin
  h := out_header;
  if pool[h % RING].truncated & out_next = pool[h % RING].stored then
    out_next := prbs(pool[h % RING].section);
  endif;
  if out_next = prbs(pool[h % RING].section) then
    free_section();
  endif;
end;

-- Descriptor: claim at the head, or compare keys with look-ahead.
procedure descriptor(l: Lane; s: Section);
var p: Address; found: boolean; stop: boolean; w: Word;
begin
  lanes[l].current := s;
  lanes[l].prb := 0;
  delivered[s] := delivered[s] | lanes[l].always_expected;
  p := lanes[l].position;

  if p = head() then
    if REFUSE_SENT_KEY & sent[s] then
      lanes[l].state := Dropping;
    elsif used < RING then
      claim_word(p);
      undefine pool[p % RING];
      pool[p % RING].kind := Header;
      pool[p % RING].section := s;
      pool[p % RING].stored := 0;
      pool[p % RING].truncated := false;
      pool[p % RING].header_sent := false;
      claimed[s] := true;
      lanes[l].header := p;
      lanes[l].state := Adding;
    else
      lanes[l].state := Dropping;
    endif;
    return;
  endif;

  found := false;
  stop := false;
  for i: 0..LOOK_AHEAD-1 do
    if !found & !stop then
      if p = head() then
        stop := true;
      else
        w := pool[p % RING];
        assert w.kind = Header "lane position off a header";
        if w.section = s & (HEADER_HELD | !w.header_sent) then
          found := true;
        elsif !w.truncated & w.stored < prbs(w.section) then
          stop := true;
        else
          p := plus(p, 1 + w.stored);
        endif;
      endif;
    endif;
  endfor;

  if found then
    lanes[l].position := p;
    lanes[l].header := p;
    lanes[l].state := Adding;
  else
    if CHECK_SHUT_OUT then
      for a: Address do
        if live(a) & !sent_already(a) & pool[a % RING].kind = Data then
          assert !(pool[a % RING].section < s & !pool[a % RING].mask[l]
                   & !passed(l, header_of(a)))
                 "lane drops a section while older words wait for it";
        endif;
      endfor;
    endif;
    for a: Address do
      if live(a) & pool[a % RING].kind = Header then
        assert pool[a % RING].section != s
               "lane drops a section that is waiting in the pool";
      endif;
    endfor;
    lanes[l].state := Dropping;
  endif;
end;

-- Beat: add into the section's word, claim it at the frontier, or drop.
procedure beat(l: Lane);
var h: Address; k: Prb; a: Address; s: Section;
begin
  s := lanes[l].current;
  k := lanes[l].prb;
  if lanes[l].state = Adding then
    h := lanes[l].header;
    a := plus(h, 1 + k);
    assert k <= pool[h % RING].stored | pool[h % RING].truncated "lane ahead of its section";
    if k < pool[h % RING].stored then
      if !sent_already(a) then
        assert pool[a % RING].kind = Data & pool[a % RING].section = s
               & pool[a % RING].prb = k "lane adds into a word of another section";
        assert !pool[a % RING].mask[l] "lane adds twice";
        pool[a % RING].mask[l] := true;
        pool[a % RING].adds[l] := pool[a % RING].adds[l] + 1;
      endif;
    elsif !pool[h % RING].truncated then
      if used < RING then
        claim_word(a);
        undefine pool[a % RING];
        pool[a % RING].kind := Data;
        pool[a % RING].section := s;
        pool[a % RING].prb := k;
        for m: Lane do
          pool[a % RING].mask[m] := (m = l);
          pool[a % RING].adds[m] := (m = l) ? 1 : 0;
          pool[a % RING].unexpected[m] := !lanes[m].expected;
        endfor;
        pool[h % RING].stored := pool[h % RING].stored + 1;
      else
        pool[h % RING].truncated := true;
      endif;
    endif;
  endif;

  if k + 1 = prbs(s) then
    if lanes[l].state = Adding then
      h := lanes[l].header;
      lanes[l].position := plus(h, 1 + pool[h % RING].stored);
    endif;
    clear_lane(l);
  else
    lanes[l].prb := k + 1;
  endif;
end;

procedure send_data(aged: boolean);
var w: Word;
begin
  w := pool[send % RING];
  assert w.prb = out_next "PRBs leave out of order";
  for l: Lane do
    assert w.adds[l] <= 1 "a lane's delivery counted twice";
    assert w.adds[l] = 1 | w.unexpected[l] | aged | past(l, w.section, w.prb)
           "word sent without a delivery still due";
  endfor;
  out_next := out_next + 1;
  send := plus(send, 1);
  finish_if_done();
end;

ruleset l: Lane do

  rule "descriptor"
    lanes[l].expected & lanes[l].state = Idle & lanes[l].next < SECTIONS
  ==>
  var s: Section;
  begin
    s := lanes[l].next;
    lanes[l].next := s + 1;
    descriptor(l, s);
  end;

  rule "section lost on the link"
    lanes[l].state = Idle & lanes[l].next < SECTIONS & losses < LOSSES
  ==>
  begin
    lanes[l].next := lanes[l].next + 1;
    losses := losses + 1;
  end;

  rule "beat"
    lanes[l].expected & lanes[l].state != Idle
  ==>
  begin
    beat(l);
  end;

  rule "lane leaves the expected set"
    lanes[l].expected & changes < CHANGES
  ==>
  begin
    changes := changes + 1;
    lanes[l].expected := false;
    lanes[l].always_expected := false;
    if lanes[l].state != Idle then
      clear_lane(l);
    endif;
    undefine lanes[l].position;
    for i: 0..RING-1 do
      if pool[i].kind = Data then
        pool[i].unexpected[l] := true;
      endif;
    endfor;
  end;

  rule "section passes an unexpected lane"
    !lanes[l].expected & lanes[l].next < SECTIONS
  ==>
  begin
    lanes[l].next := lanes[l].next + 1;
  end;

  rule "lane rejoins the expected set"
    !lanes[l].expected & changes < CHANGES
  ==>
  begin
    changes := changes + 1;
    lanes[l].expected := true;
    if REJOIN_AT_HEAD then
      lanes[l].position := head();
    else
      lanes[l].position := tail;
    endif;
  end;

endruleset;

rule "send header"
  !out_busy & used > 0
==>
var w: Word;
begin
  w := pool[send % RING];
  assert send = tail & w.kind = Header "tail is not a header";
  assert !sent[w.section] "section sent twice";
  sent[w.section] := true;
  pool[send % RING].header_sent := true;
  out_busy := true;
  out_header := send;
  out_next := 0;
  send := plus(send, 1);
  finish_if_done();
end;

rule "send complete word"
  out_busy & send != head() & complete(send)
==>
begin
  send_data(false);
end;

rule "oldest word ages"
  out_busy & send != head()
==>
begin
  send_data(true);
end;

rule "unclaimed PRB ages"
  UNCLAIMED_AGE & out_busy & send = head()
==>
begin
  pool[out_header % RING].truncated := true;
  finish_if_done();
end;

startstate
begin
  for i: 0..RING-1 do
    undefine pool[i];
    pool[i].kind := Free;
  endfor;
  tail := 0;
  send := 0;
  used := 0;
  out_busy := false;
  undefine out_header;
  undefine out_next;
  losses := 0;
  changes := 0;
  for l: Lane do
    undefine lanes[l];
    lanes[l].expected := true;
    lanes[l].always_expected := true;
    lanes[l].next := 0;
    lanes[l].state := Idle;
    lanes[l].position := 0;
  endfor;
  for s: Section do
    claimed[s] := false;
    sent[s] := false;
    delivered[s] := false;
  endfor;
end;

invariant "positions lie between tail and head"
  forall l: Lane do
    lanes[l].expected -> offset(lanes[l].position) <= used
  endforall;

invariant "a section delivered by a lane that stayed expected is sent"
  CHECK_SECTION_LOSS ->
  ((used = 0 & forall l: Lane do lanes[l].next = SECTIONS & lanes[l].state = Idle endforall)
   -> forall s: Section do delivered[s] -> sent[s] endforall);

liveness "the pool drains"
  used = 0;
