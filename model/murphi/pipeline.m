-- two flits a cycle, two lanes, two quadrants
const
  SLOTS: 2;
  LANES: 2;
  QUADRANTS: 2;
  BLOCKS_PER_CYCLE: 2;
  GROUP_DEPTH: 2;
  STAGING_DEPTH: 2;
  DATA_ENTRIES: 5;
  OPENS_PER_QUAD: 2;
  IDS: 8;
  FAULTS: 2;
  ENDS: SLOTS + 1;
  RETRY_TIMEOUT: 8;
  DRAIN_CYCLES: 24;

  -- which good marker ends the error state
  ANY_MARKER: 0;
  HUNT_HIT: 1;
  CURRENT_HIT: 2;
  MARKER_RULE: CURRENT_HIT;

  -- quads the front hold must leave room for: the one parsed on the edge
  -- that raises it and the next
  HOLD_AHEAD: 2;

  -- cycles in which the front hold stops the parser count towards
  -- FRAME_TIMEOUT when this is set
  TIMEOUT_WHILE_HELD: false;

  -- the parser takes no quad in the cycle in which a hunt starts when this
  -- is set, and otherwise hunts in it after closing an open packet
  HUNT_START_IDLE: true;

  -- a hunt starts in the cycle after the hunt command even while front_hold
  -- is high when this is set
  HUNT_WHILE_HELD: false;

  -- while hunting, the parser takes no quad in the retry timer's last cycle
  -- when this is set
  TIMER_LAST_IDLE: true;

  -- the request is repeated while a marker found by the current hunt is on
  -- its way to the checker when this is set
  REPEAT_WITH_MARKER: false;

  -- a dropped packet frees the oldest entries of the buffer instead of its
  -- own when this is set
  DROP_FREES_OLDEST: false;

type
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  quadrant_t: 0..QUADRANTS-1;
  id_t: 0..IDS-1;
  block_t: 0..2;
  alloc_t: 0..2;
  owed_t: 0..2;
  end_count_t: 0..ENDS;
  ticket_t: 0..15;
  choice_t: 0..4;
  timer_t: 0..RETRY_TIMEOUT;

  role_t: enum {header, body, marker, idle};
  kind_t: enum {read, write, retry, garbage};
  entry_state_t: enum {waiting, assigned, freed};

  flit_t: record
    role: role_t;
    kind: kind_t;
    quadrant: quadrant_t;
    index: 1..2;
    crc_fault: boolean;
    length_fault: boolean;
    flagged: boolean;
  end;

  -- a packet that ends in a quad, or the one still open in the parser
  packet_t: record
    lane: lane_t;
    kind: kind_t;
    quadrant: quadrant_t;
    good: boolean;
    hit: boolean;
    id: id_t;
    alloc: array[quadrant_t] of alloc_t;
  end;

  open_t: record
    quadrant: quadrant_t;
    id: id_t;
    block: block_t;
  end;

  stage_t: record
    ends: array[0..ENDS-1] of packet_t;
    end_count: end_count_t;
    opens: array[0..OPENS_PER_QUAD-1] of open_t;
    open_count: 0..OPENS_PER_QUAD;
    stale: boolean;
  end;

  -- ticket counts the older blocks that must enter the quadrant first
  member_t: record
    accepted: boolean;
    kind: kind_t;
    quadrant: quadrant_t;
    id: id_t;
    alloc: array[quadrant_t] of alloc_t;
    ticket: array[quadrant_t] of ticket_t;
    done: array[quadrant_t] of 0..2;
  end;

  group_t: record
    members: array[0..ENDS-1] of member_t;
    count: end_count_t;
    tracked: boolean;
  end;

  command_t: record
    write: boolean;
    id: id_t;
    block: block_t;
  end;

  data_entry_t: record
    id: id_t;
    block: block_t;
    state: entry_state_t;
  end;

  room_t: array[quadrant_t] of 0..STAGING_DEPTH;
  used_t: array[lane_t] of boolean;

  machine_t: record
    -- link layer
    link_owed: owed_t;
    link_quadrant: quadrant_t;
    request_pending: boolean;
    answer_time: timer_t;
    answer_left: timer_t;
    answer_later: timer_t;
    faults: 0..FAULTS;
    faulted: boolean;

    -- parser framing state
    hunt_command: boolean;
    hunting: boolean;
    owed: owed_t;
    open: packet_t;
    next_lane: lane_t;
    next_id: id_t;
    front_hold: boolean;

    -- edges 1 to 3
    parsed: stage_t;
    tagged: stage_t;
    captured: stage_t;

    -- checker
    in_error: boolean;
    retry_left: timer_t;
    repeats: 0..2;

    -- back end
    groups: array[0..GROUP_DEPTH-1] of group_t;
    group_count: 0..GROUP_DEPTH;
    pending: array[quadrant_t] of ticket_t;
    staging: array[quadrant_t] of array[0..STAGING_DEPTH-1] of command_t;
    staging_count: array[quadrant_t] of 0..STAGING_DEPTH;
    data: array[quadrant_t] of array[0..DATA_ENTRIES-1] of data_entry_t;
    data_count: array[quadrant_t] of 0..DATA_ENTRIES;
  end;

  -- inputs of one edge
  --   event: 1 RETRY_TIMEOUT expires (link answering at any time only),
  --     2 FRAME_TIMEOUT expires, 3 the head group's tracking banks are full
  --   room: the quadrant's queue takes its staging head
  --   fault: on slot 0, 1 crc, 2 length, 3 marker crc, 4 marker flag
  --   choice: per slot, 0 no quad, 1 read or body, 2 write, 3 marker,
  --     4 null flit
  input_t: record
    event: 0..3;
    room: array[quadrant_t] of boolean;
    fault: 0..4;
    choice: array[slot_t] of choice_t;
    quadrant: array[slot_t] of quadrant_t;
  end;

