const
  -- sequence numbers count modulo 8 instead of 256, which keeps the wrap
  SEQ_MOD: 8;
  SLOTS: 4;
  FLOWS: 2;
  MAX_LENGTH: 2;
  MAX_EXTENTS: 3;
  POOL_WORDS: 8;
  READ_AHEAD: 1;
  BEHIND: 2;

  -- deliberate faults, 0 for none: 1 extent from (s - s0) mod 256 mod K,
  -- 2 descriptor valid bit alone, 3 sequence field without the bitmap bit,
  -- 4 no abandon at a reset, 5 no length check at the commit, 6 open packet
  -- kept after the read-ahead passes it
  FAULT: 0;

type
  flow_t: 0..FLOWS-1;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  extent_t: 0..MAX_EXTENTS-1;
  word_t: 0..POOL_WORDS-1;
  count_t: 0..MAX_LENGTH;
  offset_t: -SEQ_MOD..SEQ_MOD;

  descriptor_t: record
    seq: seq_t;
    extent: extent_t;
  end;

  copy_t: record
    read: boolean;
    hit: boolean;
    seq: seq_t;
    extent: extent_t;
    due: boolean;
  end;

  flow_state_t: record
    base: seq_t;
    base_extent: extent_t;
    bitmap: array [slot_t] of boolean;
    ahead: seq_t;
    playing: boolean;
    current: copy_t;
    next: copy_t;
    descriptor: array [slot_t] of descriptor_t;
    committed: array [seq_t] of boolean;
  end;

  tracker_mode_t: enum { IDLE, STORE, SKIP };

var
  flows: array [flow_t] of flow_state_t;
  pool: array [word_t] of seq_t;

  parser: record
    busy: boolean;
    flow: flow_t;
    seq: seq_t;
    offset: offset_t;
    words: count_t;
  end;

  tracker: record
    mode: tracker_mode_t;
    flow: flow_t;
    seq: seq_t;
    extent: extent_t;
    count: count_t;
  end;

-- flow table

function packet_length(f: flow_t): count_t;
begin
  if f = 0 then return 1; else return 2; endif;
end;

function extents(f: flow_t): count_t;
begin
  if f = 0 then return 2; else return 3; endif;
end;

function ring_base(f: flow_t): word_t;
begin
  if f = 0 then return 0; else return 2; endif;
end;

function first_seq(f: flow_t): seq_t;
begin
  if f = 0 then return 0; else return 6; endif;
end;

-- sequence arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function ahead_offset(f: flow_t): offset_t;
var gap: seq_t;
begin
  gap := distance(flows[f].ahead, flows[f].base);
  if gap = SEQ_MOD - 1 then return -1; else return gap; endif;
end;

-- s is after the read-ahead point only within K of it, so that a packet
-- behind the point never looks ahead of it across the wrap
function after_read_point(f: flow_t; s: seq_t): boolean;
var gap: seq_t;
begin
  gap := distance(s, flows[f].ahead);
  return gap >= 1 & gap <= extents(f);
end;

function extent_of(f: flow_t; s: seq_t): extent_t;
begin
  if FAULT = 1 then
    return distance(s, first_seq(f)) % extents(f);
  else
    return (flows[f].base_extent + distance(s, flows[f].base)) % extents(f);
  endif;
end;

function true_extent(f: flow_t; offset: offset_t): extent_t;
begin
  return (flows[f].base_extent + offset + SEQ_MOD * extents(f)) % extents(f);
end;

function word_address(f: flow_t; e: extent_t; i: count_t): word_t;
begin
  return ring_base(f) + e * packet_length(f) + i;
end;

-- pool and descriptors

procedure forget_extent(f: flow_t; e: extent_t);
begin
  for i: count_t do
    if i < packet_length(f) then
      undefine pool[word_address(f, e, i)];
    endif;
  end;
end;

procedure check_played(f: flow_t);
var address: word_t;
begin
  if flows[f].current.hit != flows[f].current.due then
    if flows[f].current.due then
      error "a packet committed in time plays as zeros";
    else
      error "a packet that was not committed in time plays";
    endif;
  endif;

  if flows[f].current.hit then
    assert flows[f].current.seq = flows[f].base "another sequence plays in this slot";
    assert flows[f].current.extent = flows[f].base_extent "playout reads another extent";
    for i: count_t do
      if i < packet_length(f) then
        address := word_address(f, flows[f].current.extent, i);
        if isundefined(pool[address]) then
          error "played word was never written by the committed packet";
        endif;
        assert pool[address] = flows[f].base "played word belongs to another sequence";
      endif;
    end;
  endif;
end;

procedure read_descriptor(f: flow_t; s: seq_t; var copy: copy_t);
var slot: slot_t;
begin
  slot := s % SLOTS;
  undefine copy;
  copy.read := true;
  copy.due := flows[f].committed[s];
  copy.hit := false;

  if FAULT = 2 then
    if isundefined(flows[f].descriptor[slot].seq) then
      error "scheduler took a power-up or stale descriptor";
    endif;
    copy.hit := true;
  elsif FAULT = 3 then
    if !isundefined(flows[f].descriptor[slot].seq) then
      copy.hit := flows[f].descriptor[slot].seq = s;
    endif;
  elsif flows[f].bitmap[slot] then
    copy.hit := flows[f].descriptor[slot].seq = s;
  endif;

  if copy.hit then
    copy.seq := flows[f].descriptor[slot].seq;
    copy.extent := flows[f].descriptor[slot].extent;
  endif;
