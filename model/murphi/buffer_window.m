const
  ROWS: 3;                     -- rows per UHD line, 240
  SPARE: 2;                    -- ring slots beyond two lines, 32
  SLOTS: 2 * ROWS + SPARE;     -- 512
  PAIRS: 2;                    -- active sub-image lines, 1080
  LINES: 2 * PAIRS;            -- UHD lines, 2160
  FRAME_ROWS: LINES * ROWS;    -- rows of a frame, 518,400 (SLOTS / 2 modulo SLOTS)
  LINE_STEPS: 10;              -- read steps per sub-image line, 275
  BLANK_BEFORE: 2;             -- sub-image lines before active video, 41
  BLANK_AFTER: 0;              -- sub-image lines after active video, 4
  FRAME_STEPS: LINE_STEPS * (BLANK_BEFORE + PAIRS + BLANK_AFTER);   -- 309,375
  GUARD: 4;                    -- G
  GENLOCK: LINE_STEPS * BLANK_BEFORE - 7;                           -- frame position loaded at a sync
  SEND_LAST: LINE_STEPS * BLANK_BEFORE - 7;                         -- last position of a message that is not late, rule 0
  CATCH_UP_STEPS: GUARD;       -- steps of black after the play-out sees the pointer caught up
  SETTLE_STEPS: 2;             -- steps from frame_valid to position_valid at most, 14 cycles
  COPY_SIZE: 64;               -- stands for 2^20
  NET_RESETS: 1;               -- resets of each side after the first release
  VIDEO_RESETS: 1;
  RELOCKS: 1;                  -- syncs away from the genlock position
  MERGES: 1;                   -- a sync that finds the handshake busy waits, else it is lost
  ROW_WRITES: 1;               -- rows arrive, else every row plays black
  DELAY_STEPS: 1;              -- steps of a catch-up in which row writes may hold the pointer back

  -- rule choices, 1 checked here
  ALIGN_RULE: 1;               -- net copy: 0 sum of Gray differences only, 1 rebuilt from frame_position at each message
  TAKE_RULE: 1;                -- 1: a message is taken after the copy has counted every step before its send
  STALE_RULE: 1;               -- request already high when the net side leaves reset: 0 taken, 1 acknowledged and ignored
  BLACK_RULE: 1;               -- a frame whose message has not left: 0 played from the slots, 1 black
  CATCH_UP_RULE: 1;            -- after a message: 0 black only past SEND_LAST, 1 black until the pointer has caught up
  RUN_RULE: 1;                 -- lost-row runs start: 0 at resets, 1 also at a message with the re-lock flag
  CLEAR_RULE: 1;               -- rows past p <= T - G: 0 cleared as the pointer reaches them, 1 passed over

  -- P is kept modulo the Gray period, or modulo the copy's size while the copy is not re-aligned
  COUNT_SIZE: 4 + (1 - ALIGN_RULE) * (COPY_SIZE - 4);

type
  step_t: 0..FRAME_STEPS-1;
  copy_t: 0..COPY_SIZE-1;
  row_t: 0..FRAME_ROWS-1;
  pointer_t: 0..FRAME_ROWS;
  slot_t: 0..SLOTS-1;
  gray_t: 0..3;                -- stands for the 4-bit Gray count
  count_t: 0..COUNT_SIZE-1;
  age_t: 0..2;                 -- frames of the reader since, 2 for older

  video_state_t: enum { VIDEO_RESET, VIDEO_WAITING, VIDEO_RUNNING };
  net_state_t: enum { NET_RESET, NET_RUNNING };
  operation_t: enum { NO_OPERATION, SLOT_CLEAR, ROW_WRITE };
  content_t: enum { BLACK, DATA };
  play_t: enum { NOT_PLAYED, PLAYED, PLAYED_BLACK };
  black_t: enum { BLACK_SEND, BLACK_TAKE, BLACK_LOW, BLACK_CLEAR, BLACK_GUARD, BLACK_NONE };

  -- what the reader would get from a slot
  -- row and content only for the reader's current frame
  slot_record_t: record
    held: boolean;
    current: boolean;
    row: row_t;
    content: content_t;
    play: play_t;
    this_run: boolean;         -- cleared or written by the current run
  end;

  message_t: record
    position: copy_t;          -- ALIGN_RULE 1: frame position at launch, 0: position implied by frame_base now
    count: gray_t;             -- P at launch, low bits
    parity: boolean;
    relock: boolean;
    age: age_t;
  end;

  operation_record_t: record
    kind: operation_t;
    slot: slot_t;
    row: row_t;
    age: age_t;
    slack: 0..1;               -- read steps that may still pass before it lands
    this_run: boolean;
  end;

