.. ============================================================================
.. plan.rst : specification, floorplan and clocking of Ashtarak-CTX
.. ============================================================================

===========================
Ashtarak-CTX implementation
===========================

1. Design
=========

Ashtarak-CTX is the corner-turn exchange of a 16-line VDSL2 vectoring
engine in sky130hd. Four line-card links deliver samples in line-major
order on the west side, and the block turns them into tone-major 128-bit
vectors for the precoder on its east side. The scatter direction turns the
precoder's vectors back into four framed link streams. The block is one flat
level, ``ashtarak_ctx``, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The ports, framing and registers are given in the interface
specification, and this document covers the structure, the sizes and the
physical plan.

The symbol rate of 4,000 per second and the core clock of 88.32 MHz give
22,080 core cycles per symbol. Each direction moves four samples per core
cycle, so a tile of 16 lines by 64 tones takes 256 cycles at a port. The
links deliver one word per link cycle at most, and a tile of 256 words per
link takes 320 core cycles, so a symbol's 64 tiles need 20,480 of its
22,080 cycles.

2. Units
========

The units and their counts are listed below. Instance names are fixed,
because the floorplan and constraint scripts find cells by them.

+----------------------+-------+------------------------------------------------+-----------+
| Module               | Count | Function                                       | Domain    |
+======================+=======+================================================+===========+
| ``ashtarak_ctx``     | 1     | top level, wiring only                         |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_link_rx``      | 4     | input register, receive FIFO write side,       | link_clk  |
|                      |       | overflow mark                                  |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_async_fifo``   | 8     | Gray-pointer dual-clock FIFO in flip-flops     | both      |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_aligner``      | 1     | symbol timer, header search, release, pace,    | core_clk  |
|                      |       | drops, receive CRC check                       |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_gather``       | 1     | write rotation, four banks, tile control, read | core_clk  |
|                      |       | pipeline, vec_out register                     |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_scatter``      | 1     | vec_in register and rules, write rotation,     | core_clk  |
|                      |       | four banks, paced read pipeline                |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_link_tx``      | 4     | transmit FIFO, framer, output register         | link_clk  |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_crc32``        | 8     | one-word CRC-32 step                           |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_regs``         | 1     | AXI4-Lite slave and control registers          | axi_clk   |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_status``       | 1     | counters, high-water marks, header times,      | core_clk  |
|                      |       | latency monitor                                |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_occ``          | 2     | on-chip clock controller                       |           |
+----------------------+-------+------------------------------------------------+-----------+
| ``ctx_sram_512x32``  | 8     | SRAM wrapper, port 0 writes, port 1 reads      | core_clk  |
+----------------------+-------+------------------------------------------------+-----------+

The cell wrappers ``ctx_clock_gate``, ``ctx_clock_mux``, ``ctx_sync`` and
``ctx_reset_sync`` hold every clock gate, clock mux, synchronizer and reset
synchronizer, except the logic resets of core_clk and link_clk. One
``ctx_fifo_clear`` for core_rst_n and one for link_rst_n let the reset
domain clear its FIFO sides only once the other domain holds its own in
clear, and release the domain's logic reset only after that clear
(interface specification, section 6).

3. Sizes and margins
====================

3.1 Receive FIFO
----------------

The receive FIFO is ``RX_FIFO_DEPTH`` words of 34 bits (data, start and the
loss mark). Its depth sets the tolerated skew between links and the
thresholds of the aligner, which are derived below for the chosen depth of
16.

+---------------------------+---------+------------------------------------------------+
| Quantity                  | Words   | Reason                                         |
+===========================+=========+================================================+
| tolerated skew            | 8       | depth less 8                                   |
+---------------------------+---------+------------------------------------------------+
| stall drop threshold      | 10      | depth less 6: a healthy link's FIFO must not   |
|                           |         | fill while the drop takes effect               |
+---------------------------+---------+------------------------------------------------+
| early header threshold    | 12      | depth less 4                                   |
+---------------------------+---------+------------------------------------------------+

