-- ============================================================================
-- tile_handoff.m : gather tile buffers, fill stall and read pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BUFFERS   : 2;
  LANES     : 2;                 -- links in a beat, lines in a vec word
  LINES     : 2;                 -- lines of one link
  TONES     : 1;                 -- two-beat tiles, the size at which the fill needs its stall
  BANKS     : 2;
  WORDS     : LINES * TONES;     -- beats in a tile, and vec words
  SAMPLES   : LANES * LINES * TONES;
  CELLS     : BUFFERS * SAMPLES / BANKS;
  PACE_MAX  : 8;
  PACE_GAIN : 4;
  PACE_COST : 5;
  LATENCY   : 6;                 -- last write to first vec word
  CADENCE   : PACE_COST * WORDS / PACE_GAIN;   -- least cycles between completed tiles

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  buffer_t : 0..BUFFERS-1;
  lap_t    : 0..1;               -- how often the buffer has been filled, modulo 2
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  cell_t   : 0..CELLS-1;
  word_t   : 0..WORDS-1;
  count_t  : 0..WORDS;
  sample_t : 0..SAMPLES-1;
  age_t    : 0..LATENCY+1;

  value_t : record
    lap    : lap_t;
    sample : sample_t;
  end;

  values_t : array [bank_t] of value_t;

  owner_t : enum { FREE, FILL, DRAIN };

  stage_t : record
    valid  : boolean;
    buffer : buffer_t;
    word   : word_t;             -- beat on the write side, vec word on the read side
    value  : values_t;           -- in bank order, or in lane order after the read rotation
    age    : age_t;              -- cycles since the tile's last write, flag and word 0 only
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory   : array [bank_t] of array [cell_t] of value_t;
  owner    : array [buffer_t] of owner_t;
  lap      : array [buffer_t] of lap_t;     -- lap of the tile being filled or held
  fill     : buffer_t;
  beat     : word_t;
  credit   : 0..PACE_MAX;

  held     : stage_t;            -- beat register, in link order
  write    : stage_t;            -- write register, after the write rotation
  store    : stage_t;            -- SRAM input register, port 0
  flag     : stage_t;            -- tile-complete flag
  address  : stage_t;            -- read address register
  sram     : stage_t;            -- SRAM input register, port 1
  data     : stage_t;            -- data register
  rotate_r : stage_t;            -- read rotation register
  port     : stage_t;            -- vec_out register

  -- checker state
  written  : array [buffer_t] of count_t;
  read     : array [buffer_t] of count_t;   -- WORDS when no read is due
  out_lap  : array [buffer_t] of lap_t;
  out_tile : buffer_t;
  out_word : count_t;            -- next vec word expected, WORDS between tiles
  run      : 0..4;               -- beats in a row
  gap      : 0..CADENCE;         -- cycles since the last tile completed

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------

-- Sample number in the tile
function sample(link : lane_t; line : 0..LINES-1; tone : 0..TONES-1) : sample_t;
begin
  return (link * LINES + line) * TONES + tone;
end;

function beat_line(b : word_t) : 0..LINES-1;
begin
  return b / TONES;
end;

function beat_tone(b : word_t) : 0..TONES-1;
begin
  return b % TONES;
end;

function vec_tone(v : word_t) : 0..TONES-1;
begin
  return v / LANES;
end;

function vec_link(v : word_t) : lane_t;
begin
  return v % LANES;
end;

function bank(link : lane_t; line : 0..LINES-1; tone : 0..TONES-1) : bank_t;
begin
  return (link + line + tone) % BANKS;
end;

-- Address in the bank: the sample number less its bank bits, as
-- {buffer, n, j, t[5:2]} in the design.
function cell(b : buffer_t; link : lane_t; line : 0..LINES-1; tone : 0..TONES-1) : cell_t;
begin
  return (b * SAMPLES + sample(link, line, tone)) / BANKS;
end;

