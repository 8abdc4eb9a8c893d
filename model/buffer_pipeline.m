const
  SLOTS: 2;              -- tracking slots (TRACK_SLOTS)
  SPAN: 3;               -- a packet opens only at S to S + SPAN - 1
  DEPTH: 5;              -- frames in the buffer, SPAN + 2
  BINS: 2;               -- bins a frame, one row
  SEARCH_BINS: 5;        -- BINS * SPAN - WINDOW, bins a search can name
  WINDOW: 1;             -- W
  QUEUE_DEPTH: 2;        -- write queue entries, 3 in the RTL
  LAND_MAX: 8;           -- port bound on a queued write's wait, 13 in the RTL
  READ_DELAY: LAND_MAX + 2; -- window reads after a frontier step, 15 in the RTL
  LOWER_ROW_FIRST: true; -- window reads its lower row in phase 0
  RETIRE_WAITS: true;    -- retirement waits for the window reads in flight
  SCRUB_REGISTERED: true; -- scrub compares rows with last cycle's S
  SCAN_GUARD: true;      -- the scan waits while a write of its row is queued
  PHASE_ONE_SCAN: true;  -- the scan may read in a free phase 1

  BIN_LIMIT: 7;          -- BINS * (SPAN + 1) - 1

-- Frames and bins are offsets from the search frame S and its first bin.
type
  phase_t: 0 .. 3;
  gap_t: 0 .. 3;
  slot_t: 0 .. SLOTS - 1;
  input_t: 0 .. 6 * SLOTS;          -- no word, or a word kind on a slot
  select_t: 0 .. SEARCH_BINS + 1;   -- no search, watermark step, search at a bin
  env_t: 0 .. 11;                   -- event, frontier hold, scan stall
  live_t: 0 .. SPAN - 1;
  frame_t: -2 .. SPAN;
  abs_bin_t: -2 .. BIN_LIMIT;
  queue_index_t: 0 .. QUEUE_DEPTH - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  scrub_frame_t: -3 .. -1;
  wait_t: 0 .. (READ_DELAY + 2) / 4;

  slot_state_t: enum { IDLE, HEADER, DATA };
  word_t: enum { NO_WORD, SOP, HEAD, PRIM_SAME, PRIM_NEW, EOP_SAME, EOP_NEW };
  event_t: enum { NO_EVENT, TIMEOUT, TS_RESET };
  search_t: enum { NO_SEARCH, WATERMARK_ONLY, SEARCH };

  slot_rec: record
    state: slot_state_t;
    frame: live_t;
    has_acc: boolean;    -- the one-bin accumulator holds a bin
  end;

var
  phase: phase_t;
  gap: gap_t;
  slot: array [slot_t] of slot_rec;
  next: frame_t;
  queue: array [queue_index_t] of live_t;   -- frame of each queued write
  queue_count: queue_count_t;
  oldest_reg: frame_t;       -- registered oldest incomplete frame
  front: frame_t;            -- global frontier at the link
  scan_bin: abs_bin_t;       -- first bin the scan has not passed
  watermark: abs_bin_t;      -- search watermark at the link
  search_valid: boolean;     -- search register, phases 0 and 1
  search_bin: abs_bin_t;
  just_retired: boolean;     -- S moved up at the end of the last cycle
  written: array [live_t] of boolean;  -- a write has landed in the frame's row
  start_clean: boolean;      -- frame S - 1 is the cleared row from reset
  wait: array [live_t] of wait_t;  -- phase-0 cycles in which the frame may not be searched

-- FRONTIER
-- Open slots and next count, queued writes do not.
function oldest(): frame_t;
var result: frame_t;
begin
  result := next;
  for s: slot_t do
    if slot[s].state != IDLE & slot[s].frame < result then
      result := slot[s].frame;
    endif;
  endfor;
  return result;
end;

function queued(f: frame_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i] = f endexists;
end;

function frame_pending(f: frame_t): boolean;
begin
  if f >= next then
    return true;
  endif;
  for s: slot_t do
    if slot[s].state != IDLE & slot[s].frame = f then
      return true;
    endif;
  endfor;
  return queued(f);
end;

function frame_of(b: abs_bin_t): frame_t;
begin
  if b < 0 then
    return (b - 1) / BINS;
  else
    return b / BINS;
  endif;
end;

-- READ CHECKS
procedure check_read(f: frame_t);
begin
  if f < 0 then
    assert (f = -1 & start_clean) "read of a retired row";
  else
    assert !frame_pending(f) "read of a row before its last write";
  endif;
end;

