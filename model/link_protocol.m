const
  SLOTS: 2;              -- tracking slots (TRACK_SLOTS, 14 at full size)
  SPAN: 3;               -- a packet opens only at S to S + SPAN - 1 (14)
  TIMEOUT: 1;            -- late timeout T in frames, SPAN - 2 (12)
  LEAD: 4;               -- experiment time stays within LEAD frames of S
  WINDOW: 1;             -- W
  COUNT_MAX: 2;          -- words after the header
  BIN_MAX: 1;            -- bins 0 to BIN_MAX are valid, BIN_MAX + 1 is not
  BINS: BIN_MAX + 1;     -- bins a frame, one buffer row here (64, 32 rows)
  NEXT_MAX: 5;           -- SPAN + 2, reached after a timestamp reset
  RESETS: true;          -- timestamp and experiment resets
  SCAN_GUARD: true;      -- the scan waits while a write of its frame is queued
  RETIRE_AFTER_SCAN: true; -- S retires once the scan has passed bin W of S + 1
  SOP_OPEN_CLOSES: true; -- sop on an open tag closes the old packet first

-- Frames are offsets from the search frame S, so a frame below 0 is retired.
type
  frame_t: -1 .. NEXT_MAX;
  live_t: 0 .. SPAN - 1;
  bin_t: 0 .. BIN_MAX;
  word_bin_t: 0 .. BIN_MAX + 1;
  count_t: 0 .. COUNT_MAX;
  slot_t: 0 .. SLOTS - 1;
  scan_t: 0 .. 2 * BINS;

  slot_state_t: enum { FREE, HEADER, DATA, CONFIG, DROP };
  verdict_t: enum { FRAME_OK, FRAME_SKIPPED, FRAME_SEARCHED, FRAME_SPAN };
  packet_type_t: enum { TYPE_PRIMITIVES, TYPE_CONFIG, TYPE_OTHER };
  cell_t: enum { EMPTY, ACCUMULATED, QUEUED, WRITTEN };

  slot_rec: record
    state: slot_state_t;
    claimed: boolean;    -- holds a frame
    frame: live_t;
    remaining: count_t;
    has_acc: boolean;    -- the accumulator holds last_bin
    last_bin: bin_t;
  end;

var
  slot: array [slot_t] of slot_rec;
  next: frame_t;
  now: frame_t;
  front: frame_t;        -- frontier at the link, lagging by any amount
  scan: scan_t;          -- first bin the scan has not passed, from the first bin of S
  time_valid: boolean;
  cell: array [live_t] of array [bin_t] of cell_t;  -- every bin of every live frame

-- FRONTIER
-- Open packets and next count, queued writes do not. A slot holds its bin
-- only while its packet is open, since a close pushes the bin at once.
function oldest(): frame_t;
var result: frame_t;
begin
  result := next;
  for s: slot_t do
    if slot[s].claimed & slot[s].frame < result then
      result := slot[s].frame;
    endif;
  endfor;
  return result;
end;

function queued(f: live_t): boolean;
begin
  return exists b: bin_t do cell[f][b] = QUEUED endexists;
end;

function to_write(f: live_t): boolean;
begin
  return exists b: bin_t do cell[f][b] = ACCUMULATED | cell[f][b] = QUEUED endexists;
end;

-- SLOT CLOSE
procedure flush(s: slot_t);
begin
  if slot[s].has_acc then
    assert cell[slot[s].frame][slot[s].last_bin] = ACCUMULATED "accumulator lost its bin";
    cell[slot[s].frame][slot[s].last_bin] := QUEUED;
  endif;
end;

procedure close(s: slot_t);
begin
  if slot[s].claimed then
    flush(s);
  endif;
  undefine slot[s];
  slot[s].state := FREE;
  slot[s].claimed := false;
  slot[s].has_acc := false;
end;

-- Closes at eop or when the count runs out, whichever comes first.
procedure end_check(s: slot_t; eop: boolean);
begin
  if eop | slot[s].remaining = 0 then
    close(s);
  endif;
end;

procedure remap(base: frame_t);
begin
  for s: slot_t do
    if slot[s].state != FREE then
      close(s);
    endif;
  endfor;
  if next < base then
    next := base;
  endif;
  now := base;