var
  -- VIDEO SIDE
  video: video_state_t;
  position: step_t;            -- raster frame position
  parity: boolean;
  count: count_t;              -- P
  gray: gray_t;                -- Gray register
  gray_before: gray_t;
  gray_moving: boolean;        -- changed since the net side last sampled
  request: boolean;
  pending: boolean;            -- a sync that found the handshake busy
  pending_relock: boolean;
  frame_open: boolean;         -- a message may still announce the reader's frame
  black: black_t;              -- what the play-out waits for before it shows the frame
  black_steps: 0..CATCH_UP_STEPS;
  caught_up_seen: boolean;     -- caught_up through the play-out's synchronizer, kept while the play-out waits
  message: message_t;
  message_steps: 0..1;         -- steps since launch while not taken
  synced: boolean;             -- a sync in this step
  frame_checked: boolean;      -- the net side ran through the whole frame so far

  -- NET SIDE
  net: net_state_t;
  alive: boolean;              -- video_alive
  acknowledge: boolean;
  seen_low: boolean;
  sync_first: gray_t;          -- two-flop synchronizer
  sync_second: gray_t;
  copy_lag: copy_t;            -- ALIGN_RULE 0: P less the copy
  running: boolean;            -- a run of clearing has started
  valid: boolean;              -- position_valid
  settling: boolean;           -- from frame_valid to position_valid
  settle_steps: 0..SETTLE_STEPS;
  net_position: copy_t;
  net_parity: boolean;
  net_age: age_t;
  pointer: pointer_t;          -- next row of the frame to clear, counted in opening order
  caught_up: boolean;          -- the pointer has caught up since the last message
  port_taken: boolean;         -- a row write took the port in this step of the catch-up
  delays: 0..DELAY_STEPS;      -- steps of this catch-up that row writes held the pointer back
  opened: array [slot_t] of boolean;
  arrived: array [slot_t] of boolean;
  operation: operation_record_t;

  -- SRAM CONTENTS AS SEEN BY THE READER
  slots: array [slot_t] of slot_record_t;

-- GEOMETRY

function line_of(row: row_t): 0..LINES-1;
begin
  return row / ROWS;
end;

function index_of(row: row_t): 0..ROWS-1;
begin
  return row % ROWS;
end;

function slot_of(frame_parity: boolean; row: row_t): slot_t;
begin
  if frame_parity then
    return (SLOTS / 2 + row) % SLOTS;
  endif;
  return row % SLOTS;
end;

function read_step(row: row_t): step_t;
begin
  return LINE_STEPS * (BLANK_BEFORE + line_of(row) / 2) + index_of(row);
end;

function distance_back(row: row_t): 0..FRAME_STEPS;
begin
  if index_of(row) >= SPARE then
    return LINE_STEPS + SPARE;
  elsif line_of(row) % 2 = 0 then
    return 2 * LINE_STEPS - ROWS + SPARE;
  endif;
  return LINE_STEPS - ROWS + SPARE;
end;

function window_low(row: row_t): -FRAME_STEPS..FRAME_STEPS;
begin
  return read_step(row) - distance_back(row) + 1 + GUARD;
end;

function window_high(row: row_t): -FRAME_STEPS..FRAME_STEPS;
begin
  return read_step(row) - GUARD;
end;

