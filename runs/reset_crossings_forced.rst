.. ============================================================================
.. reset_crossings_forced.rst : forced runs at the reset crossings
.. ============================================================================

===============================================
D2: forced runs K1 to K3 at the reset crossings
===============================================

Three reset crossings of the design rely on timing that nothing holds. A
link reset and a core reset each reach the other side of the FIFOs twice,
through the pointer synchronizers and through a clear synchronizer, and the
axi reset clears LINK_ENABLE and SYM_OFFSET, which core_clk logic reads
without a synchronizer. Each run below forces an order that a metastable
stage or an uneven path can give. It must fail on the present RTL (commit
1629a82, unchanged at 23c1404) and pass once the crossings are fixed. The
modules reach inside the design, so they are compiled with the testbench
for these runs alone and stay out of the bench list. Runs K1b and K2b
were added after the fix and run on both.

The fix is commit e93d402. A reset domain clears its own FIFO sides only
after the other side holds its clear, and LINK_ENABLE and SYM_OFFSET take
a reset asserted on axi_clk. The runs after the fix use the testbench of
commit aaed2c3, which holds every pulse of core_rst_n and link_rst_n for at
least 23 core cycles (interface specification, section 6) and bounds its
slot base (section 5.1).

1. Runs
=======

The runs and their results are listed below. Every command also gives
``+period_ns=11.322``. The last column is for the runs on commit e93d402.

+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+
| Run | Module and run                       | What the module forces             | Result on the present RTL    | After the fix                |
+=====+======================================+====================================+==============================+==============================+
| K1  | tests/cases/clear_sync_late.sv,      | u_core_fifo_reset_sync.sync_stage1 | fail in all 8 runs: EARLY 1, | pass in all 8 runs, the      |
|     | ``+test=reset_link_phase``, eight    | held at 1 over the first core edge | STALL 1 and HIGH_WATER 29 on | stage held at each of the 4  |
|     | values of ``+reset_phase_ps``        | after link_rst_n falls             | every link                   | resets: LATE 1, no EARLY or  |
|     |                                      |                                    |                              | STALL, HIGH_WATER 6 to 9     |
+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+
| K2  | tests/cases/link_clear_sync_late.sv, | u_link_fifo_reset_sync.sync_stage1 | fail in all 8 runs: every    | fail in all 8 runs, 4        |
|     | ``+test=reset_core``, eight values   | held at 1 over the first link edge | link_tx sends a sample at    | errors: every link_tx sends  |
|     | of ``+reset_phase_ps``               | after core_rst_n falls             | the third link edge after    | the right next sample at the |
|     |                                      |                                    | the pin                      | third link edge, from a FIFO |
|     |                                      |                                    |                              | whose pointers are whole     |
|     |                                      |                                    |                              | (section 3)                  |
+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+
| K2b | tests/cases/                         | as K2, and checks each             | fail in all 8 runs: the      | pass in all 8 runs: no       |
|     | link_clear_sync_late_pointers.sv,    | synchronized pointer at every edge | write pointer of u_link_tx0  | pointer moves back; the 4    |
|     | ``+test=reset_core``, eight values   | of its side while that side is out | synchronized to the link     | link_tx errors of K2 remain  |
|     | of ``+reset_phase_ps``               | of its clear and its reset         | side moves from 20 to 0 at   | (section 3)                  |
|     |                                      |                                    | link edge 2, outside the     |                              |
|     |                                      |                                    | clear                        |                              |
+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+
| K1b | tests/cases/clear_sync_late.sv and   | as K1, with the checks of K2b      | fail in all 8 runs: the read | pass in all 8 runs: LATE 1,  |
|     | link_clear_sync_late_pointers.sv     |                                    | pointer of u_link_tx0        | no EARLY or STALL,           |
|     | with POINTERS_ONLY,                  |                                    | synchronized to the core     | HIGH_WATER 6 to 9, no        |
|     | ``+test=reset_link_phase``, eight    |                                    | side moves from 4 to 0 at    | pointer moves back           |
|     | values of ``+reset_phase_ps``        |                                    | core edge 2, outside the     |                              |
|     |                                      |                                    | clear                        |                              |
+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+
| K3  | tests/cases/axi_reset_split.sv,      | the aligner's link_enable and      | fail: DEADLINE_MISSES 1,     | pass: the registers change   |
|     | ``+test=reset_axi_strobe``           | sym_offset inputs held at their    | LATE 1 on every link, slot 1 | at core edges only, and the  |
|     |                                      | old values over the core edge      | cut after 53 of 64 tiles,    | module forces nothing        |
|     |                                      | after the axi reset changed them   | slot 2 never at vec_out      |                              |
|     |                                      | inside a core cycle, then          |                              |                              |
|     |                                      | hold_done and hold_count set as    |                              |                              |
|     |                                      | the new values leave them          |                              |                              |
+-----+--------------------------------------+------------------------------------+------------------------------+------------------------------+

