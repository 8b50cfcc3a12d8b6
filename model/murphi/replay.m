const
  MODULUS: 4;
  WINDOW: 2;
  PACKETS: 8;
  LINK_DEPTH: 4;
  PIPE_DEPTH: 3;
  REPLY_DEPTH: 3;
  FAULTS: 2;

  -- which good marker ends the error state
  ANY_MARKER: 0;
  HUNT_HIT: 1;
  CURRENT_HIT: 2;
  MARKER_RULE: CURRENT_HIT;

  -- a good packet up to MODULUS/2 behind the expected number is dropped
  -- without an error when this is set, and is an error otherwise
  DROP_BEHIND: true;

  -- the request is repeated while a marker found by the hunt is on its way
  -- to the checker when this is set
  REPEAT_WITH_MARKER: false;

type
  seq_t: 0..MODULUS-1;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  wide_t: 0..PACKETS+MODULUS;
  link_count_t: 0..LINK_DEPTH;
  pipe_count_t: 0..PIPE_DEPTH;
  reply_count_t: 0..REPLY_DEPTH;
  kind_t: enum {data, marker};
  reply_kind_t: enum {ack, retry};

  -- index is the packet's place in the sent stream, which no unit reads
  flit_t: record
    kind: kind_t;
    index: index_t;
    seq: seq_t;
    good: boolean;
    long: boolean;
    flagged: boolean;
  end;

  parsed_t: record
    kind: kind_t;
    index: index_t;
    seq: seq_t;
    good: boolean;
    hit: boolean;
  end;

  -- number is the absolute value behind seq, checked at the link
  reply_t: record
    kind: reply_kind_t;
    seq: seq_t;
    number: count_t;
  end;

var
  -- link layer
  base: count_t;
  next: count_t;
  send: count_t;
  owe_marker: boolean;

  -- flits on their way to the parser
  link: array[0..LINK_DEPTH-1] of flit_t;
  link_count: link_count_t;
  faults: 0..FAULTS;

  -- parser
  hunting: boolean;
  owed: 0..1;

  -- parsed, not yet checked
  pipe: array[0..PIPE_DEPTH-1] of parsed_t;
  pipe_count: pipe_count_t;

  -- checker
  in_error: boolean;
  expected: seq_t;
  accepted: count_t;
  recovered: boolean;

  -- lnk_ack_seq and lnk_retry_req, in the order the link sees them
  reply: array[0..REPLY_DEPTH-1] of reply_t;
  reply_count: reply_count_t;

function seq_of(n: wide_t): seq_t;
begin
  return n % MODULUS;
end;

procedure push_flit(f: flit_t);
begin
  link[link_count] := f;
  link_count := link_count + 1;
end;

procedure pop_flit();
begin
  for i: 0..LINK_DEPTH-2 do
    link[i] := link[i + 1];
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure push_parsed(p: parsed_t);
begin
  pipe[pipe_count] := p;
  pipe_count := pipe_count + 1;
end;

procedure pop_parsed();
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i + 1];
  endfor;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

-- a newer ack replaces one that the link has not yet seen
procedure push_ack();
var r: reply_t;
begin
  r.kind := ack;
  r.seq := seq_of(accepted + MODULUS - 1);
  r.number := accepted;
  if reply_count > 0 & reply[reply_count - 1].kind = ack then
    reply[reply_count - 1] := r;
  else
    assert reply_count < REPLY_DEPTH "reply channel overflow";
    reply[reply_count] := r;
    reply_count := reply_count + 1;
  endif;
end;

-- a hunt drops everything already parsed when only the current hunt's
-- marker may end the error state
procedure start_hunt();
begin
  hunting := true;
  owed := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = marker then
        cover "hunt starts with a marker already parsed" true;
      endif;
    endif;
  endfor;
  if MARKER_RULE = CURRENT_HIT then
    undefine pipe;
    pipe_count := 0;
  endif;
end;

procedure request_retry();
var r: reply_t;
begin
  if !in_error & recovered then
    cover "error after a recovery" true;
  endif;
  in_error := true;
  r.kind := retry;
  r.seq := expected;
  r.number := accepted;
  reply[reply_count] := r;
  reply_count := reply_count + 1;
  start_hunt();
end;

function behind(s: seq_t): boolean;
begin
  return (expected + MODULUS - s) % MODULUS <= MODULUS / 2
         & s != expected;
end;

function ends_error(p: parsed_t): boolean;
begin
  if MARKER_RULE = ANY_MARKER then
    return true;
  else
    return p.hit;
  endif;
end;

startstate
begin
  base := 0;
  next := 0;
  send := 0;
  owe_marker := false;
  undefine link;
  link_count := 0;
  faults := FAULTS;
  hunting := false;
  owed := 0;
  undefine pipe;
  pipe_count := 0;
  in_error := false;
  expected := 0;
  accepted := 0;
  recovered := false;
  undefine reply;
  reply_count := 0;
end;

-- link layer

rule "send marker"
  owe_marker & link_count < LINK_DEPTH
==>
var f: flit_t;
begin
  undefine f;
  f.kind := marker;
  f.good := true;
  f.flagged := true;
  push_flit(f);
  owe_marker := false;
end;

