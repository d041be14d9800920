.. ============================================================================
.. interface.rst : ports, framing and registers of Ashtarak-CTX
.. ============================================================================

=====================================
Ashtarak-CTX interface specification
=====================================

1. Overview
===========

Ashtarak-CTX exchanges samples between four line-card links and the
precoder of a 16-line VDSL2 vectoring engine. In the gather direction it
receives four line-major link streams, aligns them on the symbol strobe and
delivers each tone's 16 samples as 128-bit vectors at the east port. In the
scatter direction it takes 128-bit vectors from the precoder and sends them
back as four framed link streams. This document gives everything that can be
seen at the ports and registers. A testbench must be able to check the block
from it alone.

A symbol carries 4,096 tones for each of 16 lines. It moves as 64 tiles of
16 lines by 64 tones. Every sample is a 32-bit word with the in-phase part
in bits 31:16 and the quadrature part in bits 15:0, both two's complement.
Line ``4n+j`` is line ``j`` (0 to 3) of link ``n`` (0 to 3).

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. All outputs are registered, and
every vec_out and link_tx data and start output is zero in a cycle in which
its valid is low.

+---------------------------+-----+-------+-----------+---------------------------------------------+
| Port                      | Dir | Width | Clock     | Function                                    |
+===========================+=====+=======+===========+=============================================+
| ``core_clk``              | in  | 1     |           | core clock, 88.32 MHz                       |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_clk``              | in  | 1     |           | link clock, 70.656 MHz, asynchronous        |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``axi_clk``               | in  | 1     |           | register clock, core_clk divided by two     |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_clk``              | in  | 1     |           | tester clock, 25 MHz                        |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``core_rst_n``            | in  | 1     | async     | core domain reset, active low               |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_rst_n``            | in  | 1     | async     | link domain reset, active low               |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``axi_rst_n``             | in  | 1     | async     | register domain reset, active low           |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_rx{n}_data``       | in  | 32    | link_clk  | received word of link n                     |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_rx{n}_start``      | in  | 1     | link_clk  | word is a header                            |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_rx{n}_valid``      | in  | 1     | link_clk  | word present                                |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_tx{n}_data``       | out | 32    | link_clk  | transmitted word of link n                  |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_tx{n}_start``      | out | 1     | link_clk  | word is a header                            |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_tx{n}_valid``      | out | 1     | link_clk  | word present                                |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_out_data``          | out | 128   | core_clk  | four lines of one tone                      |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_out_start``         | out | 1     | core_clk  | first word of a symbol                      |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_out_valid``         | out | 1     | core_clk  | word present                                |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_in_data``           | in  | 128   | core_clk  | four lines of one tone                      |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_in_start``          | in  | 1     | core_clk  | first word of a symbol                      |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``vec_in_valid``          | in  | 1     | core_clk  | word present                                |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axi_*``               |     |       | axi_clk   | AXI4-Lite slave, 12-bit address, no AxPROT  |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``test_mode``             | in  | 1     | static    | scan test mode                              |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_en``               | in  | 1     | scan_clk  | scan shift enable                           |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_in``               | in  | 8     | scan_clk  | scan chain inputs                           |
+---------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_out``              | out | 8     | scan_clk  | scan chain outputs                          |
+---------------------------+-----+-------+-----------+---------------------------------------------+

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

2.2 Clocks
----------

The clocks and their relations are given below. In simulation the link
clock runs at exactly 1.25 times the core period with an arbitrary phase.

+-----------+-----------+------------------------------------------------------+
| Clock     | Period    | Relation                                             |
+===========+===========+======================================================+
| core_clk  | 11.322 ns | 22,080 cycles per symbol                             |
+-----------+-----------+------------------------------------------------------+
| link_clk  | 14.153 ns | asynchronous, frequency-locked 17,664 to 22,080      |
+-----------+-----------+------------------------------------------------------+
| axi_clk   | 22.644 ns | core_clk divided by two, rising edges aligned        |
+-----------+-----------+------------------------------------------------------+
| scan_clk  | 40 ns     | shift only                                           |
+-----------+-----------+------------------------------------------------------+