-- Slots are cleared in the order in which their windows open: rows below SPARE of lines 2m-1 and 2m, then rows
-- from SPARE on of lines 2m and 2m+1, the lower line first. Lines -1 and LINES are left out, as the RTL passes
-- over them without taking the port.
function rank_of(row: row_t): pointer_t;
var
  l: 0..LINES-1;
  j: 0..ROWS-1;
  m: 0..PAIRS;
begin
  l := line_of(row);
  j := index_of(row);
  if j < SPARE then
    m := (l + 1) / 2;
    if m = 0 then
      return j;
    elsif m = PAIRS then
      return 2 * PAIRS * ROWS - SPARE + j;
    endif;
    return 2 * m * ROWS - SPARE + 2 * j + (l + 1) % 2;
  endif;
  m := l / 2;
  return 2 * m * ROWS + SPARE + 2 * (j - SPARE) + l % 2;
end;

function row_at(rank: pointer_t): row_t;
begin
  for r: row_t do
    if rank_of(r) = rank then
      return r;
    endif;
  endfor;
  error "no row at this rank";
end;

-- active read at a frame position: step j of pair k, -1 in blanking
function read_pair(p: step_t): -1..PAIRS-1;
var offset: -FRAME_STEPS..FRAME_STEPS;
begin
  offset := p - LINE_STEPS * BLANK_BEFORE;
  if offset < 0 | offset >= LINE_STEPS * PAIRS then
    return -1;
  endif;
  if offset % LINE_STEPS >= ROWS then
    return -1;
  endif;
  return offset / LINE_STEPS;
end;

function read_row(p: step_t; second: boolean): row_t;
var k: 0..PAIRS-1;
begin
  k := read_pair(p);
  if second then
    return (2 * k + 1) * ROWS + (p - LINE_STEPS * BLANK_BEFORE) % LINE_STEPS;
  endif;
  return 2 * k * ROWS + (p - LINE_STEPS * BLANK_BEFORE) % LINE_STEPS;
end;

-- the play-out issues no read while it plays black
function shown(): boolean;
begin
  return black = BLACK_NONE;
end;

function being_read(slot: slot_t): boolean;
begin
  if video != VIDEO_RUNNING | !shown() then
    return false;
  endif;
  if read_pair(position) < 0 then
    return false;
  endif;
  return slot_of(parity, read_row(position, false)) = slot | slot_of(parity, read_row(position, true)) = slot;
end;

-- GRAY CODE

function gray_of(binary: gray_t): gray_t;
begin
  switch binary
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else return 2;
  endswitch;
end;

function binary_of(code: gray_t): gray_t;
begin
  switch code
    case 0: return 0;
    case 1: return 1;
    case 3: return 2;
    else return 3;
  endswitch;
end;

-- bits of mask taken from the old value
function mixed(new_value: gray_t; old_value: gray_t; mask: gray_t): gray_t;
var result: gray_t;
begin
  result := 0;
  if mask % 2 = 1 then
    result := result + old_value % 2;
  else
    result := result + new_value % 2;
  endif;
  if mask / 2 = 1 then
    result := result + 2 * (old_value / 2);
  else
    result := result + 2 * (new_value / 2);
  endif;
  return result;
end;

function older(age: age_t): age_t;
begin
  if age = 2 then
    return 2;
  endif;
  return age + 1;
end;

-- caught_up as the net side drives it
function net_flag(): boolean;
begin
  return net = NET_RUNNING & caught_up;
end;

-- GHOST BOOKKEEPING

procedure end_run();
begin
  running := false;
  valid := false;
  settling := false;
  undefine settle_steps;
  undefine net_position;
  undefine net_parity;
  undefine net_age;
  undefine pointer;
  for s: slot_t do
    opened[s] := false;
    undefine arrived[s];
    if slots[s].held then
      if slots[s].play = PLAYED_BLACK then
        slots[s].play := PLAYED;
      endif;
      if slots[s].current then
        slots[s].this_run := false;
      else
        undefine slots[s].this_run;
      endif;
    endif;
  endfor;
  if operation.kind != NO_OPERATION then
    operation.this_run := false;
  endif;