end;

procedure clear_all();
begin
  for s: slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    slot[s].claimed := false;
    slot[s].has_acc := false;
  endfor;
  for f: live_t do
    for b: bin_t do
      cell[f][b] := EMPTY;
    endfor;
  endfor;
  next := 0;
  front := 0;
  scan := 0;
  now := 1;
  time_valid := true;
end;

startstate "after reset and clear"
begin
  clear_all();
end;

-- LINK WORDS
-- Tags of SLOTS or more are dropped before the table and change no state.

ruleset t: slot_t; f: frame_t; e: boolean do
  rule "sop"
    true
  ==>
  var verdict: verdict_t;
  begin
    if slot[t].state != FREE & SOP_OPEN_CLOSES then
      -- sop_open: the open packet keeps its bins and the tag starts again
      close(t);
    endif;
    slot[t].claimed := false;
    slot[t].has_acc := false;

    if f > SPAN - 1 then
      verdict := FRAME_SPAN;
    elsif f < next then
      verdict := FRAME_SEARCHED;
    elsif f > next then
      verdict := FRAME_SKIPPED;
    else
      verdict := FRAME_OK;
    endif;

    slot[t].state := HEADER;
    if verdict = FRAME_OK | verdict = FRAME_SKIPPED then
      slot[t].claimed := true;
      slot[t].frame := f;
      next := f + 1;
    endif;

    if e then
      -- sop with eop has no header: count_mismatch, the frame opens empty
      close(t);
    endif;
  end;
endruleset;

ruleset t: slot_t; k: packet_type_t; c: count_t; e: boolean do
  rule "header"
    slot[t].state = HEADER
  ==>
  var remaining: count_t;
  begin
    remaining := c;
    switch k
    case TYPE_PRIMITIVES:
      if slot[t].claimed then
        slot[t].state := DATA;
      else
        -- frame_searched or frame_span: the tag stays busy to its end
        slot[t].state := DROP;
      endif;
    case TYPE_CONFIG:
      -- configuration opens no frame, so a claimed frame closes empty
      if slot[t].claimed then
        slot[t].claimed := false;
        undefine slot[t].frame;
      endif;
      slot[t].state := CONFIG;
    case TYPE_OTHER:
      -- count_mismatch
      slot[t].state := DROP;
      remaining := 0;
    endswitch;
    slot[t].remaining := remaining;
    end_check(t, e);
  end;
endruleset;

ruleset t: slot_t; b: word_bin_t; e: boolean do
  rule "data word"
    slot[t].state != HEADER
  ==>
  begin
    switch slot[t].state
    case FREE:
      -- closed_tag: dropped
    case DATA:
      if b > BIN_MAX then
        -- bin_range: primitive dropped, packet goes on
      elsif slot[t].has_acc & b < slot[t].last_bin then
        -- bin_backwards: primitive dropped, packet goes on
      elsif slot[t].has_acc & b = slot[t].last_bin then
        -- same bin merges into the accumulator
      else
        flush(t);
        assert cell[slot[t].frame][b] = EMPTY "bin of a frame written twice";
        cell[slot[t].frame][b] := ACCUMULATED;
        slot[t].has_acc := true;
        slot[t].last_bin := b;
      endif;
      slot[t].remaining := slot[t].remaining - 1;
      end_check(t, e);
    case CONFIG, DROP:
      slot[t].remaining := slot[t].remaining - 1;
      end_check(t, e);
    else
      error "word that no slot state expects";
    endswitch;
  end;
endruleset;

-- WRITE PORT
-- Writes land in any order here; the pipeline model keeps the queue order.

ruleset f: live_t; b: bin_t do
  rule "write lands"
    cell[f][b] = QUEUED
  ==>
  begin
    cell[f][b] := WRITTEN;
  end;
endruleset;

-- FRONTIER, SCAN AND SEARCH

ruleset v: frame_t do
  rule "frontier rises"
    front < v & v <= oldest()
  ==>
  begin
    front := v;
  end;
endruleset;

