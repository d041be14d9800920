#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : testbench plans and expected results from the model
# ==============================================================================

import argparse
import functools
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ctx_model as model  # noqa: E402

P = model.SYMBOL_CYCLES
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

DATA_IDS     = 16
MAX_SLOTS    = 4
SLOT_WORDS   = 64
LINK_WORDS   = 8
COUNTER_BASE = 16 + MAX_SLOTS * SLOT_WORDS
PLAN_WORDS   = COUNTER_BASE + 32
PLAN_TAG     = 0xC7A50001
NO_LANE      = 0xFFFFFFFF

# Software timing, in core cycles
FIRST_OFFSET  = 300          # SYM_OFFSET written before the first core reset release
FIRST_MARGIN  = 5            # header lead guessed for slot 0, before any HEADER_TIME
MARGIN        = 6            # header lead once HEADER_TIME is known
EARLY_LEAD    = 60           # header lead that fills the FIFO before the strobe
RESTART_LEAD  = 15           # least lead of a header sent twice, whose second copy then meets the early level
AXI_DELAY     = 4            # bench issue to register write, roughly
AXI_CLEAR     = 5            # strobe cycle to the cleared registers: the third axi_clk edge after a pin inside it
QUIET_CYCLES  = 3000         # cycles after a run in which the bench clears the counters
LOOPBACK      = 40

ACTIONS = {"none": 0, "on": 1, "late": 2, "early": 3, "badsync": 4, "badlink": 5, "crcbad": 6,
           "premature": 7, "stop": 8, "skew": 9, "continue": 10, "restart": 11, "holdcrc": 12}
RESETS = {None: 0, "core": 1, "link": 2, "axi": 3, "axi_strobe": 5}
LINK_RESET_PHASED = 4          # a link reset placed against the core clock edge

FLAG_LOOPBACK   = 1
FLAG_TABLE_CRC  = 4
FLAG_PARTIAL    = 8


# ------------------------------------------------------------------------------
# Test data
# ------------------------------------------------------------------------------
def mix(value):
    value &= model.MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & model.MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & model.MASK32
    value ^= value >> 16
    return value


def sample(data_id, line, tone):
    return mix(((data_id << 16) | (line << 12) | tone) ^ 0x6A09E667)


@functools.lru_cache(maxsize=None)
def link_samples(data_id, link):
    words = []
    for word in range(model.SAMPLES):
        tile, rest = divmod(word, model.TILE_WORDS)
        line_in_link, tone = divmod(rest, 64)
        words.append(sample(data_id, 4 * link + line_in_link, 64 * tile + tone))
    return tuple(words)


def vec_word(data_id, tile, word):
    tone, group = divmod(word, 4)
    return sum(sample(data_id, 4 * group + lane, 64 * tile + tone) << (32 * lane) for lane in range(4))


# ------------------------------------------------------------------------------
# Run plans
# ------------------------------------------------------------------------------
@dataclass
class Action:
    kind: str = "on"
    param: int = 0
    full_rate: bool = False


@dataclass
class Slot:
    actions: list
    enables: int = 0xF
    enable_write: int = 0          # cycles after the previous strobe
    offset_delta: int = 0
    offset_write: int = 0          # cycles after this strobe
    gap: int = 0
    reset: str | None = None
    reset_time: int = 0
    reset_length: int = 0
    reset_phase: int | None = None     # ps after a core rising edge, for a link reset
    offset_restore: int = 0            # strobe to the SYM_OFFSET write, after an axi reset in the strobe cycle
    rebase: bool = False
    margin: int = MARGIN


@dataclass
class Run:
    name: str
    slots: list
    data_base: int
    ppm: int = 0
    skip: int = 0
    flags: int = FLAG_LOOPBACK
    end: int = 21000
    phase: int = 7076                  # link_clk first rising edge, in ps
    drop_tolerance: dict = field(default_factory=dict)


def on_all(**extra):
    return [Action("on", **extra) for _ in range(model.LINKS)]