var
  m: machine_t;

-- block shapes

function blocks_in(kind: kind_t; base: quadrant_t; q: quadrant_t): 0..2;
begin
  if kind = read then
    return (base = q) ? 1 : 0;
  elsif kind = write then
    return (base = q) ? 2 : 1;
  else
    return 0;
  endif;
end;

function block_at(kind: kind_t; base: quadrant_t; q: quadrant_t; j: 0..1): block_t;
begin
  if kind = write & base = q & j = 1 then
    return 2;
  elsif kind = write & base != q then
    return 1;
  else
    return 0;
  endif;
end;

function other(q: quadrant_t): quadrant_t;
begin
  return 1 - q;
end;

function stage_empty(var s: stage_t): boolean;
begin
  return s.end_count = 0 & s.open_count = 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.end_count := 0;
  s.open_count := 0;
  s.stale := false;
end;

function drained(var x: machine_t): boolean;
begin
  return !x.in_error & !x.hunt_command & !x.hunting & x.owed = 0 & !x.request_pending
    & stage_empty(x.parsed) & stage_empty(x.tagged) & stage_empty(x.captured)
    & x.group_count = 0
    & x.staging_count[0] = 0 & x.staging_count[1] = 0
    & x.data_count[0] = 0 & x.data_count[1] = 0;
end;

-- data staging buffer

procedure reclaim(var x: machine_t; q: quadrant_t);
begin
  while x.data_count[q] > 0 & x.data[q][0].state = freed do
    for i: 0..DATA_ENTRIES-2 do
      x.data[q][i] := x.data[q][i + 1];
    endfor;
    undefine x.data[q][DATA_ENTRIES - 1];
    x.data_count[q] := x.data_count[q] - 1;
  endwhile;
end;

function first_in(var x: machine_t; q: quadrant_t; state: entry_state_t): 0..DATA_ENTRIES;
begin
  for i: 0..DATA_ENTRIES-1 do
    if i < x.data_count[q] then
      if x.data[q][i].state = state then
        return i;
      endif;
    endif;
  endfor;
  return DATA_ENTRIES;
end;

-- staging FIFO pop, edge 7 (the design writes the queue SRAMs at edge 8)

procedure write_queue(var x: machine_t; q: quadrant_t);
var c: command_t;
    i: 0..DATA_ENTRIES;
begin
  c := x.staging[q][0];
  for j: 0..STAGING_DEPTH-2 do
    x.staging[q][j] := x.staging[q][j + 1];
  endfor;
  undefine x.staging[q][STAGING_DEPTH - 1];
  x.staging_count[q] := x.staging_count[q] - 1;

  if c.write then
    i := first_in(x, q, assigned);
    assert i < DATA_ENTRIES "write command without its data";
    assert x.data[q][i].id = c.id & x.data[q][i].block = c.block
      "write data queued with another command";
    x.data[q][i].state := freed;
    reclaim(x, q);
  endif;
end;

-- splitter, edges 5 and 6

procedure retire_ticket(var x: machine_t; q: quadrant_t);
begin
  x.pending[q] := x.pending[q] - 1;
  for g: 0..GROUP_DEPTH-1 do
    if g < x.group_count then
      for n: 0..ENDS-1 do
        if n < x.groups[g].count then
          if x.groups[g].members[n].accepted then
            if x.groups[g].members[n].ticket[q] > 0 then
              x.groups[g].members[n].ticket[q] := x.groups[g].members[n].ticket[q] - 1;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure free_entry(var x: machine_t; q: quadrant_t; id: id_t);
