-- ============================================================================
-- aligner.m : link symbol protocol through the aligner
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINKS         : 2;
  TILE_BEATS    : 2;
  BEATS         : 4;             -- two tiles of two beats
  DEPTH         : 10;
  EARLY_LEVEL   : DEPTH - 4;
  STALL_LEVEL   : DEPTH - 6;
  PERIOD        : 25;            -- core cycles per symbol, twenty link cycles
  UNSEEN        : 2;             -- cycles a pointer change stays unseen after its own cycle
  RESET_TICKS   : 2;             -- link cycles the write side stays in reset
  LEAD_MIN      : 4;             -- good header window, core cycles before the strobe
  LEAD_MAX      : 6;
  GUARD         : 8;             -- empty released links are dropped this close to the strobe
  CREDIT_MAX    : 8;
  CREDIT_STEP   : 4;
  BEAT_COST     : 5;
  OFFSET_A      : 0;
  OFFSET_B      : 4;
  EVENTS        : 3;             -- disturbances per run
  FAULTS        : 2;             -- words a bad sender may send off the good schedule

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  link_t     : 0..LINKS-1;
  level_t    : 0..DEPTH;
  slot_t     : 0..DEPTH-1;
  sample_t   : 0..BEATS-1;
  position_t : 0..BEATS;         -- BEATS stands for the CRC word
  parity_t   : 0..1;
  timer_t    : 0..PERIOD-1;
  since_t    : 0..PERIOD;
  lead_t     : 0..2*PERIOD;
  credit_t   : 0..CREDIT_MAX;
  calm_t     : 0..2;

  kind_t : enum { HEADER, BAD_HEADER, SAMPLE, CRC };

  word_t : record
    kind   : kind_t;
    index  : sample_t;           -- samples only
    symbol : parity_t;           -- undefined for a bad header
    lost   : boolean;
  end;

  fifo_t : record
    word   : array [slot_t] of word_t;
    count  : level_t;
    fresh  : array [0..UNSEEN-1] of boolean;   -- writes the core cannot see yet
    freed  : array [0..UNSEEN-1] of boolean;   -- pops the writer cannot see yet
    lost   : boolean;
    hold   : 0..RESET_TICKS;
  end;

  action_t : enum { GAP, SEND, CORRUPT, RESTART };

  sender_t : record
    framing : boolean;
    next    : position_t;        -- undefined while idle
    symbol  : parity_t;
    good    : boolean;
    faults  : 0..FAULTS;
    stopped : boolean;
    timely  : boolean;           -- header sent inside the window of the coming strobe
  end;

  state_t : enum { SEARCHING, WAITING, RELEASED, CHECKING };

  lane_t : record
    state   : state_t;
    symbol  : parity_t;          -- released header, undefined otherwise
    enabled : boolean;           -- LINK_ENABLE bit
    sampled : boolean;           -- enable sampled at the strobe
    flushed : boolean;           -- FIFO cleared by a link reset, not yet seen
    clean   : boolean;           -- released while calm with a good sender
    own     : calm_t;            -- strobes since the own sender or FIFO was last disturbed
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  fifo    : array [link_t] of fifo_t;
  sender  : array [link_t] of sender_t;
  lane    : array [link_t] of lane_t;
  timer   : timer_t;
  since   : since_t;
  offset  : timer_t;
  phase   : 0..4;
  credit  : credit_t;
  active  : boolean;
  beat    : position_t;
  budget  : 0..EVENTS;
  calm    : calm_t;              -- strobes since the last disturbance anywhere

-- ----------------------------------------------------------------------------
-- FIFO views
-- ----------------------------------------------------------------------------

function visible(l : link_t) : level_t;
var n : level_t;
begin
  n := fifo[l].count;
  for i : 0..UNSEEN-1 do
    if fifo[l].fresh[i] then n := n - 1; endif;
  endfor;
  return n;
end;