A drop decided on a level of 10 takes effect after the level crosses the
core side's pointer synchronizer (two core cycles), the drop register (one),
the first pop (one) and the read pointer's return through the link side's
synchronizer (two link cycles). That is about 71 ns, or five link words at
the full rate, so the healthy FIFO reaches 15 of its 16 words at worst. With
a threshold of depth less 4, one clock phase in four overflowed by one word,
which is why the threshold is depth less 6. The first beat without the
dropped lane leaves one cycle after the decision, and the margin holds
without that cycle too. A link that runs 8 words ahead reaches at most 10
words, one more than its lead because no beat leaves in the strobe cycle,
and the lagging link is not empty then, so no link is dropped. A waiting link can fill all 16 words before an
early discard takes effect, but it loses none.

The depth was planned at 32 and may lie between 16 and 32. It is the
parameter that moves the size most. When it was chosen, the first estimate
of about 39,000 placed instances was compared with every standard cell at
placement besides the taps. The first placement held 49,566 such cells at
a depth of 32 (run P1) and 42,877 at 16 (run P2), so the depth is 16, the
smallest accepted value. The size measured at this depth is given in
section 3.5.

3.2 Pace and tile cadence
-------------------------

The aligner issues at most four beats in five core cycles, the links' own
rate. Buffered words therefore cannot be drained faster than they arrived,
and a tile completes no sooner than 319 cycles after the one before, also
when a lagging link is dropped and the others hold up to 10 words. The
precoder returns vec_in tiles with the same spacing, and the scatter's slot
rule accepts them.

3.3 Latency
-----------

The read side of each direction is a fixed pipeline of six registers after
the cycle W in which the tile's last sample is written. They are listed
below.

+-------+-----------------------------------------------------------------+
| Cycle | Register                                                        |
+=======+=================================================================+
| W+1   | tile-complete flag                                              |
+-------+-----------------------------------------------------------------+
| W+2   | read address, near the middle of the row (section 4.2)          |
+-------+-----------------------------------------------------------------+
| W+3   | the SRAM's own input register; data after the falling edge      |
+-------+-----------------------------------------------------------------+
| W+4   | data register against the dout1 pins (half a cycle)             |
+-------+-----------------------------------------------------------------+
| W+5   | rotation register, near the middle of the row                   |
+-------+-----------------------------------------------------------------+
| W+6   | vec_out port register, or the transmit FIFO write               |
+-------+-----------------------------------------------------------------+

The latency is 6 cycles for every tile against the specification's bound of
7. ``ctx_gather`` and ``ctx_scatter`` assert it, and ``ctx_status`` measures
it into the LATENCY register.

A tile buffer is free for refilling from the cycle in which its last read
address is registered. A beat taken then reaches the array three registers
later, after the last read. At the pace, the next tile's first beat for a
buffer comes no sooner than 319 cycles after its previous last write, and the
buffer is free 257 cycles after it, so the fill never waits in practice.

3.4 Scatter drain margin
------------------------

A transmit FIFO holds 16 words, and a link drains it at four words in five
core cycles. A tile's drain therefore ends about 300 cycles after it starts,
and the next tile, which completes at least 316 + 255 cycles after the
previous one starts, finds the FIFOs with room. The slot rule keeps this
true after a late tile, and the three extra cycles before tile 0 cover the
CRC and header words, which take 2.5 core cycles on the link.

3.5 Cell count
--------------

The planned size is 35,323 logic cells and flops at placement, as measured
on run S2 (commit 6fc3987). This count contains every standard cell of the
synthesized and scan-inserted netlist after the resizing of placement,
including the clock gates, clock muxes and tie cells of the wrappers and
the 262 inverters of the scan enable tree. The cells that the flow adds
for the floorplan, the repair of slew and load, the clock tree, hold and
antennas are counted apart. They are told apart by master and by the
instance names that the tools give them, as listed below with their counts
in run S2 at placement and after routing.

