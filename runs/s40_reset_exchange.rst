.. ============================================================================
.. s40_reset_exchange.rst : FIFO clear exchange, axi control reset, run S40
.. ============================================================================

===========================================================
S40: the FIFO clear exchange and the axi control reset
===========================================================

1. Cause
========

Two reset crossings relied on timing that no constraint held.

- A link reset cleared the link side of every receive FIFO at once, with
  its asynchronous reset, while the core side learned of it through its
  own synchronizer of the pin (u_core_fifo_reset_sync). A first stage
  that settles to the old value let the write pointer synchronizers see
  the cleared Gray pointer one core cycle before the clear, and the
  aligner counted EARLY and STALL against false levels (open weakness W6,
  forced in run D1 and again as run K1 of record D2). The same order held
  for core_rst_n against the link sides of the receive and transmit FIFOs
  (run K2).
- ctx_regs cleared LINK_ENABLE, SYM_OFFSET and the clear address with the
  asynchronously asserted axi reset, and core_clk logic reads them every
  cycle without a synchronizer. An axi reset inside a strobe cycle could
  split the strobe between the aligner's registers (run K3: a second
  strobe 17,080 cycles later, DEADLINE_MISSES 1 and a cut symbol).

2. Change
=========

The change is commit e93d402.

- A reset domain no longer clears its FIFO sides from its asynchronous
  reset. ``ctx_fifo_clear`` (one for core_rst_n, one for link_rst_n)
  raises a request on the domain's own clock. The other domain holds its
  FIFO sides and its running logic in clear while it sees the request,
  besides its own synchronizer of the pin. The reset domain clears its
  sides for one cycle only once that acknowledgement has come back
  through a second synchronizer, and then withdraws the request. A
  pointer of the reset domain therefore never moves while the other side
  reads it, however either synchronizer resolves. No pointer synchronizer
  gains a stage, so the stall and early margins of the plan (section 3.1)
  are unchanged.
- LINK_ENABLE, SYM_OFFSET, the clear address and the clear toggle take a
  reset asserted on axi_clk (u_axi_control_reset_sync) and applied in
  the data path. They return to 0 at the third axi_clk edge after the pin
  falls, an edge that core_clk shares.
- The exchange takes one request, one acknowledgement and one clear
  cycle. In the bench a core reset cleared the core sides 7 core cycles
  (79 ns) after the pin. With every crossing at its one-period bound and
  every first stage settling late, the link domain's clear ends about
  195 ns after the pin, so the interface specification (section 6) now
  asks for pulses of core_rst_n and link_rst_n of at least 250 ns (23
  core cycles). The testbench holds every pulse to that and its frame
  index run cuts with 23-cycle resets.

3. Tests
========

Record D2 gives the forced and directed runs with their commands. The
results before the change (commit 7ad313f's RTL) and after it (commit
e93d402) are summarized below.

+------+---------------------------------------+--------------------------+---------------------------+
| Run  | What is forced                        | Before                   | After                     |
+======+=======================================+==========================+===========================+
| K1   | core side clear synchronizer late by  | fail in 8 of 8: EARLY 1, | pass in 8 of 8            |
|      | one core edge after link_rst_n falls  | STALL 1, HIGH_WATER 29   |                           |
+------+---------------------------------------+--------------------------+---------------------------+
| K2   | link side clear synchronizer late by  | fail in 8 of 8           | fail in 8 of 8, the late  |
|      | one link edge after core_rst_n falls  |                          | clear alone (listed miss) |
+------+---------------------------------------+--------------------------+---------------------------+
| K3   | axi reset inside a strobe cycle, the  | fail: DEADLINE_MISSES 1, | pass, nothing to force    |
|      | aligner and the strobe hold split     | symbol cut               |                           |
+------+---------------------------------------+--------------------------+---------------------------+
| K1b  | as K1, every FIFO pointer checked     | fail in 8 of 8: a read   | pass in 8 of 8            |
|      | never to move back outside a clear    | pointer moves 4 to 0     |                           |
+------+---------------------------------------+--------------------------+---------------------------+
| K2b  | as K2, with the same pointer check    | fail in 8 of 8: a write  | no pointer error in 8 of  |
|      |                                       | pointer moves 20 to 0    | 8, K2's link_tx errors    |
|      |                                       |                          | remain                    |
+------+---------------------------------------+--------------------------+---------------------------+

K2 fails after the change too, because the module itself delays the link
side's clear and the testbench's rule (nothing on link_tx from the third
link edge after the pin) cannot hold under it. The word sent there is a
right sample before and after the change, so the port checks cannot tell
the two apart. It stays in record D2 as a listed miss. K2b adds a check on the design's
own pointers and tells the two apart, but its runs still end with K2's
link_tx errors, which the testbench cannot switch off. During a core
reset, before the core sides are cleared, the core side of each transmit
FIFO sees the link side's cleared read pointer and computes a level of
20 in 16 words, which only the core logic's own reset makes harmless.

The sign-off bench (lock, design, bench, coverage and mutants) passed on
the changed RTL with the testbench of record D2: 18 of 18 bench items,
coverage 3 of 3, mutants 29 of 30 and 18 of 20 caught. Survivor 31 is
the one of record M1. Survivors 110 and 112 lie in the scatter's tile
kind and the aligner's pop, which the change does not touch. Coverage
leaves out the recovery branch of ``ctx_fifo_clear`` for an unknown
state.

