# ==============================================================================
# ctx_model.py : port-level reference model of Ashtarak-CTX
# ==============================================================================

import math
import zlib
from collections import deque
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
SYMBOL_CYCLES = 22080
SAMPLES       = 16384
TILES         = 64
TILE_WORDS    = 256
LINKS         = 4
SYNC          = 0xA5
RX_FIFO_DEPTH = 16
EARLY_LEVEL   = RX_FIFO_DEPTH - 4
STALL_LEVEL   = RX_FIFO_DEPTH - 6
SKEW_WORDS    = RX_FIFO_DEPTH - 8
PACE_MAX      = 8
TILE_SLOT     = 320
FIRST_SLOT    = 323
SLOT_EARLY    = 4
SLOT_LEAD     = 1025
MASK32        = 0xFFFFFFFF

# Core cycles per link cycle at the nominal rates
LINK_CORE_RATIO = 1.25


# ------------------------------------------------------------------------------
# Link framing
# ------------------------------------------------------------------------------
def crc32(words):
    return zlib.crc32(b"".join((word & MASK32).to_bytes(4, "little") for word in words)) & MASK32


def header_word(link, index, sync=SYNC):
    return (sync << 24) | ((link & 0xFF) << 16) | (index & 0xFFFF)


def header_passes(word, link):
    return (word >> 24) == SYNC and ((word >> 16) & 0xFF) == link


def frame(link, index, samples):
    """(start, data) words of one link frame: header, samples and CRC."""
    words = [(1, header_word(link, index))]
    words += [(0, sample) for sample in samples]
    words.append((0, crc32(samples)))
    return words


def link_word_index(tile, line_in_link, tone_in_tile):
    return TILE_WORDS * tile + 64 * line_in_link + tone_in_tile


# ------------------------------------------------------------------------------
# Tile order
# ------------------------------------------------------------------------------
def tile_order():
    """For vec word v and lane i: (link, word within the link's tile)."""
    order = []
    for word in range(TILE_WORDS):
        tone, group = divmod(word, 4)
        for lane in range(4):
            line = 4 * group + lane
            link, line_in_link = divmod(line, 4)
            order.append((link, 64 * line_in_link + tone))
    return order


def gather_tile(link_tiles):
    """256 vec words (128-bit integers) from four links' 256-word tiles."""
    vec = []
    for word in range(TILE_WORDS):
        tone, group = divmod(word, 4)
        value = 0
        for lane in range(4):
            value |= (link_tiles[group][64 * lane + tone] & MASK32) << (32 * lane)
        vec.append(value)
    return vec


def scatter_tile(vec_words):
    """Four links' 256-word tiles from 256 vec words."""
    links = [[0] * TILE_WORDS for _ in range(LINKS)]
    for word, value in enumerate(vec_words):
        tone, group = divmod(word, 4)
        for lane in range(4):
            links[group][64 * lane + tone] = (value >> (32 * lane)) & MASK32
    return links


def gather_bank(link, line_in_link, tone_in_tile):
    return (line_in_link + link + tone_in_tile) % 4


def gather_address(buffer, link, line_in_link, tone_in_tile):
    return (buffer << 8) | (link << 6) | (line_in_link << 4) | (tone_in_tile >> 2)


# ------------------------------------------------------------------------------
# Receive side, cycle by cycle
# ------------------------------------------------------------------------------
SEARCHING, WAITING, RELEASED, DROPPED = 0, 1, 2, 3
COUNTERS = ("late", "early", "stall", "overflow", "header_errors", "crc_errors")


@dataclass
class Word:
    start: int
    data: int
    visible: int        # first core cycle in which the word can be at the head
    lost: int = 0


@dataclass
class RxLink:
    number: int
    words: list                                  # Word, in arrival order
    next_word: int = 0
    fifo: deque = field(default_factory=deque)
    state: int = SEARCHING
    lane_live: bool = False
    crc_words: list = field(default_factory=list)
    header_time: int = -1
    lose_next: bool = False
    high_water: int = 0
    least_high_water: int = 0                    # level that an early discard proves
    counts: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})