end;

procedure start_run(p: copy_t; frame_parity: boolean; age: age_t);
begin
  end_run();
  running := true;
  net_position := p;
  net_parity := frame_parity;
  net_age := age;
  pointer := 0;
end;

procedure video_new_frame(by_sync: boolean);
begin
  for s: slot_t do
    if slots[s].held then
      if slots[s].current then
        slots[s].current := false;
        undefine slots[s].row;
        undefine slots[s].content;
        if slots[s].play = NOT_PLAYED then
          slots[s].play := PLAYED;
        endif;
        if slots[s].play = PLAYED then
          undefine slots[s].this_run;
        endif;
      endif;
    endif;
  endfor;
  if running then
    net_age := older(net_age);
  endif;
  if request then
    message.age := older(message.age);
  endif;
  if operation.kind != NO_OPERATION then
    operation.age := older(operation.age);
  endif;
  if by_sync then
    frame_checked := net = NET_RUNNING & alive & !request & !acknowledge;
  else
    frame_checked := net = NET_RUNNING & valid;
    frame_open := false;
    if BLACK_RULE = 1 then
      black := BLACK_SEND;
      undefine black_steps;
      undefine caught_up_seen;
    endif;
  endif;
end;

procedure launch_message(relock: boolean);
begin
  if request | acknowledge then
    pending := MERGES = 1;
    pending_relock := (pending_relock | relock) & MERGES = 1;
  else
    pending := false;
    request := true;
    message.relock := relock | pending_relock;
    pending_relock := false;
    if CATCH_UP_RULE = 1 | position > SEND_LAST then
      black := BLACK_TAKE;
      caught_up_seen := net_flag();
    else
      black := BLACK_NONE;
    endif;
    message.position := position;
    if ALIGN_RULE = 1 then
      message.count := count % 4;
    else
      undefine message.count;
    endif;
    message.parity := parity;
    message.age := 0;
    message_steps := 0;
  endif;
end;

-- A row that the play-out blanks is kept as played, but only a row shown is checked.
procedure read_slot(row: row_t; show: boolean);
var s: slot_t;
begin
  s := slot_of(parity, row);
  if frame_checked & show then
    assert (slots[s].held & slots[s].current & slots[s].row = row) "row read before it was cleared or written in this pass";
    assert (slots[s].play = NOT_PLAYED) "row played twice";
  endif;
  if slots[s].held then
    if slots[s].current & slots[s].row = row & slots[s].play = NOT_PLAYED then
      if slots[s].content = BLACK & slots[s].this_run then
        slots[s].play := PLAYED_BLACK;
      else
        slots[s].play := PLAYED;
      endif;
    endif;
  endif;
end;

procedure check_position();
begin
  if video = VIDEO_RUNNING & !(request & !acknowledge) then
    if net_age = 0 then
      assert (net_position = position | net_position + 1 = position) "net position is not within one step of the read position";
    else
      assert (net_age = 1 & position = 0 & net_position = FRAME_STEPS - 1) "net position is not within one step of the read position";
    endif;
  endif;
end;

-- GUARDS

function can_send_waiting(): boolean;
begin
  return pending & !request & !acknowledge & video = VIDEO_RUNNING & frame_open;
end;

-- The flag rises a cycle after the pointer meets a slot not yet due, well within the step, so it is set in the
-- move that brings the pointer there.
procedure catch_up();
begin
  if net = NET_RUNNING & alive & valid & !caught_up
    & (pointer = FRAME_ROWS | window_low(row_at(pointer)) > net_position) then
    caught_up := true;
    port_taken := false;
    delays := 0;
  endif;
end;

function waiting_for_flag(): boolean;
begin
  return black = BLACK_TAKE | black = BLACK_LOW | black = BLACK_CLEAR;
end;

function can_see_flag(): boolean;
begin
  return video != VIDEO_RESET & waiting_for_flag() & caught_up_seen != net_flag();
end;