rule "send packet"
  !owe_marker & send < PACKETS & send < base + WINDOW
  & link_count < LINK_DEPTH
==>
var f: flit_t;
begin
  undefine f;
  f.kind := data;
  f.index := send;
  f.seq := seq_of(send);
  f.good := true;
  f.long := false;
  push_flit(f);
  send := send + 1;
  if send > next then
    next := send;
  endif;
end;

rule "link takes reply"
  reply_count > 0
==>
var offset: 0..MODULUS-1;
    number: wide_t;
begin
  if reply[0].kind = ack then
    offset := (reply[0].seq + MODULUS - seq_of(base + MODULUS - 1)) % MODULUS;
    number := base + offset;
    if number > next then
      error "ack names a packet not sent";
    endif;
    assert number = reply[0].number "ack names the wrong packet";
    base := number;
    if send < base then
      send := base;
    endif;
  else
    offset := (reply[0].seq + MODULUS - seq_of(base)) % MODULUS;
    number := base + offset;
    if number > next then
      error "retry names a packet not sent";
    endif;
    assert number = reply[0].number "retry names the wrong packet";
    send := number;
    owe_marker := true;
  endif;

  for i: 0..REPLY_DEPTH-2 do
    reply[i] := reply[i + 1];
  endfor;
  undefine reply[REPLY_DEPTH - 1];
  reply_count := reply_count - 1;
end;

-- a packet that vanished is seen only when a later one arrives, so the
-- link sends again from its oldest packet when acks stop
rule "link ack timeout"
  base < next & send = next & !owe_marker
==>
begin
  send := base;
end;

-- channel faults

ruleset i: 0..LINK_DEPTH-1 do

  rule "bad crc"
    faults > 0 & i < link_count & link[i].kind = data & link[i].good
  ==>
  begin
    link[i].good := false;
    faults := faults - 1;
  end;

  -- a corrupted length swallows the next flit into the bad packet
  rule "bad length"
    faults > 0 & i < link_count & link[i].kind = data & link[i].good
  ==>
  begin
    link[i].good := false;
    link[i].long := true;
    faults := faults - 1;
  end;

  -- a header whose command bits flip to NULL vanishes without a crc error
  rule "packet lost"
    faults > 0 & i < link_count & link[i].kind = data
  ==>
  begin
    for j: 0..LINK_DEPTH-2 do
      if j >= i then
        link[j] := link[j + 1];
      endif;
    endfor;
    undefine link[LINK_DEPTH - 1];
    link_count := link_count - 1;
    faults := faults - 1;
  end;

  rule "marker corrupted"
    faults > 0 & i < link_count & link[i].kind = marker & link[i].good
  ==>
  begin
    link[i].good := false;
    faults := faults - 1;
  end;

  rule "marker flag lost"
    faults > 0 & i < link_count & link[i].kind = marker & link[i].flagged
  ==>
  begin
    link[i].flagged := false;
    faults := faults - 1;
  end;

endruleset;

-- parser

rule "parse"
  link_count > 0 & pipe_count < PIPE_DEPTH
==>
var p: parsed_t;
begin
  undefine p;
  p.kind := link[0].kind;
  p.good := link[0].good;
  if link[0].kind = data then
    p.index := link[0].index;
    p.seq := link[0].seq;
  endif;

  if hunting then
    if link[0].kind = marker & link[0].flagged then
      p.hit := true;
      push_parsed(p);
      hunting := false;
    endif;
  elsif owed > 0 then
    owed := 0;
  else
    p.hit := false;
    push_parsed(p);
    if link[0].kind = data & link[0].long then
      owed := 1;
    endif;
  endif;

  pop_flit();
end;

-- checker

rule "check"
  pipe_count > 0 & reply_count < REPLY_DEPTH
==>
var p: parsed_t;
begin
  p := pipe[0];
  pop_parsed();

  if !in_error then
    if p.kind = marker then
      if MARKER_RULE = CURRENT_HIT then
        assert !p.hit "marker found by a hunt in the normal state";
      endif;
      if !p.good then
        request_retry();
      endif;
    elsif p.good & p.seq = expected then
      assert p.index = accepted "packet accepted out of order";
      accepted := accepted + 1;
      expected := seq_of(accepted);
      push_ack();
    elsif p.good & DROP_BEHIND & behind(p.seq) then
      assert p.index < accepted "packet ahead of the expected number taken as behind";
      cover "packet behind the expected number dropped" true;
    else
      request_retry();
    endif;

  elsif p.kind = marker & ends_error(p) then
    if p.good then
      in_error := false;
      recovered := true;
    else
      cover "corrupted marker found" true;
      start_hunt();
    endif;
  endif;
end;

function marker_on_way(): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = marker & pipe[i].hit then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- lnk_retry_req again after RETRY_TIMEOUT, at any time in this model
-- except while the hunt's marker is on its way
rule "retry timeout"
  in_error & reply_count < REPLY_DEPTH
  & (REPEAT_WITH_MARKER | !marker_on_way())
==>
begin
  request_retry();
end;

invariant "link window"
  next <= base + WINDOW & base <= next & send <= next;

invariant "hunt only in the error state"
  MARKER_RULE != CURRENT_HIT | !hunting | in_error;

liveness "every packet accepted"
  accepted = PACKETS;