Each new check was seen to fail once. The link_tx check after a core reset
fails in K2, and the counter comparison across an axi reset fails in K3 on
DEADLINE_MISSES and LATE. The check that the counter reads end before the
strobe failed in a local copy of the testbench whose reads began 50 cycles
before the strobe, and so ended 158 cycles after it. The check of the reset
pulse length failed in a local copy whose frame index run held core_rst_n
for 4 cycles, as the testbench did before, which then also lost the first
vec_in word after each reset.

2. K1: link reset order
=======================

K1 is the forced run of record D1, unchanged, built with the testbench of
this record. All eight runs failed as D1 reports, with the same last lines.

::

    ERROR at 783425.8 ns (core cycle 69195): STALL of link 3 reads 1, the model gives 0
    ERROR at 783516.4 ns (core cycle 69203): HIGH_WATER of link 0 reads 29, expected 0 to 15
    NOTE link 0: LATE 1 EARLY 1 STALL 1 OVERFLOW 0 HEADER_ERRORS 0 CRC_ERRORS 0 HIGH_WATER 29
    BENCH FAIL: 12 errors in test reset_link_phase

On commit e93d402 the core side is held in clear from the link side's
request until the link side has cleared its FIFO sides, so the late clear
synchronizer finds the write pointers unchanged. All eight runs passed with
the counters of the model. The last lines of the run with
``+reset_phase_ps=0`` follow.

::

    NOTE link 3: LATE 1 EARLY 0 STALL 0 OVERFLOW 0 HEADER_ERRORS 0 CRC_ERRORS 0 HIGH_WATER 9
    NOTE DEADLINE_MISSES 0, VEC_IN_ERRORS 0, vec_out tiles at least 320 cycles apart
    NOTE shortest reset pulses in core cycles: core_rst_n 46, link_rst_n 39
    BENCH PASS

3. K2: core reset order
=======================

A core reset clears the core side of the receive and transmit FIFOs at
once. The link side learns of it through the transmit FIFOs' write pointer
synchronizers, which see the cleared Gray pointer, and through
u_link_fifo_reset_sync, which takes core_rst_n in two stages on link_clk.
Both first stages sample at the same link edge. The module
tests/cases/link_clear_sync_late.sv holds the clear synchronizer's first
stage at 1 over the first link edge after core_rst_n falls, so the link
side sees the cleared pointers one link cycle before the clear.

The reset_core run places its core reset while transmit tiles drain. A
trace bound to the design in a local build found 11 or 12 words in every
transmit FIFO on the core side at the pin, 9 as the link side counts them.
The trace of link 0 is summarized below.

+-------------------------+--------------------------------+------------------------------------------+
| Link edge after the pin | Unforced                       | Forced                                   |
+=========================+================================+==========================================+
| 1                       | sample 14,698                  | as unforced                              |
+-------------------------+--------------------------------+------------------------------------------+
| 2                       | sample 14,699; the clear       | sample 14,699; the synchronized write    |
|                         | resets the read side after the | pointer reads 0 against read pointer 12, |
|                         | edge                           | and no clear                             |
+-------------------------+--------------------------------+------------------------------------------+
| 3                       | nothing                        | sample 14,700 (0x0a48b2ac on link 0);    |
|                         |                                | the clear resets the read side after the |
|                         |                                | edge                                     |
+-------------------------+--------------------------------+------------------------------------------+

