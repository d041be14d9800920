.. ============================================================================
.. q17_t11_remote_taps.rst : tap wire detours, taps beside remote regions
.. ============================================================================

=====================================================================
Q17, T11 and S39: where the tap wires go round, and remote tap groups
=====================================================================

1. Where the detour starts (Q17)
================================

Probe Q16 had read tap 29's wire as straight (2,070 um) after a first
global route in a session of its own, and as round (4,009 um) after the
global route stage. Q17 ran the stage itself (``make grt`` on S36's clock
tree, built again from the placed database of commit b9754c5) with the
stage's ``global_route`` wrapped for the probe, so that every clock net's
guide length was logged after each call. The stage's result was the same
database as before (the first 20 digits of its SHA-1 are 635bd7174f55ad43147c
in both runs), so the wrapper changed nothing.

.. code-block:: text

   Q17 call 2 clock_core_trunk_14_net 1242.0 -> 1207.5 (first 1242.0)
   Q17 call 3 clock_core_tap_33_net 1152.3 -> 1055.7 (first 1152.3)
   Q17 call 5 clock_core_trunk_17_net 2794.5 -> 993.6 (first 2794.5)
   Q17 long clock_core_tap_29_net 3816.8 (first 3816.8, span 1671.2)
   Q17 long clock_core_tap_35_net 3520.1 (first 3520.1, span 1482.2)

Tap 29's wire (3,816.8 um of guides) and tap 35's (3,520.1 um) are
already round after the stage's first global route, and no later call
changes them. Q16's separate session, which loaded only the slow corner
and the functional constraints, routed them differently, so its
conclusion that the repair steps send them round was wrong. The reason
why the two first routes differ was not isolated.

A second stage run made each tap wire over 1.5 times its pin span dirty
after the antenna repair (one load pin disconnected and connected again)
and routed them incrementally. Every one of the seven came back on the
same route, to the tenth of a micron: in the same congestion the router
takes the same way. Nothing of this probe is in the flow.

The guides show the cause. Core regions 29, 30, 34 and 35 lie in the
north strip above gather bank 0 and region 53 above bank 1, and seven
core regions lie in the south strip below the scatter row. Each had its
own tap wire from the die centre through a 60 um gap of a macro row, on
the wide rule, beside the signal nets that cross the row there. The
guides of taps 29 and 35 pass the gap between gather banks 2 and 3 and
run back west along the north strip.

2. Taps beside remote regions (T11, T11b)
=========================================

A region in a strip beyond a macro row, behind a macro as seen from the
centre, now takes its tap in that strip, and one trunk cell at the centre
drives the single wire through the row to the taps of its group. The
levels stay five (root, trunk, tap, region, leaf). The change went to a
reviewer before it was built (design review, section 6). The
first form (T11: clkbuf_16 trunk buffers, clkinv taps, groups within
1,500 um) put the south trunk at 0.888 ns at the estimate (finding M1).
T11b drives each group from a clkinv_16 trunk cell through clkbuf taps,
with groups of at most 600 um, reads the region inverter's place off the
macro and leaves the axi and link trees as they were (findings M1 to M3
and M5).

Each tree was judged with ``make cts-judge`` on global route parasitics,
S36's tree in a clone of b9754c5 and the trials in another (insertion /
skew in ns, functional mode, and link_clk in shift):

+------------------+---------------+---------------+---------------+---------------+
| Tree             | core_clk, ss  | link_clk, ss  | link, shift   | core_clk, ff  |
+==================+===============+===============+===============+===============+
| S36              | 3.888 / 1.252 | 3.136 / 0.520 | 3.680         | 1.581 / 0.572 |
+------------------+---------------+---------------+---------------+---------------+
| T11              | 3.585 / 0.941 | 3.144 / 0.530 | 3.685         | 1.426 / 0.395 |
+------------------+---------------+---------------+---------------+---------------+
| T11b             | 3.585 / 0.921 | 3.134 / 0.496 | 3.675         | 1.453 / 0.432 |
+------------------+---------------+---------------+---------------+---------------+

The worst clock pin slew at ss on the same parasitics fell from 0.842 ns
(S36, ``clock_core_region_29/A``) to 0.687 ns (T11b, the inputs of the
six trunk cells on ``clock_core_root_2``, which carries the clkinv_16
trunk cells of the remote groups). No tap wire of T11b runs over 1.5
times its span except that of tap 2 (2,684 um for 1,340 um, in the west
column, 2,560 um in S36), whose region input stays under 0.55 ns. At the
placement estimate the latest tap at full size moved from 3.371 ns to
3.453 ns. The stage logged:

.. code-block:: text

   clock_tree: clock_core 2678 loads, 64 gates with 128 word buffers and 16 gate taps, 311 leaves in 75 regions, 12 of them with taps beside them in 8 groups, 27 trunk and 5 root buffers
   size_taps: clock_core 91 taps, means 2.681 to 3.453 ns at full size, 2.734 to 3.485 ns sized, target 3.453 ns, 57 of 64 early regions sized
   balance_ports: clock_core 260 port registers, worst 0.472 ns from the mean 3.256 ns, 2 moved, 0 behind word gates, now worst 0.245 ns from 3.257 ns

