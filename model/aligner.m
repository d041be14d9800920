-- ============================================================================
-- aligner.m : link symbol protocol through the aligner
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINKS       : 2;
  SAMPLES     : 2;               -- sample words in a symbol
  DEPTH       : 6;
  EARLY_LEVEL : DEPTH - 2;
  STALL_LEVEL : DEPTH - 3;
  CORE_SYNC   : 1;               -- core cycles before a write is seen
  LINK_SYNC   : 1;               -- link-side flops on the read pointer
  PERIOD      : 6;               -- core cycles from strobe to strobe
  STROBE_TIME : 0;
  PACE_MAX    : 8;
  PACE_GAIN   : 4;
  PACE_COST   : 5;
  FAULTY      : 1;               -- the link that may corrupt, restart and lose words
  FAULTS      : 1;               -- its faults in one run
  RESETS      : 1;               -- link resets in one run

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  link_t     : 0..LINKS-1;
  slot_t     : 0..DEPTH-1;
  level_t    : 0..DEPTH;
  sample_t   : 0..SAMPLES-1;
  beat_t     : 0..SAMPLES;
  frame_t    : 0..1;            -- 0 the frame being sent, 1 the one before
  position_t : 0..SAMPLES+1;    -- 0 header, SAMPLES+1 CRC
  timer_t    : 0..PERIOD-1;
  phase_t    : 0..4;            -- the link clock ticks in four of five
  credit_t   : 0..PACE_MAX;
  pending_t  : 0..2;

  kind_t : enum { HEADER, BAD_HEADER, SAMPLE, CRC };

  word_t : record
    kind  : kind_t;
    index : sample_t;            -- samples only
    frame : frame_t;             -- not on a bad header
    lost  : boolean;             -- follows a lost word
  end;

  fifo_t : record
    word    : array [slot_t] of word_t;
    count   : level_t;
    unseen  : boolean;           -- written last cycle, in the second core flop
    popped  : pending_t;         -- pops not yet in the first link flop
    syncing : pending_t;         -- pops in the first of two link flops
    loss    : boolean;           -- the next word written carries the mark
  end;

  action_t : enum { IDLE, SEND, ALTER, LOSE };

  state_t : enum { SEARCHING, WAITING, RELEASED };

  lane_t : record
    state   : state_t;
    frame   : frame_t;           -- released header only
    enabled : boolean;
  end;

  levels_t : array [link_t] of level_t;
  flags_t  : array [link_t] of boolean;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  fifo    : array [link_t] of fifo_t;
  sender  : array [link_t] of position_t;
  lane    : array [link_t] of lane_t;
  timer   : timer_t;
  phase   : phase_t;
  credit  : credit_t;
  active  : boolean;             -- a symbol began at the last strobe
  beat    : beat_t;              -- beats issued in it
  cleared : boolean;             -- link reset not yet seen by the aligner
  faults  : 0..FAULTS;           -- faults left
  resets  : 0..RESETS;           -- link resets left

-- ----------------------------------------------------------------------------
-- FIFO and lanes
-- ----------------------------------------------------------------------------

procedure take(l : link_t; var level : levels_t; var popped : flags_t);
begin
  assert !popped[l] "two pops of one FIFO in a cycle";
  for i : 0..DEPTH-2 do
    fifo[l].word[i] := fifo[l].word[i+1];
  endfor;
  undefine fifo[l].word[DEPTH-1];
  fifo[l].count := fifo[l].count - 1;
  level[l] := level[l] - 1;
  popped[l] := true;
end;

procedure empty(l : link_t);
begin
  undefine fifo[l].word;
  fifo[l].count   := 0;
  fifo[l].unseen  := false;
  fifo[l].popped  := 0;
  fifo[l].syncing := 0;
  fifo[l].loss    := false;
end;

procedure search(l : link_t);
begin
  lane[l].state := SEARCHING;
  undefine lane[l].frame;
end;

-- ----------------------------------------------------------------------------
-- Senders
-- ----------------------------------------------------------------------------

function allowed(l : link_t; a : action_t) : boolean;
begin
  if a = IDLE then
    return true;
  endif;
  if phase = 4 then
    return false;
  endif;
  return a = SEND | (l = FAULTY & faults > 0);
end;