In the forced cycle the framer pops and sends the next sample as though the
FIFO were whole, and the head register fetches a stale word against the
cleared write pointer, which the clear wipes at the next edge. The receive
FIFOs' link side is cleared at the same edge as before and keeps nothing.
The forced order therefore adds one right sample on every link at the third
link edge after the pin. A framer that is idle with a flagged word at its
head would send a header there instead.

The old check allowed the framers four link cycles after a core reset and
took the extra sample. In the interface specification (section 6) the side
that was not reset sees the clear two cycles after the pin, and a framer
abandons its frame when its FIFO is cleared (section 5.2). With registered
outputs, link_tx may carry words at the first two link edges after the pin
and nothing from the third on, and the testbench now holds it to that. It
counts link edges from the pin's time, and an edge at that very instant
counts as before the pin, since the synchronizer may take either value.

``+reset_phase_ps`` now also delays the core reset after its core falling
edge, by the value modulo the link period, and 0 leaves the bench list's
run as it was. The eight values below move the pin across one link cycle.

+---------------------+-------------------------------+----------+----------------+
| ``+reset_phase_ps`` | Pin before the next link edge | Unforced | Forced         |
+=====================+===============================+==========+================+
| 0                   | 12,795 ps                     | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 1,769               | 11,026 ps                     | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 3,538               | 9,257 ps                      | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 5,307               | 7,488 ps                      | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 7,076               | 5,719 ps                      | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 8,845               | 3,950 ps                      | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 10,614              | 2,181 ps                      | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+
| 12,383              | 412 ps                        | pass     | fail, 4 errors |
+---------------------+-------------------------------+----------+----------------+

Every forced run failed alike. A forced run takes 6 to 10 s, because the
frame index run that follows cuts 16,385 more frames with a core reset, and
the module acts on each.

::

    ERROR at 219196.8 ns (core cycle 19360): link_tx0 sends 0x0a48b2ac (start 0) at link edge 3 after core_rst_n fell, after the FIFO clear
    ERROR at 219196.8 ns (core cycle 19360): link_tx3 sends 0x329e7e9c (start 0) at link edge 3 after core_rst_n fell, after the FIFO clear
    NOTE 16385 frames on link 0 after the link reset, 337604 core cycles for the frame index run
    BENCH FAIL: 4 errors in test reset_core

On commit e93d402 all eight forced runs fail with the same four errors, and
every unforced run passes. A trace bound to the design in a local build
shows that the cause has changed. The core side keeps its write pointer
until the link side holds its clear, so the extra sample comes from a FIFO
whose pointers are whole. The trace of link 0 with ``+reset_phase_ps=0`` is
summarized below, with times after the pin.

+-------------------------+-------------------------------+-----------------------------------------+
| Link edge after the pin | Unforced                      | Forced                                  |
+=========================+===============================+=========================================+
| 1 (at 12.8 ns)          | sample 14,698; write pointer  | as unforced                             |
|                         | 20, read pointer 10           |                                         |
+-------------------------+-------------------------------+-----------------------------------------+
| 2 (at 27.0 ns)          | sample 14,699; the clear      | sample 14,699; no clear                 |
|                         | resets the read side after    |                                         |
|                         | the edge                      |                                         |
+-------------------------+-------------------------------+-----------------------------------------+
| 3 (at 41.1 ns)          | nothing                       | sample 14,700 (0x0a48b2ac) at read      |
|                         |                               | pointer 12, synchronized write pointer  |
|                         |                               | 20; the clear resets the read side      |
|                         |                               | after the edge                          |
+-------------------------+-------------------------------+-----------------------------------------+
| 4 (at 55.2 ns)          | nothing; the link side holds  | as unforced                             |
|                         | its clear from the request    |                                         |
+-------------------------+-------------------------------+-----------------------------------------+

