const
  -- sequence numbers count modulo 8 instead of 256, which keeps the wrap;
  -- with four extents in four slots the window edge shares the base's bit
  SEQ_MOD: 8;
  SLOTS: 4;
  EXTENTS: 4;
  READ_AHEAD: 1;
  LEAD: 2;

  -- deliberate faults, 0 for none: 1 no read suppression at a same-cycle
  -- commit, 2 commit written one cycle after its check, 3 header check blind
  -- to a release in the same cycle, 4 first bit one cycle after the
  -- read-ahead, 5 open packet kept after the read-ahead passes it
  FAULT: 0;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  offset_t: -SEQ_MOD..SEQ_MOD;
  age_t: 0..LEAD;
  input_t: enum { NO_WORD, HEADER, LAST_GOOD, LAST_BAD };
  tracker_mode_t: enum { IDLE, STORE, SKIP };

  copy_t: record
    issued: boolean;
    ready: boolean;
    hit: boolean;
    seq: seq_t;
    age: age_t;
    due: boolean;
  end;

var
  -- tracker
  base: seq_t;
  bitmap: array [slot_t] of boolean;
  mode: tracker_mode_t;
  open_seq: seq_t;
  pending: record
    valid: boolean;
    seq: seq_t;
  end;

  -- descriptor store, sequence field only; the valid bit is the field being
  -- defined, so power-up content is undefined
  store: array [slot_t] of seq_t;
  write_port: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
  end;
  read_port: record
    valid: boolean;
    forward: boolean;
    slot: slot_t;
    seq: seq_t;
    bit: boolean;
  end;

  -- scheduler
  ahead: seq_t;
  playing: boolean;
  current: copy_t;
  next: copy_t;

  -- packets whose good last word came before their read-ahead
  done: array [seq_t] of boolean;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function ahead_offset(): offset_t;
var gap: seq_t;
begin
  gap := distance(ahead, base);
  if gap = SEQ_MOD - 1 then return -1; else return gap; endif;
end;

function after_read_point(s: seq_t): boolean;
var gap: seq_t;
begin
  gap := distance(s, ahead);
  return gap >= 1 & gap <= EXTENTS;
end;

function read_allowed(): boolean;
begin
  return ahead_offset() < READ_AHEAD;
end;

procedure clear_copy(var copy: copy_t);
begin
  undefine copy;
  copy.issued := false;
end;

procedure age_copy(var copy: copy_t);
begin
  if copy.issued & copy.age < LEAD then
    copy.age := copy.age + 1;
  endif;
end;

procedure fill_copy(var copy: copy_t; s: seq_t; hit: boolean);
begin
  assert copy.issued & !copy.ready & copy.seq = s "read data for a copy that did not ask";
  copy.ready := true;
  copy.hit := hit;
end;