-- WRITE QUEUE
procedure push(f: live_t);
begin
  assert queue_count < QUEUE_DEPTH "write queue overflow";
  queue[queue_count] := f;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  written[queue[0]] := true;
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure free(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := IDLE;
  slot[s].has_acc := false;
end;

-- Every primitive has pushed its bin, so a timeout or remap owes no write.
procedure close(s: slot_t);
begin
  free(s);
end;

-- RETIREMENT
-- Frame S retires: every offset moves down by one frame.
procedure retire();
begin
  for s: slot_t do
    if slot[s].state != IDLE then
      assert slot[s].frame > 0 "retired frame still open";
      slot[s].frame := slot[s].frame - 1;
    endif;
  endfor;
  for i: queue_index_t do
    if i < queue_count then
      assert queue[i] > 0 "retired frame still has a queued write";
      queue[i] := queue[i] - 1;
    endif;
  endfor;
  for f: live_t do
    if f < SPAN - 1 then
      written[f] := written[f + 1];
      wait[f] := wait[f + 1];
    else
      written[f] := false;
      wait[f] := 0;
    endif;
  endfor;
  next := next - 1;
  oldest_reg := oldest_reg - 1;
  front := front - 1;
  scan_bin := scan_bin - BINS;
  watermark := watermark - BINS;
  if search_valid then
    search_bin := search_bin - BINS;
  endif;
  start_clean := false;
end;

-- SCRUB CHECK
-- The scrub clears the row of frame index f, an offset from S. Rows of live
-- frames S to S + SPAN - 1 share their index with no other frame in the buffer.
procedure scrub(f: scrub_frame_t);
var live: 0 .. DEPTH - 1;
begin
  live := (f + DEPTH) % DEPTH;
  if live < SPAN then
    assert !written[live] "scrub hits a live row";
  endif;
end;

startstate "after reset and clear"
begin
  phase := 0;
  gap := 3;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := IDLE;
    slot[s].has_acc := false;
  endfor;
  next := 0;
  queue_count := 0;
  oldest_reg := 0;
  front := 0;
  scan_bin := 0;
  watermark := 0;
  search_valid := false;
  just_retired := false;
  for f: live_t do
    written[f] := false;
    wait[f] := 0;
  endfor;
  start_clean := true;
end;

-- CLOCK CYCLE
-- One rule firing is one core_clk cycle.
procedure cycle(word: word_t; ws: slot_t; ev: event_t; sr: search_t; rb: abs_bin_t;
                hold_front: boolean; scan_stall: boolean);
var
  window_read: boolean;
  write_ready: boolean;
  scan_ready: boolean;
  victim: scrub_frame_t;
  first: frame_t;
  first_slot: slot_t;
  front_before: frame_t;
  lead: 1 .. 4;
begin
  -- SEARCH REGISTER
  if sr = SEARCH then
    search_valid := true;
    search_bin := rb;
    watermark := rb + 1;
  elsif sr = WATERMARK_ONLY then
    watermark := watermark + 1;
  endif;

  -- PORT SCHEDULE
  -- Phases 0 and 1 read the window, phase 2 writes, phase 3 scans. A free
  -- phase 0 or 2 goes to a write, a free phase 1 to a write and then the scan,
  -- and a free phase 3 to a write.
  window_read := search_valid & (phase = 0 | phase = 1);
  write_ready := queue_count > 0;
  scan_ready := !scan_stall & scan_bin + WINDOW < BINS * front &
                !(SCAN_GUARD & queued(frame_of(scan_bin)));

  if window_read then
    if (phase = 0) = LOWER_ROW_FIRST then
      check_read(frame_of(search_bin - WINDOW));
    else
      check_read(frame_of(search_bin + WINDOW));
    endif;
    if phase = 1 then
      search_valid := false;
      undefine search_bin;
    endif;
  elsif scan_ready & (phase = 3 | (phase = 1 & PHASE_ONE_SCAN & !write_ready)) then
    check_read(frame_of(scan_bin));
    -- the upper bin is held back while its window would reach the frontier
    if scan_bin % 2 = 0 & scan_bin + 1 + WINDOW >= BINS * front then
      scan_bin := scan_bin + 1;
    else
      scan_bin := scan_bin - (scan_bin % 2) + 2;
    endif;
  elsif write_ready then
    pop();
  else
    -- the scrub takes the row of S - 2, the riskier of the two
    victim := -2;
    if SCRUB_REGISTERED & just_retired then
      victim := -3;
    endif;
    scrub(victim);
  endif;

  -- TRACKING TABLE
  -- A timeout or remap closes first, then the word of the same cycle.
  if ev = TIMEOUT then
    first := SPAN;
    first_slot := 0;
    for s: slot_t do
      if (slot[s].state = HEADER | slot[s].state = DATA) & slot[s].frame < first then
        first := slot[s].frame;
        first_slot := s;
      endif;
    endfor;
    close(first_slot);
  elsif ev = TS_RESET then
    for s: slot_t do
      if slot[s].state = HEADER | slot[s].state = DATA then
        close(s);
      endif;
    endfor;
    if next < SPAN then
      next := next + 1;
    endif;
  endif;

  switch word
  case SOP:
    if slot[ws].state = IDLE & next < SPAN then
      slot[ws].state := HEADER;
      slot[ws].frame := next;
      next := next + 1;
    endif;
  case HEAD:
    if slot[ws].state = HEADER then
      slot[ws].state := DATA;
    endif;
  -- every primitive pushes its bin as merged so far
  case PRIM_SAME, PRIM_NEW:
    if slot[ws].state = DATA then
      push(slot[ws].frame);
      slot[ws].has_acc := true;
    endif;
  case EOP_SAME, EOP_NEW:
    if slot[ws].state = DATA then
      push(slot[ws].frame);
      free(ws);
    endif;
  else
  endswitch;

  if word = NO_WORD then
    if gap < 3 then
      gap := gap + 1;
    endif;
  else
    gap := 0;
  endif;

  -- FRONTIER REGISTERS
  front_before := front;
  if !hold_front then
    front := oldest_reg;
  endif;
  oldest_reg := oldest();

  -- READ DELAY
  -- Searches start only in phase 0, so the delay is kept as the number of
  -- phase-0 cycles still too early, which the cycle of the step decides.
  -- A search in cycle t may read a frame passed at the end of cycle s only if
  -- t - s >= READ_DELAY.
  lead := 4 - phase;
  for f: live_t do
    if f < front_before then
      if phase = 0 & wait[f] > 0 then
        wait[f] := wait[f] - 1;
      endif;
    elsif f < front & READ_DELAY > lead then
      wait[f] := (READ_DELAY - lead + 3) / 4;
    else
      wait[f] := 0;
    endif;
  endfor;

  -- RETIREMENT
  just_retired := false;
  if watermark >= BINS + WINDOW & (!RETIRE_WAITS | !search_valid) then
    retire();
    just_retired := true;
  endif;

  phase := (phase + 1) % 4;
end;

-- INPUTS
-- A word may come once four cycles have passed since the last one.
function word_of(input: input_t): word_t;
begin
  switch (input + SLOTS - 1) / SLOTS
  case 0: return NO_WORD;
  case 1: return SOP;
  case 2: return HEAD;
  case 3: return PRIM_SAME;
  case 4: return PRIM_NEW;
  case 5: return EOP_SAME;
  else return EOP_NEW;
  endswitch;
end;

function slot_of(input: input_t): slot_t;
begin
  if input = 0 then
    return 0;
  endif;
  return (input - 1) % SLOTS;
end;

function input_allowed(input: input_t): boolean;
var word: word_t; s: slot_t;
begin
  word := word_of(input);
  s := slot_of(input);
  switch word
  case NO_WORD:
    return true;
  case SOP:
    return gap = 3 & slot[s].state = IDLE & next < SPAN;
  case HEAD:
    return gap = 3 & slot[s].state = HEADER;
  case PRIM_SAME, EOP_SAME:
    return gap = 3 & slot[s].state = DATA & slot[s].has_acc;
  else
    return gap = 3 & slot[s].state = DATA;
  endswitch;
end;

function event_of(env: env_t): event_t;
begin
  switch env / 4
  case 0: return NO_EVENT;
  case 1: return TIMEOUT;
  else return TS_RESET;
  endswitch;
end;

function env_allowed(env: env_t): boolean;
begin
  return (event_of(env) = NO_EVENT |
          exists s: slot_t do slot[s].state = HEADER | slot[s].state = DATA endexists) &
         (env % 2 = 0 | front < oldest_reg) &
         ((env / 2) % 2 = 0 | scan_bin + WINDOW < BINS * front);
end;

-- Searches come from any link, so their bins are free within the merge's
-- limits: phase 0, bin order, below this link's scan position and the scan
-- limit. A search's reference comes from a scan read after the frontier
-- passed the frame, so its window reads come READ_DELAY cycles or more after
-- that step. The upper row's frame is the later one to be passed.
function select_allowed(select: select_t): boolean;
begin
  if select = 0 then
    return true;
  elsif select = 1 then
    return watermark < scan_bin;
  else
    return select - 2 >= watermark & select - 2 < scan_bin &
           select - 2 + WINDOW < BINS * front &
           wait[frame_of(select - 2 + WINDOW)] = 0;
  endif;
end;

ruleset input: input_t; env: env_t; select: select_t do
  rule "cycle"
    (phase = 0 | select = 0) &
    input_allowed(input) & env_allowed(env) & select_allowed(select)
  ==>
  var sr: search_t;
  begin
    if select = 0 then
      sr := NO_SEARCH;
    elsif select = 1 then
      sr := WATERMARK_ONLY;
    else
      sr := SEARCH;
    endif;
    cycle(word_of(input), slot_of(input), event_of(env), sr, select - 2,
          env % 2 = 1, (env / 2) % 2 = 1);
  end;
endruleset;

-- PROPERTIES

invariant "frontier never passes an open packet"
  front <= oldest() & oldest_reg <= oldest();

liveness "writes drain"
  queue_count = 0;

liveness "search frame can retire"
  watermark >= BINS + WINDOW;

cover "scan holds an upper bin back"
  scan_bin % BINS = 1;

cover "two packets open"
  forall s: slot_t do slot[s].state = HEADER | slot[s].state = DATA endforall;

cover "search frame has retired"
  !start_clean;