Because axi_clk is a phase-aligned half-rate copy of core_clk, the register
file reads and clears core domain counters without synchronizers.

3. Link framing
===============

3.1 Frame
---------

A link frame is one header word, 16,384 sample words and one CRC word. Only
words with valid high count, and valid may be low in any link cycle. The
start flag is high on the header word alone. The header word is laid out as
follows.

+--------+-------------------------------------------------+
| Bits   | Field                                           |
+========+=================================================+
| 31:24  | sync, always ``8'hA5``                          |
+--------+-------------------------------------------------+
| 23:16  | link number n (0 to 3)                          |
+--------+-------------------------------------------------+
| 15:0   | symbol index, counted by the sender             |
+--------+-------------------------------------------------+

Sample word ``256T + 64j + t`` of a frame belongs to tile ``T`` (0 to 63),
line ``j`` and tone ``64T + t``. So each tile is sent as four runs of 64
tones, one run for each line of the link.

The CRC word is the standard CRC-32 of Ethernet (reflected polynomial
``0xEDB88320``, initial value all ones, final inversion) over the bytes of
the 16,384 sample words, each word taken least significant byte first. It
equals Python's ``zlib.crc32`` over ``b"".join(w.to_bytes(4, "little"))``.

3.2 Receive checks
------------------

A start-flagged word passes the header check when its sync byte is
``8'hA5`` and its link number equals the link it arrived on. The symbol index
is not checked. A start-flagged word that fails is counted in HEADER_ERRORS
and discarded. A received CRC word that differs from the CRC of the samples
popped on that link is counted in CRC_ERRORS. The samples have been passed on
by then, and are not withdrawn.

3.3 Transmit frames
-------------------

Each transmit link sends the frame format above. The header carries the
transmit symbol index, which counts the frames begun on that link since
link_rst_n was last released, starting at 0. Samples follow as the scatter
delivers them, one word per link cycle at most, and the CRC word follows the
16,384th sample.

4. Gather direction
===================

4.1 Receive FIFOs
-----------------

Each link word with valid high is registered at the pins and written into
its receive FIFO, which is ``RX_FIFO_DEPTH`` words deep (16 in this
implementation). A word that finds the FIFO full is dropped, and the next
word written on that link is marked as following a loss. The mark travels
with the word, so the loss is seen in stream order. The largest FIFO level
seen is kept in HIGH_WATER.

4.2 Symbol timer and strobe
---------------------------

The symbol timer counts core cycles from 0 to 22,079 and wraps. It reads 0
in the first core cycle after the synchronized core reset is released, and
SYMBOL_TIMER returns its value. The symbol strobe occurs in the cycle in
which the timer equals SYM_OFFSET, provided at least 22,080 cycles have
passed since the previous strobe or there has been no strobe since the core
reset. A new SYM_OFFSET therefore lengthens the interval to the next strobe
and never shortens it.

4.3 Link states
---------------

Each link is searching, waiting or released. A released link can also be
dropped for the rest of its symbol, and its lane then carries zeros. The
behaviour in each state is as follows.

+-------------+----------------------------------------------------------------+
| State       | Behaviour                                                      |
+=============+================================================================+
| searching   | Words are popped and discarded until a start-flagged word      |
|             | reaches the head. A header that passes its check is kept at    |
|             | the head, its arrival time is stored in HEADER_TIME, and the   |
|             | link is waiting. A failing one is counted and discarded. A     |
|             | good header that reaches the head with the FIFO at             |
|             | ``RX_FIFO_DEPTH - 4`` words or more is discarded at once and   |
|             | the link counts early.                                         |
+-------------+----------------------------------------------------------------+
| waiting     | The header is held at the head. If the FIFO level reaches      |
|             | ``RX_FIFO_DEPTH - 4`` before the strobe, the header is         |
|             | discarded, the link counts early and searches again.           |
+-------------+----------------------------------------------------------------+
| released    | The header has been popped at the strobe. Sample words are     |
|             | popped in lockstep with the other released links. From the     |
|             | cycle after the last beat the CRC word is popped and checked,  |
|             | and the link searches again.                                   |
+-------------+----------------------------------------------------------------+