function can_move_catch_up(): boolean;
begin
  return (black = BLACK_LOW & !caught_up_seen) | (black = BLACK_CLEAR & caught_up_seen);
end;

function can_step(): boolean;
begin
  return video != VIDEO_RESET
    & (net = NET_RESET | (alive & !gray_moving & sync_first = gray & sync_second = gray))
    & (operation.kind = NO_OPERATION | operation.slack = 1)
    & !(request & !acknowledge & net = NET_RUNNING & message_steps = 1)
    & !(settling & settle_steps = SETTLE_STEPS)
    & !can_send_waiting()
    & !can_see_flag() & !can_move_catch_up()
    & (net = NET_RESET | !alive | !valid | pointer = FRAME_ROWS | window_low(row_at(pointer)) > net_position
       | port_taken);
end;

function can_sample(): boolean;
begin
  return net = NET_RUNNING & (gray_moving | sync_first != gray | sync_second != sync_first);
end;

function can_release_alive(): boolean;
begin
  return net = NET_RUNNING & !alive & video != VIDEO_RESET
    & !gray_moving & sync_first = gray & sync_second = gray;
end;

function can_take(): boolean;
begin
  return net = NET_RUNNING & alive & request & !acknowledge
    & (ALIGN_RULE = 0 | TAKE_RULE = 0 | !seen_low | (binary_of(sync_second) + 4 - message.count) % 4 <= 1);
end;

-- position_valid comes 14 cycles after frame_valid, so a play-out waiting for the message has seen its
-- acknowledge and caught_up low by then
function can_settle(): boolean;
begin
  return net = NET_RUNNING & settling
    & (video = VIDEO_RESET | (black != BLACK_TAKE & black != BLACK_LOW));
end;

function can_clear(): boolean;
begin
  return net = NET_RUNNING & alive & valid & pointer < FRAME_ROWS & operation.kind = NO_OPERATION
    & window_low(row_at(pointer)) <= net_position;
end;

function can_pass(): boolean;
begin
  return CLEAR_RULE = 1 & can_clear() & net_position > window_high(row_at(pointer));
end;

-- START

-- A side that never resets in a run starts out of reset.
startstate "power-up"
begin
  if VIDEO_RESETS = 0 then
    video := VIDEO_WAITING;
  else
    video := VIDEO_RESET;
  endif;
  undefine position;
  undefine parity;
  count := 0;
  gray := 0;
  undefine gray_before;
  gray_moving := false;
  request := false;
  pending := false;
  pending_relock := false;
  frame_open := false;
  black := BLACK_SEND;
  undefine black_steps;
  undefine caught_up_seen;
  caught_up := false;
  port_taken := false;
  delays := 0;
  undefine message;
  undefine message_steps;
  synced := false;
  frame_checked := false;

  if NET_RESETS = 0 then
    net := NET_RUNNING;
    seen_low := true;
    if ALIGN_RULE = 0 then
      copy_lag := 0;
    else
      undefine copy_lag;
    endif;
  else
    net := NET_RESET;
    seen_low := false;
    undefine copy_lag;
  endif;
  alive := false;
  acknowledge := false;
  sync_first := 0;
  sync_second := 0;
  undefine operation;
  operation.kind := NO_OPERATION;
  for s: slot_t do
    undefine slots[s];
    slots[s].held := false;
  endfor;
  end_run();
end;

-- VIDEO SIDE

rule "video reset released"
  video = VIDEO_RESET
==>
begin
  video := VIDEO_WAITING;
end;

rule "video reset"
  VIDEO_RESETS = 1 & video != VIDEO_RESET
==>
begin
  -- P returns to 0 in one jump, while the copy keeps its old high part
  if ALIGN_RULE = 0 & net = NET_RUNNING then
    copy_lag := (copy_lag + COPY_SIZE - count) % COPY_SIZE;
  endif;
  video := VIDEO_RESET;
  undefine position;
  undefine parity;
  gray_before := gray;
  gray_moving := gray != 0;
  count := 0;
  gray := 0;
  request := false;
  pending := false;
  pending_relock := false;
  frame_open := false;
  black := BLACK_SEND;
  undefine black_steps;
  undefine caught_up_seen;
  caught_up := false;
  port_taken := false;
  delays := 0;
  undefine message;
  undefine message_steps;
  synced := false;
  frame_checked := false;
  alive := false;
  if running then
    end_run();
  endif;
