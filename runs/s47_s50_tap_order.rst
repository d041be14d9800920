.. ============================================================================
.. s47_s50_tap_order.rst : tap order at the centre, layouts S47 to S50
.. ============================================================================

=======================================
S47 to S50: tap order at the die centre
=======================================

1. Cause of S46's slew miss
===========================

Layout S46 (commit d508e25, ``s43_s46_clock_trees.rst``) failed sign-off's
slew at ss on clock_core_region_23/A, 1.08 ns against 0.75 ns, the region
inverter at (301, 1539) um in the north-west corner, and its tap wire set
core_clk's insertion. That wire was read on S46's final database (the
length of each net's wire on each layer, from OpenDB), in its ss SPEF and
in the global route's guides (``route.guide``):

- The guides of clock_core_tap_23_net lie on met3 and met4 only. The
  detailed route laid 2,082 um: 774 um on met3, 408 um on met4, 646 um on
  met1 and 254 um on met2. In the ss SPEF the net has 1,968 ohm and 0.383
  pF, and its first segment after the tap alone 410 ohm.
- The long met1 runs lie along the tap row at the die centre itself: x =
  1,693 to 1,447 um at y = 868 um, then 1,411 to 1,214 um at y = 879 um.
- The tap stood at x = 1,694 um, 322 um east of the row's west end (1,372
  um). The taps of the row were placed in the order of the bisection that
  formed the regions, so the taps of the eight regions west of x = 410 um
  and north of y = 1,140 um stood between x = 1,622 and 1,721 um, and their
  wires ran back west along the row past the other taps. Taps 24, 28 and
  29 had 464 to 576 um on met1 and met2 as well.
- Over S46's 156 root, trunk and tap nets, 7,365 um of 111,180 um of wire
  lay on met1 and met2 (S42: 5,501 of 106,639 um over 166 nets).

2. Change and tree trial
========================

Commit 9a1732e places the taps of the row at the centre west to east in the
order of their regions' x, in every tree (64 such taps in core_clk, 16 in
link_clk). It comes after commit 6bcc704, which takes the flow back to the
trees and repair rounds of S46 (the reverse of 61a7055).

The tree trial (``make cts-trial``) on S42's placement, at the placement
estimate and ss, in ns (insertion / skew):

+---------------------------+---------------+----------------+---------------+----------------+
| Trial                     | core_clk,     | core_clk,      | link_clk,     | link_clk,      |
|                           | func          | shift          | func          | shift          |
+===========================+===============+================+===============+================+
| S46's clock stage         | 3.541 / 0.634 | 3.477          | 3.052 / 0.406 | 3.625          |
+---------------------------+---------------+----------------+---------------+----------------+
| T13, taps in order of x   | 3.495 / 0.563 | 3.431          | 3.052 / 0.406 | 3.625          |
| (S47's clock stage)       |               |                |               |                |
+---------------------------+---------------+----------------+---------------+----------------+
| T13a, gate taps at full   | 3.483 / 0.550 | 3.419          | 3.052 / 0.406 | 3.625          |
| size as well (S49's)      |               |                |               |                |
+---------------------------+---------------+----------------+---------------+----------------+
| S48's clock stage (T13a   | 3.482 / 0.550 | 3.324          | 3.052 / 0.406 | 3.728          |
| and a clkinv_8 at the     |               |                |               |                |
| scan_clk pin)             |               |                |               |                |
+---------------------------+---------------+----------------+---------------+----------------+

3. S47
======

S47 is ``make handoff`` on a clone of commit 9a1732e whose build folder
took S42's stages up to placement (synthesis, floorplan, placement and
their stamps), since their inputs are unchanged. The clock stage, global
route, detailed route, both repair rounds, extraction and views ran in
it. The own clock report at ss after each stage, insertion / skew in ns:

+-----------------------------------+---------------+--------+---------------+--------+
| Stage of S47                      | core_clk,     | core,  | link_clk,     | link,  |
|                                   | func and      | shift  | func and      | shift  |
|                                   | capture       |        | capture       |        |
+===================================+===============+========+===============+========+
| global route (``make cts-judge``) | 3.589 / 0.694 | 3.523  | 3.038 / 0.496 | 3.593  |
+-----------------------------------+---------------+--------+---------------+--------+
| flow's detailed route, SPEF of    | 3.533 / 0.740 | 3.464  | 3.067 / 0.512 | 3.472  |
| the first repair round            |               |        |               |        |
+-----------------------------------+---------------+--------+---------------+--------+
| second repair round, extracted    | 3.533 / 0.740 | 3.464  | 3.069 / 0.514 | 3.474  |
+-----------------------------------+---------------+--------+---------------+--------+

The last row is ``checks/clock_report.tcl`` on the final database with the
views' ss and ff SPEF, the figures that the own check of S47s gives
(section 5). ff passes in every mode.