+-----------------------+----------------------------------------------+-----------+---------+
| Group                 | Known by                                     | Placement | Routed  |
+=======================+==============================================+===========+=========+
| logic cells and flops | every other standard cell                    | 35,323    | 35,323  |
+-----------------------+----------------------------------------------+-----------+---------+
| repair buffers        | names ``place<n>``, ``wire<n>``,             | 7,026     | 7,195   |
|                       | ``load_slew<n>``, ``rebuffer<n>``,           |           |         |
|                       | ``split<n>``, ``max_length<n>``              |           |         |
+-----------------------+----------------------------------------------+-----------+---------+
| port buffers          | names ``input<n>``, ``output<n>``            | 600       | 600     |
+-----------------------+----------------------------------------------+-----------+---------+
| hold buffers          | names ``hold<n>``                            | 0         | 1,449   |
+-----------------------+----------------------------------------------+-----------+---------+
| clock tree cells      | names ``clock_*``, ``clkbuf_*``,             | 0         | 1,225   |
|                       | ``clkload*``, or a buffer or inverter that   |           |         |
|                       | drives a clock net                           |           |         |
+-----------------------+----------------------------------------------+-----------+---------+
| antenna diodes        | master ``diode``                             | 0         | 3,062   |
+-----------------------+----------------------------------------------+-----------+---------+
| placed cells          | sum of the groups above                      | 42,949    | 48,854  |
+-----------------------+----------------------------------------------+-----------+---------+
| taps                  | master ``tapvpwrvgnd``                       | 45,454    | 45,454  |
+-----------------------+----------------------------------------------+-----------+---------+
| fill and decap        | masters ``fill`` and ``decap``               | 0         | 378,013 |
+-----------------------+----------------------------------------------+-----------+---------+

Note that ``<n>`` stands for a number only, so registers such as
``hold_count`` and ``input_data`` are logic. Clock buffers and inverters
that drive signal nets (151 at placement, in the scan enable tree and in
synthesized logic) are logic as well.

The logic cells and flops of a placed or routed database must lie within
10 percent of 35,323 either way (31,791 to 38,855), so that neither a lost
function nor a grown netlist passes unseen. The other groups follow from
the floorplan, the clock tree and the repair settings. They are reported
but have no bound of their own. Together with the logic they must stay
under the specification's ceiling of 78,000 placed cells. The first
estimate of about 39,000 placed instances was made before synthesis and is
replaced by these figures.

4. Floorplan
============

4.1 Outline
-----------

The outline follows from the cell area, the macros and the starting
utilization of 46 percent, at a 2:1 aspect. The derivation is given below,
and the flow recomputes it from the synthesized netlist.

+-------------------------------+----------------+
| Item                          | Area (mm2)     |
+===============================+================+
| eight macros, 683.1 x 416.5   | 2.28           |
+-------------------------------+----------------+
| standard cells with scan      | about 0.42     |
+-------------------------------+----------------+
| taps                          | about 0.05     |
+-------------------------------+----------------+
| core at 46 percent            | about 5.96     |
+-------------------------------+----------------+

The core is therefore about 3,450 by 1,725 um. Two rows of four macros, with
60 um between neighbours, span 2,912 um, which leaves a west column of about 440 um
and an east column of about 100 um. The rows are 833 um tall together,
which leaves a central channel of about 590 um and a strip of about 150 um
along the north and south edges.

The flow sets the outline again from the synthesized netlist. At a receive
FIFO depth of 16 it gives a core of 3,429.76 by 1,716.32 um (5.887 mm2),
with a west column of 417 um, an east column of 100 um and a central
channel of 577 um (run P4). The global router's cells are 6.9 um tall from
the die's origin, and a macro edge a little way into a row of them takes
that row's tracks along the whole bank. The gather banks' top edge is
therefore placed on a line of them and the scatter banks' top edge 0.8 um
below one (probe Q12).

4.2 Regions
-----------

The regions and their contents are given below.

+------------------------+-------------------------------------------------------+
| Region                 | Contents                                              |
+========================+=======================================================+
| west column            | receive FIFO storage (link_clk) in the upper half,    |
|                        | framers in the lower half, link OCC at the top        |
+------------------------+-------------------------------------------------------+
| west end of channel    | receive FIFO read side, aligner, transmit FIFO        |
|                        | storage (core_clk)                                    |
+------------------------+-------------------------------------------------------+
| north strip            | gather write rotation and write registers, register   |
|                        | file at the middle                                    |
+------------------------+-------------------------------------------------------+
| central channel        | data registers against each macro, both rotation      |
|                        | registers, vec_out path east, scatter read path west  |
+------------------------+-------------------------------------------------------+
| south strip            | scatter write rotation and write registers            |
+------------------------+-------------------------------------------------------+
| east column            | vec_out and vec_in port registers                     |
+------------------------+-------------------------------------------------------+

