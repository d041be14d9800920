.. ============================================================================
.. s41_s42_logic_reset.rst : exchange flop reset and logic reset, S41, S42
.. ============================================================================

==========================================================
S41 and S42: the exchange's reset and the held logic reset
==========================================================

1. Cause
========

Layout S40 left three misses, and a test added afterwards found a fourth.

- The request, clear and done flops of ``ctx_fifo_clear`` had no reset.
  The RTL left an unknown state through its case default, which the
  netlist's gates do not resolve, so the four-state reset simulation of
  S40's netlist kept link_tx start and valid unknown.
- 17 clock pins behind one core word buffer reached 154.76 ps of slew at
  tt against 150 ps. The word half spanned 281 um and held 19 flops, and
  the clock stage split a half again only above 300 um.
- One scatter SRAM write data pin reached 0.7501 ns of slew at ss against
  0.75 ns. Its 847 um net, driven by a buf_16, read under the limit in the
  second ECO round's source, so the round gave it no limit buffer.
- The sign-off mutant run on commit 3f8bee7 left mutant 11 alive, which
  suppresses the hold that the core side keeps during a link reset. Every
  bench pulse lasted at least 23 cycles, so the pin synchronizer's clear
  covered the whole exchange. A bench phase with a 3-cycle core_rst_n
  pulse then showed HIGH_WATER 26 to 29 on the present RTL. The core
  logic left reset two edges after the pin, three cycles before the
  exchange cleared the core FIFO sides, and the aligner and the status
  counters ran against the link side's cleared write pointers.

::

    NOTE short core_rst_n pulse at core cycle 50645, link edge 40515
    NOTE the short core_rst_n pulse spans 3 core cycles
    ERROR at 582686.7 ns (core cycle 51465): HIGH_WATER of link 0 reads 26 after the short core_rst_n pulse
    NOTE link 0 after the short pulse: EARLY 0 STALL 0 HIGH_WATER 26

2. Change
=========