Over S47's 156 root, trunk and tap nets after the flow's detailed route,
5,070 um of 110,736 um lay on met1 and met2, and the repair rounds left
the clock wires as they were (the same figures on the final database).
The north-west region at (301, 1539) um now hangs on tap 5 at x = 1,445
um: 1,859 um of wire, 168 um on met1 and 7 um on met2. The net with the
most met1 and met2 is now a root net, clock_core_root_2_net, 481 um of
met2 in 1,150 um. On the flow's detailed route with the first round's ss
SPEF, the worst slew at the input of a region, tap or word buffer was
0.554 ns (clock_core_region_24/A).

The latest and earliest core_clk sinks on the final database at ss in
func (OpenSTA, propagated clocks, the same path search as the clock
report, arrival at each tree cell's input):

- latest, 3.533 ns: link_tx3's FIFO word 0 behind its word gate, gate tap
  5_0 (clkbuf_8, 1.918 ns), the gate (2.293 ns), its gate buffer (2.633
  ns) and word buffer 39 (3.060 ns). The next gates of link_tx3 follow at
  3.507 and 3.501 ns, then region 11 at 3.489 ns;
- earliest, 2.793 ns: two leaves of one sink each under region 69 at
  (2,608, 1,343) um, behind tap 50 (clkinv_8).

link_clk's latest sinks are link_rx3's word 8 behind its gate (3.069 ns)
and its earliest a leaf under region 13 (2.555 ns).

The first repair round's detailed route stopped once on DRT-1231 at
net13972, whose wire was destroyed, and the second route passed; each
antenna round and the second repair round routed without violations.

::

    eco: DRT-1231 on net13972: its wire destroyed, route 2
    eco: detailed route 2 passed in a session of its own

The routed layout after the second round is drawn in
``doc/images/s47.png`` (``build/flow/eco2.png`` reduced to half size with
ImageMagick's ``convert``).

4. S48 and S49
==============

Both were ``make handoff`` on clones with S42's stages up to placement, as
S47, and both were stopped after their global route, so neither was
routed.

- S48 adds two changes to S47's flow: the gate taps keep their full size
  (at S47's global route the latest core_clk sinks all sat behind gate
  taps sized clkbuf_8 and clkbuf_4; swapped to clkbuf_16 in a timing
  session on that database, their word buffers came 0.015 to 0.088 ns
  earlier), and the first inverter from the scan_clk pin to the link OCC
  is a clkinv_8. As a clkinv_16 that inverter is most of the pin's load
  (0.062 pF with the two muxes, S46's ss SPEF). Swapped in a timing
  session on S46's final database, the clkinv_8 brought the core mux's
  output 0.094 ns earlier in shift and the link mux's 0.047 ns later, and
  a clkinv_4 0.147 ns earlier and 0.320 ns later. At S48's global route,
  core_clk was 3.575 / 0.658 ns and 3.413 ns in shift, but link_clk in
  shift was 3.728 ns, 0.135 ns later than S47's. On S47's global route a
  pair of clkbuf_16 in place of the two inverters came 0.164 ns earlier at
  the core mux and 0.319 ns later at the link mux at the placement
  estimate. Each lighter pin load costs link_clk's shift insertion more
  than it gives core_clk's, so the change was not kept.
- S49 keeps only the gate taps at full size (T13a). At its global route
  core_clk came out 3.668 / 0.651 ns and 3.602 ns in shift, link_clk
  3.038 / 0.424 ns and 3.612 ns: trunk 18's wire to gate taps 6_0 and 7_0
  took 0.744 ns from the trunk's input to the taps', against 0.649 ns in
  S48 for the same tree. It was stopped, and the change was not kept.

5. S47s and S50
===============

S47s is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in S47's clone
after ``make handoff-copy`` (28 min 14 s). The sign-off command ended
SIGNOFF FAIL with 31 checks passed, ``electrical``, ``clocks``, ``drc``,
``lvs`` and ``rebuilt`` among them, and ``slack`` failed:

::

    fail setup/func/ss_100C_1v60: -0.0107 ns (at least 0), u_core_fifo_reset_sync/sync_stage2$_DFF_P_/Q to u_link_rx3/u_fifo/read_gray[3]$_DFF_PN0_/D; 1 of 24798 endpoints miss, by 0.0107 ns in all

The path runs from core_clk's FIFO reset synchronizer through its hold
buffer (1.188 ns), the test bypass mux and the aligner to a read pointer
of link_rx3's FIFO, launched behind region 20 (3.438 ns) and captured
behind region 19 (3.023 ns). The second repair round's own figure for
func at ss had ended at +0.078 ns, with the 138 nets that it changed
estimated from placement, against a margin of 0.05 ns. Of the own checks,
the clock report failed (core_clk only), and the scan shift check stopped
on a missing ``scan_chains.txt``: the placement reports had not been
taken into the seeded build folder. With the four placement reports of
S42's build copied in (S42's placement, unchanged), ``make scan-shift``
passed, 8 chains and 7,897 flops. The other own checks passed.

Commit 7245d4f makes the second round repair setup to 0.15 ns. S50 is
``make handoff`` on a clone of that commit whose build folder took S47's
stages up to the first repair round (the same files, their stamps up to
date) and the four placement reports of S42's build; the second round,
extraction, GDS and views ran in it. The round's own figure for func at
ss went from +0.001 to +0.254 ns, with 142 changed nets estimated from
placement, and its route passed at once; hold after it, +0.327 ns at ss
and +0.048 ns at ff in the flow's constraints. The clock wires and cells
were compared with the source and passed.

S50s is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in S50's clone
after ``make handoff-copy``.

The run took 28 min 21 s. The sign-off command ended SIGNOFF PASS:

::

    SIGNOFF PASS ashtarak_ctx: 32 passed; not applicable: levels, record

``slack`` passed 66 of 66 items: setup at ss +0.1625 ns in func, from the
same FIFO reset synchronizer to a read data register of link_rx1's FIFO,
+0.2455 ns in capture and +1.3113 ns in shift; hold +0.327 / +0.113 /
+0.048 ns at ss / tt / ff. ``electrical`` passed 28 of 28 (no pin over
0.75 ns of slew at ss, the worst an SRAM address pin at 0.678 ns), and
``clocks`` 27 of 27 (clock pin slew at tt 147.08 ps at worst). The own
checks passed but the clock report (core_clk only): scan shift through 8
chains and 7,897 flops, the four-state reset of the RTL and the final
netlist over 209 cycles, utilization (35,477 logic cells against 35,323
planned, 48.22 %), the OCC simulation, and the drop points (0.52 %
worst). Other figures of S50s: port registers within 0.314 ns of their
mean; 47,804 cells, 506,881 um2; 168.12 mW; static drop 0.52 %. Against
S42s, setup at ss is 0.024 ns lower (+0.187 ns), setup in shift 0.037 ns
lower (+1.348 ns), hold at tt and ff 0.011 and 0.010 ns lower (+0.124 and
+0.058 ns), and the clock pin slew at tt 3.41 ps higher (143.67 ps).

The routed layout after S50's second round is drawn in
``doc/images/s50.png`` (``build/flow/eco2.png`` reduced to half size with
ImageMagick's ``convert``).

6. Clock report per mode
========================

The own clock report at ss, insertion / skew in ns, of the layout that
each run signed (S39 and S42 from their records, S46 from S46s, S50 from
S50s). ff passes in every mode on every layout.

+----------------------------+---------------+---------------+---------------+---------------+
| Domain and mode            | S39 (listed)  | S42 (before)  | S46           | S50 (after)   |
+============================+===============+===============+===============+===============+
| core_clk, func and capture | 3.583 / 0.920 | 3.971 / 1.425 | 3.661 / 0.858 | 3.532 / 0.740 |
+----------------------------+---------------+---------------+---------------+---------------+
| core_clk (scan_clk), shift | 3.467 / 0.920 | 3.894 / 1.425 | 3.594 / 0.858 | 3.464 / 0.740 |
+----------------------------+---------------+---------------+---------------+---------------+
| link_clk, func and capture | 3.250 / 0.654 | 3.258 / 0.494 | 3.091 / 0.538 | 3.069 / 0.514 |
+----------------------------+---------------+---------------+---------------+---------------+
| link_clk (scan_clk), shift | 3.639 / 0.654 | 3.656 / 0.494 | 3.527 / 0.538 | 3.474 / 0.514 |
+----------------------------+---------------+---------------+---------------+---------------+

S50 is earlier and narrower than S39 and S42 in every mode, and link_clk
meets 3.5 / 0.6 ns in every mode. core_clk still misses 3.5 ns of
insertion in func and capture (3.532 ns) and 0.6 ns of skew in every mode
(0.740 ns). In shift it is 0.003 ns earlier than S39, a margin that a
later layout can lose by the route alone.

7. Left open
============

- core_clk's latest sinks sit behind link_tx3's word gates, whose gate
  taps were sized clkbuf_8 at the placement estimate, and its earliest on
  small regions of one or two sinks. Gate taps at full size (S49) gave
  nothing at global route, where the trunk wires to the gate taps moved
  by more than the size does.
- The scan_clk pin's load sets core_clk's shift insertion against
  link_clk's (S48). No arrangement was found that brings both earlier.
- clock_core_root_2_net has 481 um of met2 after detailed routing; its
  path was not traced.
- The second round's figures rest on nets estimated from placement, and
  S47's differed from sign-off's by 0.089 ns on one path. The margin of
  0.15 ns is not derived from a bound on that difference.
- Every setup figure through the SRAMs is an estimate on their
  typical-only view.

8. Read-back and CI
===================

``make handoff-readback`` read S50's views back (run H7, 2 min 13 s):
the 161 cells of the kit's SRAM GDS unchanged and its 8 macro instances
found, the LEF of 3,451.84 by 1,738.08 um, the pin file and the three
Liberty views agreeing on the 663 signal pins (VDD and VSS are inputs in
the Liberty views and inout in the LEF, as in H6), the netlist of 47,812
instances, and each SPEF and SDC read without a warning. The flat timing
of the netlist with the view's own constraints equals the Liberty view's
within 0.001 ns at every port group.

``.ci/run`` on a clean clone of commit 7245d4f with an empty home folder
passed in 11 min 2 s beside S50s (run N13), and on one of commit 2df0523,
which adds S50's views, the records and the documents, in 10 min 53 s with
nothing else running (run N14).