end;

procedure commit(f: flow_t; s: seq_t; e: extent_t; offset: offset_t);
var slot: slot_t; occupant: seq_t;
begin
  slot := s % SLOTS;

  -- what the store expects of a commit
  if offset < 0 | offset >= extents(f) then
    error "commit of a packet outside the window";
  endif;
  if offset <= ahead_offset(f) then
    error "commit after the read-ahead of its descriptor";
  endif;
  if flows[f].committed[s] then
    error "second commit of one sequence";
  endif;
  if !isundefined(flows[f].descriptor[slot].seq) then
    occupant := flows[f].descriptor[slot].seq;
    if occupant != s & flows[f].committed[occupant] then
      error "descriptor of a waiting packet overwritten";
    endif;
  endif;

  flows[f].bitmap[slot] := true;
  flows[f].descriptor[slot].seq := s;
  flows[f].descriptor[slot].extent := e;
  flows[f].committed[s] := true;
end;

-- tracker

procedure close_packet();
begin
  undefine tracker;
  tracker.mode := IDLE;
end;

procedure take_header(f: flow_t; s: seq_t; offset: offset_t);
var late: boolean; duplicate: boolean; expect_late: boolean;
begin
  if tracker.mode != IDLE then
    error "header while a packet is open";
  endif;

  late := distance(s, flows[f].base) >= extents(f) | !after_read_point(f, s);
  duplicate := flows[f].bitmap[s % SLOTS];

  expect_late := offset < 0 | offset >= extents(f) | offset <= ahead_offset(f);
  if late != expect_late then
    if late then
      error "packet in the window judged late";
    else
      error "packet outside the window accepted";
    endif;
  endif;
  if !late & duplicate != flows[f].committed[s] then
    if duplicate then
      error "first copy judged a duplicate";
    else
      error "copy of a committed packet accepted";
    endif;
  endif;

  tracker.flow := f;
  tracker.seq := s;
  if late | duplicate then
    tracker.mode := SKIP;
  else
    tracker.mode := STORE;
    tracker.extent := extent_of(f, s);
    tracker.count := 0;
  endif;
end;

procedure take_word();
var f: flow_t; e: extent_t; occupant: seq_t;
begin
  switch tracker.mode
  case IDLE:
    error "payload word with no packet open";
  case STORE:
    f := tracker.flow;
    e := tracker.extent;
    if tracker.count >= packet_length(f) then
      error "payload word past the end of the extent";
    endif;

    -- ownership
    if e != true_extent(f, parser.offset) then
      error "packet written into the extent of another sequence";
    endif;
    occupant := (flows[f].base + (e - flows[f].base_extent + extents(f)) % extents(f)) % SEQ_MOD;
    if occupant != tracker.seq & flows[f].committed[occupant] then
      error "extent of a committed packet overwritten";
    endif;
    if flows[f].playing & flows[f].current.hit & flows[f].current.extent = e then
      error "extent written while it plays";
    endif;

    pool[word_address(f, e, tracker.count)] := tracker.seq;
    tracker.count := tracker.count + 1;
  endswitch;
end;

procedure take_read(f: flow_t; forwarded: boolean; var copy: copy_t);
begin
  if forwarded then
    undefine copy;
    copy.read := true;
    copy.hit := true;
    copy.due := true;
    copy.seq := tracker.seq;
    copy.extent := tracker.extent;
  else
    read_descriptor(f, tracker.seq, copy);
  endif;
end;

procedure take_last(error_flag: boolean; with_read: boolean);
var f: flow_t; good: boolean;
begin
  switch tracker.mode
  case IDLE:
    error "last word with no packet open";
  case SKIP:
    assert !with_read "read-ahead paired with a skipped packet";
    close_packet();
  case STORE:
    f := tracker.flow;
    good := !error_flag & after_read_point(f, tracker.seq)
            & (tracker.count = packet_length(f) | FAULT = 5);
    if good then
      commit(f, tracker.seq, tracker.extent, parser.offset);
    else
      forget_extent(f, tracker.extent);
    endif;

    -- a commit that meets the read of its own descriptor is in time, and the
    -- scheduler takes the written descriptor instead of reading the store
    if with_read then
      if ahead_offset(f) = -1 then
        take_read(f, good, flows[f].current);
      else
        take_read(f, good, flows[f].next);
      endif;
      flows[f].ahead := tracker.seq;
    endif;
    close_packet();
  endswitch;
end;

procedure take_abandon();
begin
  switch tracker.mode
  case IDLE:
    error "abandon with no packet open";
  case SKIP:
    close_packet();
  case STORE:
    forget_extent(tracker.flow, tracker.extent);
    close_packet();
  endswitch;