var i: 0..DATA_ENTRIES;
begin
  i := first_in(x, q, waiting);
  assert i < DATA_ENTRIES "dropped packet frees data never captured";
  assert x.data[q][i].id = id "dropped packet frees another packet's data";
  if x.data[q][0].state = assigned then
    cover "dropped write freed behind an accepted one" true;
  endif;
  if DROP_FREES_OLDEST then
    i := 0;
    while i < x.data_count[q] & x.data[q][i].state = freed do
      i := i + 1;
    endwhile;
  endif;
  x.data[q][i].state := freed;
end;

procedure split(var x: machine_t; track_room: boolean; var room: room_t);
var budget: 0..BLOCKS_PER_CYCLE;
    blocked: boolean;
    finished: boolean;
    i: 0..DATA_ENTRIES;
    c: command_t;
    need: 0..2;
begin
  if x.group_count = 0 then
    return;
  endif;

  if !x.groups[0].tracked then
    if !track_room then
      return;
    endif;
    x.groups[0].tracked := true;
  endif;

  -- each quadrant takes the group's blocks in packet order
  for q: quadrant_t do
    budget := BLOCKS_PER_CYCLE;
    blocked := false;
    for n: 0..ENDS-1 do
      if n < x.groups[0].count & !blocked then
        alias p: x.groups[0].members[n] do
          if p.accepted then
            need := blocks_in(p.kind, p.quadrant, q);
            while p.done[q] < need & !blocked do
              if budget = 0 | room[q] = 0 then
                if budget = 0 then
                  cover "group takes another cycle at a quadrant" true;
                endif;
                blocked := true;
              else
                assert p.ticket[q] = 0 "block passes an older block at its quadrant";
                undefine c;
                c.write := p.kind = write;
                c.block := block_at(p.kind, p.quadrant, q, p.done[q]);
                if c.write then
                  c.id := p.id;
                  i := first_in(x, q, waiting);
                  assert i < DATA_ENTRIES "write block split before its data";
                  assert x.data[q][i].id = p.id & x.data[q][i].block = c.block
                    "write block given another packet's data";
                  x.data[q][i].state := assigned;
                endif;
                x.staging[q][x.staging_count[q]] := c;
                x.staging_count[q] := x.staging_count[q] + 1;
                room[q] := room[q] - 1;
                budget := budget - 1;
                p.done[q] := p.done[q] + 1;
                retire_ticket(x, q);
              endif;
            endwhile;
          else
            while p.done[q] < p.alloc[q] do
              free_entry(x, q, p.id);
              p.done[q] := p.done[q] + 1;
            endwhile;
          endif;
        endalias;
      endif;
    endfor;
    reclaim(x, q);
  endfor;

  finished := true;
  for n: 0..ENDS-1 do
    if n < x.groups[0].count then
      alias p: x.groups[0].members[n] do
        for q: quadrant_t do
          if p.accepted then
            if p.done[q] < blocks_in(p.kind, p.quadrant, q) then
              finished := false;
            endif;
          elsif p.done[q] < p.alloc[q] then
            finished := false;
          endif;
        endfor;
      endalias;
    endif;
  endfor;

  -- the next group waits for the whole of this one
  if finished then
    for g: 0..GROUP_DEPTH-2 do
      x.groups[g] := x.groups[g + 1];
    endfor;
    undefine x.groups[GROUP_DEPTH - 1];
    x.group_count := x.group_count - 1;
  endif;
end;

-- checker, edge 4

-- the link answers a request after answer_time edges, or at any time when
-- that is 0, and a request that rises while another waits for its answer
-- is answered after it. A third one replaces the second.
procedure request_retry(var x: machine_t; repeat: boolean);
begin
  if x.answer_time = 0 then
    if x.request_pending then
      x.answer_later := 1;
    endif;
  else
    if x.request_pending then
      x.answer_later := x.answer_time;
    else
      x.answer_left := x.answer_time;
    endif;
    x.retry_left := RETRY_TIMEOUT;
    if !repeat then
      x.repeats := 0;
    elsif x.repeats < 2 then
      x.repeats := x.repeats + 1;
    endif;
  endif;
  x.request_pending := true;
end;

procedure check(var x: machine_t; s: stage_t; timeout: boolean; var hunt: boolean; var requested: boolean);
var g: group_t;
    member: member_t;
    keep: boolean;