def runs():
    """The plan-driven runs of the bench.

    Each run has its own link clock phase. The four runs with a stalled link
    (skew, link_events, loopback_slow and offset) place the link edges at
    different points of the quarter core period that the 4:5 ratio repeats,
    and stop the lagging link at a different word modulo 4.
    """
    plans = []

    plans.append(Run("workload", [Slot(on_all(), margin=FIRST_MARGIN), Slot(on_all()), Slot(on_all())],
                     data_base=0, flags=FLAG_LOOPBACK | FLAG_TABLE_CRC, end=21600, phase=7076))

    plans.append(Run("reset_core", [Slot(on_all(), margin=FIRST_MARGIN, reset="core", reset_time=19000, reset_length=40, rebase=True),
                                    Slot(on_all()), Slot(on_all())],
                     data_base=3, ppm=-40, flags=FLAG_LOOPBACK | FLAG_TABLE_CRC | FLAG_PARTIAL, end=4000, phase=1200))

    # the link reset falls at a point of the symbol drawn once with a fixed seed
    link_reset = random.Random(5).randrange(1000, 19000)
    plans.append(Run("reset_link", [Slot(on_all(), margin=FIRST_MARGIN, reset="link", reset_time=link_reset, reset_length=40),
                                    Slot(on_all())],
                     data_base=6, ppm=60, flags=FLAG_LOOPBACK | FLAG_TABLE_CRC | FLAG_PARTIAL, end=4000, phase=9800))

    plans.append(Run("reset_axi", [Slot(on_all(), margin=FIRST_MARGIN, reset="axi", reset_time=9000, reset_length=40),
                                   Slot(on_all())],
                     data_base=8, ppm=-20, flags=FLAG_LOOPBACK | FLAG_TABLE_CRC | FLAG_PARTIAL, end=2400, phase=4400))

    # Slot 1: links 0, 1 and 3 run the tolerated 8 words ahead of link 2, which stops after tile 23.
    # Slot 2 (stall_high_water): the same skew at the full rate, and link 2 stops after its header.
    # Slot 3 (early_restart): links 0, 1 and 3 each send their header twice, so the second reaches
    # the head at the early level, one, two and a few cycles before the strobe.
    ahead = model.SKEW_WORDS
    skew = [Action("skew", ahead), Action("skew", ahead), Action("stop", 24 * model.TILE_WORDS), Action("skew", ahead)]
    header_only = [Action("skew", ahead), Action("skew", ahead), Action("stop", 0), Action("skew", ahead)]
    restart = [Action("restart", 0), Action("restart", 1), Action("on"), Action("restart", 2)]
    plans.append(Run("skew", [Slot(on_all(), margin=FIRST_MARGIN, gap=20), Slot(skew, gap=20, margin=2),
                              Slot(header_only, margin=2), Slot(restart)],
                     data_base=10, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=2400, phase=300))

    # Link 3, the only one released in slot 1, stops, so the next strobe finds the symbol unfinished.
    # Link 2 is enabled again 5000 cycles into slot 1, and its slot 2 header is early; the enable
    # sampled at the slot 1 strobe still holds then, so that early discard counts nothing.
    # The slot 0 link reset is placed so that the core side's clear begins in a cycle without
    # a beat, and the unfinished tile must still leave vec_out as zeros in every word.
    events = [Action("late"), Action("early"), Action("on"), Action("stop", 10000)]
    stalled = [Action("on"), Action("stop", 1025), Action("early"), Action("on")]
    plans.append(Run("link_events", [Slot(on_all(), margin=FIRST_MARGIN, reset="link", reset_time=15002, reset_length=30),
                                     Slot(events, enables=0b1011, enable_write=5000),
                                     Slot(stalled, enables=0xF, enable_write=5000)],
                     data_base=12, ppm=30, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=2400, phase=9500))

    # In slot 1 link 0 alone runs at the full rate of a 2 percent fast clock, and its FIFO
    # overflows after about 500 beats; the pointer crossings move that by a few words.
    # In slot 2 the next header of link 3 reaches the head while link 2, the only other
    # released link, is empty. No beat reaches the header, so the next strobe finds the
    # symbol unfinished with link 3 still released.
    errors = [Action("badsync"), Action("badlink"), Action("crcbad"), Action("premature", 9000)]
    overflow = [Action("on", full_rate=True), Action("crcbad"), Action("on"), Action("continue")]
    held = [Action("badlink"), Action("badsync"), Action("stop", 6000), Action("premature", 6000)]
    quiet = [Action("none") for _ in range(model.LINKS)]
    plans.append(Run("errors", [Slot(errors, margin=FIRST_MARGIN), Slot(overflow), Slot(held), Slot(quiet)],
                     data_base=14, ppm=20000, skip=51, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=3000,
                     drop_tolerance={(1, 0): 300}, phase=2600))

    # The links gain about 1.6 words on the aligner's pace in a symbol. At 500 ppm they
    # gained 8 and overflowed a 16-word FIFO, which is right for a clock that far off.
    # Links 1 and 3 send a bad CRC word. Link 3 runs three words ahead of link 0 in
    # slot 0, so its CRC word waits at the head when the symbol ends.
    crc_errors = [Action("on"), Action("crcbad"), Action("on"), Action("crcbad")]
    plans.append(Run("loopback_fast", [Slot(crc_errors, margin=FIRST_MARGIN), Slot(on_all())],
                     data_base=1, ppm=100, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=2400, phase=13100))
    # disable_before_crc: link 1 holds its CRC word back until 40 cycles after the next strobe,
    # and its enable is cleared after its last sample, so that strobe finds it released and disabled
    stalled = [Action("on"), Action("holdcrc", 40), Action("stop", 12002), Action("on")]
    disabled = [Action("on"), Action("none"), Action("on"), Action("on")]
    plans.append(Run("loopback_slow", [Slot(stalled, margin=FIRST_MARGIN),
                                       Slot(disabled, enables=0b1101, enable_write=21000)],
                     data_base=4, ppm=-500, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=2400, phase=7360))

    stalled = [Action("stop", 7003), Action("on"), Action("on"), Action("on")]
    plans.append(Run("offset", [Slot(on_all(), margin=FIRST_MARGIN, offset_delta=1000, offset_write=5000),
                                Slot(stalled, offset_delta=-3000, offset_write=5000),
                                Slot(on_all())],
                     data_base=7, ppm=-60, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=1000, phase=5230))

    # Link resets placed a quarter of a core period apart against the core clock edge, three
    # while the links are released and one while their headers wait four cycles before the
    # strobe. The bench adds +reset_phase_ps to every placement. The slot 1 reset falls in
    # the valid gap after tile 32, when every receive FIFO is empty, and the slot 2 reset
    # leaves the read pointers where a level taken against a cleared write pointer passes
    # the early level, so that a pointer synchronizer seeing the reset before the FIFO clear
    # would count a stall and an early event on every link.
    quarter = 2830
    plans.append(Run("reset_link_phase",
                     [Slot(on_all(), margin=FIRST_MARGIN, reset="link", reset_time=5000, reset_length=40, reset_phase=0),
                      Slot(on_all(), gap=10, reset="link", reset_time=10958, reset_length=40, reset_phase=quarter),
                      Slot(on_all(), reset="link", reset_time=17006, reset_length=40, reset_phase=2 * quarter),
                      Slot(on_all(), reset="link", reset_time=-4, reset_length=40, reset_phase=3 * quarter)],
                     data_base=2, flags=FLAG_LOOPBACK | FLAG_PARTIAL, end=2400, phase=3300))

    # The axi reset falls inside the core cycle of the slot 1 strobe, at SYM_OFFSET 5,000, and
    # SYM_OFFSET is written again only after the timer has passed 0, 17,080 cycles later. The
    # registers clear after the synchronizer, so the strobe releases the links as planned and
    # the next one follows a symbol period later.
    plans.append(Run("reset_axi_strobe",
                     [Slot(on_all(), margin=FIRST_MARGIN, offset_delta=4700, offset_write=5000),
                      Slot(on_all(), reset="axi_strobe", reset_length=40, offset_restore=18000),
                      Slot(on_all())],
                     data_base=5, flags=FLAG_LOOPBACK | FLAG_TABLE_CRC | FLAG_PARTIAL, end=2400, phase=6100))
    return plans