In both runs the core side clears its write side in the core cycle that
begins 84.9 ns after the pin, once the acknowledgement has returned, and
the link side never sees the write pointer move while it runs. The forced
run therefore no longer shows the order fault. It shows only that a clear
synchronizer that settles late moves the clear to the third link edge,
where the check of section 6 of the interface specification allows none.
The check cannot tell the two causes apart, because both send the same
right sample, so K2 stays a listed miss. The last lines of a forced run
follow.

::

    ERROR at 219196.8 ns (core cycle 19360): link_tx3 sends 0x329e7e9c (start 0) at link edge 3 after core_rst_n fell, after the FIFO clear
    NOTE 16385 frames on link 0 after the link reset, 655355 core cycles for the frame index run
    NOTE shortest reset pulses in core cycles: core_rst_n 23, link_rst_n 46
    BENCH FAIL: 4 errors in test reset_core

The frame index run now holds each core reset for 23 cycles and takes 40
core cycles a frame, 655,355 cycles in all. The watchdog allows 64 cycles
a frame.

Run K2b applies the forcing of K2 and checks the pointers that each side
reads from the other. tests/cases/link_clear_sync_late_pointers.sv takes,
at every falling edge of the side's clock, the synchronized write pointer
of each transmit FIFO and the synchronized read pointer of each receive
FIFO on the link side, and the two others on the core side. While the side
is out of its clear and its own reset, a pointer may keep its value or
step forward by 1 or 2 (modulo 32), and any other move is an error. A
side in its own reset is left out, because it clears only once the other
side holds its clear. The first error stops the run.

On the present RTL (commit 7ad313f) all eight runs stop at the second link
edge after the pin, one edge before the link_tx check, with the last lines
below.

::

    NOTE link clear synchronizer held over one link edge
    [219183000] %Error: link_clear_sync_late_pointers.sv:49: Assertion failed in ashtarak_ctx_tb.u_link_clear_sync_late_pointers.u_u_link_tx0: u_link_tx0 write pointer synchronized to the link side moves from 20 to 0 at link edge 2 after core_rst_n fell, outside the clear and the reset
    %Error: tests/cases/link_clear_sync_late_pointers.sv:49: Verilog $stop
    Aborting...

On commit e93d402 no pointer moved back in any of the eight runs, over the
16,385 core resets of the frame index run as well. The bench's verdict
holds the 4 link_tx errors of K2 alone, as the last lines show.

::

    NOTE link clear synchronizer held over one link edge
    NOTE 16385 frames on link 0 after the link reset, 655355 core cycles for the frame index run
    NOTE shortest reset pulses in core cycles: core_rst_n 23, link_rst_n 46
    BENCH FAIL: 4 errors in test reset_core

Run K1b compiles the module with POINTERS_ONLY defined, so that it forces
nothing, together with tests/cases/clear_sync_late.sv. On commit 7ad313f
all eight runs stop at the second core edge after link_rst_n falls, with
the last lines below.

::

    NOTE clear synchronizer held over one core edge
    [60584000] %Error: link_clear_sync_late_pointers.sv:49: Assertion failed in ashtarak_ctx_tb.u_link_clear_sync_late_pointers.u_core_u_link_tx0: u_link_tx0 read pointer synchronized to the core side moves from 4 to 0 at core edge 2 after link_rst_n fell, outside the clear and the reset
    %Error: tests/cases/link_clear_sync_late_pointers.sv:49: Verilog $stop
    Aborting...

On commit e93d402 all eight runs passed with the counters of K1 and the
last lines of K1.

4. K3: axi reset split
======================