begin
  undefine g;
  g.count := 0;
  g.tracked := false;
  hunt := false;
  requested := false;

  for e: 0..ENDS-1 do
    if e < s.end_count then
      alias p: s.ends[e] do
        undefine member;
        member.accepted := false;
        keep := false;
        -- left out in the variants that drop such a marker, which fail later,
        -- and in the one that hunts in the quad of the hunt start, which
        -- drops a marker taken there when the hunt starts in the timer's last
        -- cycle before it puts two packets in one lane
        if x.in_error & p.kind = retry & p.hit & s.stale then
          assert REPEAT_WITH_MARKER | !TIMER_LAST_IDLE | !HUNT_START_IDLE
            "marker of an earlier hunt reaches the checker";
        endif;

        if !x.in_error then
          if p.kind = retry & MARKER_RULE = CURRENT_HIT then
            assert !p.hit "marker found by a hunt in the normal state";
          endif;
          if p.kind = retry & p.good then
          elsif p.good & (p.kind = read | p.kind = write) then
            member.accepted := true;
          else
            assert x.faulted "error without a fault";
            x.in_error := true;
            request_retry(x, false);
            requested := true;
            hunt := true;
          endif;
        elsif p.kind = retry
              & (MARKER_RULE = ANY_MARKER
                 | p.hit & (MARKER_RULE = HUNT_HIT | !s.stale)) then
          if p.good then
            x.in_error := false;
          else
            hunt := true;
          endif;
        endif;

        if member.accepted then
          keep := true;
          member.kind := p.kind;
          member.quadrant := p.quadrant;
          if p.kind = write then
            member.id := p.id;
          endif;
          for q: quadrant_t do
            member.ticket[q] := x.pending[q];
            x.pending[q] := x.pending[q] + blocks_in(p.kind, p.quadrant, q);
            member.done[q] := 0;
            if p.kind = write then
              member.alloc[q] := p.alloc[q];
            endif;
          endfor;
        elsif p.kind = write & (p.alloc[0] > 0 | p.alloc[1] > 0) then
          keep := true;
          member.kind := p.kind;
          member.id := p.id;
          for q: quadrant_t do
            member.alloc[q] := p.alloc[q];
            member.done[q] := 0;
          endfor;
        endif;

        if keep then
          g.members[g.count] := member;
          g.count := g.count + 1;
        endif;
      endalias;
    endif;
  endfor;

  -- a marker in the same cycle cancels the timeout
  if x.in_error & timeout then
    request_retry(x, true);
    requested := true;
    hunt := true;
  endif;

  -- every group with a packet end enters the store, even with nothing kept
  if s.end_count > 0 then
    assert x.group_count < GROUP_DEPTH "group store overflow";
    x.groups[x.group_count] := g;
    x.group_count := x.group_count + 1;
  endif;
end;

-- write data capture, edge 3

procedure capture(var x: machine_t; s: stage_t);
var d: data_entry_t;
begin
  for o: 0..OPENS_PER_QUAD-1 do
    if o < s.open_count then
      alias q: s.opens[o].quadrant do
        assert x.data_count[q] < DATA_ENTRIES "data staging overflow";
        d.id := s.opens[o].id;
        d.block := s.opens[o].block;
        d.state := waiting;
        x.data[q][x.data_count[q]] := d;
        x.data_count[q] := x.data_count[q] + 1;
      endalias;
    endif;
  endfor;
end;

-- parser, edge 1

procedure close_packet(var x: machine_t; var s: stage_t);
begin
  s.ends[s.end_count] := x.open;
  undefine s.ends[s.end_count].lane;
  s.end_count := s.end_count + 1;
  undefine x.open;
end;

procedure open_entry(var x: machine_t; var s: stage_t; q: quadrant_t; block: block_t);
begin
  s.opens[s.open_count].quadrant := q;
  s.opens[s.open_count].id := x.open.id;
  s.opens[s.open_count].block := block;
  s.open_count := s.open_count + 1;
  x.open.alloc[q] := x.open.alloc[q] + 1;
end;

-- a lane takes a new packet only in a quad after the one in which its last
-- packet ended
procedure start_packet(var x: machine_t; var used: used_t; kind: kind_t);
begin
  undefine x.open;
  assert !used[x.next_lane] "two packets in one lane in one quad";
  used[x.next_lane] := true;
  x.open.lane := x.next_lane;
  x.open.kind := kind;
  x.next_lane := (x.next_lane + 1) % LANES;
  if kind = write then
    x.open.id := x.next_id;
    x.next_id := (x.next_id + 1) % IDS;
    x.open.alloc[0] := 0;
    x.open.alloc[1] := 0;
  endif;
end;