The gather row stands in the north half in orientation MX, so that its read
port faces the channel, and the scatter row stands in the south half in
orientation R0. No core_clk register is placed in a corner of the die,
because the farthest sink sets the clock insertion delay.

Read address bits 8 to 2 enter each macro on its far side, bits 2 to 6 on
the east edge and bits 7 and 8 on the strip edge. Their registers are not
in the 60 um gaps between the banks. The gaps carry the nets between the
strips and the channel, and soft blockages keep placement out of them,
because cells there made global routing overflow (run G1).
Synthesis also merges the address bits that the four banks of a row share,
so one register drives the same bit of up to four macros across 2.9 mm.
The placer therefore puts these registers near the middle of each row, as
listed below for run S2 (cell origins), and each net reaches the far banks
through up to six buffers.

+-------------------+-----------+--------------------------------------------------+
| Unit              | Registers | Location                                         |
+===================+===========+==================================================+
| ``u_gather``      | 11        | channel, 18 to 42 um below the row, x 1,494 to   |
|                   |           | 1,846 um under bank 1                            |
+-------------------+-----------+--------------------------------------------------+
| ``u_scatter``     | 9         | south strip, 36 to 96 um below the row, x 1,887  |
|                   |           | to 1,985 um at the mouth of the gap between      |
|                   |           | banks 1 and 2                                    |
+-------------------+-----------+--------------------------------------------------+
| ``u_scatter``     | 2         | channel, 21 to 23 um above the row, x 1,894 to   |
|                   |           | 1,930 um                                         |
+-------------------+-----------+--------------------------------------------------+

One of the gather's registers is ``read_rotation[0]``, which synthesis
shares with address bit 4 of banks 0 and 2. The address has a whole core
cycle to the SRAM's input register, so the distance costs little. In run
S2 the worst slack at addr1[8:2] in the func mode was +6.53 ns for setup
at ss and +0.17 ns for hold at ff. Both are estimates on the SRAM's typical
view.

4.3 Pins
--------

Link receive pins take the upper half of the west edge and link transmit
pins the lower half, with link_clk at the top of the west edge. vec_out
pins take the middle of the east edge and vec_in pins its lower part. AXI,
clocks, resets and test pins are on the north edge, with core_clk and
scan_clk together at its middle.

4.4 Power and routing
---------------------

The grid has met1 rails, met4 and met5 straps, and a macro grid from each
SRAM's rings to met5. Signals are routed on met1 to met4, and met5 carries
power only.

5. Clocking
===========

5.1 Clocks and modes
--------------------

core_clk and link_clk each pass through an on-chip clock controller (OCC),
which is a clock gate followed by a clock mux beside its pin. The three modes
are set by test_mode and scan_en, as shown below.

+----------+-----------+---------+------------------------------------------------+
| Mode     | test_mode | scan_en | Clocks                                         |
+==========+===========+=========+================================================+
| func     | 0         | 0       | core_clk, link_clk and axi_clk from their pins |
+----------+-----------+---------+------------------------------------------------+
| shift    | 1         | 1       | every domain on scan_clk                       |
+----------+-----------+---------+------------------------------------------------+
| capture  | 1         | 0       | two pulses of core_clk and of link_clk, axi    |
|          |           |         | domain held on scan_clk                        |
+----------+-----------+---------+------------------------------------------------+

Each OCC synchronizes scan_en into its own clock and opens its gate for
exactly two pulses after scan_en falls. The mux changes only while scan_clk
is held low and the gate is closed, so no runt pulse can occur. The OCCs'
own registers run on the raw pin clock and are not scanned, so core_clk and
link_clk are defined in every mode.

Every chain starts and ends on a register of the axi domain (the head and
tail registers). In capture the scan ports are timed against scan_clk with
16 ns each way, while chains 0 to 6 are clocked by the OCC pulses. A port
wired straight to a core_clk register would make a crossing whose bound
of one core period is smaller than the port's own 16 ns budget, so the
ports meet only registers of the held scan_clk domain.

5.2 Insertion budget
--------------------

The insertion limit of 3.5 ns from each clock pin through its OCC is shared
as follows in every mode, and skew is held to 0.6 ns.