4. Layout S40
=============

S40 is ``make handoff`` on a clean clone of commit e93d402 with an empty
build folder, at the flow's six threads and beside other runs. It took
1 h 48 min 28 s from synthesis to the hand-off views. The views in
``views/`` are S40's. ``make signoff`` then ran twice on copies of that
build folder without changing any stage: S40p in a clone of commit
adf23a5, whose testbench still cut frames with 4-cycle resets, and S40s
with ``SIGNOFF_ARGS=--record`` in a clone of commit d992dce. The figures
below are S40s's and agree with S40p's, except the bench. S40s took
34 min 8 s and ended ``make signoff: FAIL: checks`` on the own four-state
reset of the netlist and the own clock report, while the sign-off command
ended SIGNOFF OPEN with 30 checks passed, clocks and electrical open on their
pending rows, and runs/signoff.csv renewed. S40p ended SIGNOFF FAIL on
the same two checks and on the bench, coverage, mutants and gate
simulations of reset_core, whose 4-cycle resets lost the first word
after each, on the committed views of S39 (rebuilt) and on the record.
CI on a clean clone of commit d992dce passed in 15 min 29 s beside S40s
(run N9).

+--------------------------------------------+------------------------+------------------------+
| Figure                                     | S39                    | S40                    |
+============================================+========================+========================+
| Setup at ss, func and capture (estimate)   | +0.209 ns              | +0.133 ns              |
+--------------------------------------------+------------------------+------------------------+
| Setup in shift at ss                       | +2.448 ns              | +1.900 ns              |
+--------------------------------------------+------------------------+------------------------+
| Hold, ss / tt / ff (worst mode)            | +0.374 / +0.164 /      | +0.331 / +0.145 /      |
|                                            | +0.058 ns              | +0.053 ns              |
+--------------------------------------------+------------------------+------------------------+
| Port registers from the clock mean at ss   | 0.308 ns               | 0.478 ns               |
+--------------------------------------------+------------------------+------------------------+
| Clock pin slew at tt                       | 145.74 ps              | 154.76 ps, 17 pins     |
|                                            |                        | over 150 ps            |
+--------------------------------------------+------------------------+------------------------+
| Pins over 0.75 ns of slew at ss            | none                   | 1, 0.7501 ns           |
+--------------------------------------------+------------------------+------------------------+
| core_clk insertion / skew at ss            | 3.583 / 0.920 ns       | 3.608 / 0.886 ns       |
+--------------------------------------------+------------------------+------------------------+
| link_clk insertion / skew at ss, shift     | 3.250 / 0.654 ns,      | 3.343 / 0.552 ns,      |
|                                            | 3.639 ns               | 3.763 ns               |
+--------------------------------------------+------------------------+------------------------+
| Placed cells, cell area                    | 47,336, 499,664 um2    | 47,884, 504,116 um2    |
+--------------------------------------------+------------------------+------------------------+
| Logic cells / repair / hold / clock /      | 35,330 / 8,381 / 913 / | 35,483 / 8,402 /       |
| diodes                                     | 971 / 1,741            | 1,434 / 951 / 1,614    |
+--------------------------------------------+------------------------+------------------------+
| Power on the workload, static drop         | 167.75 mW, 0.52 %      | 166.26 mW, 0.52 %      |
+--------------------------------------------+------------------------+------------------------+

The layout is a new placement of a changed netlist, so its tree and
repair differ from S39's everywhere. Three items miss on it and stand in
``signoff/pending``.

- One write data pin of scatter bank 1 (din0[21]) at 0.7501 ns of slew at
  ss against 0.75 ns. The second repair round repairs slew to the limit
  itself, and the extracted net ends 0.1 ps over it.
- 17 clock pins at tt over 150 ps, worst 154.76 ps, the 19 flops of one
  transmit FIFO word behind word buffer clock_core_word_107. The clock
  stage splits a word half again only when its flops span over 300 um,
  and this one spans 281 um.
- The four-state reset simulation of the final netlist keeps link_tx
  start and valid unknown in all 209 cycles, while the RTL passes. The
  request, clear and done flops of ``ctx_fifo_clear`` have no reset, and
  the RTL leaves an unknown state through its case default, which the
  netlist's gates do not resolve, so the link FIFO sides' reset stays
  unknown. Sign-off's gate simulations from random starts and from all
  ones pass, because any known start settles.

The own clock report fails at ss as before (core_clk 3.608 / 0.886 ns,
link_clk 3.763 ns in shift); link_clk in func and capture passes at ss
for the first time (3.343 / 0.552 ns), and ff passes in every mode.

5. Not done
===========

- None of the three new misses was attempted: a margin on the repair
  round's slew target, a lower split span for the word halves, and an
  asynchronous reset of the exchange's flops from the other domain's
  clear all change a stage that the layout run needs again.
- The bound of the exchange (about 195 ns) is reasoned from the one-period
  bounds and two settling cycles per synchronizer. It was not simulated
  with delays.