The link enables are sampled at each strobe. Between strobes a link counts
early only if it was enabled at the last strobe, and no link does before the
first strobe after a core reset. At the strobe, every enabled waiting link
is released. Every other enabled link, and every link still released from
the previous symbol (waiting for its CRC word), is put in (or left in) the
searching state and counts late if it is enabled. A disabled waiting link
keeps its header. A disabled link searches and waits like the others, but it
is never released and counts no late, early or stall event. If no link is
released at a strobe, no symbol begins.

4.4 Beats and pace
------------------

A beat is one word from each released link, popped together. Its lane for a
late, disabled or dropped link is zero. A beat is issued when every released
link that is not dropped holds a word, the gather can accept it and the pace
allows it, and never in a strobe cycle. The pace is a credit ``k`` from 0 to 8 that gains 4 in every core
cycle and loses 5 for each beat, and a beat needs ``k`` of 5 or more. Beats
therefore leave at most four in five core cycles, which is the links' own
rate, and consecutive tiles complete at least 320 cycles apart. When every
lane is zero the symbol goes on at the pace with zero beats, so the tile
cadence at vec_out never depends on which links are present.

4.5 Drops and errors on released links
---------------------------------------

The events below end a released link's part in its symbol. The link is
dropped, its lane carries zeros to the end of the symbol, and it searches
for the next header.

+-------------------------------------------+--------------------+--------------------------------------+
| Event                                     | Counter            | Lane                                 |
+===========================================+====================+======================================+
| the link is empty while another released  | STALL              | zero from the next beat              |
| link holds ``RX_FIFO_DEPTH - 6`` words    |                    |                                      |
+-------------------------------------------+--------------------+--------------------------------------+
| a popped word follows a loss              | OVERFLOW           | zero from that word on               |
+-------------------------------------------+--------------------+--------------------------------------+
| a start flag arrives before the CRC word  | CRC_ERRORS         | zero from there; the header is kept  |
|                                           |                    | and checked for the next strobe      |
+-------------------------------------------+--------------------+--------------------------------------+

A stall drop applies only while beats remain. A link that is empty after
the last beat waits for its CRC word until the next strobe. A word that
follows a loss on a link that is not released counts an overflow and is
otherwise treated as usual. A header that follows a loss is released as
usual, because the lost words belong to the previous frame, and OVERFLOW
counts when it is popped. When a beat meets a start-flagged word with a loss
mark, CRC_ERRORS counts and the header keeps its mark.

4.6 Deadline
------------

A symbol whose 16,384 beats are not all issued at the next strobe counts a
deadline miss. Its unfinished tile is abandoned and never appears at
vec_out, the rest of the symbol is not sent, every released link searches
again, and the strobe then releases the waiting links as usual. The next
symbol's first tile refills the abandoned tile buffer from its first beat.

4.7 Vector output
-----------------

Each completed tile leaves vec_out as 256 words on consecutive cycles. Word
``4t + k`` (tone ``t`` from 0 to 63 within the tile, ``k`` from 0 to 3) holds
lines ``4k`` to ``4k+3`` of that tone, line ``4k+i`` in bits ``32i+31:32i``.
vec_out_start is high on word 0 of tile 0 of each symbol. Tiles leave in
order, so the tile number within the symbol is the count of tiles since
vec_out_start.

The first word of a tile leaves exactly six core cycles after the tile's
last sample is written into the tile buffer. This latency is measured by the
block and kept in LATENCY. The latency from the link pins to vec_out varies
by a link cycle with the phase of the two clocks.

5. Scatter direction
====================

5.1 Vector input
----------------