end;

-- The net side's synchronizers settle within a step, and a message is taken within one.
rule "read step"
  can_step()
==>
begin
  gray_before := gray;
  gray_moving := true;
  count := (count + 1) % COUNT_SIZE;
  gray := gray_of(count % 4);
  synced := false;
  if ALIGN_RULE = 0 & net = NET_RUNNING then
    copy_lag := (copy_lag + 1) % COPY_SIZE;
  endif;
  if port_taken then
    port_taken := false;
    delays := delays + 1;
  endif;
  if operation.kind != NO_OPERATION then
    operation.slack := 0;
  endif;
  if settling then
    settle_steps := settle_steps + 1;
  endif;
  if request then
    if ALIGN_RULE = 0 then
      message.position := (message.position + 1) % COPY_SIZE;
    endif;
    if !acknowledge then
      message_steps := 1;
    endif;
  endif;

  if video = VIDEO_RUNNING then
    if position = FRAME_STEPS - 1 then
      position := 0;
      parity := !parity;
      video_new_frame(false);
    else
      position := position + 1;
    endif;
    if black = BLACK_GUARD then
      if black_steps + 1 >= CATCH_UP_STEPS then
        black := BLACK_NONE;
        undefine black_steps;
      else
        black_steps := black_steps + 1;
      endif;
    endif;
    if read_pair(position) >= 0 then
      read_slot(read_row(position, false), shown());
      read_slot(read_row(position, true), shown());
    endif;
  endif;
end;

-- ref_frame_sync, never while a handshake with a running net side is under way. After a video
-- reset the settings crossing takes a full round trip first, so the net side has seen the request low.
rule "frame sync"
  video != VIDEO_RESET
  & (net = NET_RESET | (!request & !acknowledge & !pending & seen_low))
  & (video = VIDEO_RUNNING | alive | net = NET_RESET)
  & (RELOCKS = 1 | video = VIDEO_WAITING | position = GENLOCK)
  & !synced
==>
var relock: boolean;
begin
  synced := true;
  relock := video = VIDEO_WAITING | position != GENLOCK;
  if video = VIDEO_WAITING then
    video := VIDEO_RUNNING;
    position := GENLOCK;
    parity := false;
    video_new_frame(true);
  elsif position != GENLOCK then
    position := GENLOCK;
    parity := !parity;
    video_new_frame(true);
  endif;
  -- every load opens the frame for its message and ends a catch-up
  frame_open := true;
  black := BLACK_SEND;
  undefine black_steps;
  undefine caught_up_seen;
  launch_message(relock);
end;

rule "video sees acknowledge"
  request & acknowledge
==>
begin
  request := false;
  undefine message;
  undefine message_steps;
  if black = BLACK_TAKE then
    black := BLACK_LOW;
  endif;
end;

rule "play-out samples caught_up"
  can_see_flag()
==>
begin
  caught_up_seen := net_flag();
end;

rule "catch-up moves on"
  can_move_catch_up()
==>
begin
  if black = BLACK_LOW then
    black := BLACK_CLEAR;
  else
    undefine caught_up_seen;
    if CATCH_UP_STEPS = 0 then
      black := BLACK_NONE;
    else
      black := BLACK_GUARD;
      black_steps := 0;
    endif;
  endif;
end;

-- merged with any later sync, so it carries the values at its own send, on the next clk_vid4 edge
rule "waiting message sent"
  can_send_waiting()
==>
begin
  launch_message(false);
end;

-- NET SIDE

rule "net reset"
  NET_RESETS = 1 & net = NET_RUNNING