-- ----------------------------------------------------------------------------
-- Pipeline helpers
-- ----------------------------------------------------------------------------

procedure idle(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure older(var s : stage_t);
begin
  if !isundefined(s.age) & s.age <= LATENCY then
    s.age := s.age + 1;
  endif;
end;

procedure take_beat(b : buffer_t; w : word_t; l : lap_t; var s : stage_t);
begin
  idle(s);
  s.valid := true;
  s.buffer := b;
  s.word := w;
  for n : lane_t do
    s.value[n].lap := l;
    s.value[n].sample := sample(n, beat_line(w), beat_tone(w));
  endfor;
end;

-- Write rotation: link n of beat (j, t) goes to bank (n + j + t) mod BANKS.
procedure rotate_beat(h : stage_t; var s : stage_t);
var
  taken : array [bank_t] of boolean;
  k     : bank_t;
begin
  s := h;
  for i : bank_t do
    taken[i] := false;
  endfor;
  for n : lane_t do
    k := bank(n, beat_line(h.word), beat_tone(h.word));
    assert !taken[k] "two links of a beat in one bank";
    taken[k] := true;
    s.value[k] := h.value[n];
  endfor;
end;

-- Link of a beat in bank k
function beat_link(w : word_t; k : bank_t) : lane_t;
begin
  for n : lane_t do
    if bank(n, beat_line(w), beat_tone(w)) = k then
      return n;
    endif;
  endfor;
  error "no link of the beat in this bank";
end;

-- Line of a vec word in bank k
function vec_line(v : word_t; k : bank_t) : 0..LINES-1;
begin
  for j : 0..LINES-1 do
    if bank(vec_link(v), j, vec_tone(v)) = k then
      return j;
    endif;
  endfor;
  error "no line of the vec word in this bank";
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure core_cycle(offered : boolean);
var
  next_port     : stage_t;
  next_rotate_r : stage_t;
  next_data     : stage_t;
  next_sram     : stage_t;
  next_address  : stage_t;
  next_flag     : stage_t;
  next_store    : stage_t;
  next_write    : stage_t;
  next_held     : stage_t;
  n             : lane_t;
  j             : 0..LINES-1;
  issue         : boolean;
  expected      : value_t;
begin

  -- vec_out
  if port.valid then
    assert port.buffer = out_tile "a tile left out of order";
    if out_word = WORDS then
      assert port.word = 0 "a tile began in the middle";
      assert port.age = LATENCY "first word not six cycles after the last write";
      out_word := 0;
    endif;
    assert port.word = out_word "a vec word out of order";
    for i : 0..LINES-1 do
      expected.lap := out_lap[port.buffer];
      expected.sample := sample(vec_link(port.word), i, vec_tone(port.word));
      assert port.value[i] = expected "a vec word carries the wrong sample";
    endfor;
    out_word := out_word + 1;
    if out_word = WORDS then
      out_lap[out_tile] := 1 - out_lap[out_tile];
      out_tile := 1 - out_tile;
    endif;
  else
    assert out_word = WORDS "a gap inside a tile";
  endif;

  -- Beat, held while the fill buffer drains
  issue := offered & credit >= PACE_COST;
  if issue & beat = 0 then
    issue := owner[fill] = FREE;
  endif;
  idle(next_held);
  if issue then
    if beat = 0 then
      owner[fill] := FILL;
      lap[fill] := 1 - lap[fill];
    endif;
    take_beat(fill, beat, lap[fill], next_held);
    if beat = WORDS-1 then
      beat := 0;
      fill := 1 - fill;
    else
      beat := beat + 1;
    endif;
  endif;

  -- Rotation and data registers
  next_port := rotate_r;
  idle(next_rotate_r);
  if data.valid then
    next_rotate_r := data;
    for k : bank_t do
      next_rotate_r.value[vec_line(data.word, k)] := data.value[k];
    endfor;
  endif;

  -- Ownership, on the counts at the start of the cycle
  if store.valid then
    assert read[store.buffer] = WORDS "a buffer written while it is read";
  endif;

  -- Array read
  idle(next_data);
  if sram.valid then
    assert read[sram.buffer] < WORDS "a read of a buffer that is not complete";
    read[sram.buffer] := read[sram.buffer] + 1;
    next_data := sram;
    for k : bank_t do
      j := vec_line(sram.word, k);
      next_data.value[k] := memory[k][cell(sram.buffer, vec_link(sram.word), j, vec_tone(sram.word))];
    endfor;
  endif;

  -- Array write
  if store.valid then
    if store.word = 0 then
      written[store.buffer] := 0;
    endif;
    written[store.buffer] := written[store.buffer] + 1;
    if store.word = WORDS-1 then
      assert written[store.buffer] = WORDS "a tile completed with a beat missing";
      read[store.buffer] := 0;
    endif;
    for k : bank_t do
      n := beat_link(store.word, k);
      memory[k][cell(store.buffer, n, beat_line(store.word), beat_tone(store.word))] := store.value[k];
    endfor;
  endif;

  -- Read address, released after the last one
  next_sram := address;
  next_flag := flag;
  idle(next_address);
  if address.valid & address.word < WORDS-1 then
    next_address := address;
    next_address.word := address.word + 1;
    undefine next_address.age;
  elsif flag.valid then
    next_address := flag;
    next_address.word := 0;
    idle(next_flag);
  endif;
  if next_address.valid & next_address.word = WORDS-1 then
    owner[next_address.buffer] := FREE;
  endif;

  -- Tile-complete flag
  if write.valid & write.word = WORDS-1 then
    assert !next_flag.valid "a tile completed before the last one was taken";
    idle(next_flag);
    next_flag.valid := true;
    next_flag.buffer := write.buffer;
    next_flag.word := 0;
    next_flag.age := 0;
    owner[write.buffer] := DRAIN;
  endif;
  next_store := write;
  idle(next_write);
  if held.valid then
    rotate_beat(held, next_write);
  endif;

  -- Pace
  assert !(issue & run = 4) "five beats in five cycles";
  if issue then
    credit := credit + PACE_GAIN - PACE_COST;
    run := run + 1;
  elsif credit + PACE_GAIN > PACE_MAX then
    credit := PACE_MAX;
    run := 0;
  else
    credit := credit + PACE_GAIN;
    run := 0;
  endif;

  -- Tile cadence
  if write.valid & write.word = WORDS-1 then
    assert gap >= CADENCE "two tiles completed too close";
    gap := 1;
  elsif gap < CADENCE then
    gap := gap + 1;
  endif;

  -- Ages
  older(next_flag);
  older(next_address);
  older(next_sram);
  older(next_data);
  older(next_rotate_r);
  older(next_port);

  port := next_port;
  rotate_r := next_rotate_r;
  data := next_data;
  sram := next_sram;
  address := next_address;
  flag := next_flag;
  store := next_store;
  write := next_write;
  held := next_held;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset offered : boolean do
  rule "core cycle"
    true
  ==>
  begin
    core_cycle(offered);
  end;
end;

-- A deadline miss abandons the unfinished tile, and the next tile refills
-- its buffer from the first beat.
rule "deadline miss"
  beat != 0
==>
begin
  beat := 0;
  lap[fill] := 1 - lap[fill];
  owner[fill] := FREE;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  undefine memory;
  for b : buffer_t do
    owner[b] := FREE;
    lap[b] := 0;
    written[b] := WORDS;
    read[b] := WORDS;
    out_lap[b] := 1;
  endfor;
  fill := 0;
  beat := 0;
  credit := PACE_MAX;
  idle(held);
  idle(write);
  idle(store);
  idle(flag);
  idle(address);
  idle(sram);
  idle(data);
  idle(rotate_r);
  idle(port);
  out_tile := 0;
  out_word := WORDS;
  run := 0;
  gap := CADENCE;
end;