-- The scan reads the row of its bin while the bin lies below the limit
-- BINS * front - W. A row whose upper bin is not yet below the limit is read
-- again for that bin. The model stops the scan at bin W of S + 1 until S
-- retires, which keeps the pointer within five values.
rule "scan reads"
  scan < BINS + WINDOW & scan + WINDOW < BINS * front &
  !(SCAN_GUARD & queued(scan / BINS))
==>
begin
  assert !to_write(scan / BINS) "scan reads a frame with a bin still to write";
  if scan % BINS = 0 & scan + 1 + WINDOW >= BINS * front then
    scan := scan + 1;
  else
    scan := scan - scan % BINS + BINS;
  endif;
end;

-- Frame S retires once the search passes the first W bins of S + 1, which
-- needs the scan past them. The model keeps the search at most one frame
-- ahead of the experiment time.
rule "search frame retires"
  ((RETIRE_AFTER_SCAN & scan >= BINS + WINDOW) | (!RETIRE_AFTER_SCAN & front >= 1 + WINDOW)) &
  (!time_valid | now >= 0)
==>
begin
  assert !to_write(0) "retired frame still has a bin to write";
  for s: slot_t do
    if slot[s].claimed then
      assert slot[s].frame > 0 "retired frame still open";
      slot[s].frame := slot[s].frame - 1;
    endif;
  endfor;
  for f: live_t do
    for b: bin_t do
      if f < SPAN - 1 then
        cell[f][b] := cell[f + 1][b];
      else
        cell[f][b] := EMPTY;
      endif;
    endfor;
  endfor;
  next := next - 1;
  if time_valid then
    now := now - 1;
  endif;
  front := front - 1;
  if scan >= BINS then
    scan := scan - BINS;
  else
    scan := 0;
  endif;
end;

-- EXPERIMENT TIME
-- Opens past the timeout close as late, and next never falls below now - T.
rule "frame time passes"
  time_valid & now < LEAD
==>
begin
  now := now + 1;
  for s: slot_t do
    if slot[s].claimed & slot[s].frame + TIMEOUT < now then
      close(s);
    endif;
  endfor;
  if next < now - TIMEOUT then
    next := now - TIMEOUT;
  endif;
end;

-- The new base lies 2 above the newest frame opened or passed on any link,
-- so at least one above this link's next.
ruleset k: 1 .. 2 do
  rule "timestamp reset"
    RESETS & time_valid & next + k <= NEXT_MAX & next + k <= LEAD
  ==>
  begin
    remap(next + k);
  end;
endruleset;

-- Timeouts stop while the experiment time is not valid.
rule "experiment reset"
  RESETS & time_valid
==>
begin
  time_valid := false;
  undefine now;
end;

ruleset k: 1 .. 2 do
  rule "experiment reset ends"
    RESETS & !time_valid & next + k <= NEXT_MAX & next + k <= LEAD
  ==>
  begin
    time_valid := true;
    remap(next + k);
  end;
endruleset;

-- A core reset returns the model to its start state, so it has no rule. A
-- way back to the start from every state would meet every liveness property.

-- PROPERTIES

invariant "frontier never passes an open packet or a held bin"
  front <= next &
  forall s: slot_t do
    !slot[s].claimed | front <= slot[s].frame
  endforall;

invariant "a frame belongs to one packet"
  forall s1: slot_t do
    forall s2: slot_t do
      s1 = s2 | !slot[s1].claimed | !slot[s2].claimed | slot[s1].frame != slot[s2].frame
    endforall
  endforall;

invariant "frames open in increasing order"
  forall s: slot_t do
    !slot[s].claimed | slot[s].frame < next
  endforall;

invariant "an accumulated bin belongs to an open packet"
  forall f: live_t do
    forall b: bin_t do
      cell[f][b] != ACCUMULATED |
      exists s: slot_t do
        slot[s].claimed & slot[s].has_acc & slot[s].frame = f & slot[s].last_bin = b
      endexists
    endforall
  endforall;

liveness "the search can always advance"
  scan >= BINS + WINDOW;

liveness "every packet can be closed"
  forall s: slot_t do slot[s].state = FREE endforall;

cover "frame_searched and frame_span both hold"
  next > SPAN;

cover "scan waits for a queued write of its frame"
  scan < BINS + WINDOW & scan + WINDOW < BINS * front & queued(scan / BINS);