-- ALTER sends a failing header in place of a good one, or a new header
-- in the middle of a frame. Frames are numbered from the one being sent,
-- so a new frame ages every stored word and the released header.
procedure emit(l : link_t; a : action_t; var w : word_t);
begin
  undefine w;
  w.lost := false;
  if sender[l] = 0 | a = ALTER then
    for i : slot_t do
      if !isundefined(fifo[l].word[i].frame) then
        fifo[l].word[i].frame := 1;
      endif;
    endfor;
    if !isundefined(lane[l].frame) then
      lane[l].frame := 1;
    endif;
    if a = ALTER & sender[l] = 0 then
      w.kind := BAD_HEADER;
    else
      w.kind := HEADER;
      w.frame := 0;
    endif;
    sender[l] := 1;
  elsif sender[l] <= SAMPLES then
    w.kind := SAMPLE;
    w.index := sender[l] - 1;
    w.frame := 0;
    sender[l] := sender[l] + 1;
  else
    w.kind := CRC;
    w.frame := 0;
    sender[l] := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure core_cycle(a0 : action_t; a1 : action_t);
var
  a       : action_t;
  w       : word_t;
  head    : word_t;
  level   : levels_t;
  popped  : flags_t;
  wrote   : flags_t;
  before  : array [link_t] of state_t;
  strobe  : boolean;
  any     : boolean;
  dropped : boolean;
  ready   : boolean;
  issue   : boolean;
  due     : boolean;