The precoder sends each tile as 256 words with valid high on consecutive
cycles, in the vec_out word order, with vec_in_start on word 0 of tile 0 of
each symbol. There is no backpressure. Each tile has a slot. A tile starts
in the cycle of its first word, and it is accepted if it starts no earlier
than four cycles before its slot. For every tile, accepted or not, the base
is ``max(slot, start)``, but no later than 1,025 cycles after the start, and
the next slot is the base + 320, or the base + 323 when the next tile
carries vec_in_start, to leave room for the CRC and header words. The first
vec_in_start after a reset of either domain is accepted whatever its time
and sets the slot. Any other vec_in_start is judged against its slot.

The tiles that break a rule are handled as follows. Each of them counts in
VEC_IN_ERRORS. An early or 65th tile counts when its 256th word is taken,
and a gapped tile when it is cut.

+------------------------------------------+------------------------------------------------+
| Tile                                     | What the links carry in its place              |
+==========================================+================================================+
| starts more than four cycles early       | 256 zero beats                                 |
+------------------------------------------+------------------------------------------------+
| valid falls before its 256th word        | 256 zero beats; the next valid word starts     |
|                                          | the next tile                                  |
+------------------------------------------+------------------------------------------------+
| 65th or later tile of a symbol           | nothing                                        |
+------------------------------------------+------------------------------------------------+

A word with vec_in_start always begins a tile, and a tile that it
interrupts counts as gapped. Words that arrive while vec_in is ignored after
a reset are not counted. The zero beats of discarded tiles queue with the
tile that is draining, up to four tiles in all, the draining tile included.
A discarded tile beyond that is counted but sends nothing. The LATENCY
register measures accepted tiles only.

5.2 Transmit streams
--------------------

The samples of each accepted tile go to the transmit FIFOs as link beats in
frame order, line ``4n+j`` of tone ``t`` to link ``n`` as sample ``256T +
64j + t``. The first sample of tile 0 carries the start of a new frame, also
when tile 0 is discarded and zero beats take its place. The first beat of a
tile enters the transmit FIFOs exactly six core cycles after the tile's last
word is written into the tile buffer, which is two cycles after the word is
taken at the vec_in pins. Later beats follow as the FIFOs make room, since a
link needs 320 core cycles for a tile. The framer behaves as follows.

+-------------------------------------------+--------------------------------------------------+
| Condition                                 | Framer action                                    |
+===========================================+==================================================+
| idle, unflagged word at the FIFO head     | discard it and send nothing                      |
+-------------------------------------------+--------------------------------------------------+
| first sample of a symbol at the head      | send the header, then the samples, then the CRC  |
+-------------------------------------------+--------------------------------------------------+
| first sample of a symbol in mid-frame     | end the frame at once without its CRC word, and  |
|                                           | begin a new frame with a header                  |
+-------------------------------------------+--------------------------------------------------+
| FIFO cleared by either reset              | abandon the frame                                |
+-------------------------------------------+--------------------------------------------------+

A vec_in_start that arrives before the 64th tile of the running symbol
therefore leaves that symbol's frames without CRC words.

6. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own clock. While a domain
is in reset, no port behind it accepts a transfer and its outputs are zero.
Each FIFO between two domains is cleared on both sides when either domain is
reset. The side that was not reset sees the clear on its own clock, asserted
and released two cycles after the other domain's reset pin changes, so its
running logic never sees the FIFO change inside a cycle. The side that was
reset clears its own FIFO sides only after it has learned, through a
synchronizer, that the other side holds its clear, and the other side holds
the clear until that request is withdrawn. A pointer of the reset domain
therefore never changes while the other side's running logic reads it,
and the logic of the reset domain leaves reset only once its own sides are
cleared. While the other domain is in reset as well, the exchange waits until that
reset ends, and each domain's synchronized reset holds the other's FIFO
sides in clear meanwhile. The aligner sees the clear no later than the first word written after the
reset. The effect of each reset alone is given below.