==>
begin
  net := NET_RESET;
  alive := false;
  caught_up := false;
  port_taken := false;
  delays := 0;
  acknowledge := false;
  seen_low := false;
  sync_first := 0;
  sync_second := 0;
  undefine copy_lag;
  operation.kind := NO_OPERATION;
  undefine operation.slot;
  undefine operation.row;
  undefine operation.age;
  undefine operation.slack;
  undefine operation.this_run;
  end_run();
  frame_checked := false;

  -- no later check reads what the slots held before a net reset
  for s: slot_t do
    if slots[s].held then
      slots[s].current := false;
      undefine slots[s].row;
      undefine slots[s].content;
      undefine slots[s].this_run;
      slots[s].play := PLAYED;
    endif;
  endfor;
end;

-- the copy restarts at 0 while P keeps its value
rule "net reset released"
  net = NET_RESET
==>
begin
  net := NET_RUNNING;
  seen_low := !request;
  gray_moving := false;
  if ALIGN_RULE = 0 then
    copy_lag := count % COPY_SIZE;
  endif;
end;

-- video_alive and the Gray count leave synchronizers of the same depth
rule "video_alive released"
  can_release_alive()
==>
begin
  alive := true;
end;

ruleset mask: gray_t do
  rule "net clock samples the Gray count"
    can_sample()
    & (mask = 0 | (gray_moving & mixed(gray, gray_before, mask) != gray))
  ==>
  var
    step: gray_t;
    sampled: gray_t;
  begin
    if gray_moving then
      sampled := mixed(gray, gray_before, mask);
    else
      sampled := gray;
    endif;
    step := (binary_of(sync_first) + 4 - binary_of(sync_second)) % 4;
    sync_second := sync_first;
    sync_first := sampled;
    gray_moving := false;

    if ALIGN_RULE = 0 then
      copy_lag := (copy_lag + COPY_SIZE - step) % COPY_SIZE;
    endif;
    -- the position stays invalid from the frame end to the next message
    if running then
      net_position := (net_position + step) % COPY_SIZE;
      if net_position >= FRAME_STEPS then
        valid := false;
      endif;
    endif;
  end;
end;

rule "net side sees request low"
  net = NET_RUNNING & !request & (acknowledge | !seen_low)
==>
begin
  acknowledge := false;
  seen_low := true;
end;

rule "net side takes frame-start message"
  can_take()
==>
var
  p: copy_t;
  frame_parity: boolean;
  age: age_t;
  offset: gray_t;
begin
  acknowledge := true;
  if STALE_RULE = 0 | seen_low then
    if ALIGN_RULE = 0 then
      p := (message.position + COPY_SIZE - copy_lag) % COPY_SIZE;
    else
      offset := (binary_of(sync_second) + 4 - message.count) % 4;
      p := (message.position + offset) % COPY_SIZE;
    endif;
    frame_parity := message.parity;
    age := message.age;

    if !running | (RUN_RULE = 1 & message.relock) then
      start_run(p, frame_parity, age);
    else
      net_position := p;
      net_parity := frame_parity;
      net_age := age;
      pointer := 0;
    endif;
    valid := false;
    settling := true;
    settle_steps := 0;
    caught_up := false;
    port_taken := false;
    delays := 0;
    -- a run of the reader's frame is checked from here, late or not
    if age = 0 & video = VIDEO_RUNNING then
      frame_checked := true;
    endif;
  endif;
end;

-- position_valid 14 cycles after frame_valid, with the steps seen meanwhile
rule "position settled"
  can_settle()
==>
begin
  settling := false;
  undefine settle_steps;
  if net_position < FRAME_STEPS then
    valid := true;
    check_position();
    catch_up();
  endif;
end;

-- after a run starts late in a frame, rows whose read has come are not cleared
rule "row passed over"
  can_pass()
==>
begin
  pointer := pointer + 1;
  catch_up();
end;

rule "slot cleared"
  can_clear() & !can_pass()
==>
var
  s: slot_t;
  counted: boolean;
  played_black: boolean;
