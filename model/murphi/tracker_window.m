const
  SEQUENCE_SIZE: 16;           -- stands for 2^32
  ENTRIES: 4;                  -- TRACKER_ENTRIES
  FAR: 6;                      -- stands for 1024

  -- rule choices, 1 checked here
  RESTART_RULE: 1;             -- entries below s after a restart: 0 waiting, 1 not expected
  SKIP_RULE: 1;                -- numbers jumped over by a large advance: 0 not counted, 1 counted lost
  SWITCH_RULE: 1;              -- filter change: 0 filter_switch pulse, 1 desc_filter against the window's filter
  INDEX_RULE: 1;               -- entry of a number: 0 s mod ENTRIES, 1 at its distance from H

type
  sequence_t: 0..SEQUENCE_SIZE-1;
  distance_t: -(SEQUENCE_SIZE/2)..(SEQUENCE_SIZE/2)-1;
  entry_index_t: 0..ENTRIES-1;
  filter_t: 0..1;
  ssrc_t: 0..1;
  lost_t: 0..SEQUENCE_SIZE;
  mark_t: enum { NOT_EXPECTED, WAITING, RECEIVED };
  verdict_t: enum { RESTART, ADVANCE, REORDERED, DUPLICATE, LATE, FAR_AWAY };

  descriptor_t: record
    filter: filter_t;
    ssrc: ssrc_t;
    sequence: sequence_t;
  end;

  entry_t: record
    sequence: sequence_t;
    mark: mark_t;
  end;

  -- marks[k] belongs to number highest - k
  window_t: record
    open: boolean;
    highest: sequence_t;
    marks: array [entry_index_t] of mark_t;
    filter: filter_t;
    ssrc: ssrc_t;
    candidate_valid: boolean;
    candidate: sequence_t;
  end;

  tracker_t: record
    open: boolean;
    highest: sequence_t;
    head: entry_index_t;
    entries: array [entry_index_t] of entry_t;
    filter: filter_t;
    ssrc: ssrc_t;
    switch_pending: boolean;
    candidate_valid: boolean;
    candidate: sequence_t;
  end;

var
  active_filter: filter_t;     -- in force at the parser
  slot_full: boolean;          -- descriptor between parser and tracker
  slot: descriptor_t;
  window: window_t;
  tracker: tracker_t;

-- FUNCTIONS

function distance(a: sequence_t; b: sequence_t): distance_t;
var d: 0..SEQUENCE_SIZE-1;
begin
  d := (a + SEQUENCE_SIZE - b) % SEQUENCE_SIZE;
  if d >= SEQUENCE_SIZE / 2 then
    return d - SEQUENCE_SIZE;
  endif;
  return d;
end;

function minus(a: sequence_t; k: 0..SEQUENCE_SIZE): sequence_t;
begin
  return (a + SEQUENCE_SIZE - k) % SEQUENCE_SIZE;
end;

function is_far(d: distance_t): boolean;
begin
  return d >= FAR | d <= -FAR;
end;

-- ABSTRACT WINDOW

procedure window_judge(packet: descriptor_t; var verdict: verdict_t; var lost: lost_t);
var
  d: distance_t;
  far: boolean;
  by_candidate: boolean;
  same_source: boolean;
  old: array [entry_index_t] of mark_t;
begin
  lost := 0;
  d := 0;
  far := false;
  by_candidate := false;
  if window.open then
    d := distance(packet.sequence, window.highest);
    far := is_far(d);
    by_candidate := far & window.candidate_valid & packet.sequence = (window.candidate + 1) % SEQUENCE_SIZE;
  endif;

  same_source := window.open & packet.filter = window.filter & packet.ssrc = window.ssrc;
  if !same_source | by_candidate then
    verdict := RESTART;
    window.open := true;
    window.highest := packet.sequence;
    window.filter := packet.filter;
    window.ssrc := packet.ssrc;
    for k: entry_index_t do
      window.marks[k] := NOT_EXPECTED;
    endfor;
    window.marks[0] := RECEIVED;
    if by_candidate & same_source then
      window.marks[1] := RECEIVED;
    endif;
  elsif far then
    verdict := FAR_AWAY;
  elsif d > 0 then
    verdict := ADVANCE;
    for k: entry_index_t do
      old[k] := window.marks[k];
    endfor;
    for k: entry_index_t do
      if k + d >= ENTRIES & old[k] = WAITING then
        lost := lost + 1;
      endif;
    endfor;
    if d > ENTRIES then
      lost := lost + d - ENTRIES;
    endif;
    for k: entry_index_t do
      if k = 0 then
        window.marks[k] := RECEIVED;
      elsif k < d then
        window.marks[k] := WAITING;
      else
        window.marks[k] := old[k - d];
      endif;
    endfor;
    window.highest := packet.sequence;
  elsif d > -ENTRIES then
    if window.marks[-d] = RECEIVED then
      verdict := DUPLICATE;
    else
      verdict := REORDERED;
      window.marks[-d] := RECEIVED;
    endif;
  else
    verdict := LATE;
  endif;

  if far & verdict != RESTART then
    window.candidate_valid := true;
    window.candidate := packet.sequence;
  else
    window.candidate_valid := false;
    undefine window.candidate;
  endif;
end;

-- TRACKER AS SPECIFIED