-- misframed flits are read as headers of a fixed shape: the first body
-- flit of a write as a write that opens entries, anything else as a
-- one-flit packet
procedure parse_flit(var x: machine_t; f: flit_t; var s: stage_t; var used: used_t);
begin
  if x.hunting then
    if f.role = marker & f.flagged then
      start_packet(x, used, retry);
      x.open.good := !f.crc_fault;
      x.open.hit := true;
      close_packet(x, s);
      x.hunting := false;
    endif;

  elsif x.owed > 0 then
    if f.role != body | f.index != 3 - x.owed | f.crc_fault then
      x.open.good := false;
    endif;
    if x.open.kind = write then
      if x.owed = 2 then
        open_entry(x, s, other(x.open.quadrant), 1);
      else
        open_entry(x, s, x.open.quadrant, 2);
      endif;
    endif;
    x.owed := x.owed - 1;
    if x.owed = 0 then
      close_packet(x, s);
    endif;

  elsif f.role = idle then

  elsif f.role = marker then
    start_packet(x, used, retry);
    x.open.good := !f.crc_fault;
    x.open.hit := false;
    close_packet(x, s);

  elsif f.role = body & f.index = 1 then
    start_packet(x, used, write);
    x.open.quadrant := other(f.quadrant);
    x.open.good := false;
    open_entry(x, s, x.open.quadrant, 0);
    x.owed := 2;

  elsif f.role = body | f.length_fault & f.kind = write then
    start_packet(x, used, garbage);
    x.open.good := false;
    close_packet(x, s);

  elsif f.length_fault then
    start_packet(x, used, read);
    x.open.quadrant := f.quadrant;
    x.open.good := false;
    x.owed := 2;

  elsif f.kind = read then
    start_packet(x, used, read);
    x.open.quadrant := f.quadrant;
    x.open.good := !f.crc_fault;
    close_packet(x, s);

  else
    start_packet(x, used, write);
    x.open.quadrant := f.quadrant;
    x.open.good := !f.crc_fault;
    open_entry(x, s, f.quadrant, 0);
    x.owed := 2;
  endif;
end;

-- link layer

function slot_owed(var x: machine_t; slot: slot_t; in: input_t): owed_t;
begin
  if slot = 0 | in.choice[0] = 3 then
    return (slot = 0) ? x.link_owed : 0;
  elsif x.link_owed > 0 then
    return x.link_owed - 1;
  elsif in.choice[0] = 2 then
    return 2;
  else
    return 0;
  endif;
end;