- Commit 3f8bee7 resets the exchange flops asynchronously from the other
  domain's reset, asserted and released on the own clock (link_clear_n
  for the core exchange, core_clear_n for the link exchange). While the
  other domain is in reset the exchange waits, and that reset holds this
  domain's FIFO sides. The same commit splits a word half over 270 um
  (22 of S40's 268 halves), and lets the ECO rounds buffer a pin within
  5 % under the design slew limit as they buffer one over it.
- Commit b8377be moves the logic resets of core_clk and link_clk
  (core_reset_n, link_reset_n) into ``ctx_fifo_clear``. They come from a
  two-stage synchronizer of the pin whose second stage also waits until
  the exchange has cleared the domain's own FIFO sides, or the other
  domain's reset holds them. After a pulse of the specified length the
  release falls on the same edge as before. The testbench's reset_core
  and reset_link runs end with one short pulse (3 core cycles, 3 link
  cycles) with traffic running, exempt by name from the 23-cycle rule.
  They check that link_tx stays silent until a new frame, that EARLY,
  STALL and HIGH_WATER stay within the specification, and that a
  vec_in_start then gives one header per link.
- Commit 3289dd4 lets the ECO round's detailed route try up to eight
  times on DRT-1231 (section 4).

A first form of the held reset, a flop released one edge after the pin
synchronizer, moved the release by one cycle. The frame index run of
reset_core then offered its vec_in_start inside the reset, and the axi
run's LATENCY clears met no tile at the axi_clk phase they expect. The
form above was kept.

3. Tests
========

The results on commit b8377be are summarized below. The forced runs are
those of record D2, built with its commands from the files of this
commit.

+----------------------------------+----------------------------------------+-----------------------------------------+
| Run                              | Commit 3f8bee7                         | Commit b8377be                          |
+==================================+========================================+=========================================+
| Bench, 12 runs                   | 18 of 18 items                         | 18 of 18 items                          |
+----------------------------------+----------------------------------------+-----------------------------------------+
| reset_core with the short pulse  | fail: HIGH_WATER 26 to 29              | pass                                    |
+----------------------------------+----------------------------------------+-----------------------------------------+
| Mutant survivors, all / control  | 11 and 31 / 110 and 112                | 31 / 110 and 112                        |
| draw                             |                                        |                                         |
+----------------------------------+----------------------------------------+-----------------------------------------+
| Coverage                         | 3 of 3                                 | 3 of 3                                  |
+----------------------------------+----------------------------------------+-----------------------------------------+
| Four-state reset, RTL            | pass                                   | pass                                    |
+----------------------------------+----------------------------------------+-----------------------------------------+
| Four-state reset, synthesis      | pass (S40's synthesis fails)           | pass                                    |
| netlist                          |                                        |                                         |
+----------------------------------+----------------------------------------+-----------------------------------------+
| K1 and K1b, 8 phases each        | pass                                   | pass                                    |
+----------------------------------+----------------------------------------+-----------------------------------------+
| K2 and K2b, 8 phases each        | fail, 4 link_tx errors, no pointer     | fail, 8 link_tx errors, no pointer      |
|                                  | error                                  | error                                   |
+----------------------------------+----------------------------------------+-----------------------------------------+
| K3                               | pass                                   | pass                                    |
+----------------------------------+----------------------------------------+-----------------------------------------+

The mutant runs on commit 3f8bee7 used the testbench before the short
pulses; mutant 11 was caught by reset_link once they were added. On hand
builds of mutated copies of the RTL, reset_link fails with HIGH_WATER 31
when core_side_hold is suppressed, and reset_core fails with stale words
on link_tx when link_side_hold is suppressed. K2 forces the link side's
clear synchronizer late by one edge, and it now also acts on the short
pulse, where it sends one word at the third link edge on each link, as
in its first phase. The four errors that the short pulse adds are of the
kind that record D2 describes.

::

    ERROR at 573448.1 ns (core cycle 50649): link_tx0 sends 0x1c7f7ee8 (start 0) at link edge 40518 after the short core_rst_n pulse, before a new frame

4. Layouts
==========

4.1 S41 and its repair round
----------------------------

S41 is ``make handoff`` on a clean clone of commit 3f8bee7 with an empty
build folder. Placement, the clock stage and the flow's routing ran as
before: the clock stage built 156 core and 140 link word buffers (134
and 134 in S40), and global route ended without overflow (4,567,082 um).
The first repair round then stopped in its detailed route. Three
attempts in one session each met DRT-1231 on the RESET_B pin of another
flop, and the round gave up after the third.

::

    [ERROR DRT-1231] Pin u_link_rx1/u_fifo/read_gray\[3\]$_DFF_PN0_/RESET_B does not have access point
    eco: DRT-1231 on net13836: its wire destroyed, route attempt 2
    [ERROR DRT-1231] Pin u_link_rx2/u_fifo/rd_data\[22\]$_DFFE_PN0P_/RESET_B does not have access point
    eco: DRT-1231 on net13834: its wire destroyed, route attempt 3
    [ERROR DRT-1231] Pin u_link_tx2/tx_data\[18\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco.tcl, 307 eco: detailed route attempt 3 stopped: DRT-1231

S41b ran the round again on S41's routed database with up to eight
attempts (commit 3289dd4). The fourth attempt ran through, but its
violations fell from 15,253 to 9,185 in four iterations and stayed there
for the other 60, shorts between ordinary signal nets on met1 to met3.
S40's first round had fallen from 6,384 to 0 in five. A route that stops
on DRT-1231 leaves the session unfit for another. S41b was stopped by
hand in its first antenna round.

S41c ran the round once more with the probe of commit 71c424d: the first
iteration runs on a written copy in a session of its own, and the round's
session routes only once a probe passes. Probes 1 to 3 met the same three
pins, probe 4 passed, and the round's route fell from 6,068 to 0
violations in seven iterations.

::

    eco: DRT-1231 on net14715: its wire destroyed, probe 4
    eco: the first iteration passed in probe 4, detailed route follows
    eco: detailed route left 0 violations

S41c went on through the second round and the hand-off views (01:52 UTC).
It was not signed off, since the RTL of S41 is not the one kept.

4.2 S42
-------

S42 is ``make handoff`` on a clean clone of commit b8377be with an empty
build folder, at the flow's six threads and beside other runs. The clone
was updated to commits 3289dd4 and 1308065 while the flow's detailed route
ran, so its repair rounds ran with the route probe (the changes between
those commits touch no earlier stage). The clock stage built 154 core and
145 link word buffers, global route ended without overflow (4,581,855
um), and the flow's detailed route with no violation. The first round's
probe passed at once, and its route ended with no violation. Its first
antenna round then stopped, 1 h 25 min 24 s after the start.

::

    eco: antenna round 1, 14 nets over the rule
    Error: eco_antenna.tcl, 156 eco: net net146: gate, input or its driver not found

net146 is the output net of the input port buffer input147, whose input
comes from a port, not from a cell. Commit 1bdfc8d takes the port as the
source of such a buffer, and ``make handoff`` in the same clone at that
commit ran the repair rounds and the views again from the flow's routed
database, in 1 h 14 min (01:28 to 02:42 UTC).

::

    eco: net net146 (1 diodes): buffer input147 moved from 15.6 1021.4 to 14.6 1161.2 um, 141.5 um from the gate

Both rounds' probes passed at once. The limit buffers of the first round
took one pin, and the second round none.

4.3 S42s
--------

S42s is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the same clone
at commit 05a9d89. A first start at commit ae37606, beside CI run N10,
was stopped after 8 minutes, once ``crossings`` had failed on the new
logic reset synchronizers.

::

    fail reset/core_rst_n: core_rst_n to u_core_fifo_clear.logic_sync_stage1: logic between stage 1 (u_core_fifo_clear.logic_sync_stage1) and u_core_fifo_clear.logic_sync_stage2 takes u_core_fifo_clear.cleared, u_core_fifo_clear.clearing, u_core_fifo_clear.requested (a clear or an enable goes under gated_by)

Commit 05a9d89 names those gates under ``gated_by`` of the reset crossing,
with the reason, and ``signoff run --only lock,design,crossings`` on S42
then passed 14 of 14.

S42s took 28 min 57 s. The sign-off command ended SIGNOFF FAIL with 30
checks passed, ``drc`` and ``lvs`` among them. ``clocks`` and
``electrical`` failed only on their pending rows, which found nothing
failing under them.

::

    fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row ashtarak_ctx:electrical:slew/*/ss_100C_1v60: remove the row
    fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row ashtarak_ctx:clocks:slew/*/tt_025C_1v80: remove the row

With both rows removed, ``signoff run --only lock,electrical,clocks`` on
the same build (run S42c) passed 28 of 28 and 27 of 27. ``make signoff``
ended ``FAIL: checks`` on the own clock report alone. The four-state reset
of the final netlist, the scan shift through 8 chains of 7,897 flops, the
utilization (35,475 logic cells) and the OCC simulation passed. The
figures are compared with S40's below.

+--------------------------------------------+------------------------+------------------------+
| Figure                                     | S40                    | S42                    |
+============================================+========================+========================+
| Setup at ss, func and capture (estimate)   | +0.133 ns              | +0.187 ns              |
+--------------------------------------------+------------------------+------------------------+
| Setup in shift at ss                       | +1.900 ns              | +1.348 ns              |
+--------------------------------------------+------------------------+------------------------+
| Hold, ss / tt / ff (worst mode)            | +0.331 / +0.145 /      | +0.271 / +0.124 /      |
|                                            | +0.053 ns              | +0.058 ns              |
+--------------------------------------------+------------------------+------------------------+
| Port registers from the clock mean at ss   | 0.478 ns               | 0.365 ns               |
+--------------------------------------------+------------------------+------------------------+
| Clock pin slew at tt                       | 154.76 ps, 17 pins     | 143.67 ps              |
|                                            | over 150 ps            |                        |
+--------------------------------------------+------------------------+------------------------+
| Pins over 0.75 ns of slew at ss            | 1, 0.7501 ns           | none, worst 0.5881 ns  |
+--------------------------------------------+------------------------+------------------------+
| core_clk insertion / skew at ss            | 3.608 / 0.886 ns       | 3.971 / 1.425 ns       |
+--------------------------------------------+------------------------+------------------------+
| link_clk insertion / skew at ss, shift     | 3.343 / 0.552 ns,      | 3.258 / 0.494 ns,      |
|                                            | 3.763 ns               | 3.656 ns               |
+--------------------------------------------+------------------------+------------------------+
| Placed cells, cell area                    | 47,884, 504,116 um2    | 48,039, 505,152 um2    |
+--------------------------------------------+------------------------+------------------------+
| Power on the workload, static drop         | 166.26 mW, 0.52 %      | 167.27 mW, 0.52 %      |
+--------------------------------------------+------------------------+------------------------+
| Four-state reset of the final netlist      | fail                   | pass                   |
+--------------------------------------------+------------------------+------------------------+

CI run N10 (``.ci/run`` on a clean clone of commit ae37606 with an empty
home folder, beside the first start of S42s) passed in 12 min 17 s.
Later commits change the sign-off configuration's reset crossing, the
pending rows, documents and records.

5. Not done
===========

- The own clock report's core_clk figures at ss (3.971 / 1.425 ns) are
  worse than S40's, and the cause was not analysed. The word halves split
  over 270 um gave their gates more loads, as trial S11 found for the link
  tree, but no path was read to confirm it.
- Why the first repair round of S41 met DRT-1231 on RESET_B pins was not
  found. The probe works round it.
- S41c was not signed off, and S42's views were not read back.
- The mutant survivors 110 and 112 have no better test yet.
- K2 stays a listed miss, and the exchange's bound of about 195 ns is
  still reasoned, not simulated with delays.