ruleset input: input_t; offset: -1..EXTENTS; read: boolean; play: boolean; release: boolean do
  rule "cycle"
    (input = HEADER | offset = 0)
    & (input != HEADER | mode = IDLE)
    & (input = NO_WORD | input = HEADER | mode != IDLE)
    & (!read | read_allowed())
    & (!play | (!playing & current.issued
                & (current.age >= LEAD | (FAULT = 4 & current.age = LEAD - 1))))
    & (!release | playing)
  ==>
  var
    release_slot: slot_t;
    read_seq: seq_t;
    read_bit: boolean;
    read_due: boolean;
    header_seq: seq_t;
    seen_base: seq_t;
    seen_bit: boolean;
    late: boolean;
    duplicate: boolean;
    expect_late: boolean;
    in_time: boolean;
    commit: boolean;
    commit_seq: seq_t;
    forward: boolean;
    data: seq_t;
    hit: boolean;
    overtaken: boolean;
  begin
    -- an open packet behind the read-ahead point can no longer commit
    overtaken := mode = STORE & !after_read_point(open_seq) & FAULT != 5;

    -- release of the base
    if release then
      release_slot := base % SLOTS;
    endif;

    -- read-ahead, bitmap bit as registered
    if read then
      read_seq := (ahead + 1) % SEQ_MOD;
      read_bit := bitmap[read_seq % SLOTS];
    endif;

    -- header check, which sees a release of the same cycle
    if input = HEADER then
      header_seq := (base + offset + SEQ_MOD) % SEQ_MOD;
      seen_base := base;
      seen_bit := bitmap[header_seq % SLOTS];
      if release & FAULT != 3 then
        seen_base := (base + 1) % SEQ_MOD;
        if header_seq % SLOTS = release_slot then
          seen_bit := false;
        endif;
      endif;
      late := distance(header_seq, seen_base) >= EXTENTS | !after_read_point(header_seq);
      duplicate := seen_bit;

      if release then
        expect_late := offset < 1 | offset > EXTENTS | offset <= ahead_offset();
      else
        expect_late := offset < 0 | offset >= EXTENTS | offset <= ahead_offset();
      endif;
      if late != expect_late then
        if late then
          error "packet in the window judged late";
        else
          error "packet outside the window accepted";
        endif;
      endif;
      if !late & duplicate != done[header_seq] then
        if duplicate then
          error "first copy judged a duplicate";
        else
          error "copy of a committed packet accepted";
        endif;
      endif;
    endif;

    -- last word and commit
    commit := false;
    in_time := false;
    if (input = LAST_GOOD | input = LAST_BAD) & mode = STORE then
      in_time := input = LAST_GOOD & after_read_point(open_seq);
    endif;
    if FAULT = 2 then
      if pending.valid then
        commit := true;
        commit_seq := pending.seq;
      endif;
      undefine pending;
      pending.valid := false;
      if in_time then
        pending.valid := true;
        pending.seq := open_seq;
      endif;
    elsif in_time then
      commit := true;
      commit_seq := open_seq;
    endif;

    if commit & !after_read_point(commit_seq) then
      error "commit after the read-ahead of its descriptor";
    endif;

    read_due := false;
    if read then
      read_due := done[read_seq] | (in_time & open_seq = read_seq);
    endif;

    -- same descriptor in one cycle: suppress the read, take the written data
    forward := read & commit & commit_seq = read_seq & FAULT != 1;

    -- descriptor store, ports registered last cycle
    if read_port.valid then
      if !read_port.forward & write_port.valid & write_port.slot = read_port.slot then
        error "descriptor read and written in one cycle";
      endif;
      hit := false;
      if read_port.forward then
        hit := true;
      elsif read_port.bit then
        data := store[read_port.slot];
        hit := data = read_port.seq;
      endif;
    endif;
    if write_port.valid then
      store[write_port.slot] := write_port.seq;
    endif;

    -- first bit of the base
    if play then
      assert current.ready "descriptor not back when the first bit plays";
      if current.hit != current.due then
        if current.due then
          error "a packet committed in time plays as zeros";
        else
          error "a late packet plays";
        endif;
      endif;
      if current.hit then
        assert current.seq = base "another sequence plays in this slot";
      endif;
      playing := true;
    endif;

    -- scheduler copies
    if read then
      if ahead_offset() = -1 then
        current.issued := true;
        current.ready := false;
        current.seq := read_seq;
        current.age := 0;
        current.due := read_due;
      else
        next.issued := true;
        next.ready := false;
        next.seq := read_seq;
        next.age := 0;
        next.due := read_due;
      endif;
    endif;

    -- bitmap
    if commit & release & commit_seq % SLOTS = release_slot then
      error "one bitmap bit set and cleared in one cycle";
    endif;
    if commit then
      bitmap[commit_seq % SLOTS] := true;
    endif;
    if release then
      bitmap[release_slot] := false;
    endif;

    -- read-ahead point
    if read then
      ahead := read_seq;
    endif;

    -- release moves the base
    if release then
      done[base] := false;
      base := (base + 1) % SEQ_MOD;
      playing := false;
      current := next;
      clear_copy(next);
    endif;

    -- read data back
    if read_port.valid then
      if read_port.seq = base then
        fill_copy(current, read_port.seq, hit);
      else
        fill_copy(next, read_port.seq, hit);
      endif;
    endif;
    age_copy(current);
    age_copy(next);

    -- register the ports
    undefine write_port;
    write_port.valid := commit;
    if commit then
      write_port.slot := commit_seq % SLOTS;
      write_port.seq := commit_seq;
    endif;

    undefine read_port;
    read_port.valid := read;
    if read then
      read_port.forward := forward;
      read_port.slot := read_seq % SLOTS;
      read_port.seq := read_seq;
      read_port.bit := read_bit;
    endif;

    -- tracker state
    if in_time then
      done[open_seq] := true;
    endif;
    switch input
    case HEADER:
      if late | duplicate then
        mode := SKIP;
      else
        mode := STORE;
        open_seq := header_seq;
      endif;
    case LAST_GOOD, LAST_BAD:
      mode := IDLE;
      undefine open_seq;
    else
      if overtaken then
        mode := SKIP;
        undefine open_seq;
      endif;
    endswitch;
  end;
end;

startstate
begin
  base := 0;
  ahead := SEQ_MOD - 1;
  for i: slot_t do
    bitmap[i] := false;
  end;
  for s: seq_t do
    done[s] := false;
  end;
  mode := IDLE;
  undefine open_seq;
  undefine pending;
  pending.valid := false;
  undefine store;
  undefine write_port;
  write_port.valid := false;
  undefine read_port;
  read_port.valid := false;
  playing := false;
  clear_copy(current);
  clear_copy(next);
end;

invariant "bitmap holds exactly the committed packets of the window"
  FAULT = 2 |
  forall i: slot_t do
    bitmap[i] =
      exists r: 0..EXTENTS-1 do
        (base + r) % SLOTS = i & done[(base + r) % SEQ_MOD]
      endexists
  endforall;

liveness "the tracker can always close its packet"
  mode = IDLE;

liveness "playout can always move on"
  base = 0;

invariant "fault setting is one of the list"
  FAULT >= 0 & FAULT <= 5;
