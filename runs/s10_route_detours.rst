.. ============================================================================
.. s10_route_detours.rst : S9 rebuilt, and where its clock and load misses come from
.. ============================================================================

================================================================
S10 and Q6: S9 rebuilt, and the detours behind its misses
================================================================

1. Rebuild (S10)
================

``make eco2`` on commit 8ae3d31, on a new machine from an empty build
folder, then ``make signoff THREADS=10``. The chain from synthesis to the
second repair round took 101 min 43 s (the flow's placement 8 min, the
tree 3 min, global route 15 min, detailed route about 27 min, the two
rounds the rest); sign-off with the own checks took 28 min 19 s.

Every figure equals S9's: SIGNOFF FAIL with 29 checks passed; failed
``electrical``, ``rebuilt`` and ``record``; ``clocks`` open. Setup and
hold pass in every mode and corner (worst setup +0.055 ns in func and
capture at ss, worst hold +0.053 ns in shift at ff). The own clock report
fails at ss with core_clk 4.036 ns insertion and 1.378 ns skew (mean
3.171 ns), link_clk 3.158 and 0.909 ns, 3.522 ns in shift; ff passes.
Scan shift, both four-state reset runs, utilization (48.14 %) and the OCC
simulation pass. The layout is therefore reproducible from the committed
files, and the analysis below, made on this run's databases, holds for S9.

``electrical`` fails on more items than ``signoff/pending`` listed: the
slew misses at tt and ff and the load misses were not in the pending row,
which named only slew at ss. The pending rows now name both kinds.

Sign-off again with the views renewed (S12)
-------------------------------------------

``make handoff-copy`` then copied S10's views into ``views/`` (read back
in run H3), ``signoff/pending`` took the rows of this record, and
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on the same layout took
24 min 35 s::

    OPEN  electrical   10 of 28 items passed, 226 s
    OPEN  clocks       22 of 27 items passed, 358 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ashtarak_ctx (not signed off): 30 passed; open: clocks, electrical; not applicable: levels, record

``rebuilt`` passed (9 of 9), and ``runs/signoff.csv`` holds S12's figures.
Of the own checks only the clock report failed (at ss, as in S10).

2. Global route against extraction (probe Q6)
=============================================

The clock trees of the flow's routed database (``5_route.odb``) were
extracted with the slow rules (``flow/scripts/extract.tcl``) and timed at
ss in func mode, and every driver of every tree was compared with the same
driver on the global-route parasitics (``5_1_grt_slow.spef``). The script
walked each tree from its clock mux and printed, per driver, its arrival,
slew, the net's half perimeter and the arrivals of the sinks below it.
It was an analysis in the build folder, not a committed check.

Mean change from global route to extraction, per kind of driver (ns):

+-------------------+-------+--------+-------------------+
| Drivers           | Count | Mean   | Range             |
+===================+=======+========+===================+
| core roots        | 4     | -0.009 | -0.016 to -0.002  |
+-------------------+-------+--------+-------------------+
| core trunk        | 21    | -0.009 | -0.044 to +0.026  |
+-------------------+-------+--------+-------------------+
| core taps         | 74    | -0.047 | -0.172 to +0.026  |
+-------------------+-------+--------+-------------------+
| core regions      | 74    | -0.018 | -0.237 to +0.636  |
+-------------------+-------+--------+-------------------+
| core leaves       | 304   | -0.016 | -0.258 to +0.671  |
+-------------------+-------+--------+-------------------+
| core word buffers | 128   | +0.016 | -0.044 to +0.134  |
+-------------------+-------+--------+-------------------+
| link leaves       | 75    | +0.035 | -0.030 to +0.105  |
+-------------------+-------+--------+-------------------+

The trees move little on the whole; one region does not.
``clock_core_region_28`` (at 701, 1601 um) is 0.636 ns later extracted
(2.950 to 3.586 ns), and its leaves carry the latest core sinks (4.035 ns
at ``clock_core_leaf_110``), where at global route the latest were word
buffers at 3.453 ns. Without it the latest core sink would lie near the
global-route figure. The next regions are 0.15 ns later (27 and 17).

The tap wire ``clock_core_tap_28_net`` joins the tap at the centre row
(1711, 869 um) to that region, 1,742 um of half perimeter:

+------------------+------------+-------------+----------------------------------+
| Parasitics       | R (kohm)   | C (pF)      | Wire                             |
+==================+============+=============+==================================+
| global route     | 0.212      | 0.337       | estimate                         |
+------------------+------------+-------------+----------------------------------+
| extracted, slow  | 1.462      | 0.572       | met3 2,903 um, met4 1,063 um,    |
|                  |            |             | met2 51 um, met1 115 um; box     |
|                  |            |             | 699 to 2,650 um by 865 to 1,713  |
+------------------+------------+-------------+----------------------------------+

The detailed router took about 4,100 um for it, out to x = 2,650 um on
the far side of the centre and back along the north edge, where the
global route's resistance (0.212 kohm) fits a nearly direct path. The wire carries the trunk wiring rule of twice the
width and spacing on met3 and met4.

The two electrical misses are detours of the same kind, on signal nets:

- ``u_scatter/u_scatter_bank1/u_macro/dout1[9]`` (98.92 fF against
  27.56 fF at ss): the read data register sits 32 um from the met4 pin,
  but the global route went round, and the repair after it placed six
  ``wire`` buffers along the round trip (west to x = 1,201 um and back).
  The pin's own net, to the first of them 90 um away, was routed with
  359 um of met3 and 85 um of met2, and 60 fF of its 96 fF is coupling to
  neighbours. ``dout1[31]`` (62.45 fF) and two more pins of the same edge
  are alike. The detour and the buffers are already in the flow's
  database; neither repair round changes them.
- ``u_regs/net12108`` (1.98 ns of slew at ss, 1.365 ns at tt), from a
  ``buf_12`` at (1594, 1002) to a ``buf_4`` at (1498, 1606) with two
  antenna diodes: 2,150 um of met1 and 805 um of met2, out to x = 2,622
  um, for about 700 um between its pins; 0.43 pF and 5.1 kohm extracted.
  The repair rounds estimate it from a Steiner tree, which meets the
  limit, so they leave it.

All three lie near the middle of the die, where the core trunk and its 74
tap wires, each on the wide rule, leave the centre row on met3 and met4.
That the wide rule is the cause is a reading of these routes, not a
proof; run S11 tests it.

3. Tree trials T7 and T8 (not kept)
===================================

In a second work tree with a copy of S10's placement:

- T7 (one trunk buffer for every three taps in place of six): stopped.
  Its stage script was edited while the stage ran, which broke the run;
  no figure stands.
- T8 (T7, word halves over 250 um split again, and port registers more
  than 0.3 ns from their domain's mean moved to a leaf near the mean):
  at the placement estimate core_clk 3.546 / 0.875 ns and link_clk
  3.356 / 1.005 ns, against 3.418 / 0.711 and 3.234 / 0.896 ns with the
  committed tree; global route then stopped with GRT-0183 (heap underflow
  during maze routing). The lighter trunk needed 11 root buffers in place
  of 4, each with its own wire to the centre, and the tree got later. The
  port search found only 4 core and 16 link port registers, far fewer than
  there are, so its port moves are no evidence either way.

4. Tap wires on the default rule (trial S11, not kept)
======================================================

To test the reading of section 2, a second work tree on commit 8ae3d31
with S10's placement ran ``make eco2`` with two changes to the tree stage:
the tap and gate tap wires on the default rule (only the trunk and the
scan_clk wires kept the wide rule: 36 nets), and each word half whose
flops span over 250 um (width and height) split again (150 link word
buffers for 128; the core words stayed at 128).

+-------------------------------+-------------------+-------------------+
| ss, func (ns)                 | S10               | S11               |
+===============================+===================+===================+
| core_clk, placement estimate  | 3.418 / 0.711     | 3.418 / 0.711     |
+-------------------------------+-------------------+-------------------+
| link_clk, placement estimate  | 3.234 / 0.896     | 3.311 / 0.973     |
+-------------------------------+-------------------+-------------------+
| core_clk, global route        | 3.453 / 0.778     | 3.522 / 0.857     |
+-------------------------------+-------------------+-------------------+
| link_clk, global route        | 3.080 / 0.845     | 3.286 / 1.050     |
+-------------------------------+-------------------+-------------------+
| link_clk in shift, global     | 3.607             | 3.809             |
| route                         |                   |                   |
+-------------------------------+-------------------+-------------------+
| core_clk, flow's detailed     | 4.035 / 1.367     | 3.766 / 1.106     |
| route extracted               |                   |                   |
+-------------------------------+-------------------+-------------------+
| link_clk, flow's detailed     | 3.157 / 0.910     | 3.386 / 1.140     |
| route extracted               |                   |                   |
+-------------------------------+-------------------+-------------------+

(Insertion / skew; the extracted figures are from the tree walk of
section 2 on the flow's own routed database, before the repair rounds.)

Global route ended with no overflow (4,585,381 um) and detailed routing
with no violation. The long detour of section 2 was gone, and the latest
core sink came 0.27 ns earlier; but on the default rule the long tap wires
to the western regions (16, 19 to 23, 25) came 0.20 to 0.38 ns later than
their global-route estimate, and their region inverters' inputs broke the
0.75 ns slew limit (up to 1.04 ns at ``clock_core_region_22/A``), which
no repair round may mend, since the clock cells and wires are held. The
link tree got later with its extra word buffers. The trial was not kept.

Its first repair round then stopped in detailed routing with DRT-1231 (a
pin without access point, ``u_status/vec_in_count[3]`` RESET_B) on a net
that the round had not touched. The round has no way round this error,
which the sign-off command's notes on closing describe for ECOs (destroy
those nets' wires too and route again); it is listed as a weakness of
``make eco``.

What the two runs show: the long radial tap wires are the weak part of
the trees. On the wide rule one of them can be routed far round in a
crowded middle; on the default rule the longest are too resistive. A
repeater halfway along each tap wire longer than about 1,000 um, matched
by a pair of the same cells on the shorter ones so that the levels stay
equal, or the tap wires routed before the signal nets, are the next
things to try; neither was built.
