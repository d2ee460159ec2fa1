const
  SEQUENCE_SIZE: 8;            -- stands for 2^32
  ENTRIES: 3;                  -- TRACKER_ENTRIES
  FAR: 4;                      -- stands for 1024
  SPACING: 4;                  -- fewest cycles from one desc_valid of the active stream to the next
  PAYLOAD_DELAY: 4;            -- fewest cycles from desc_valid to pay_first

  -- rule choice, 1 checked here
  DEPTH_RULE: 1;               -- REORDER_DEPTH written and cleared in one cycle: 0 clear wins, 1 the verdict follows the clear

type
  sequence_t: 0..SEQUENCE_SIZE-1;
  distance_t: -(SEQUENCE_SIZE/2)..(SEQUENCE_SIZE/2)-1;
  entry_index_t: 0..ENTRIES-1;
  depth_t: 0..ENTRIES-1;
  filter_t: 0..1;
  ssrc_t: 0..1;
  gap_t: 0..SPACING;
  mark_t: enum { NOT_EXPECTED, WAITING, RECEIVED };
  verdict_t: enum { RESTART, ADVANCE, REORDERED, DUPLICATE, LATE, FAR_AWAY };

  descriptor_t: record
    filter: filter_t;
    ssrc: ssrc_t;
    sequence: sequence_t;
  end;

  -- every register the tracker reads for a packet and writes back
  tracker_t: record
    open: boolean;
    highest: sequence_t;
    marks: array [entry_index_t] of mark_t;
    filter: filter_t;
    ssrc: ssrc_t;
    candidate_valid: boolean;
    candidate: sequence_t;
    depth: depth_t;            -- REORDER_DEPTH
  end;

  -- the packet in a stage, with what the compare stage found
  stage_t: record
    full: boolean;
    packet: descriptor_t;
    distance: distance_t;
    far: boolean;
    same_source: boolean;
    by_candidate: boolean;
  end;

var
  tracker: tracker_t;
  capture_stage: stage_t;      -- cycle t+1, the captured descriptor
  compare_stage: stage_t;      -- cycle t+2, d and the source compares
  judge_stage: stage_t;        -- cycle t+3, judgement, verdict_valid and write-back
  gap: gap_t;                  -- cycles since the last desc_valid, saturating
  expected_depth: depth_t;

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

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.full := false;
end;

-- COMPARE: d and the source against the registers of this cycle
procedure compare(var stage: stage_t);
begin
  stage.distance := 0;
  stage.far := false;
  stage.by_candidate := false;
  if tracker.open then
    stage.distance := distance(stage.packet.sequence, tracker.highest);
    stage.far := stage.distance >= FAR | stage.distance <= -FAR;
    stage.by_candidate := stage.far & tracker.candidate_valid
                          & stage.packet.sequence = (tracker.candidate + 1) % SEQUENCE_SIZE;
  endif;
  stage.same_source := tracker.open & stage.packet.ssrc = tracker.ssrc & stage.packet.filter = tracker.filter;
end;

-- JUDGE: the window rules on the compare results and the flags of this cycle
procedure judge(stage: stage_t; var state: tracker_t; var verdict: verdict_t);
var
  d: distance_t;
  old: array [entry_index_t] of mark_t;
begin
  d := stage.distance;
  if !stage.same_source | stage.by_candidate then
    verdict := RESTART;
    state.open := true;
    state.highest := stage.packet.sequence;
    state.ssrc := stage.packet.ssrc;
    state.filter := stage.packet.filter;
    for k: entry_index_t do
      state.marks[k] := NOT_EXPECTED;
    endfor;
    state.marks[0] := RECEIVED;
    if stage.by_candidate & stage.same_source then
      state.marks[1] := RECEIVED;
    endif;
  elsif stage.far then
    verdict := FAR_AWAY;
  elsif d > 0 then
    verdict := ADVANCE;
    for k: entry_index_t do
      old[k] := state.marks[k];
    endfor;
    for k: entry_index_t do
      if k = 0 then
        state.marks[k] := RECEIVED;
      elsif k < d then
        state.marks[k] := WAITING;
      else
        state.marks[k] := old[k - d];
      endif;
    endfor;
    state.highest := stage.packet.sequence;
  elsif d > -ENTRIES then
    if state.marks[-d] = RECEIVED then
      verdict := DUPLICATE;
    else
      verdict := REORDERED;
      state.marks[-d] := RECEIVED;
    endif;
  else
    verdict := LATE;
  endif;

  if stage.far & verdict != RESTART then
    state.candidate_valid := true;
    state.candidate := stage.packet.sequence;
  else
    state.candidate_valid := false;
    undefine state.candidate;
  endif;
end;

procedure reset_all();
begin
  undefine tracker;
  tracker.open := false;
  tracker.candidate_valid := false;
  tracker.depth := 0;
  clear_stage(capture_stage);
  clear_stage(compare_stage);
  clear_stage(judge_stage);
  gap := SPACING;
  expected_depth := 0;
end;

startstate "net reset"
begin
  reset_all();
end;

-- ONE CLOCK CYCLE
-- A descriptor captured in cycle t is compared in t+1 against H, the source and the candidate, judged in t+2
-- with the flags and written back at the end of t+2, and its verdict is valid in t+3.

-- inputs of the cycle: a descriptor of the active stream or none, and a write to REORDER_DEPTH
ruleset present: boolean; filter: filter_t; ssrc: ssrc_t; sequence: sequence_t; depth_clear: boolean do
  rule "clk_net cycle"
    (present -> gap = SPACING)
    & (!present -> (filter = 0 & ssrc = 0 & sequence = 0))
  ==>
  var
    next: tracker_t;
    verdict: verdict_t;
    d: distance_t;
  begin
    next := tracker;

    -- VERDICT: 3 cycles after desc_valid, before the packet's payload
    if judge_stage.full then
      assert (3 < PAYLOAD_DELAY) "verdict after the packet's first payload beat";
    endif;

    -- JUDGE: flags read and every register written back at the end of the cycle
    if depth_clear then
      next.depth := 0;
      expected_depth := 0;
    endif;
    if compare_stage.full then
      judge(compare_stage, next, verdict);
      d := compare_stage.distance;
      if verdict = REORDERED then
        if DEPTH_RULE = 1 | !depth_clear then
          if -d > next.depth then
            next.depth := -d;
          endif;
        endif;
        if -d > expected_depth then
          expected_depth := -d;
        endif;
      endif;
    endif;

    -- COMPARE: reads H, the source and the candidate
    if capture_stage.full then
      assert (!compare_stage.full) "packet reads the window before an earlier packet has written it back";
      compare(capture_stage);
    endif;

    -- stages move on
    judge_stage := compare_stage;
    compare_stage := capture_stage;
    if present then
      capture_stage.full := true;
      capture_stage.packet.filter := filter;
      capture_stage.packet.ssrc := ssrc;
      capture_stage.packet.sequence := sequence;
      undefine capture_stage.distance;
      undefine capture_stage.far;
      undefine capture_stage.same_source;
      undefine capture_stage.by_candidate;
      gap := 1;
    else
      clear_stage(capture_stage);
      if gap < SPACING then
        gap := gap + 1;
      endif;
    endif;

    tracker := next;
    assert (tracker.depth = expected_depth) "REORDER_DEPTH differs from the largest distance since its clear";
  end;
end;

rule "net reset"
  true
==>
begin
  reset_all();
end;