# ------------------------------------------------------------------------------
# Model runs
# ------------------------------------------------------------------------------
def slot_frames(run, grid):
    """Model frames of every link, and the data and header of each slot's frame."""
    frames = [[] for _ in range(model.LINKS)]
    sent = [[None] * len(run.slots) for _ in range(model.LINKS)]
    for number, slot in enumerate(run.slots):
        strobe = grid[number]
        for link, action in enumerate(slot.actions):
            data_id = (run.data_base + number) % DATA_IDS
            samples = list(link_samples(data_id, link))
            header = model.header_word(link, number)
            crc = model.crc32(samples)
            lead = slot.margin
            extra = None
            send_header = True
            repeat = False
            crc_cycle = None
            if action.kind == "none":
                continue
            if action.kind == "late":
                lead = -1
            elif action.kind == "early":
                lead = EARLY_LEAD
            elif action.kind == "badsync":
                header = model.header_word(link, number, sync=0x5A)
            elif action.kind == "badlink":
                header = model.header_word((link + 1) % model.LINKS, number)
            elif action.kind == "crcbad":
                crc ^= 1
            elif action.kind == "premature":
                samples = samples[:action.param]
                crc = None
                extra = model.header_word(link, number + 1)
            elif action.kind == "stop":
                samples = samples[:action.param]
                crc = None
            elif action.kind == "skew":
                lead = slot.margin + round(action.param * model.LINK_CORE_RATIO)
            elif action.kind == "continue":
                send_header = False
            elif action.kind == "restart":
                lead = RESTART_LEAD + action.param
                repeat = True
            elif action.kind == "holdcrc":
                crc_cycle = grid[number + 1] + action.param
            skip = 0 if action.full_rate else run.skip
            frame = model.LinkFrame(strobe - lead, samples, header, crc, send_header, slot.gap, skip, extra, run.ppm,
                                    repeat, crc_cycle)
            frames[link] += model.frame_words(frame)
            sent[link][number] = data_id
    for link in range(model.LINKS):
        frames[link].sort(key=lambda word: word.visible)
    return frames, sent