function writer_level(l : link_t) : 0..DEPTH+UNSEEN;
var n : 0..DEPTH+UNSEEN;
begin
  n := fifo[l].count;
  for i : 0..UNSEEN-1 do
    if fifo[l].freed[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function flagged(w : word_t) : boolean;
begin
  return w.kind = HEADER | w.kind = BAD_HEADER;
end;

procedure pop(l : link_t);
begin
  for i : 0..DEPTH-2 do
    fifo[l].word[i] := fifo[l].word[i+1];
  endfor;
  undefine fifo[l].word[DEPTH-1];
  fifo[l].count := fifo[l].count - 1;
end;

procedure clear_fifo(l : link_t);
begin
  undefine fifo[l].word;
  fifo[l].count := 0;
  for i : 0..UNSEEN-1 do
    fifo[l].fresh[i] := false;
    fifo[l].freed[i] := false;
  endfor;
  fifo[l].lost := false;
  fifo[l].hold := RESET_TICKS;
end;

-- ----------------------------------------------------------------------------
-- Strobe timing
-- ----------------------------------------------------------------------------

function lead() : lead_t;
var d : lead_t;
begin
  d := (offset + PERIOD - timer) % PERIOD;
  if since + d < PERIOD then d := d + PERIOD; endif;
  return d;
end;

procedure disturb_all();
begin
  calm := 0;
  for m : link_t do lane[m].clean := false; endfor;
end;

-- ----------------------------------------------------------------------------
-- Senders
-- ----------------------------------------------------------------------------

function on_schedule(l : link_t; a : action_t) : boolean;
begin
  if sender[l].framing then return a = SEND; endif;
  return a = GAP | (a = SEND & lead() >= LEAD_MIN & lead() <= LEAD_MAX);
end;

function may_act(l : link_t; a : action_t; tick : boolean) : boolean;
begin
  if !tick | sender[l].stopped then return a = GAP; endif;
  if on_schedule(l, a) then return true; endif;
  if sender[l].good | sender[l].faults = 0 then return false; endif;
  switch a
    case CORRUPT : return !sender[l].framing;
    case RESTART : return sender[l].framing;
  else
    return true;
  endswitch;
end;

-- Next word on the wire, and the sender's step past it.
procedure emit(l : link_t; a : action_t; var w : word_t; var sent : boolean);
begin
  sent := a != GAP;
  undefine w;
  if !sent then return; endif;
  w.lost := false;
  if a = RESTART | (a = SEND & !sender[l].framing) then
    sender[l].symbol := 1 - sender[l].symbol;
    w.kind := HEADER;
    w.symbol := sender[l].symbol;
    sender[l].framing := true;
    sender[l].next := 0;
  elsif a = CORRUPT then
    sender[l].symbol := 1 - sender[l].symbol;
    w.kind := BAD_HEADER;
    sender[l].framing := true;
    sender[l].next := 0;
  elsif sender[l].next < BEATS then
    w.kind := SAMPLE;
    w.index := sender[l].next;
    w.symbol := sender[l].symbol;
    sender[l].next := sender[l].next + 1;
  else
    w.kind := CRC;
    w.symbol := sender[l].symbol;
    sender[l].framing := false;
    undefine sender[l].next;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure core_cycle(a0, a1 : action_t);
var
  tick    : boolean;
  strobe  : boolean;
  cleared : boolean;
  any     : boolean;
  ready   : boolean;
  issue   : boolean;
  level   : array [link_t] of level_t;
  before  : array [link_t] of state_t;
  popped  : array [link_t] of boolean;
  wrote   : array [link_t] of boolean;
  sent    : boolean;
  w       : word_t;
  a       : action_t;
  lead_now: lead_t;
begin
  tick := phase != 4;
  lead_now := lead();
  for l : link_t do
    level[l] := visible(l);
    before[l] := lane[l].state;
    popped[l] := false;
    wrote[l] := false;
  endfor;

  -- Link side writes
  for l : link_t do
    if l = 0 then a := a0; else a := a1; endif;
    if tick & !sender[l].good & !sender[l].stopped & !on_schedule(l, a) then
      sender[l].faults := sender[l].faults - 1;
    endif;
    if sender[l].good & !sender[l].framing & a = SEND then
      sender[l].timely := true;
    endif;
    emit(l, a, w, sent);
    if sender[l].good & !sender[l].timely & lead_now = LEAD_MIN then
      disturb_all();                -- window missed
    endif;
    if tick & fifo[l].hold > 0 then
      fifo[l].hold := fifo[l].hold - 1;
    elsif sent then
      if writer_level(l) >= DEPTH then
        assert !(sender[l].good & lane[l].own = 2) "receive FIFO overflow on a settled link";
        fifo[l].lost := true;
      else
        w.lost := fifo[l].lost;
        fifo[l].lost := false;
        fifo[l].word[fifo[l].count] := w;
        fifo[l].count := fifo[l].count + 1;
        wrote[l] := true;
      endif;
    endif;
  endfor;

  -- FIFO clear seen by the core
  cleared := false;
  for l : link_t do
    if lane[l].flushed then
      cleared := true;
      lane[l].flushed := false;
    endif;
  endfor;
  if cleared then
    for l : link_t do
      lane[l].state := SEARCHING;
      undefine lane[l].symbol;
    endfor;
  endif;

  -- Strobe
  strobe := timer = offset & since = PERIOD;
  if strobe then
    if active & beat < BEATS then
      for l : link_t do
        assert !lane[l].clean "deadline missed by a clean symbol";
      endfor;
    endif;
    active := false;
    undefine beat;
    any := false;
    for l : link_t do
      lane[l].sampled := lane[l].enabled;
      lane[l].clean := false;
      if lane[l].sampled & lane[l].state = WAITING then
        assert fifo[l].word[0].kind = HEADER "released without a header";
        lane[l].state := RELEASED;
        lane[l].symbol := fifo[l].word[0].symbol;
        lane[l].clean := sender[l].good & calm >= 1;
        pop(l);
        popped[l] := true;
        any := true;
      else
        assert !(lane[l].sampled & sender[l].good & calm >= 1) "enabled good link not released";
        if lane[l].state != WAITING then
          lane[l].state := SEARCHING;
          undefine lane[l].symbol;
        endif;
      endif;
      if lane[l].own < 2 then lane[l].own := lane[l].own + 1; endif;
      sender[l].timely := false;
    endfor;
    if any then
      active := true;
      beat := 0;
    endif;
    if calm < 2 then calm := calm + 1; endif;
  endif;

  -- Per link actions
  if !strobe & !cleared then
    for l : link_t do
      switch lane[l].state
      case SEARCHING :
        if level[l] > 0 then
          if fifo[l].word[0].kind = HEADER then
            lane[l].state := WAITING;
          else
            pop(l);
            popped[l] := true;
          endif;
        endif;
      case WAITING :
        if level[l] >= EARLY_LEVEL then
          pop(l);
          popped[l] := true;
          lane[l].state := SEARCHING;
        endif;
      case RELEASED :
        if level[l] = 0 & lead_now <= GUARD then
          assert !lane[l].clean "guard drop of a clean link";
          lane[l].state := SEARCHING;
        elsif level[l] = 0 then
          for m : link_t do
            if m != l & before[m] = RELEASED & level[m] >= STALL_LEVEL then
              assert !lane[l].clean "stall drop of a clean link";
              lane[l].state := SEARCHING;
            endif;
          endfor;
        elsif flagged(fifo[l].word[0]) then
          assert !lane[l].clean "start flag inside a clean symbol";
          lane[l].state := SEARCHING;
        endif;
      case CHECKING :
        if level[l] > 0 then
          if flagged(fifo[l].word[0]) then
            assert !lane[l].clean "CRC word missing from a clean symbol";
          else
            assert fifo[l].word[0].kind = CRC | fifo[l].word[0].lost "sample where the CRC word was due";
            assert !lane[l].clean | (fifo[l].word[0].symbol = lane[l].symbol & !fifo[l].word[0].lost) "CRC error on a clean symbol";
            pop(l);
            popped[l] := true;
          endif;
          lane[l].state := SEARCHING;
        endif;
      endswitch;
      if lane[l].state = SEARCHING then undefine lane[l].symbol; endif;
    endfor;
  endif;

  -- Beat
  issue := false;
  if !strobe & active & beat < BEATS & credit >= BEAT_COST then
    ready := true;
    for l : link_t do
      if lane[l].state = RELEASED & !popped[l] then
        if level[l] = 0 | flagged(fifo[l].word[0]) then ready := false; endif;
      endif;
    endfor;
    if ready then
      issue := true;
      for l : link_t do
        if lane[l].state = RELEASED & !popped[l] then
          w := fifo[l].word[0];
          if w.lost then
            assert !lane[l].clean "lost word inside a clean symbol";
            lane[l].state := SEARCHING;
            undefine lane[l].symbol;
          else
            assert w.kind = SAMPLE & w.index = beat & w.symbol = lane[l].symbol "beat carries the wrong sample";
          endif;
          pop(l);
          popped[l] := true;
        endif;
      endfor;
      beat := beat + 1;
      if beat = BEATS then
        for l : link_t do
          if lane[l].state = RELEASED then lane[l].state := CHECKING; endif;
        endfor;
      endif;
    endif;
  endif;

  -- Pace
  if issue then
    credit := credit + CREDIT_STEP - BEAT_COST;
  elsif credit + CREDIT_STEP > CREDIT_MAX then
    credit := CREDIT_MAX;
  else
    credit := credit + CREDIT_STEP;
  endif;

  -- Pointer synchronizers
  for l : link_t do
    for i := UNSEEN-1 to 1 by -1 do
      fifo[l].fresh[i] := fifo[l].fresh[i-1];
      fifo[l].freed[i] := fifo[l].freed[i-1];
    endfor;
    fifo[l].fresh[0] := wrote[l];
    fifo[l].freed[0] := popped[l];
  endfor;

  -- Timer
  timer := (timer + 1) % PERIOD;
  if strobe then
    since := 1;
  elsif since < PERIOD then
    since := since + 1;
  endif;
  phase := (phase + 1) % 5;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset a0 : action_t; a1 : action_t do
  rule "core cycle"
    may_act(0, a0, phase != 4) & may_act(1, a1, phase != 4)
  ==>
  begin
    core_cycle(a0, a1);
  end;
end;

ruleset l : link_t do
  rule "sender misbehaves"
    budget > 0 & sender[l].good & l = LINKS-1
  ==>
  begin
    budget := budget - 1;
    sender[l].good := false;
    sender[l].faults := FAULTS;
    lane[l].own := 0;
    disturb_all();
  end;

  rule "sender stops"
    budget > 0 & !sender[l].stopped & l = LINKS-1
  ==>
  begin
    budget := budget - 1;
    sender[l].good := false;
    sender[l].stopped := true;
    lane[l].own := 0;
    disturb_all();
  end;

  rule "sender resumes"
    budget > 0 & sender[l].stopped
  ==>
  begin
    budget := budget - 1;
    sender[l].stopped := false;
    sender[l].faults := 0;
    lane[l].own := 0;
  end;

  -- The model's symbol is too short to drain a backlog left by the bad
  -- period, so the sender only counts as good again once its FIFO is empty.
  rule "sender turns good"
    budget > 0 & !sender[l].good & !sender[l].stopped & !sender[l].framing & fifo[l].count = 0
  ==>
  begin
    budget := budget - 1;
    sender[l].good := true;
    lane[l].own := 0;
    disturb_all();
  end;

  rule "LINK_ENABLE toggled"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    lane[l].enabled := !lane[l].enabled;
    disturb_all();
  end;

  -- Both sides clear at once, the core sees the flag a cycle later.
  rule "link reset"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    clear_fifo(l);
    lane[l].flushed := true;
    lane[l].own := 0;
    disturb_all();
  end;
end;

rule "SYM_OFFSET written"
  budget > 0
==>
begin
  budget := budget - 1;
  if offset = OFFSET_A then offset := OFFSET_B; else offset := OFFSET_A; endif;
  calm := 0;
end;

rule "core reset"
  budget > 0
==>
begin
  budget := budget - 1;
  for l : link_t do
    clear_fifo(l);
    lane[l].state := SEARCHING;
    undefine lane[l].symbol;
    lane[l].sampled := false;
    lane[l].flushed := false;
    lane[l].own := 0;
    disturb_all();
  endfor;
  timer := 0;
  since := PERIOD;
  credit := CREDIT_MAX;
  active := false;
  undefine beat;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset p : 0..4 do
  startstate "after reset"
  begin
    for l : link_t do
      undefine fifo[l].word;
      fifo[l].count := 0;
      for i : 0..UNSEEN-1 do
        fifo[l].fresh[i] := false;
        fifo[l].freed[i] := false;
      endfor;
      fifo[l].lost := false;
      fifo[l].hold := 0;
      sender[l].framing := false;
      undefine sender[l].next;
      sender[l].symbol := 0;
      sender[l].good := true;
      sender[l].faults := 0;
      sender[l].stopped := false;
      sender[l].timely := false;
      lane[l].state := SEARCHING;
      undefine lane[l].symbol;
      lane[l].enabled := true;
      lane[l].sampled := false;
      lane[l].flushed := false;
      lane[l].clean := false;
      lane[l].own := 0;
    endfor;
    timer := 0;
    since := PERIOD;
    offset := OFFSET_A;
    phase := p;
    budget := EVENTS;
    calm := 0;
    credit := CREDIT_MAX;
    active := false;
    undefine beat;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "released lanes agree with the symbol"
  forall l : link_t do
    (lane[l].state = RELEASED -> active & beat < BEATS) &
    (lane[l].state = CHECKING -> active & beat = BEATS)
  end;

liveness "symbol ends"
  !active | beat = BEATS;