+------------+-------------------------------------------------------------------+
| Reset      | Effect                                                            |
+============+===================================================================+
| core_rst_n | The aligner, gather, scatter, symbol timer and all counters are   |
|            | cleared, and LATENCY, HIGH_WATER and HEADER_TIME return to their  |
|            | reset values. The FIFOs are emptied. The strobe phase is lost:    |
|            | the timer restarts, and software sets SYM_OFFSET again from the   |
|            | HEADER_TIME registers. vec_in is ignored until the first          |
|            | vec_in_start after the reset. Each framer abandons its frame and  |
|            | sends nothing until a new frame begins.                           |
+------------+-------------------------------------------------------------------+
| link_rst_n | The input registers, framers and FIFOs are cleared, and the       |
|            | transmit symbol index returns to 0. The aligner drops every       |
|            | released link, and the symbol goes on at the pace with zero       |
|            | beats, so the tile cadence at vec_out is unchanged. The           |
|            | unfinished tile leaves vec_out as zeros in every word, at its     |
|            | usual time. Every link searches again. The scatter abandons its   |
|            | tiles and ignores vec_in until the next vec_in_start.             |
+------------+-------------------------------------------------------------------+
| axi_rst_n  | LINK_ENABLE and SYM_OFFSET return to 0 at the third axi_clk edge  |
|            | after the pin falls, an edge that core_clk shares. Counters,      |
|            | which live in the core domain, keep their values. The slave       |
|            | accepts a request in the first axi_clk cycle after the            |
|            | synchronized reset ends.                                          |
+------------+-------------------------------------------------------------------+

A pulse of core_rst_n or link_rst_n must last at least 250 ns (23 cycles
of core_clk), so that the exchange above ends within it. A shorter pulse
still clears both sides in this order and holds the domain's logic in
reset until then, but words offered in the first cycles after it can be
lost. When both pins are low together, a domain whose pin rises less than
250 ns after the other's leaves reset at the later of its second edge and
the end of its exchange, which comes no later than 250 ns after the other
pin rose, and words offered before then can be lost. A pulse of axi_rst_n
must last at least two cycles of axi_clk. In test_mode the reset pins act
directly, without their synchronizers.

7. Registers
============

7.1 Access
----------

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. The slave takes a write address and its data in either order or
together, and serves one write and one read at a time. The write takes
effect in the axi_clk cycle in which the later of the two handshakes
completes. A read whose address handshake falls in that same cycle returns
the value before the write. LINK_ENABLE and SYM_OFFSET change at the axi_clk
edge after that of the later handshake, and a strobe uses the new value from
the core cycle that begins there. An access to an unmapped address is
answered SLVERR, and a read then returns 0. Writes to a read-only register
are ignored and answered OKAY.

A write of any value and any strobes to a counter clears it at the axi_clk
edge of the write. A read whose address handshake falls at that edge returns
the events counted before it, and every later event counts after the clear,
so a read followed by a clear in the same cycle loses no event. Up to two
events can therefore stand in the counter right after the clear, one from
the core cycle before that edge and one from the core cycle after it.
Counters hold at ``16'hFFFF``.

7.2 Map
-------

The register map is given below. RW fields honour the write strobes.