+--------------------------------------------------+---------+
| Part                                             | Budget  |
+==================================================+=========+
| OCC, clock gate and mux                          | 0.8 ns  |
+--------------------------------------------------+---------+
| pin to trunk and trunk to the farthest branch    | 1.8 ns  |
+--------------------------------------------------+---------+
| branch and leaf buffers                          | 0.7 ns  |
+--------------------------------------------------+---------+
| margin                                           | 0.2 ns  |
+--------------------------------------------------+---------+

The core_clk tree is driven from the die centre by a trunk of clkbuf_16
cells on met3 and met4 with a non-default rule. The axi_clk tree is
balanced to the core_clk insertion, because axi and core paths are timed
together.

The first tree from the stock builder had eight buffer stages below the
centre and reached 5.0 ns, so the tree is built by the flow's own clock
stage. Each OCC's mux is a mux2_8. Root buffers (clkbuf_16) beside the mux
drive the wire to the domain's centre, where each trunk buffer drives up to
six group taps. A group tap (clkinv) drives the long wire to its region,
whose inverter drives leaf buffers of at most 20 sinks within 150 um. A
region in the strip north of the gather row or south of the scatter row,
behind a macro as seen from the centre, has its tap (a clock buffer) in
that strip beside it, in a group of at most six within 600 um, and a
clkinv_16 trunk cell at the centre drives the one wire through the row to
that group, so that no tap wire of its own crosses a macro row. Each
FIFO word gate takes its clock from a gate tap beside its group of gates
and drives two word buffers. The SRAM clock pins are leaf sinks like the
registers. The root, trunk and tap wires run on met3 and met4 at twice the
width and spacing. Taps and region inverters take the size whose sinks'
mean arrival is latest within 30 ps of the latest tap, and each link group
tap more than 0.15 ns early has one sized clock buffer ahead of it. The
parts of the core_clk insertion measured on the first placed tree of this
kind, which still balanced its taps with delay cells, are shown below
against the budget above.

+--------------------------------------------------+-----------+
| Part                                             | Measured  |
+==================================================+===========+
| OCC, clock gate and mux                          | 0.85 ns   |
+--------------------------------------------------+-----------+
| trunk to the centre                              | 0.49 ns   |
+--------------------------------------------------+-----------+
| balancing delay cell                             | 0.31 ns   |
+--------------------------------------------------+-----------+
| tap and its wire, up to about 1.7 mm             | 0.55 ns   |
+--------------------------------------------------+-----------+
| tree inside the group                            | 1.03 ns   |
+--------------------------------------------------+-----------+
| total                                            | 3.23 ns   |
+--------------------------------------------------+-----------+

6. Timing budgets
=================

Each budget below is checked at the slow corner (ss, 1.60 V, 100 C) with
5 percent OCV and the SRAM's typical view derated by 10 percent.

+----------------------------------------------+------------------------------------------+
| Path                                         | Budget                                   |
+==============================================+==========================================+
| dout1 to data register                       | 5.66 ns less about 0.6 ns clock to       |
|                                              | output and 0.34 ns uncertainty           |
+----------------------------------------------+------------------------------------------+
| data register to rotation register, rotation | 11.32 ns less 0.34 ns each, up to about  |
| register to port register                    | 1.8 mm of wire each                      |
+----------------------------------------------+------------------------------------------+
| vec_out register to pin                      | 11.32 less 4.0 and 0.34 ns               |
+----------------------------------------------+------------------------------------------+
| link_rx pin to input register                | 14.15 less 7.1 and 0.42 ns               |
+----------------------------------------------+------------------------------------------+
| Gray pointers                                | 11.322 ns maximum delay                  |
+----------------------------------------------+------------------------------------------+
| SRAM input pins                              | slew set in the constraints, since the   |
|                                              | view's 0.04 ns limit is met by no cell   |
+----------------------------------------------+------------------------------------------+

7. Verification
===============

The Python reference model and the self-checking testbench are written from
the interface specification. The testbench sees only the ports, and reads
the latency that the block measures from the LATENCY register. Every run
with traffic prints the least and the most latency over every tile of both
directions, and the workload run also prints the symbol and tile cycles.
The release of the links and the tile buffer handoff are model-checked in
Murphi, as described in the model notes.