begin

  -- Link side
  for l : link_t do
    popped[l] := false;
    wrote[l] := false;
    if l = 0 then
      a := a0;
    else
      a := a1;
    endif;
    if phase != 4 then
      if a != IDLE then
        if a = ALTER | a = LOSE then
          faults := faults - 1;
        endif;
        emit(l, a, w);
        if fifo[l].count + fifo[l].popped + fifo[l].syncing >= DEPTH | a = LOSE then
          assert l = FAULTY "a well-behaved link overflows";
          fifo[l].loss := true;
        else
          w.lost := fifo[l].loss;
          fifo[l].loss := false;
          fifo[l].word[fifo[l].count] := w;
          fifo[l].count := fifo[l].count + 1;
          wrote[l] := true;
        endif;
      endif;
      if LINK_SYNC = 2 then
        fifo[l].syncing := fifo[l].popped;
      endif;
      fifo[l].popped := 0;
    endif;
  endfor;

  -- Levels seen by the core
  for l : link_t do
    level[l] := fifo[l].count;
    if wrote[l] then
      level[l] := level[l] - 1;
    endif;
    if fifo[l].unseen then
      level[l] := level[l] - 1;
    endif;
  endfor;

  -- Link reset seen
  if cleared then
    for l : link_t do
      search(l);
    endfor;
    cleared := false;
  endif;

  -- Strobe, which ends every released link's symbol, enabled or not
  strobe := timer = STROBE_TIME;
  if strobe then
    for l : link_t do
      if lane[l].state = RELEASED then
        search(l);
      endif;
    endfor;
    active := false;
    undefine beat;
    any := false;
    for l : link_t do
      if lane[l].enabled & lane[l].state = WAITING then
        head := fifo[l].word[0];
        switch head.kind
        case HEADER :
          lane[l].state := RELEASED;
          lane[l].frame := head.frame;
          take(l, level, popped);
          any := true;
        else
          error "a waiting link without a good header";
        endswitch;
      endif;
    endfor;
    if any then
      active := true;
      beat := 0;
    endif;
  endif;

  -- Searching and waiting links
  for l : link_t do
    if !popped[l] & level[l] > 0 then
      head := fifo[l].word[0];
      switch lane[l].state
      case SEARCHING :
        switch head.kind
        case HEADER :
          -- A header that arrives at the early level is discarded at once,
          -- or a strobe in the next cycle would release a FIFO too full.
          if level[l] >= EARLY_LEVEL then
            take(l, level, popped);
          else
            lane[l].state := WAITING;
          endif;
        case BAD_HEADER, SAMPLE, CRC :
          take(l, level, popped);
        endswitch;
      case WAITING :
        switch head.kind
        case HEADER :
          if level[l] >= EARLY_LEVEL then
            take(l, level, popped);
            search(l);
          endif;
        else
          error "a waiting link without a good header";
        endswitch;
      case RELEASED :
      endswitch;
    endif;
  endfor;

  -- Stall drops, which take a cycle to reach the beat
  dropped := false;
  if active & beat < SAMPLES then
    for l : link_t do
      if lane[l].state = RELEASED & level[l] = 0 then
        for m : link_t do
          if m != l & lane[m].state = RELEASED & level[m] >= STALL_LEVEL then
            search(l);
            dropped := true;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- Beat, never in a strobe cycle, which has popped the headers
  for l : link_t do
    before[l] := lane[l].state;
  endfor;
  issue := false;
  if active & !strobe & !dropped & beat < SAMPLES & credit >= PACE_COST then
    ready := true;
    for l : link_t do
      if lane[l].state = RELEASED & level[l] = 0 then
        ready := false;
      endif;
    endfor;
    issue := ready;
  endif;
  if issue then
    for l : link_t do
      if lane[l].state = RELEASED then
        head := fifo[l].word[0];
        switch head.kind
        case HEADER, BAD_HEADER :
          search(l);             -- kept for the next strobe, loss mark or not
        case SAMPLE :
          if !head.lost then
            assert head.index = beat & head.frame = lane[l].frame "a beat carries the wrong sample";
          else
            search(l);
          endif;
          take(l, level, popped);
        case CRC :
          if head.lost then
            search(l);
            take(l, level, popped);
          else
            error "a CRC word where a sample was due";
          endif;
        endswitch;
      endif;
    endfor;
    beat := beat + 1;
  endif;

  -- CRC words
  due := active & !issue;
  if due then
    due := beat = SAMPLES;
  endif;
  if due then
    for l : link_t do
      if lane[l].state = RELEASED & level[l] > 0 then
        head := fifo[l].word[0];
        switch head.kind
        case HEADER, BAD_HEADER :
        case CRC :
          if !head.lost then
            assert head.frame = lane[l].frame "a CRC word from another frame";
          endif;
          take(l, level, popped);
        case SAMPLE :
          if !head.lost then
            error "a sample where the CRC word was due";
          endif;
          take(l, level, popped);
        endswitch;
        search(l);
      endif;
    endfor;
  endif;

  -- Lockstep
  for l : link_t do
    if before[l] = RELEASED & popped[l] & !due & !strobe then
      assert issue "a released link popped outside a beat";
    endif;
    if issue & lane[l].state = RELEASED then
      assert popped[l] "a beat left a released link behind";
    endif;
  endfor;

  -- Pace
  if issue then
    credit := credit + PACE_GAIN - PACE_COST;
  elsif credit + PACE_GAIN > PACE_MAX then
    credit := PACE_MAX;
  else
    credit := credit + PACE_GAIN;
  endif;

  -- Pointers
  for l : link_t do
    if popped[l] then
      fifo[l].popped := fifo[l].popped + 1;
    endif;
    if CORE_SYNC = 2 then
      fifo[l].unseen := wrote[l];
    endif;
  endfor;

  timer := (timer + 1) % PERIOD;
  phase := (phase + 1) % 5;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset a0 : action_t; a1 : action_t do
  rule "core cycle"
    allowed(0, a0) & allowed(1, a1)
  ==>
  begin
    core_cycle(a0, a1);
  end;
end;

-- The aligner treats the links alike, so one link's enable is enough.
rule "LINK_ENABLE written"
  true
==>
begin
  lane[FAULTY].enabled := !lane[FAULTY].enabled;
end;

-- Both FIFO sides clear at once, and the aligner sees the clear in the next
-- cycle, before any word written after it.
rule "link reset"
  resets > 0
==>
begin
  resets := resets - 1;
  for l : link_t do
    empty(l);
  endfor;
  cleared := true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset p : phase_t do
  startstate "after reset"
  begin
    for l : link_t do
      empty(l);
      sender[l] := 0;
      search(l);
      lane[l].enabled := true;
    endfor;
    timer := 0;
    phase := p;
    credit := PACE_MAX;
    active := false;
    undefine beat;
    cleared := false;
    faults := FAULTS;
    resets := RESETS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a released link belongs to the running symbol"
  forall l : link_t do
    lane[l].state = RELEASED -> active
  end;

invariant "a waiting link holds a good header"
  forall l : link_t do
    lane[l].state = WAITING & !cleared -> fifo[l].count > 0 & fifo[l].word[0].kind = HEADER
  end;

liveness "the well-behaved link can complete a symbol"
  active & beat = SAMPLES & lane[0].state = RELEASED;