+---------+------------------+------+---------------------------------------------------------------+
| Address | Name             | Type | Contents                                                      |
+=========+==================+======+===============================================================+
| 0x000   | ID               | RO   | ``32'h43545831``                                              |
+---------+------------------+------+---------------------------------------------------------------+
| 0x004   | LINK_ENABLE      | RW   | [3:0] receive enable of each link, reset 0                    |
+---------+------------------+------+---------------------------------------------------------------+
| 0x008   | SYM_OFFSET       | RW   | [14:0] strobe time, reset 0; a written value of 22,080 or     |
|         |                  |      | more, with the strobed bytes merged into the current value,   |
|         |                  |      | is ignored and the write answered SLVERR                      |
+---------+------------------+------+---------------------------------------------------------------+
| 0x00C   | LINK_STATE       | RO   | [2n+1:2n] link n: 0 searching, 1 waiting, 2 released,         |
|         |                  |      | 3 released and dropped. A dropped link reads 3 while it       |
|         |                  |      | searches, until it holds a good header (then 1) or its symbol |
|         |                  |      | ends (then 0).                                                |
+---------+------------------+------+---------------------------------------------------------------+
| 0x010   | SYMBOL_TIMER     | RO   | [14:0] symbol timer of the second core cycle after the        |
|         |                  |      | address handshake edge                                        |
+---------+------------------+------+---------------------------------------------------------------+
| 0x014   | DEADLINE_MISSES  | CNT  | [15:0] symbols cut by the next strobe                         |
+---------+------------------+------+---------------------------------------------------------------+
| 0x018   | VEC_IN_ERRORS    | CNT  | [15:0] vec_in tiles discarded                                 |
+---------+------------------+------+---------------------------------------------------------------+
| 0x01C   | LATENCY          | CLR  | [7:0] gather least, [15:8] gather most, [23:16] scatter       |
|         |                  |      | least, [31:24] scatter most, in core cycles; 0xFF least and   |
|         |                  |      | 0x00 most until a tile has passed                             |
+---------+------------------+------+---------------------------------------------------------------+
| 0x100   | LATE             | CNT  | link n at ``0x100 + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x104   | EARLY            | CNT  | link n at ``0x104 + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x108   | STALL            | CNT  | link n at ``0x108 + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x10C   | OVERFLOW         | CNT  | link n at ``0x10C + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x110   | HEADER_ERRORS    | CNT  | link n at ``0x110 + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x114   | CRC_ERRORS       | CNT  | link n at ``0x114 + 0x20n``                                   |
+---------+------------------+------+---------------------------------------------------------------+
| 0x118   | HIGH_WATER       | CLR  | [5:0] largest receive FIFO level, link n at                   |
|         |                  |      | ``0x118 + 0x20n``. A write sets it to the current level.      |
+---------+------------------+------+---------------------------------------------------------------+
| 0x11C   | HEADER_TIME      | RO   | [14:0] timer value when the last good header reached the      |
|         |                  |      | FIFO head; [31] set once a good header has arrived since the  |
|         |                  |      | core reset; link n at ``0x11C + 0x20n``                       |
+---------+------------------+------+---------------------------------------------------------------+

CNT marks a 16-bit counter and CLR a register that a write clears.

7.3 Bring-up
------------

After a core reset, software enables the links, reads HEADER_TIME of each
link once headers arrive, and sets SYM_OFFSET a few cycles after the latest
of them (at least one cycle after, so that the header is waiting at the
strobe), modulo 22,080. The waiting headers are released at the following
strobe. The strobe must come before a waiting link's FIFO reaches
``RX_FIFO_DEPTH - 4`` words, which is about 15 core cycles after a header
at the full link rate, and the tolerated skew between links is
``RX_FIFO_DEPTH - 8`` words.

8. Test modes
=============

In scan shift (test_mode high, scan_en high) every scanned register is
clocked by scan_clk. In capture (test_mode high, scan_en low) each on-chip
clock controller passes exactly two pulses of its own clock after scan_en
falls, and the register domain stays on scan_clk, which the tester holds.
Chains 0 to 3 hold core_clk registers, 4 to 6 link_clk registers and 7 the
register domain. The clock controllers' own registers are not scanned.

Each chain begins at a head register that samples ``scan_in[n]`` and ends at
a tail register that drives ``scan_out[n]``. Both are clocked with the
register domain, so scan_clk in test mode, and neither is part of the
chain's own count. A chain of N registers therefore returns its first
shifted bit at ``scan_out[n]`` after N + 2 scan_clk edges. In capture the
ports meet only these registers, which the tester's held clock keeps
still. Outside test mode ``scan_out[n]`` repeats ``scan_in[n]`` two axi_clk
edges later.