function make_flit(var x: machine_t; in: input_t; slot: slot_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.crc_fault := false;
  if in.choice[slot] = 3 then
    f.role := marker;
    f.flagged := true;
  elsif in.choice[slot] = 4 then
    f.role := idle;
  elsif slot_owed(x, slot, in) > 0 then
    f.role := body;
    f.quadrant := (slot = 1 & x.link_owed = 0) ? in.quadrant[0] : x.link_quadrant;
    f.index := 3 - slot_owed(x, slot, in);
  else
    f.role := header;
    f.kind := (in.choice[slot] = 1) ? read : write;
    f.quadrant := in.quadrant[slot];
    f.length_fault := false;
  endif;
  return f;
end;

-- ids count back from the next one, so that equal histories give one state

procedure shift_id(var x: machine_t; var id: id_t);
begin
  if !isundefined(id) then
    id := (id + IDS - x.next_id) % IDS;
  endif;
end;

procedure shift_stage(var x: machine_t; var s: stage_t);
begin
  for e: 0..ENDS-1 do
    if e < s.end_count then
      shift_id(x, s.ends[e].id);
    endif;
  endfor;
  for o: 0..OPENS_PER_QUAD-1 do
    if o < s.open_count then
      shift_id(x, s.opens[o].id);
    endif;
  endfor;
end;

procedure normalize_ids(var x: machine_t);
begin
  shift_stage(x, x.parsed);
  shift_stage(x, x.tagged);
  shift_stage(x, x.captured);
  if x.owed > 0 then
    shift_id(x, x.open.id);
  endif;
  for g: 0..GROUP_DEPTH-1 do
    if g < x.group_count then
      for n: 0..ENDS-1 do
        if n < x.groups[g].count then
          shift_id(x, x.groups[g].members[n].id);
        endif;
      endfor;
    endif;
  endfor;
  for q: quadrant_t do
    for j: 0..STAGING_DEPTH-1 do
      if j < x.staging_count[q] then
        shift_id(x, x.staging[q][j].id);
      endif;
    endfor;
    for j: 0..DATA_ENTRIES-1 do
      if j < x.data_count[q] then
        shift_id(x, x.data[q][j].id);
      endif;
    endfor;
  endfor;
  x.next_id := 0;
end;

-- front hold, registered at the splitter

function opens_for(var s: stage_t; q: quadrant_t): 0..OPENS_PER_QUAD;
var n: 0..OPENS_PER_QUAD;
begin
  n := 0;
  for o: 0..OPENS_PER_QUAD-1 do
    if o < s.open_count then
      if s.opens[o].quadrant = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function hold_needed(var x: machine_t): boolean;
var coming: 0..5;
begin
  coming := HOLD_AHEAD;
  if x.parsed.end_count > 0 then coming := coming + 1; endif;
  if x.tagged.end_count > 0 then coming := coming + 1; endif;
  if x.captured.end_count > 0 then coming := coming + 1; endif;
  if GROUP_DEPTH - x.group_count < coming then
    return true;
  endif;

  for q: quadrant_t do
    if DATA_ENTRIES - x.data_count[q]
       < opens_for(x.parsed, q) + opens_for(x.tagged, q) + HOLD_AHEAD * OPENS_PER_QUAD then
      return true;
    endif;
  endfor;
  return false;
end;

-- one edge of clk

function hunt_starts(var x: machine_t): boolean;
begin
  return x.hunt_command & (HUNT_WHILE_HELD | !x.front_hold);
end;

-- a marker that the current hunt found and that the checker has not yet
-- reached
function marker_ahead(var s: stage_t): boolean;
begin
  for e: 0..ENDS-1 do
    if e < s.end_count then
      if s.ends[e].kind = retry & s.ends[e].hit & !s.stale then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function marker_on_way(var x: machine_t): boolean;
begin
  return marker_ahead(x.parsed) | marker_ahead(x.tagged);
end;

-- the retry timer's last cycle is the edge of event 1 when the link answers
-- at any time
function timer_last(var x: machine_t; event: 0..3): boolean;
begin
  if x.answer_time = 0 then
    return event = 1;
  elsif x.in_error then
    return x.retry_left = 1;
  else
    return false;
  endif;
end;

function last_cycle_idle(var x: machine_t; event: 0..3): boolean;
begin
  return TIMER_LAST_IDLE & x.hunting & timer_last(x, event);
end;

procedure clock(var x: machine_t; in: input_t);
var hunt: boolean;
    requested: boolean;
    hold: boolean;
    start: boolean;
    on_way: boolean;
    due: boolean;
    room: room_t;
    flit: array[slot_t] of flit_t;
    used: used_t;
    next_stage: stage_t;
    owed_after: owed_t;
begin
  hold := hold_needed(x);
  start := hunt_starts(x);
  for q: quadrant_t do
    room[q] := STAGING_DEPTH - x.staging_count[q];
  endfor;

  -- link layer flits and faults
  if in.choice[0] > 0 then
    for s: slot_t do
      flit[s] := make_flit(x, in, s);
    endfor;
    if in.fault = 1 then
      flit[0].crc_fault := true;
    elsif in.fault = 2 then
      flit[0].length_fault := true;
    elsif in.fault = 3 then
      flit[0].crc_fault := true;
    elsif in.fault = 4 then
      flit[0].flagged := false;
    endif;
    if in.fault > 0 then
      x.faults := x.faults - 1;
      x.faulted := true;
      x.repeats := 0;
    endif;

    owed_after := slot_owed(x, 1, in);
    if in.choice[1] = 3 then
      x.link_owed := 0;
    elsif owed_after > 0 then
      x.link_owed := owed_after - 1;
      if owed_after = 2 then
        x.link_quadrant := in.quadrant[0];
      endif;
    elsif in.choice[1] = 2 then
      x.link_owed := 2;
      x.link_quadrant := in.quadrant[1];
    else
      x.link_owed := 0;
    endif;
    if x.link_owed = 0 then
      undefine x.link_quadrant;
    endif;
  endif;

  -- answer count, and a marker due while the parser is held
  if in.choice[0] = 3 | in.choice[1] = 3 then
    if x.answer_later > 0 then
      if x.answer_time > 0 then
        x.answer_left := (x.answer_later > 1) ? x.answer_later - 1 : 1;
      endif;
      x.answer_later := 0;
    else
      x.request_pending := false;
      undefine x.answer_left;
    endif;
  elsif x.request_pending & x.answer_time > 0 then
    if x.answer_left > 1 then
      x.answer_left := x.answer_left - 1;
    elsif x.front_hold then
      x.repeats := 0;
    elsif last_cycle_idle(x, in.event) then
      cover "marker waits out the timer's last cycle" true;
    endif;
    if x.answer_later > 1 then
      x.answer_later := x.answer_later - 1;
    endif;
  endif;

  -- back end
  for q: quadrant_t do
    if in.room[q] then
      write_queue(x, q);
    endif;
  endfor;
  split(x, in.event != 3, room);

  -- retry timer, held at its last count while a marker of the current hunt
  -- is on its way
  on_way := marker_on_way(x);
  due := timer_last(x, in.event);
  if x.answer_time > 0 & due & on_way & !REPEAT_WITH_MARKER then
    cover "repeat held off by a marker on its way" true;
  endif;

  -- checker and capture
  check(x, x.captured, due & (REPEAT_WITH_MARKER | !on_way), hunt, requested);
  if !x.in_error then
    undefine x.retry_left;
    x.repeats := 0;
  elsif x.answer_time > 0 & !requested & !due then
    x.retry_left := x.retry_left - 1;
  endif;
  capture(x, x.tagged);
  x.captured := x.tagged;
  x.captured.open_count := 0;
  undefine x.captured.opens;
  x.tagged := x.parsed;

  -- parser
  clear_stage(next_stage);
  for l: lane_t do
    used[l] := false;
  endfor;
  if x.owed > 0 then
    used[x.open.lane] := true;
  endif;

  -- the hunt command waits while front_hold is high, and the cycle in which
  -- the hunt starts closes an open packet and takes no quad
  if x.hunt_command & !start then
    cover "hunt command waits for the hold" true;
  endif;
  if start then
    x.hunt_command := false;
    x.hunting := true;
    if x.owed > 0 then
      cover "open packet cut off by a hunt" true;
      x.open.good := false;
      close_packet(x, next_stage);
      x.owed := 0;
    endif;
  endif;

  if in.choice[0] > 0 then
    for s: slot_t do
      parse_flit(x, flit[s], next_stage, used);
    endfor;
  elsif in.event = 2 then
    cover "open packet closed by the frame timeout" true;
    if !x.front_hold then
      x.faulted := true;
    endif;
    x.open.good := false;
    close_packet(x, next_stage);
    x.owed := 0;
  endif;
  x.parsed := next_stage;

  -- what is already parsed is stale, and the hunt starts at the first edge
  -- without the hold
  if hunt then
    x.hunt_command := true;
    x.parsed.stale := true;
    x.tagged.stale := true;
    x.captured.stale := true;
  endif;

  x.front_hold := hold;
  normalize_ids(x);
end;

-- the link answers a request at once and finishes its packet, with null
-- flits where it has nothing, the vault switch returns every credit, and
-- the timers expire as soon as nothing is on its way
function drain_input(var x: machine_t): input_t;
var in: input_t;
begin
  in.fault := 0;
  in.quadrant[0] := 0;
  in.quadrant[1] := 0;
  for q: quadrant_t do
    in.room[q] := x.staging_count[q] > 0;
  endfor;

  if x.in_error & !x.request_pending
     & x.parsed.end_count = 0 & x.tagged.end_count = 0 & x.captured.end_count = 0 then
    in.event := 1;
  else
    in.event := 0;
  endif;

  if x.front_hold | hunt_starts(x) & HUNT_START_IDLE | last_cycle_idle(x, in.event)
     | !x.request_pending & x.link_owed = 0 then
    in.choice[0] := 0;
    in.choice[1] := 1;
  elsif x.request_pending then
    in.choice[0] := 3;
    in.choice[1] := 4;
  else
    in.choice[0] := 1;
    in.choice[1] := (x.link_owed = 2) ? 1 : 4;
  endif;

  if in.event = 0 & x.owed > 0 & !x.hunting & !x.hunt_command & in.choice[0] = 0
     & !x.front_hold then
    in.event := 2;
  endif;
  return in;
end;

function drains(var start: machine_t): boolean;
var x: machine_t;
begin
  x := start;
  for i: 1..DRAIN_CYCLES do
    if drained(x) then
      return true;
    endif;
    clock(x, drain_input(x));
  endfor;
  return drained(x);
end;

-- with answer_time 0 the link answers a request at any time and
-- RETRY_TIMEOUT may expire at any edge in the error state. Otherwise the
-- marker is parsed answer_time edges after the request and the timer counts
-- RETRY_TIMEOUT edges, as in the checker.
ruleset answer: 0..RETRY_TIMEOUT-1 do
startstate
begin
  undefine m;
  m.link_owed := 0;
  m.request_pending := false;
  m.answer_later := 0;
  m.answer_time := (answer = 0) ? 0 : answer + 1;
  m.faults := FAULTS;
  m.faulted := false;

  m.hunt_command := false;
  m.hunting := false;
  m.owed := 0;
  m.next_lane := 0;
  m.next_id := 0;
  m.front_hold := false;

  clear_stage(m.parsed);
  clear_stage(m.tagged);
  clear_stage(m.captured);

  m.in_error := false;
  m.repeats := 0;

  m.group_count := 0;
  for q: quadrant_t do
    m.pending[q] := 0;
    m.staging_count[q] := 0;
    m.data_count[q] := 0;
  endfor;
end;
endruleset;

-- link flits per edge: first is slot 0 with its fault (0 no quad, 1 to 3
-- read or body, 4 to 6 write to quadrant 0, 7 to 9 write to quadrant 1,
-- each plain, crc and length, 10 to 12 marker plain, crc and flag), second
-- is slot 1 (1 read or body, 2 and 3 write to quadrant 0 and 1, 4 marker)
function edge_input(first: 0..12; second: 1..4; event: 0..3; room0: boolean; room1: boolean): input_t;
var in: input_t;
begin
  in.event := event;
  in.room[0] := room0;
  in.room[1] := room1;
  if first = 0 then
    in.choice[0] := 0;
  elsif first <= 3 then
    in.choice[0] := 1;
  elsif first <= 9 then
    in.choice[0] := 2;
  else
    in.choice[0] := 3;
  endif;
  in.quadrant[0] := (first >= 7 & first <= 9) ? 1 : 0;
  if first = 0 then
    in.fault := 0;
  elsif first <= 9 then
    in.fault := (first - 1) % 3;
  else
    in.fault := (first = 10) ? 0 : first - 8;
  endif;
  in.choice[1] := (second = 4) ? 3 : ((second = 1) ? 1 : 2);
  in.quadrant[1] := (second = 3) ? 1 : 0;
  return in;
end;

ruleset event: 0..3; room0: boolean; room1: boolean; first: 0..12; second: 1..4 do
rule "clock"
  -- inputs only where they can matter
  (event = 1 -> m.in_error & m.answer_time = 0
                & (REPEAT_WITH_MARKER | !marker_on_way(m)))
  & (event = 2 -> m.owed > 0 & !m.hunting & !m.hunt_command & first = 0
                  & (TIMEOUT_WHILE_HELD | !m.front_hold))
  & (event = 3 -> m.group_count > 0 & !m.groups[0].tracked & m.groups[0].count > 0
                  & m.answer_time = 0)
  & (room0 -> m.staging_count[0] > 0)
  & (room1 -> m.staging_count[1] > 0)
  & (first = 0 -> second = 1)
  & (m.front_hold -> first = 0)
  & (hunt_starts(m) & HUNT_START_IDLE -> first = 0)
  & (last_cycle_idle(m, event) -> first = 0)

  -- faults within the budget, length faults on headers only
  & (first > 0 & first % 3 != 1 -> m.faults > 0)
  & (first = 3 -> m.link_owed = 0)

  -- markers answer a request, and a packet in progress goes on
  & (first >= 10 | second = 4 -> m.request_pending)
  & !(first >= 10 & second = 4)

  -- with a fixed answer time the marker leads the first quad the parser
  -- takes from its due cycle on, and the queues take every block, which
  -- keeps the run short
  & (m.answer_time > 0 & (first >= 10 | second = 4)
     -> first >= 10 & m.answer_left = 1)
  & (m.answer_time > 0 & m.request_pending & m.answer_left = 1 & !m.front_hold
     & !(hunt_starts(m) & HUNT_START_IDLE) & !last_cycle_idle(m, event) -> first >= 10)
  & (m.answer_time > 0 -> room0 = (m.staging_count[0] > 0)
                          & room1 = (m.staging_count[1] > 0))
  & (m.link_owed > 0 -> first <= 3 | first >= 10)
  & (m.link_owed = 2 & (first = 1 | first = 2)
     | m.link_owed = 0 & first >= 4 & first <= 9 -> second = 1 | second = 4)
==>
begin
  clock(m, edge_input(first, second, event, room0, room1));
end;
endruleset;

invariant "hunt only in the error state"
  MARKER_RULE != CURRENT_HIT | !m.hunting | m.in_error;

invariant "no staging entry leaks"
  !(stage_empty(m.parsed) & stage_empty(m.tagged) & stage_empty(m.captured)
    & m.group_count = 0 & m.owed = 0
    & m.staging_count[0] = 0 & m.staging_count[1] = 0)
  | (m.data_count[0] = 0 & m.data_count[1] = 0);

-- every state reached with a fixed answer time is also reached with the
-- link answering at any time, from which the drain starts the same
invariant "drains after every error"
  m.answer_time > 0 | drains(m);

-- with the link's answers on time and no fault since the count restarted,
-- the request is repeated at most once before the error state ends
invariant "at most one repeat on a clean channel"
  m.repeats < 2;