function entry_of(n: sequence_t): entry_index_t;
begin
  if INDEX_RULE = 0 then
    return n % ENTRIES;
  endif;
  return (tracker.head + ENTRIES - (distance(tracker.highest, n) % ENTRIES)) % ENTRIES;
end;

procedure tracker_judge(packet: descriptor_t; var verdict: verdict_t; var lost: lost_t);
var
  d: distance_t;
  far: boolean;
  by_candidate: boolean;
  same_source: boolean;
  index: entry_index_t;
  number: sequence_t;
  old_highest: sequence_t;
begin
  lost := 0;
  d := 0;
  far := false;
  by_candidate := false;
  if tracker.open then
    d := distance(packet.sequence, tracker.highest);
    far := is_far(d);
    by_candidate := far & tracker.candidate_valid & packet.sequence = (tracker.candidate + 1) % SEQUENCE_SIZE;
  endif;

  same_source := tracker.open & packet.ssrc = tracker.ssrc;
  if SWITCH_RULE = 0 then
    same_source := same_source & !tracker.switch_pending;
  else
    same_source := same_source & packet.filter = tracker.filter;
  endif;

  if !same_source | by_candidate then
    verdict := RESTART;
    tracker.open := true;
    tracker.highest := packet.sequence;
    tracker.head := 0;
    tracker.ssrc := packet.ssrc;
    if SWITCH_RULE = 0 then
      undefine tracker.filter;
    else
      tracker.filter := packet.filter;
    endif;
    tracker.switch_pending := false;
    for k: entry_index_t do
      tracker.entries[k].sequence := packet.sequence;
      tracker.entries[k].mark := NOT_EXPECTED;
    endfor;
    -- oldest number first, so that a collision leaves the newest number in the entry
    for k := ENTRIES - 1 to 0 by -1 do
      number := minus(packet.sequence, k);
      index := entry_of(number);
      tracker.entries[index].sequence := number;
      if k = 0 | (k = 1 & by_candidate & same_source & RESTART_RULE = 1) then
        tracker.entries[index].mark := RECEIVED;
      elsif RESTART_RULE = 0 then
        tracker.entries[index].mark := WAITING;
      else
        tracker.entries[index].mark := NOT_EXPECTED;
      endif;
    endfor;
  elsif far then
    verdict := FAR_AWAY;
  elsif d > 0 then
    verdict := ADVANCE;
    old_highest := tracker.highest;
    -- one number at a time: the entry taken by a new number loses its old number
    for step := 1 to d do
      number := (old_highest + step) % SEQUENCE_SIZE;
      if INDEX_RULE = 0 then
        index := number % ENTRIES;
      else
        index := (tracker.head + 1) % ENTRIES;
        tracker.head := index;
      endif;
      if tracker.entries[index].mark = WAITING then
        if distance(tracker.entries[index].sequence, old_highest) <= 0 | SKIP_RULE = 1 then
          lost := lost + 1;
        endif;
      endif;
      tracker.entries[index].sequence := number;
      if step = d then
        tracker.entries[index].mark := RECEIVED;
      else
        tracker.entries[index].mark := WAITING;
      endif;
      tracker.highest := number;
    endfor;
  elsif d > -ENTRIES then
    index := entry_of(packet.sequence);
    if tracker.entries[index].sequence != packet.sequence then
      verdict := LATE;
    elsif tracker.entries[index].mark = RECEIVED then
      verdict := DUPLICATE;
    else
      verdict := REORDERED;
      tracker.entries[index].mark := RECEIVED;
    endif;
  else
    verdict := LATE;
  endif;

  if far & verdict != RESTART then
    tracker.candidate_valid := true;
    tracker.candidate := packet.sequence;
  else
    tracker.candidate_valid := false;
    undefine tracker.candidate;
  endif;
end;

procedure reset_all();
begin
  active_filter := 0;
  slot_full := false;
  undefine slot;
  undefine window;
  window.open := false;
  window.candidate_valid := false;
  undefine tracker;
  tracker.open := false;
  tracker.switch_pending := false;
  tracker.candidate_valid := false;
end;

startstate "net reset"
begin
  reset_all();
end;

-- ENVIRONMENT

-- The parser classifies a packet of the filter in force as the active stream.
ruleset ssrc: ssrc_t; sequence: sequence_t do
  rule "active packet classified"
    !slot_full
  ==>
  begin
    slot_full := true;
    slot.filter := active_filter;
    slot.ssrc := ssrc;
    slot.sequence := sequence;
  end;
end;

rule "filter switch at a frame-start message"
  true
==>
begin
  active_filter := 1 - active_filter;
  if SWITCH_RULE = 0 then
    tracker.switch_pending := true;
  endif;
end;

rule "net reset"
  true
==>
begin
  reset_all();
end;

-- TRACKER

rule "descriptor judged"
  slot_full
==>
var
  expected: verdict_t;
  expected_lost: lost_t;
  verdict: verdict_t;
  lost: lost_t;
begin
  window_judge(slot, expected, expected_lost);
  tracker_judge(slot, verdict, lost);
  assert (verdict = expected) "verdict differs from the window";
  assert (lost = expected_lost) "lost count differs from the window";
  slot_full := false;
  undefine slot;
end;

invariant "closed window holds nothing"
  (!window.open -> !window.candidate_valid) & (tracker.open = window.open);