In ctx_regs the axi reset clears LINK_ENABLE, SYM_OFFSET and clear_address
at once through u_axi_reset_sync, and the aligner reads the first two in
every core cycle. Zero-delay simulation gives every register the same new
value, so tests/cases/axi_reset_split.sv models an uneven arrival. When
u_regs.link_enable or u_regs.sym_offset changes at a time that is not a
core rising edge, while the core runs, the module holds the aligner's two
inputs at their old values over the next core edge. At the falling edge
after it, it sets hold_done and hold_count to what the new values would
have given. The aligner therefore takes a strobe due in that cycle, and the
strobe hold does not. A change at a core edge is left alone, and the module
then prints that it forced nothing.

The new run reset_axi_strobe has three slots. In slot 0 SYM_OFFSET moves
from 300 to 5,000. The axi reset falls at the core falling edge inside the
cycle of the slot 1 strobe, at timer 5,000, and lasts 20 axi cycles.
LINK_ENABLE is written again straight after it, SYM_OFFSET only 18,000
cycles after the strobe, once the timer has passed 0. The testbench reads
every counter before the reset and after that write and expects them
unchanged, DEADLINE_MISSES included. The model clears the registers at
the third axi_clk edge after the pin (interface specification, section 6),
five core cycles after the strobe cycle begins, so the strobe releases the
links, timer 0 brings no strobe 17,080 cycles later, and slot 2 follows a
symbol period after slot 1. Any clear after the strobe cycle gives the
same plan. The model and the builds compare as follows.

+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| Item                     | Model                  | Present RTL            | Present RTL with the     | Commit e93d402, with or  |
|                          |                        |                        | split                    | without the split        |
+==========================+========================+========================+==========================+==========================+
| strobe at timer 5,000    | taken                  | lost                   | taken by the aligner,    | taken                    |
| (slot 1)                 |                        |                        | not by the strobe hold   |                          |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| next strobe              | timer 5,000, 22,080    | timer 0, 43,860 cycles | timer 0, 17,080 cycles   | timer 5,000, 22,080      |
|                          | cycles later (slot 2)  | after slot 0's,        | later, cutting slot 1    | cycles later (slot 2)    |
|                          |                        | releasing nothing      |                          |                          |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| slot 1 at vec_out        | 64 tiles               | never                  | 53 tiles                 | 64 tiles                 |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| slot 2 at vec_out        | from its strobe        | never                  | never                    | from its strobe          |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| DEADLINE_MISSES          | 0                      | 0                      | 1                        | 0                        |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+
| LATE and EARLY of each   | 0 and 0                | 1 and 2                | 1 and 1                  | 0 and 0                  |
| link at the end          |                        |                        |                          |                          |
+--------------------------+------------------------+------------------------+--------------------------+--------------------------+

With the split, hold_done stayed 1 after the strobe at 5,000, so SYM_OFFSET
0 gave a second strobe at timer 0 in the middle of slot 1. The last lines of
the forced run follow.

::

    NOTE axi reset split at timer 5000: the aligner took LINK_ENABLE 0xf and SYM_OFFSET 5000 (strobe 1), the strobe hold took 0x0 and 0 (strobe 0)
    ERROR at 513373.4 ns (core cycle 45343): LATE of link 3 changed across the axi reset
    ERROR at 513373.4 ns (core cycle 45343): DEADLINE_MISSES changed across the axi reset, from 0 to 1
    ERROR at 584294.5 ns (core cycle 51607): symbol of slot 1 ended (end of run) after 53 tiles, expected 64 to 64
    ERROR at 584294.5 ns (core cycle 51607): the symbol of slot 2 never appeared at vec_out
    BENCH FAIL: 16 errors in test reset_axi_strobe

Without the module the present RTL fails the run as well. The cleared
SYM_OFFSET reaches the strobe compare inside the strobe cycle, so the slot 1
strobe is lost and its headers are discarded as early. The strobe at timer
0 then counts every link late and holds off the slot 2 strobe.

A local copy of ctx_regs, not committed, cleared the two registers and
clear_address at the second axi edge after the pin instead. The module then
printed that it forced nothing, and reset_axi_strobe and reset_axi passed
with it compiled in.