end;

procedure take_release(f: flow_t; s: seq_t);
var slot: slot_t;
begin
  if s != flows[f].base then
    error "release of a sequence other than the base";
  endif;

  slot := s % SLOTS;
  flows[f].bitmap[slot] := false;
  flows[f].committed[s] := false;
  if FAULT != 3 then
    undefine flows[f].descriptor[slot];
  endif;
  flows[f].base := (s + 1) % SEQ_MOD;
end;

-- parser

procedure end_frame();
begin
  undefine parser;
  parser.busy := false;
end;

function read_allowed(f: flow_t): boolean;
begin
  return ahead_offset(f) < READ_AHEAD;
end;

-- an open packet whose descriptor has just been read can no longer commit;
-- it is dropped at once, because a frame that stays open while the point
-- moves SEQ_MOD - K further would pass the windowed compare again
procedure overtake(f: flow_t; s: seq_t);
begin
  if FAULT != 6 & tracker.mode = STORE & tracker.flow = f & tracker.seq = s then
    forget_extent(f, tracker.extent);
    undefine tracker;
    tracker.mode := SKIP;
    undefine parser;
    parser.busy := true;
  endif;
end;

-- frames

ruleset f: flow_t; offset: -BEHIND..MAX_EXTENTS do
  rule "header"
    !parser.busy & offset <= extents(f)
  ==>
  var s: seq_t;
  begin
    s := (flows[f].base + offset + SEQ_MOD) % SEQ_MOD;
    parser.busy := true;
    parser.flow := f;
    parser.seq := s;
    parser.offset := offset;
    parser.words := 0;
    take_header(f, s, offset);

    -- a skipped frame changes nothing, so its fields are dropped
    if tracker.mode = SKIP then
      undefine parser;
      parser.busy := true;
      undefine tracker;
      tracker.mode := SKIP;
    endif;
  end;
end;

rule "payload word"
  parser.busy & tracker.mode = STORE & parser.words < packet_length(parser.flow)
==>
begin
  take_word();
  parser.words := parser.words + 1;
end;

ruleset error_flag: boolean do
  rule "last word"
    parser.busy
  ==>
  begin
    take_last(error_flag, false);
    end_frame();
  end;

  rule "last word with the read-ahead of its slot"
    parser.busy & tracker.mode = STORE
    & read_allowed(parser.flow)
    & distance(parser.seq, flows[parser.flow].ahead) = 1
  ==>
  begin
    take_last(error_flag, true);
    end_frame();
  end;
end;

rule "frame cut by a reset"
  parser.busy
==>
begin
  if FAULT != 4 then
    take_abandon();
  endif;
  end_frame();
end;

-- playout

ruleset f: flow_t do
  rule "read-ahead"
    read_allowed(f)
  ==>
  var s: seq_t;
  begin
    s := (flows[f].ahead + 1) % SEQ_MOD;
    if ahead_offset(f) = -1 then
      read_descriptor(f, s, flows[f].current);
    else
      read_descriptor(f, s, flows[f].next);
    endif;
    flows[f].ahead := s;
    overtake(f, s);
  end;

  rule "first bit plays"
    !flows[f].playing & flows[f].current.read
  ==>
  begin
    check_played(f);
    flows[f].playing := true;
  end;

  rule "last bit plays"
    flows[f].playing
  ==>
  begin
    check_played(f);
    forget_extent(f, flows[f].base_extent);
    take_release(f, flows[f].base);
    flows[f].base_extent := (flows[f].base_extent + 1) % extents(f);
    flows[f].playing := false;
    flows[f].current := flows[f].next;
    undefine flows[f].next;
    flows[f].next.read := false;
    if tracker.mode = STORE & parser.flow = f then
      parser.offset := parser.offset - 1;
    endif;
  end;
end;

startstate
begin
  undefine flows;
  undefine pool;
  for f: flow_t do
    flows[f].base := first_seq(f);
    flows[f].base_extent := 0;
    flows[f].ahead := (first_seq(f) + SEQ_MOD - 1) % SEQ_MOD;
    flows[f].playing := false;
    flows[f].current.read := false;
    flows[f].next.read := false;
    for i: slot_t do
      flows[f].bitmap[i] := false;
    end;
    for s: seq_t do
      flows[f].committed[s] := false;
    end;
  end;
  end_frame();
  close_packet();
end;

invariant "bitmap holds exactly the committed packets of the window"
  forall f: flow_t do
    forall i: slot_t do
      flows[f].bitmap[i] =
        exists r: 0..MAX_EXTENTS-1 do
          r < extents(f)
          & (flows[f].base + r) % SLOTS = i
          & flows[f].committed[(flows[f].base + r) % SEQ_MOD]
        endexists
    endforall
  endforall;

liveness "the tracker can always close its packet"
  tracker.mode = IDLE;

liveness "every flow can always play on"
  forall f: flow_t do flows[f].base = first_seq(f) endforall;

invariant "fault setting is one of the list"
  FAULT >= 0 & FAULT <= 6;