The core skew at ss stays over 0.6 ns, and the ff figures pass.

3. The tree built to sign-off (S39)
===================================

``make signoff`` ran in the clone of the trials with T11b's tree, from its
clock stage database on: global route, detailed route, both repair rounds,
the hand-off views, sign-off and the own checks, in 2 h 37 min 28 s beside
S38. The global route stage gave the same database as T11b's (the first
20 digits of its SHA-1 are b81c5825ab047ca569ad in both). The tree script
that it ran is that of commit da94fed, which also holds S39's views. The
first repair round needed five antenna rounds, and both rounds' checks
against their source passed.

Sign-off in that run failed only on the files of the clone (the committed
views and recorded figures were S36's, and the slew row in
``signoff/pending`` had nothing left under it):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 263 s
           fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row ashtarak_ctx:electrical:slew/*/ss_100C_1v60: remove the row
   PASS  slack        66 of 66 items passed, 264 s
   PASS  clocks       27 of 27 items passed, 428 s
   PASS  drc          3 of 3 items passed, 1533 s

No pin is over the slew limit at ss. On the routed design before the
repair rounds, the worst clock pin at ss was 0.715 ns (the trunk cells on
``clock_core_root_2``). The figures that changed against S38 (release 1.0)
are given below.

+--------------------------------------------+-----------------+-----------------+
| Figure                                     | S38             | S39             |
+============================================+=================+=================+
| setup at ss, func and capture (estimate)   | +0.325 ns       | +0.209 ns       |
+--------------------------------------------+-----------------+-----------------+
| setup at ss, shift                         | +2.526 ns       | +2.448 ns       |
+--------------------------------------------+-----------------+-----------------+
| hold, ss / tt / ff                         | +0.311 / +0.132 | +0.374 / +0.164 |
|                                            | / +0.053 ns     | / +0.058 ns     |
+--------------------------------------------+-----------------+-----------------+
| pins over 0.75 ns of slew at ss            | 2 (0.7915 ns)   | 0               |
+--------------------------------------------+-----------------+-----------------+
| clock pin slew at tt, worst                | 143.41 ps       | 145.74 ps       |
+--------------------------------------------+-----------------+-----------------+
| port registers from the mean, worst        | 0.390 ns        | 0.308 ns        |
+--------------------------------------------+-----------------+-----------------+
| core_clk at ss, insertion / skew           | 3.738 / 1.062   | 3.583 / 0.920   |
+--------------------------------------------+-----------------+-----------------+
| link_clk at ss, insertion / skew           | 3.222 / 0.640   | 3.250 / 0.654   |
+--------------------------------------------+-----------------+-----------------+
| link_clk at ss in shift, insertion         | 3.597           | 3.639           |
+--------------------------------------------+-----------------+-----------------+
| placed cells                               | 47,395          | 47,336          |
+--------------------------------------------+-----------------+-----------------+
| cell area                                  | 499,834 um2     | 499,664 um2     |
+--------------------------------------------+-----------------+-----------------+
| power on the workload (estimate)           | 167.74 mW       | 167.75 mW       |
+--------------------------------------------+-----------------+-----------------+
| static drop                                | 0.52 %          | 0.52 %          |
+--------------------------------------------+-----------------+-----------------+

Clock figures are in ns, from the own clock report on sign-off's
parasitics, and every ff figure of it passes (core_clk 1.386 / 0.401 ns,
link_clk 1.143 / 0.209 ns). The own checks: scan shift PASS (8 chains,
7,877 flops), reset-x PASS on the RTL and the netlist, utilization PASS
(35,330 logic cells against 35,323 planned; 8,381 repair buffers, 913 hold
buffers, 971 clock cells and 1,741 antenna diodes, 177 of them on clock
wires), the OCC simulation PASS, and the clock report FAIL at ss. The
routed layout is drawn in ``doc/images/s39.png``.

The taps beside their regions cured the slew item and made core_clk 0.155
ns earlier and 0.142 ns narrower at ss, but the clock report still misses
at ss in every mode: core_clk skew, link_clk skew (which this change does
not touch, and which moved by 14 ps), and link_clk insertion in shift.
Setup at ss lost 0.116 ns and stays met.

4. S39's views and sign-off with --record (S39r)
================================================

The nine views of S39 were committed with the tree script, the slew row
was removed from ``signoff/pending`` (commit da94fed), and ``signoff run
signoff/ashtarak_ctx.toml --record -j 8`` ran in a clean clone of that
commit on S39's build, beside S39's own checks, in 26 min 46 s:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 282 s
   PASS  clocks       27 of 27 items passed, 490 s
   PASS  drc          3 of 3 items passed, 1553 s
   SIGNOFF PASS ashtarak_ctx: 32 passed; not applicable: levels, record

``runs/signoff.csv`` holds its figures. Every check of the sign-off
command passes on S39, but the block is not signed off: the own clock
report fails at ss (section 3) and stays in ``signoff/pending``, and S39
was not built from a clean checkout. Its views were not read back.

``.ci/run`` on a clean clone of commit de185a9 with an empty home folder
passed in 646 s, beside nothing else (run N8).