On commit e93d402 the pin fell 5.7 ns into the strobe cycle, and the
registers took 0 at the third axi_clk edge after it, 50.9 ns later, five
core cycles after the strobe cycle began, as the model has it. The module printed
that it forced nothing, and the run passed with the last lines below.

::

    NOTE axi reset split: LINK_ENABLE and SYM_OFFSET changed only at core edges, nothing forced
    NOTE link 3: LATE 0 EARLY 0 STALL 0 OVERFLOW 0 HEADER_ERRORS 0 CRC_ERRORS 0 HIGH_WATER 9
    NOTE DEADLINE_MISSES 0, VEC_IN_ERRORS 0, vec_out tiles at least 320 cycles apart
    NOTE shortest reset pulses in core cycles: core_rst_n 46, link_rst_n 46
    BENCH PASS

5. Bench list
=============

The testbench and the model were run as shown below. ``gen_cases.py
--check`` passes, and the model changed no plan file but wrote the new one.
On commit e93d402 the model clears LINK_ENABLE and SYM_OFFSET five core
cycles after the strobe cycle begins instead of four, and still gives every
plan file unchanged. The last column holds the runs on commit e93d402 with
the testbench of commit aaed2c3.

+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| Runs                           | Build                        | Result on the present RTL      | After the fix                  |
+================================+==============================+================================+================================+
| the twelve runs of the bench   | sign-off lock, design,       | pass: bench 18 of 18 items,    | pass: bench 18 of 18 items,    |
| list                           | bench, coverage and mutants  | coverage 3 of 3, mutants 2 of  | coverage 3 of 3, mutants 2 of  |
|                                |                              | 2                              | 2                              |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| the same twelve runs           | directed                     | pass                           | pass                           |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| vec_in_early, and              | directed                     | pass                           | pass; reset_link_phase LATE 1, |
| reset_link_phase with eight    |                              |                                | no EARLY or STALL, HIGH_WATER  |
| values of ``+reset_phase_ps``  |                              |                                | 6 to 9                         |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| reset_core with the eight      | directed                     | pass                           | pass                           |
| values of K2                   |                              |                                |                                |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| vec_in_burst                   | directed                     | fail, as in run D1 (W3)        | pass: 22 vec_in runs, 11       |
|                                |                              |                                | accepted, 4 as zeros, 7 beyond |
|                                |                              |                                | the zero queue, VEC_IN_ERRORS  |
|                                |                              |                                | 11                             |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+
| reset_axi_strobe               | directed                     | fail, the strobe is lost       | pass                           |
|                                |                              | (section 4)                    |                                |
+--------------------------------+------------------------------+--------------------------------+--------------------------------+

vec_in_burst passes because the vector input rules now bound the slot base
at 1,025 cycles after a tile's start (interface specification, section
5.1), and the model, its case file and the testbench's own slot rule follow
that bound. The testbench of commit 23c1404, whose slot rule has no bound,
still fails the run on commit e93d402 with the new case file, at sample
2,560 of every link.

The sign-off run's mutants left three survivors, listed below.

+--------+---------+-------------------------------------------------------------------------------+
| Mutant | Draw    | Change                                                                        |
+========+=========+===============================================================================+
| 31     | all     | rtl/ctx_async_fifo.sv:39: bit 0 of u_link_tx3.u_fifo.u_write_gray_sync.       |
|        |         | sync_stage2 stuck at 0 in the Gray decode of write_pointer_synced             |
+--------+---------+-------------------------------------------------------------------------------+
| 110    | control | rtl/ctx_scatter.sv:194: ``tile_kind == TILE_KEEP`` stuck at 1 in              |
|        |         | u_scatter.word_keep                                                           |
+--------+---------+-------------------------------------------------------------------------------+
| 112    | control | rtl/ctx_aligner.sv:294: ``~fifo_start[link]`` stuck at 0 in                   |
|        |         | u_link_rx3.u_fifo.rd_en                                                       |
+--------+---------+-------------------------------------------------------------------------------+