@dataclass
class SymbolRecord:
    strobe: int
    released: list                               # link numbers released at the strobe
    drop_beat: list                              # per link: first zero beat (SAMPLES when none)
    beats: int = 0
    tiles_sent: int = 0
    tile_done: list = field(default_factory=list)  # cycle of each tile's last beat
    last_beat: int = -1
    cut: str = ""


class Receiver:
    """Aligner, pace and tile counting. Times are core cycles, and word arrival is idealized."""

    def __init__(self, links, offset, enables, write_cycle=3):
        self.links = [RxLink(number, words) for number, words in enumerate(links)]
        self.offset = offset
        self.enables = enables
        self.sampled_enables = 0
        self.write_cycle = write_cycle            # link-side write ahead of visibility
        self.timer_zero = 0
        self.last_strobe = None
        self.credit = PACE_MAX
        self.symbol = None
        self.symbols = []
        self.strobes = []
        self.deadline_misses = 0
        self.stall_witnesses = set()              # links of which one held the stall level at a drop
        self.offset_writes = []
        self.enable_writes = []
        self.resets = []

    # --- registers written by software at given cycles
    def write_offset(self, cycle, value):
        self.offset_writes.append((cycle, value))

    def write_enables(self, cycle, value):
        self.enable_writes.append((cycle, value))

    def reset(self, domain, start, length):
        self.resets.append((domain, start, start + length))

    def timer(self, cycle):
        return (cycle - self.timer_zero) % SYMBOL_CYCLES

    # --- word arrival into the FIFO, with overflow at the link side
    def _arrive(self, link, cycle, in_link_reset):
        while link.next_word < len(link.words) and link.words[link.next_word].visible - self.write_cycle <= cycle:
            word = link.words[link.next_word]
            link.next_word += 1
            if in_link_reset:
                continue
            if len(link.fifo) >= RX_FIFO_DEPTH:
                link.lose_next = True
                continue
            word = Word(word.start, word.data, max(word.visible, cycle + self.write_cycle), int(link.lose_next))
            link.lose_next = False
            link.fifo.append(word)

    @staticmethod
    def _level(link, cycle):
        level = 0
        for word in link.fifo:
            if word.visible > cycle:
                break
            level += 1
        return level

    @staticmethod
    def _head(link, cycle):
        if link.fifo and link.fifo[0].visible <= cycle:
            return link.fifo[0]
        return None

    def _pop(self, link):
        word = link.fifo.popleft()
        if word.lost:
            link.counts["overflow"] += 1
        return word

    def _count(self, link, name):
        link.counts[name] = min(link.counts[name] + 1, 0xFFFF)

    def _discard_early(self, link, enabled):
        link.least_high_water = max(link.least_high_water, EARLY_LEVEL)
        self._pop(link)
        link.state = SEARCHING
        if enabled:
            self._count(link, "early")

    def _end_symbol(self, cut=""):
        if self.symbol is not None:
            self.symbol.cut = cut
            self.symbols.append(self.symbol)
        self.symbol = None

    def run(self, start, stop):
        for cycle in range(start, stop):
            self.step(cycle)
        self._end_symbol("run end")

    def step(self, cycle):
        for when, value in self.offset_writes:
            if when == cycle:
                self.offset = value
        for when, value in self.enable_writes:
            if when == cycle:
                self.enables = value

        core_reset = any(domain == "core" and begin <= cycle < end for domain, begin, end in self.resets)
        link_reset = any(domain == "link" and begin <= cycle < end for domain, begin, end in self.resets)
        core_release = any(domain == "core" and end == cycle for domain, begin, end in self.resets)
        link_flag = any(domain == "link" and begin == cycle for domain, begin, end in self.resets)

        # core reset clears the domain and both FIFO sides
        if core_reset:
            for link in self.links:
                link.fifo.clear()
                link.state = SEARCHING
                link.lane_live = False
                link.lose_next = False
                self._arrive(link, cycle, True)
            if self.symbol is not None:
                self._end_symbol("core reset")
            return
        if core_release:
            for link in self.links:
                link.counts = {name: 0 for name in COUNTERS}
                link.header_time = -1
                link.high_water = 0
                link.least_high_water = 0
            self.deadline_misses = 0
            self.stall_witnesses = set()
            self.timer_zero = cycle
            self.last_strobe = None
            self.sampled_enables = 0
            self.credit = PACE_MAX

        # link reset empties the FIFOs and flags the core side
        for link in self.links:
            if link_reset:
                link.fifo.clear()
                link.lose_next = False
            self._arrive(link, cycle, link_reset)
        if link_flag:
            for link in self.links:
                link.state = SEARCHING
            if self.symbol is not None:
                tile_start = (self.symbol.beats // TILE_WORDS) * TILE_WORDS
                for number in range(LINKS):
                    self.symbol.drop_beat[number] = min(self.symbol.drop_beat[number], tile_start)
                for link in self.links:
                    link.lane_live = False

        # symbol strobe
        strobe = self.timer(cycle) == self.offset and (self.last_strobe is None or cycle - self.last_strobe >= SYMBOL_CYCLES)
        if strobe:
            self.last_strobe = cycle
            self.strobes.append(cycle)
            self.sampled_enables = self.enables
            if self.symbol is not None:
                if self.symbol.beats < SAMPLES:
                    self.deadline_misses += 1
                    self._end_symbol("deadline")
                    for link in self.links:
                        if link.state in (RELEASED, DROPPED):
                            link.state = SEARCHING
                        link.lane_live = False
                else:
                    self._end_symbol()
            released = []
            for link in self.links:
                enabled = (self.sampled_enables >> link.number) & 1
                if enabled and link.state == WAITING:
                    self._pop(link)
                    link.state = RELEASED
                    link.lane_live = True
                    link.crc_words = []
                    released.append(link.number)
                    continue
                if enabled:
                    self._count(link, "late")
                if enabled or link.state in (RELEASED, DROPPED):
                    link.state = SEARCHING
                    link.lane_live = False
            if released:
                drop = [SAMPLES if number in released else 0 for number in range(LINKS)]
                self.symbol = SymbolRecord(cycle, released, drop)

        # searching and waiting links
        for link in self.links:
            enabled = (self.sampled_enables >> link.number) & 1
            if link.state == SEARCHING:
                head = self._head(link, cycle)
                if head is None:
                    pass
                elif head.start and not header_passes(head.data, link.number):
                    self._pop(link)
                    self._count(link, "header_errors")
                elif head.start and self._level(link, cycle) < EARLY_LEVEL:
                    link.state = WAITING
                    link.header_time = self.timer(cycle)
                elif head.start:
                    self._discard_early(link, enabled)
                else:
                    self._pop(link)
            elif link.state == WAITING:
                if self._level(link, cycle) >= EARLY_LEVEL:
                    self._discard_early(link, enabled)
            link.high_water = max(link.high_water, self._level(link, cycle))

        # beats of the running symbol
        symbol = self.symbol
        if symbol is not None and symbol.beats < SAMPLES:
            live = [link for link in self.links if link.lane_live]
            dropped = False
            for link in live:
                if self._head(link, cycle) is None and any(self._level(other, cycle) >= STALL_LEVEL for other in live if other is not link):
                    self.stall_witnesses |= {other.number for other in live if other is not link}
                    link.lane_live = False
                    link.state = SEARCHING
                    symbol.drop_beat[link.number] = min(symbol.drop_beat[link.number], symbol.beats)
                    self._count(link, "stall")
                    dropped = True
            live = [link for link in self.links if link.lane_live]
            beat = not strobe and not dropped and self.credit >= 5 and all(self._head(link, cycle) is not None for link in live)
            if beat:
                for link in live:
                    word = self._pop(link)
                    if word.lost or word.start:
                        link.lane_live = False
                        symbol.drop_beat[link.number] = min(symbol.drop_beat[link.number], symbol.beats)
                        if word.start:
                            self._count(link, "crc_errors")
                            link.fifo.appendleft(Word(word.start, word.data, word.visible))
                        link.state = SEARCHING
                    else:
                        link.crc_words.append(word.data)
                symbol.beats += 1
                symbol.last_beat = cycle
                if symbol.beats % TILE_WORDS == 0:
                    symbol.tiles_sent += 1
                    symbol.tile_done.append(cycle)
            self.credit = min(self.credit + 4 - (5 if beat else 0), PACE_MAX)
        else:
            self.credit = min(self.credit + 4, PACE_MAX)

        # CRC words of the finished symbol, from the cycle after the last beat
        if symbol is not None and symbol.beats == SAMPLES and cycle > symbol.last_beat:
            for link in self.links:
                if link.lane_live and link.state == RELEASED:
                    head = self._head(link, cycle)
                    if head is None:
                        continue
                    if head.start:
                        self._count(link, "crc_errors")
                    else:
                        self._pop(link)
                        if head.data != crc32(link.crc_words):
                            self._count(link, "crc_errors")
                    link.lane_live = False
                    link.state = SEARCHING


# ------------------------------------------------------------------------------
# Link word timing
# ------------------------------------------------------------------------------
@dataclass
class LinkFrame:
    header_cycle: int                  # core cycle in which the header reaches the head
    data: list                         # sample words
    header: int                        # header word
    crc: int | None                    # CRC word, None for no CRC
    send_header: bool = True
    gap: int = 0                       # idle link cycles after each of tiles 0 to 62
    skip: int = 0                      # one idle link cycle in every skip
    extra_header: int | None = None    # header sent straight after the samples
    ppm: int = 0
    repeat_header: bool = False        # the header sent twice, as by a sender that restarts
    crc_cycle: int | None = None       # core cycle before which the CRC word is held back


def frame_words(frame):
    """Words of one frame with the first core cycle in which each can be at the FIFO head."""
    period = LINK_CORE_RATIO / (1.0 + frame.ppm * 1e-6)
    words = []
    edge = 0
    slot = 0

    def visible(edge):
        return frame.header_cycle + math.ceil(edge * period - 1e-9)

    def advance():
        nonlocal edge, slot
        edge += 1
        slot += 1
        if frame.skip and slot % frame.skip == frame.skip - 1:
            edge += 1
            slot += 1

    if frame.send_header:
        words.append(Word(1, frame.header, visible(edge)))
    if frame.repeat_header:
        advance()
        words.append(Word(1, frame.header, visible(edge)))
    for index, sample in enumerate(frame.data):
        advance()
        words.append(Word(0, sample, visible(edge)))
        if frame.gap and index % TILE_WORDS == TILE_WORDS - 1 and index < SAMPLES - 1:
            edge += frame.gap
    if frame.extra_header is not None:
        advance()
        words.append(Word(1, frame.extra_header, visible(edge)))
    if frame.crc is not None:
        advance()
        held = visible(edge) if frame.crc_cycle is None else max(visible(edge), frame.crc_cycle)
        words.append(Word(0, frame.crc, held))
    return words


# ------------------------------------------------------------------------------
# Scatter side
# ------------------------------------------------------------------------------
ACCEPTED, ZERO, NOT_SENT, IGNORED = "accepted", "zero", "not sent", "ignored"
QUEUE_FULL   = "queue full"
QUEUE_TILES  = 4
QUEUE_MARGIN = 40


@dataclass
class VecRun:
    start: int           # cycle of the first word at the pins
    length: int          # consecutive valid words
    symbol_start: bool
    label: str = ""


@dataclass
class VecTile:
    run: VecRun
    outcome: str
    tile: int            # tile number within the symbol, -1 when ignored
    symbol: int          # transmit symbol number, -1 when ignored
    slot: int


def slot_base(slot, start):
    """Base of a tile, from which the next slot counts, at max(slot, start) but no later than SLOT_LEAD cycles after the start."""
    return min(max(slot, start), start + SLOT_LEAD)


def vec_in_rules(runs, discard=True):
    """Apply the slot rule to runs of consecutive vec_in words, in time order."""
    tiles = []
    base = None
    tile = -1
    symbol = -1
    errors = 0
    for run in runs:
        if discard and not run.symbol_start:
            tiles.append(VecTile(run, IGNORED, -1, -1, 0))
            continue
        slot = run.start if discard else base + (FIRST_SLOT if run.symbol_start else TILE_SLOT)
        if run.symbol_start:
            symbol += 1
            tile = 0
        else:
            tile += 1
        early = not discard and run.start < slot - SLOT_EARLY
        gapped = run.length < TILE_WORDS
        discard = False
        base = slot_base(slot, run.start)
        if tile >= TILES:
            outcome = NOT_SENT
        elif early or gapped:
            outcome = ZERO
        else:
            outcome = ACCEPTED
        if outcome != ACCEPTED:
            errors += 1
        tiles.append(VecTile(run, outcome, tile, symbol, slot))
    return tiles, errors


def zero_queue(tiles):
    """Mark the discarded tiles that find four tiles queued for the links, which send nothing.

    A tile drains for 320 cycles, the links' time for it, and an accepted tile
    begins 8 cycles after its last word at the pins. A discarded tile joins
    the queue when it is discarded, which for an early tile may be anywhere
    from its first word to its last. The verdict must not change with the
    drain moved by QUEUE_MARGIN cycles either way, so that no drain timing
    that the specification leaves free can change it.
    """
    verdicts = set()
    for shift in (-QUEUE_MARGIN, 0, QUEUE_MARGIN):
        for late_decision in (False, True):
            drains = []
            verdict = []
            for tile in tiles:
                if tile.outcome == ACCEPTED:
                    entered = tile.run.start + tile.run.length - 1
                    ready = entered + 8
                elif tile.outcome == ZERO:
                    gapped = tile.run.length < TILE_WORDS
                    entered = tile.run.start + (tile.run.length if gapped or late_decision else 0)
                    ready = entered
                    queued = sum(1 for since, _, end in drains if since <= entered < end + shift)
                    if queued >= QUEUE_TILES:
                        verdict.append(True)
                        continue
                else:
                    continue
                verdict.append(False)
                begin = max([ready] + [end for _, _, end in drains[-1:]])
                drains.append((entered, begin, begin + TILE_SLOT))
            verdicts.add(tuple(verdict))
    if len(verdicts) != 1:
        raise ValueError("a discarded tile meets the zero queue too close to its limit")
    marked = iter(verdicts.pop())
    for tile in tiles:
        if tile.outcome in (ACCEPTED, ZERO) and next(marked):
            tile.outcome = QUEUE_FULL
    return tiles


def transmit_frames(tiles, tile_words):
    """Frames that the framers send: per frame, the four links' sample lists and CRC words.

    tile_words(tile) gives the 256 vec words of an accepted tile. The first
    sample of tile 0 carries the start of a frame. An idle framer discards
    unflagged words, a flagged one in mid-frame ends the frame without its
    CRC word, and a frame with all its samples ends with its CRC word.
    """
    frames = []
    current = None
    for tile in tiles:
        if tile.outcome not in (ACCEPTED, ZERO):
            continue
        words = tile_words(tile) if tile.outcome == ACCEPTED else [0] * TILE_WORDS
        links = scatter_tile(words)
        if tile.tile == 0:
            if current is not None:
                frames.append([(samples, None) for samples in current])
            current = [[] for _ in range(LINKS)]
        elif current is None:
            continue
        for link in range(LINKS):
            current[link] += links[link]
        if len(current[0]) == SAMPLES:
            frames.append([(samples, crc32(samples)) for samples in current])
            current = None
    if current is not None:
        frames.append([(samples, None) for samples in current])
    return frames


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
RO, RW, CNT, CLR = "RO", "RW", "CNT", "CLR"
OKAY, SLVERR = 0, 2
ID_VALUE = 0x43545831


@dataclass
class Register:
    address: int
    name: str
    kind: str
    reset: int
    write_mask: int


def register_map():
    registers = [
        Register(0x000, "ID", RO, ID_VALUE, 0),
        Register(0x004, "LINK_ENABLE", RW, 0, 0xF),
        Register(0x008, "SYM_OFFSET", RW, 0, 0x7FFF),
        Register(0x00C, "LINK_STATE", RO, 0, 0),
        Register(0x010, "SYMBOL_TIMER", RO, 0, 0),
        Register(0x014, "DEADLINE_MISSES", CNT, 0, 0),
        Register(0x018, "VEC_IN_ERRORS", CNT, 0, 0),
        Register(0x01C, "LATENCY", CLR, 0x00FF00FF, 0),
    ]
    for link in range(LINKS):
        base = 0x100 + 0x20 * link
        registers += [
            Register(base + 0x00, f"LATE{link}", CNT, 0, 0),
            Register(base + 0x04, f"EARLY{link}", CNT, 0, 0),
            Register(base + 0x08, f"STALL{link}", CNT, 0, 0),
            Register(base + 0x0C, f"OVERFLOW{link}", CNT, 0, 0),
            Register(base + 0x10, f"HEADER_ERRORS{link}", CNT, 0, 0),
            Register(base + 0x14, f"CRC_ERRORS{link}", CNT, 0, 0),
            Register(base + 0x18, f"HIGH_WATER{link}", CLR, 0, 0),
            Register(base + 0x1C, f"HEADER_TIME{link}", RO, 0, 0),
        ]
    return registers


class RegisterFile:
    """Software view of the registers, without the core domain's live values."""

    def __init__(self):
        self.map = {register.address: register for register in register_map()}
        self.values = {address: register.reset for address, register in self.map.items()}

    def read(self, address):
        if address not in self.map:
            return 0, SLVERR
        return self.values[address], OKAY

    def write(self, address, data, strobe=0xF):
        register = self.map.get(address)
        if register is None:
            return SLVERR
        if register.kind == RW:
            byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
            value = (self.values[address] & ~byte_mask) | (data & byte_mask)
            if register.name == "SYM_OFFSET" and value >= SYMBOL_CYCLES:
                return SLVERR
            self.values[address] = value & register.write_mask
        elif register.kind == CNT:
            self.values[address] = 0
        elif register.kind == CLR:
            self.values[address] = register.reset
        return OKAY


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------
def self_check():
    """Figures worked by hand from the specification."""
    # "12345678" as two words, least significant byte first
    assert crc32([0x34333231, 0x38373635]) == 0x9AE0DAAF
    assert crc32([]) == 0

    assert header_word(2, 7) == 0xA5020007
    assert header_passes(0xA5020007, 2)
    assert not header_passes(0xA5020007, 1)
    assert not header_passes(header_word(2, 7, sync=0x5A), 2)
    assert link_word_index(3, 2, 5) == 901

    # vec word 5 is tone 1 of lines 4 to 7, and lane 2 is line 6, so link 1, line 2
    assert tile_order()[4 * 5 + 2] == (1, 129)
    pattern = [[(link << 16) | word for word in range(TILE_WORDS)] for link in range(LINKS)]
    assert gather_tile(pattern)[5] >> 64 & MASK32 == (1 << 16) | 129
    assert scatter_tile(gather_tile(pattern)) == pattern

    # line 14 (link 3, line 2) at tone 7 of buffer 1
    assert gather_bank(3, 2, 7) == 0
    assert gather_address(1, 3, 2, 7) == 0x1E1

    # a late tile moves the slot, and 316-cycle spacing then runs early from the third tile on
    runs = [VecRun(0, 256, True), VecRun(560, 256, False), VecRun(876, 256, False),
            VecRun(1192, 256, False), VecRun(1508, 256, False)]
    tiles, errors = vec_in_rules(runs)
    assert [tile.slot for tile in tiles] == [0, 320, 880, 1200, 1520]
    assert [tile.outcome for tile in tiles] == [ACCEPTED, ACCEPTED, ACCEPTED, ZERO, ZERO]
    assert errors == 2

    # a tile with vec_in_start gets three more cycles, and may still be four ahead
    tiles, errors = vec_in_rules([VecRun(0, 256, True), VecRun(320, 256, False), VecRun(639, 256, True)])
    assert tiles[2].slot == 643 and tiles[2].outcome == ACCEPTED and errors == 0
    tiles, errors = vec_in_rules([VecRun(0, 256, True), VecRun(320, 256, False), VecRun(638, 256, True)])
    assert tiles[2].outcome == ZERO and errors == 1

    # an accepted tile drains while three one-word tiles queue with it, so the fourth, and the next
    # symbol's tile 0 with it, find the queue full
    runs = [VecRun(0, 256, True), VecRun(400, 1, False), VecRun(402, 1, False), VecRun(404, 1, False),
            VecRun(406, 1, False), VecRun(408, 1, True)]
    tiles, errors = vec_in_rules(runs)
    zero_queue(tiles)
    assert [tile.outcome for tile in tiles] == [ACCEPTED, ZERO, ZERO, ZERO, QUEUE_FULL, QUEUE_FULL] and errors == 5

    # a frame short of one tile takes the next unflagged tile and ends with its CRC word, and an idle
    # framer discards the tile after it until the next symbol's tile 0
    def stream_tile(number, outcome=ACCEPTED):
        return VecTile(VecRun(0, 256, number == 0), outcome, number, 0, 0)

    stream = [stream_tile(number) for number in range(63)]
    stream += [stream_tile(0, QUEUE_FULL), stream_tile(1), stream_tile(2), stream_tile(0), stream_tile(1)]
    frames = transmit_frames(stream, lambda tile: [(tile.tile + 1) * 0x00000001_00000001_00000001_00000001] * TILE_WORDS)
    assert [(len(frame[0][0]), frame[0][1] is None) for frame in frames] == [(SAMPLES, False), (2 * TILE_WORDS, True)]
    assert frames[0][0][0][-1] == 2 and frames[1][0][0][0] == 1

    registers = RegisterFile()
    assert registers.write(0x008, 22080) == SLVERR and registers.read(0x008) == (0, OKAY)
    assert registers.write(0x008, 22079) == OKAY and registers.read(0x008) == (22079, OKAY)
    assert registers.write(0x004, 0xA, strobe=0) == OKAY and registers.read(0x004) == (0, OKAY)
    assert registers.read(0x020) == (0, SLVERR)
    assert registers.read(0x01C) == (0x00FF00FF, OKAY)

    # one link at the full rate: four beats in five cycles, 320 cycles a tile
    words = frame_words(LinkFrame(14, [0] * (2 * TILE_WORDS), header_word(0, 0), None))
    receiver = Receiver([words, [], [], []], 20, 0b0001)
    receiver.run(0, 20 + 2 * TILE_WORDS * 5 // 4 + 40)
    done = receiver.symbols[0].tile_done
    assert len(done) == 2 and done[1] - done[0] == TILE_SLOT

    # the header and 11 samples reach 12 words 14 cycles after the header, so a lead of 15 is early;
    # the strobe at 40 samples the enable that the second symbol's early discard counts against
    for lead, early in ((14, 0), (15, 1)):
        words = frame_words(LinkFrame(SYMBOL_CYCLES + 40 - lead, [0] * 64, header_word(0, 0), None))
        receiver = Receiver([words, [], [], []], 40, 0b0001)
        receiver.run(0, SYMBOL_CYCLES + 200)
        assert receiver.links[0].counts["early"] == early

    # a header right behind an early one reaches the head at the early level and is discarded at once,
    # so a strobe one cycle later finds the link searching
    for lead in (15, 16, 17):
        words = frame_words(LinkFrame(SYMBOL_CYCLES + 40 - lead, [0] * 64, header_word(0, 0), None, repeat_header=True))
        receiver = Receiver([words, [], [], []], 40, 0b0001)
        receiver.run(0, SYMBOL_CYCLES + 200)
        assert receiver.links[0].counts["early"] == 2 and receiver.links[0].counts["late"] == 2
        assert len(receiver.symbols) == 0

    # a link 8 words ahead reaches 10 words, because no beat leaves in the strobe cycle, and causes no stall
    ahead = frame_words(LinkFrame(38 - round(SKEW_WORDS * LINK_CORE_RATIO), [0] * 1024, header_word(0, 0), None))
    behind = frame_words(LinkFrame(38, [0] * 1024, header_word(1, 0), None))
    receiver = Receiver([ahead, behind, [], []], 40, 0b0011)
    receiver.run(0, 1500)
    assert receiver.links[1].counts["stall"] == 0 and receiver.links[0].high_water == SKEW_WORDS + 2

    # a link that stops is dropped at its last beat once the other holds 10 words
    running = frame_words(LinkFrame(35, [0] * 400, header_word(0, 0), None))
    stopped = frame_words(LinkFrame(35, [0] * 100, header_word(1, 0), None))
    receiver = Receiver([running, stopped, [], []], 40, 0b0011)
    receiver.run(0, 700)
    assert receiver.links[1].counts["stall"] == 1 and receiver.symbols[0].drop_beat[1] == 100
    assert receiver.links[0].counts["overflow"] == 0 and receiver.stall_witnesses == {0}


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