def simulate(run, extra=0):
    grid = [number * P for number in range(len(run.slots))]
    if any(slot.offset_delta for slot in run.slots):
        grid = offset_grid(run)
    frames, sent = slot_frames(run, grid)
    receiver = model.Receiver(frames, FIRST_OFFSET, run.slots[0].enables)
    receiver.reset("core", -FIRST_OFFSET - 10, 10)
    receiver.reset("link", -FIRST_OFFSET - 10, 10)
    offset = FIRST_OFFSET
    for number, slot in enumerate(run.slots):
        strobe = grid[number]
        if number and slot.enable_write:
            receiver.write_enables(grid[number - 1] + slot.enable_write + AXI_DELAY, slot.enables)
        if slot.offset_delta:
            offset = (offset + slot.offset_delta) % P
            receiver.write_offset(strobe + slot.offset_write + AXI_DELAY, offset)
        if slot.reset in ("core", "link"):
            receiver.reset(slot.reset, strobe + slot.reset_time, slot.reset_length)
        if slot.reset == "axi":
            begin = strobe + slot.reset_time
            receiver.write_enables(begin, 0)
            receiver.write_offset(begin, 0)
            receiver.write_enables(begin + slot.reset_length + AXI_DELAY, run.slots[number + 1].enables if number + 1 < len(run.slots) else slot.enables)
            receiver.write_offset(begin + slot.reset_length + AXI_DELAY + 2, offset)
        if slot.reset == "axi_strobe":
            receiver.write_enables(strobe + AXI_CLEAR, 0)
            receiver.write_offset(strobe + AXI_CLEAR, 0)
            receiver.write_enables(strobe + slot.reset_length + AXI_DELAY, run.slots[number + 1].enables if number + 1 < len(run.slots) else slot.enables)
            receiver.write_offset(strobe + slot.offset_restore + AXI_DELAY, offset)
    end = grid[-1] + run.end + extra
    start = -FIRST_OFFSET - 10
    rebase = [number for number, slot in enumerate(run.slots) if slot.rebase]
    if rebase:
        # software reads HEADER_TIME after the next slot's headers and sets SYM_OFFSET from them
        when = grid[rebase[0] + 1] + 300
        receiver.run(start, when)
        kept = receiver.symbols
        times = [link.header_time for link in receiver.links if link.header_time >= 0]
        latest = max(times, key=lambda time: (time - times[0] + P // 2) % P)
        receiver.offset = (latest + MARGIN) % P
        receiver.symbols = []
        receiver.run(when, end)
        receiver.symbols = kept + receiver.symbols
    else:
        receiver.run(start, end)
    return grid, sent, receiver


def offset_grid(run):
    grid = [0]
    offset = FIRST_OFFSET
    writes = []
    for number, slot in enumerate(run.slots[:-1]):
        if slot.offset_delta:
            offset = (offset + slot.offset_delta) % P
            writes.append((grid[number] + slot.offset_write + AXI_DELAY, offset))
        receiver = model.Receiver([[] for _ in range(model.LINKS)], FIRST_OFFSET, 0)
        receiver.reset("core", -FIRST_OFFSET - 10, 10)
        for when, value in writes:
            receiver.write_offset(when, value)
        receiver.run(-FIRST_OFFSET - 10, grid[number] + 3 * P)
        grid.append(min(cycle for cycle in receiver.strobes if cycle > grid[number]))
    return grid


# ------------------------------------------------------------------------------
# Plan files
# ------------------------------------------------------------------------------
def expected_lanes(run, grid, sent, receiver):
    """Per slot: whether a symbol begins, its tile window, and each lane's source and drop window."""
    slots = []
    by_strobe = {symbol.strobe: symbol for symbol in receiver.symbols}
    for number, slot in enumerate(run.slots):
        symbol = by_strobe.get(grid[number])
        if symbol is None:
            slots.append((0, 0, 0, [(NO_LANE, 0, 0)] * model.LINKS))
            continue
        tiles = symbol.tiles_sent
        low, high = tiles, tiles
        if symbol.cut == "core reset":
            low, high = max(tiles - 1, 0), tiles + 1
        last = number == len(run.slots) - 1
        if last and run.flags & FLAG_PARTIAL:
            low = 0
        lanes = []
        for link in range(model.LINKS):
            if link not in symbol.released:
                lanes.append((NO_LANE, 0, 0))
                continue
            drop = symbol.drop_beat[link]
            tolerance = run.drop_tolerance.get((number, link), 0)
            drop_low, drop_high = max(drop - tolerance, 0), min(drop + tolerance, model.SAMPLES)
            if slot.reset == "link":
                drop_low = max(drop - model.TILE_WORDS, 0)
                drop_high = min(drop + model.TILE_WORDS, model.SAMPLES)
            if symbol.cut == "core reset" and drop == model.SAMPLES:
                drop_low = 0
            lanes.append((sent[link][number], drop_low, drop_high))
        slots.append((1, low, high, lanes))
    return slots


SPACING_ANY, SPACING_EXACT, SPACING_PACE = 0, 1, 2


def exact_spacing(receiver, grid, number, slot):
    """How strictly the bench holds the symbol's tiles to the 320-cycle cadence.

    Tiles of a whole symbol at the nominal link rate are exactly 320 cycles
    apart, and a link reset leaves that cadence unchanged. Across a drop or
    with a drifting link clock the cadence may move by one cycle as the beats
    pass from the links' pace to the aligner's own, so 319 to 321 cycles are
    accepted there.
    """
    symbol = next((s for s in receiver.symbols if s.strobe == grid[number]), None)
    # after a deadline the pace credit is mid-pattern at the next strobe, so only tiles of whole symbols are held
    if symbol is None or symbol.cut == "deadline" or slot.gap or len(symbol.tile_done) < 2:
        return SPACING_ANY
    steps = {later - earlier for earlier, later in zip(symbol.tile_done, symbol.tile_done[1:])}
    if not steps <= {model.TILE_SLOT - 1, model.TILE_SLOT, model.TILE_SLOT + 1}:
        return SPACING_ANY
    dropped = any(beat < model.SAMPLES for beat in symbol.drop_beat)
    if steps == {model.TILE_SLOT} and (not dropped or slot.reset == "link"):
        return SPACING_EXACT
    return SPACING_PACE


def counter_values(receiver):
    return [link.counts for link in receiver.links], receiver.deadline_misses


def plan_words(run):
    grid, sent, receiver = simulate(run)
    # The bench clears every counter after the run and expects 0, where no event follows.
    _, _, later = simulate(run, extra=QUIET_CYCLES)
    quiet = QUIET_CYCLES if counter_values(later) == counter_values(receiver) else 0
    lanes = expected_lanes(run, grid, sent, receiver)
    words = [0] * PLAN_WORDS
    words[0:12] = [PLAN_TAG, len(run.slots), run.ppm & model.MASK32, run.flags, LOOPBACK,
                   FIRST_OFFSET, run.skip, run.end, FIRST_MARGIN, run.phase, model.RX_FIFO_DEPTH, quiet]
    for number, slot in enumerate(run.slots):
        base = 16 + number * SLOT_WORDS
        begins, low, high, lane_list = lanes[number]
        words[base:base + 16] = [grid[number], slot.enables, slot.enable_write, slot.offset_delta & model.MASK32,
                                 slot.offset_write, slot.gap, begins, low, high,
                                 RESETS[slot.reset] if slot.reset_phase is None else LINK_RESET_PHASED,
                                 slot.reset_time, slot.reset_length, int(slot.rebase),
                                 exact_spacing(receiver, grid, number, slot), slot.margin,
                                 slot.reset_phase or 0]
        for link, action in enumerate(slot.actions):
            at = base + 16 + link * LINK_WORDS
            data_id = (run.data_base + number) % DATA_IDS
            source, drop_low, drop_high = lane_list[link]
            words[at:at + LINK_WORDS] = [ACTIONS[action.kind], action.param, data_id, number,
                                         source, drop_low, drop_high, int(action.full_rate)]
        words[base + 16 + model.LINKS * LINK_WORDS] = slot.offset_restore
    for link in receiver.links:
        for index, name in enumerate(model.COUNTERS):
            words[COUNTER_BASE + 6 * link.number + index] = link.counts[name]
    words[COUNTER_BASE + 24] = receiver.deadline_misses
    words[COUNTER_BASE + 25] = 0
    for link in receiver.links:
        words[COUNTER_BASE + 26 + link.number] = link.least_high_water
    words[COUNTER_BASE + 30] = sum(1 << number for number in receiver.stall_witnesses)
    words[COUNTER_BASE + 31] = model.STALL_LEVEL if receiver.stall_witnesses else 0
    return words, grid, receiver


# ------------------------------------------------------------------------------
# Scatter schedule
# ------------------------------------------------------------------------------
VEC_TAG = 0xC7A50002
VEC_RUN_WORDS = 8
NO_CRC = 0xFFFFFFFF
OUTCOMES = {model.ACCEPTED: 1, model.ZERO: 2, model.NOT_SENT: 3, model.IGNORED: 4, model.QUEUE_FULL: 5}


def vec_in_schedule():
    """Runs of consecutive vec_in words: (start, length, symbol start, data id, tile, first word)."""
    schedule = []
    time = 0

    def add(start, length, first, data_id, tile, word=0):
        schedule.append((start, length, first, data_id, tile, word))

    # words before the first vec_in_start are ignored and not counted
    add(-320, 64, 0, 8, 0)

    # symbol A: gapped, minimum spacing, early, late then 316, and two extra tiles
    add(0, 256, 1, 8, 0)
    add(320, 256, 0, 8, 1)
    add(640, 200, 0, 8, 2)
    add(956, 256, 0, 8, 3)
    add(1275, 256, 0, 8, 4)
    add(1600, 256, 0, 8, 5)
    add(1970, 256, 0, 8, 6)
    add(2286, 256, 0, 8, 7)
    time = 2290
    for tile in range(8, 66):
        time += 320
        add(time, 256, 0, 8, tile % model.TILES)

    # symbol B: the tile after vec_in_start at the least spacing, then every tile
    # four cycles ahead of its slot, and cut after 20 tiles by the start of symbol C
    time += 323
    add(time, 256, 1, 9, 0)
    time += 316
    add(time, 256, 0, 9, 1)
    for tile in range(2, 20):
        time += 320
        add(time, 256, 0, 9, tile)

    # symbol C: vec_in_start four cycles ahead of its slot, so the next tile 318
    # cycles later is early; then a tile with a gap inside, which splits into two
    # runs and leaves the slot running ahead
    time += 323
    add(time, 256, 1, 10, 0)
    add(time + 318, 256, 0, 10, 1)
    time += 4 + 640
    add(time, 100, 0, 10, 2, 0)
    add(time + 110, 156, 0, 10, 2, 100)
    for tile in range(3, 5):
        time += 320
        add(time, 256, 0, 10, tile)

    # symbol D: tile 1 comes 240 cycles late and every later tile 316 cycles
    # after the one before. The slot follows the late tile, so tile 2 is four
    # cycles ahead of its slot and accepted, and from tile 3 on every tile is
    # more than four cycles ahead and sent as zeros. They fall behind the
    # links, so tile 60 drains and tile 61 waits when tiles 62 and 63 arrive
    # as one word each, and the four fill the zero-tile queue.
    time += 660
    add(time, 256, 1, 11, 0)
    time += 560
    base = time
    add(time, 256, 0, 11, 1)
    for tile in range(2, 62):
        time += 316
        add(time, 256, 0, 11, tile)
    time += 316
    add(time, 1, 0, 11, 62)
    add(time + 2, 1, 0, 11, 63)

    # symbol D2: its tile 0 is one word with vec_in_start and finds the queue
    # full, so it sends nothing and no word of D2 carries the start of a
    # frame. Its next tiles come at their slots and are accepted, and every
    # framer, idle after D's CRC word, discards them.
    add(time + 4, 1, 1, 15, 0)
    time = base + 62 * model.TILE_SLOT + model.FIRST_SLOT
    for tile in range(1, 3):
        time += model.TILE_SLOT
        add(time, 256, 0, 15, tile)

    # symbol E: its tile 0 is cut after 100 words by the vec_in_start of symbol
    # F, so it counts as gapped. F's tile 0 is early and sent as zeros, and its
    # next two tiles come at their slots.
    time += 600
    add(time, 100, 1, 12, 0)
    add(time + 100, 256, 1, 13, 0)
    time += 643
    add(time, 256, 0, 13, 1)
    time += 320
    add(time, 256, 0, 13, 2)
    return schedule


def vec_in_words(schedule=None, queue_full=1, flags=0):
    schedule = vec_in_schedule() if schedule is None else schedule
    runs = [model.VecRun(start, length, bool(first)) for start, length, first, _, _, _ in schedule]
    tiles, errors = model.vec_in_rules(runs)

    def tile_words(tile):
        entry = schedule[runs.index(tile.run)]
        return [vec_word(entry[3], entry[4], word) for word in range(model.TILE_WORDS)]

    model.zero_queue(tiles)
    assert sum(tile.outcome == model.QUEUE_FULL for tile in tiles) == queue_full
    frames = model.transmit_frames(tiles, tile_words)
    words = [VEC_TAG, len(schedule), errors, len(frames)]
    words += [flags, 0, 0, 0]
    for entry, tile in zip(schedule, tiles):
        words += list(entry) + [OUTCOMES[tile.outcome], tile.tile & model.MASK32]
    for frame in frames:
        for samples, crc in frame:
            words += [len(samples), NO_CRC if crc is None else crc]
    return words


# ------------------------------------------------------------------------------
# Runs of early and one-word vec_in tiles
# ------------------------------------------------------------------------------
VEC_NO_IDLE = 1              # no framer meets an unflagged tile while idle


def next_slot(schedule, symbol_start=False):
    """Slot of the next vec_in tile under the specification's rule."""
    runs = [model.VecRun(start, length, bool(first)) for start, length, first, _, _, _ in schedule]
    tiles, _ = model.vec_in_rules(runs)
    last = tiles[-1]
    return model.slot_base(last.slot, last.run.start) + (model.FIRST_SLOT if symbol_start else model.TILE_SLOT)


class Precoder:
    """Builds a schedule tile by tile, with each start given against the next slot."""

    def __init__(self, data_id):
        self.schedule = []
        self.data_id = data_id
        self.tile = 0

    def send(self, lead=0, length=model.TILE_WORDS, start=None, symbol_start=False):
        if start is None:
            start = next_slot(self.schedule, symbol_start) - lead if self.schedule else 0
        if symbol_start:
            self.data_id += 1
            self.tile = 0
        self.schedule.append((start, length, int(symbol_start or not self.schedule), self.data_id, self.tile, 0))
        self.tile += 1

    def burst(self, count, spacing=2, length=1):
        first = next_slot(self.schedule)
        for index in range(count):
            self.send(start=first + spacing * index, length=length)

    def probe(self):
        # one tile five cycles ahead of its slot, discarded, then one four cycles ahead, accepted
        self.send(lead=5)
        self.send(lead=4)
        self.send()
        self.send()


def vec_in_early_schedule():
    """Early and one-word tiles that stay within the zero-tile queue, each run followed by probe tiles.

    A one-word tile on its slot and one, two and three more two cycles
    apart, a one-word tile straight after the last word of an accepted
    tile, and ten whole tiles back to back, 64 cycles further ahead of the
    slot each. The last leaves the slot 960 cycles after its start.
    """
    precoder = Precoder(20)
    precoder.send()
    for _ in range(3):
        precoder.send()
    for count in (1, 2, 3):
        precoder.burst(count)
        precoder.probe()
    last = precoder.schedule[-1][0]
    precoder.send(start=last + model.TILE_WORDS, length=1)
    precoder.probe()
    precoder.send()
    for _ in range(10):
        precoder.send(start=precoder.schedule[-1][0] + model.TILE_WORDS)
    precoder.probe()
    precoder.send(lead=4, symbol_start=True)
    precoder.send()
    precoder.send()
    return precoder.schedule


def vec_in_burst_schedule():
    """Ten one-word tiles two cycles apart, from the slot of tile 6 on.

    Three queue behind the draining tile and seven send nothing. From the
    fifth of them on, the base stands 1,025 cycles after the start, so the
    slot of the next tile lies 1,345 cycles after the last of them, and the
    probe tile five cycles ahead of it must be discarded.
    """
    precoder = Precoder(24)
    precoder.send()
    for _ in range(5):
        precoder.send()
    precoder.burst(10)
    precoder.probe()
    precoder.send(lead=4, symbol_start=True)
    precoder.send()
    return precoder.schedule


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def crc_words():
    return [model.crc32(link_samples(data_id, link)) for data_id in range(DATA_IDS) for link in range(model.LINKS)]


def order_words():
    return [(link << 8) | word for link, word in model.tile_order()]


def check_banks():
    """Every link beat and every vec word touches each of the four banks once."""
    for tone in range(64):
        for line_in_link in range(4):
            banks = {model.gather_bank(link, line_in_link, tone) for link in range(model.LINKS)}
            assert len(banks) == 4, (tone, line_in_link)
        for group in range(4):
            banks = {model.gather_bank(group, lane, tone) for lane in range(4)}
            assert len(banks) == 4, (tone, group)
    addresses = {(model.gather_bank(link, line, tone), model.gather_address(buffer, link, line, tone))
                 for buffer in range(2) for link in range(4) for line in range(4) for tone in range(64)}
    assert len(addresses) == 2 * model.TILE_WORDS * 4


READ, WRITE, READ_LIVE = 0, 1, 2
SCRIPT_ROW = 7
RUN_OFFSET, RUN_ENABLES = 4000, 0x7


def register_script():
    """Register accesses of the axi run with the responses and values that the model gives.

    The run has already written SYM_OFFSET and LINK_ENABLE before the core reset ends.
    """
    registers = model.RegisterFile()
    registers.write(0x008, RUN_OFFSET)
    registers.write(0x004, RUN_ENABLES)
    rows = []

    def read(address, delay=0):
        value, response = registers.read(address)
        kind = READ_LIVE if address == 0x010 else READ
        rows.append((kind, address, value, 0xF, response, 0, delay))

    def write(address, data, strobe=0xF, order=0, delay=0):
        response = registers.write(address, data, strobe)
        rows.append((WRITE, address, data, strobe, response, order, delay))

    for register in model.register_map():
        read(register.address)
    write(0x000, 0)
    read(0x000)
    write(0x00C, model.MASK32)
    write(0x010, 0)
    write(0x13C, model.MASK32)
    read(0x13C)
    write(0x004, 0xFFFFFFF5)
    read(0x004)
    write(0x004, 0xA, strobe=0)
    read(0x004)
    for order in range(3):
        write(0x004, 8 + order, order=order, delay=order)
        read(0x004, delay=3 - order)
    write(0x008, 22080)
    read(0x008)
    write(0x008, 22079)
    read(0x008)
    for number, address in enumerate((0x020, 0x0FC, 0x180, 0x1FC, 0xFFC)):
        read(address)
        write(address, model.MASK32, order=number % 3)
    write(0x004, RUN_ENABLES)
    read(0x004)
    return [len(rows)] + [word for row in rows for word in row]


def hex_text(title, words):
    lines = [f"// generated by model/gen_cases.py: {title}; do not edit"]
    lines += [f"{word & model.MASK32:08x}" for word in words]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the bench's plans and expected results into tests/cases")
    parser.add_argument("--show", action="store_true", help="print each run's strobes, symbols and counters")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    arguments = parser.parse_args()
    model.self_check()
    check_banks()

    files = {
        "crc.hex": hex_text("CRC-32 of the samples of each data set and link", crc_words()),
        "order.hex": hex_text("link and link word of each vec word lane", order_words()),
        "registers.hex": hex_text("count, then kind, address, data, strobe, response, order and delay of each access",
                                  register_script()),
        "vec_in.hex": hex_text("vec_in schedule, outcome of each run and transmit frames", vec_in_words()),
        "vec_in_early.hex": hex_text("vec_in schedule, outcome of each run and transmit frames",
                                     vec_in_words(vec_in_early_schedule(), 0, VEC_NO_IDLE)),
        "vec_in_burst.hex": hex_text("vec_in schedule, outcome of each run and transmit frames",
                                     vec_in_words(vec_in_burst_schedule(), 7, VEC_NO_IDLE)),
    }
    for run in runs():
        words, grid, receiver = plan_words(run)
        files[f"plan_{run.name}.hex"] = hex_text(f"plan and expected results of the {run.name} run", words)
        if run.name == "workload":
            # 64 tiles at the links' rate take 20,480 of the symbol's 22,080 cycles
            done = receiver.symbols[0].tile_done
            assert len(done) == model.TILES and done[-1] - done[0] == (model.TILES - 1) * model.TILE_SLOT
        if arguments.show:
            print(f"{run.name}: grid {grid} strobes {receiver.strobes} misses {receiver.deadline_misses}")
            for symbol in receiver.symbols:
                print(f"  symbol at {symbol.strobe}: released {symbol.released} drop {symbol.drop_beat} "
                      f"tiles {symbol.tiles_sent} cut '{symbol.cut}'")
            for link in receiver.links:
                print(f"  link {link.number}: {link.counts} high water {link.high_water} "
                      f"least {link.least_high_water}")
            print(f"  one of links {sorted(receiver.stall_witnesses)} held {model.STALL_LEVEL} words at a stall")

    if arguments.check:
        stale = [name for name, text in files.items()
                 if not (CASES / name).is_file() or (CASES / name).read_text() != text]
        for name in stale:
            print(f"tests/cases/{name} differs from what the model gives")
        sys.exit(1 if stale else 0)
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (CASES / name).write_text(text)


if __name__ == "__main__":
    main()