The mutants caught 29 of 30 in the draw over all modules and 18 of 20 in
the control draw. Coverage counted 859 of 863 lines and 298 of 299
branches, and the lines left out are the recovery branch of ctx_fifo_clear
for an unknown state.

6. Commands
===========

The runs use the SRAM and cell models that a sign-off bench run writes.

::

    signoff run signoff/ashtarak_ctx.toml --only lock,design,bench,coverage,mutants -j 4 --out build_hT/verify_final
    signoff run signoff/ashtarak_ctx.toml --only lock,design,bench -j 4 --out build_hT/bench
    verilator --binary --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module ashtarak_ctx_tb --x-initial unique --x-assign unique \
        -Mdir build_hT/forced_k1 -o bench build_hT/bench/bench/models.sv \
        $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') \
        tb/ashtarak_ctx_tb.sv tests/cases/clear_sync_late.sv
    for ps in 0 354 708 1061 1415 1769 2123 2476; do
        build_hT/forced_k1/bench +test=reset_link_phase +period_ns=11.322 +reset_phase_ps=$ps
    done

K2 is built the same way into build_hT/forced_k2 with
tests/cases/link_clear_sync_late.sv, and K3 into build_hT/forced_k3 with
tests/cases/axi_reset_split.sv, each in the place of clear_sync_late.sv.
The unforced runs use build_hT/directed, built without a module.

::

    for ps in 0 1769 3538 5307 7076 8845 10614 12383; do
        build_hT/forced_k2/bench +test=reset_core +period_ns=11.322 +reset_phase_ps=$ps
    done
    build_hT/forced_k3/bench +test=reset_axi_strobe +period_ns=11.322

K2b is built as K1 into build/forced_k2b with
tests/cases/link_clear_sync_late_pointers.sv in the place of
clear_sync_late.sv, and into build/forced_k2b_old from build/old_rtl, which
holds the files of design.json at commit 7ad313f, each taken with
``git show 7ad313f:FILE``. K1b is built into build/forced_k1b and
build/forced_k1b_old with ``-DPOINTERS_ONLY``, clear_sync_late.sv and the
new module. The models come from build/bench, and every build also gives
``-j 4``.

::

    for ps in 0 354 708 1061 1415 1769 2123 2476; do
        build/forced_k1b_old/bench +test=reset_link_phase +period_ns=11.322 +reset_phase_ps=$ps
        build/forced_k1b/bench +test=reset_link_phase +period_ns=11.322 +reset_phase_ps=$ps
    done
    for ps in 0 1769 3538 5307 7076 8845 10614 12383; do
        build/forced_k2b_old/bench +test=reset_core +period_ns=11.322 +reset_phase_ps=$ps
        build/forced_k2b/bench +test=reset_core +period_ns=11.322 +reset_phase_ps=$ps
    done

The runs after the fix used the same commands with build in the place of
build_hT, and the sign-off run below. The unforced runs follow.

::

    signoff run signoff/ashtarak_ctx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verify
    for ps in 0 354 708 1061 1415 1769 2123 2476; do
        build/directed/bench +test=reset_link_phase +period_ns=11.322 +reset_phase_ps=$ps
    done
    for ps in 0 1769 3538 5307 7076 8845 10614 12383; do
        build/directed/bench +test=reset_core +period_ns=11.322 +reset_phase_ps=$ps
    done
    build/directed/bench +test=vec_in_early +period_ns=11.322
    build/directed/bench +test=vec_in_burst +period_ns=11.322
    build/directed/bench +test=reset_axi_strobe +period_ns=11.322

7. Not done
===========

- reset_axi_strobe is not in the bench list, which holds the twelve runs
  that the bench allows.
- K2 fails on commit e93d402 for a late clear alone (section 3) and stays
  a listed miss. K2b tells it from the order fault.
- The clear_address split was not forced. On commit e93d402 the address
  and the toggle return to 0 at the same axi_clk edge, which no run
  checked.
- The core reset crossing's path delays are those of record D1 and were not
  measured again on later layouts.