begin
  check_position();
  s := slot_of(net_parity, row_at(pointer));
  counted := opened[s] & !arrived[s];
  played_black := false;
  if slots[s].held then
    played_black := slots[s].play = PLAYED_BLACK;
  endif;
  assert (!counted | played_black) "row counted as lost but not played as black";
  assert (counted | !played_black) "row played as black but not counted as lost";
  if slots[s].held then
    if slots[s].play = PLAYED_BLACK then
      slots[s].play := PLAYED;
      if !slots[s].current then
        undefine slots[s].this_run;
      endif;
    endif;
  endif;
  opened[s] := true;
  arrived[s] := false;
  operation.kind := SLOT_CLEAR;
  operation.slot := s;
  operation.row := row_at(pointer);
  operation.age := net_age;
  operation.this_run := true;
  if net_position = position | video != VIDEO_RUNNING then
    operation.slack := 1;
  else
    operation.slack := 0;
  endif;
  pointer := pointer + 1;
  catch_up();
end;

ruleset row: row_t do
  -- a second write of a row, such as the other part of a split row, meets the same window as the first
  rule "row arrives and is written"
    ROW_WRITES = 1 & net = NET_RUNNING & alive & valid & operation.kind = NO_OPERATION
    & net_position <= window_high(row) & rank_of(row) < pointer & !arrived[slot_of(net_parity, row)]
  ==>
  var s: slot_t;
  begin
    check_position();
    s := slot_of(net_parity, row);
    arrived[s] := true;

    -- Row writes take the port first, so in the catch-up the next step may come with the pointer anywhere behind.
    if valid & !caught_up & delays < DELAY_STEPS then
      port_taken := true;
    endif;
    operation.kind := ROW_WRITE;
    operation.slot := s;
    operation.row := row;
    operation.age := net_age;
    operation.this_run := true;
    if net_position = position | video != VIDEO_RUNNING then
      operation.slack := 1;
    else
      operation.slack := 0;
    endif;
  end;
end;

rule "port 0 write lands"
  operation.kind != NO_OPERATION
==>
var s: slot_t;
begin
  s := operation.slot;
  assert (!being_read(s)) "port 0 write meets a port 1 read of the same slot";
  if slots[s].held & video = VIDEO_RUNNING then
    if slots[s].current & read_step(slots[s].row) > position then
      assert (operation.age = 0 & operation.row = slots[s].row) "slot overwritten before its occupant was read";
      assert (!(frame_checked & operation.kind = SLOT_CLEAR & slots[s].content = DATA)) "written row cleared again";
    endif;
  endif;
  if operation.kind = ROW_WRITE & operation.age = 0 & video = VIDEO_RUNNING then
    assert (read_step(operation.row) > position) "row written after its read step";
  endif;

  slots[s].held := true;
  if operation.age = 0 then
    slots[s].this_run := operation.this_run;
    slots[s].current := true;
    slots[s].row := operation.row;
    slots[s].play := NOT_PLAYED;
    if operation.kind = SLOT_CLEAR then
      slots[s].content := BLACK;
    else
      slots[s].content := DATA;
    endif;
  else
    slots[s].current := false;
    undefine slots[s].row;
    undefine slots[s].content;
    undefine slots[s].this_run;
    slots[s].play := PLAYED;
  endif;

  operation.kind := NO_OPERATION;
  undefine operation.slot;
  undefine operation.row;
  undefine operation.age;
  undefine operation.slack;
  undefine operation.this_run;
end;

-- PROPERTIES

invariant "no position without video_alive"
  valid -> (alive & running & video != VIDEO_RESET);

-- Resets are always enabled, so the deadlock search of the tool sees none. Each side must instead
-- be able to move without one.
invariant "no deadlock"
  video = VIDEO_RESET | net = NET_RESET
  | can_step() | can_sample() | can_release_alive() | can_take() | can_clear() | can_settle()
  | can_send_waiting() | can_see_flag() | can_move_catch_up()
  | (request & acknowledge)
  | operation.kind != NO_OPERATION;

invariant "handshake never stalls"
  net = NET_RESET | !request | acknowledge | can_take() | can_release_alive() | can_sample();
