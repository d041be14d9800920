.. ============================================================================
.. s13_tree_trials.rst : port registers balanced in the tree, and S10 again
.. ============================================================================

==========================================================
S13: trees with balanced port registers, and S10 repaired
==========================================================

1. What was tried
=================

Two of sign-off's open clock items come from the tree: link port
registers up to 0.507 ns from the link_clk mean at ss (against 0.5 ns),
and 34 clock pins at tt over 150 ps of slew on link FIFO words whose
halves span up to 384 um (run S10). Three trees were built from S10's
placed database (commit 4ab088f's placement, unchanged), each in a work
tree of its own with the flow's six threads. None changes the trunk, the
OCCs or the clock pins.

- Port registers: after the taps are sized, each register met from an
  interface's ports through combinational cells (272 for link_clk, 260
  for core_clk, the counts that sign-off gives) that lies over 0.2 ns from
  its domain's mean at the placement estimate moves to the leaf within
  300 um whose sinks' mean is nearest the domain's mean, if that brings it
  at least 0.1 ns nearer. Registers behind word gates would stay; none
  was.
- Word halves whose flops span over 250 um split again (150 link word
  buffers for 128), as in trial S11.
- A first build also let taps and region inverters go down to clkinv_1
  and clkbuf_1. That contradicts the answer to review finding K5 (sizes
  held to clkinv 16 to 2 and clkbuf 16 to 4), so it was stopped during
  its global route and built again with the held sizes; no figure of it
  stands.

+------+---------------------------+--------------------+------------------------------+
| Run  | Tree                      | Port registers at  | Global route                 |
|      |                           | placement (worst   |                              |
|      |                           | from the mean)     |                              |
+======+===========================+====================+==============================+
| S13a | ports moved, word halves  | link 0.553 to      | GRT-0273 dropped the wide    |
|      | split                     | 0.280 ns (193      | rule of two tap wires        |
|      |                           | moved), core 0.338 | (``clock_core_tap_14_net``,  |
|      |                           | to 0.159 ns (28)   | ``clock_core_tap_16_net``);  |
|      |                           |                    | then GRT-0183 (heap          |
|      |                           |                    | underflow in 3D maze routing)|
|      |                           |                    | on ``net18681`` during the   |
|      |                           |                    | antenna repair, 9 min 18 s   |
|      |                           |                    | into the stage               |
+------+---------------------------+--------------------+------------------------------+
| S13b | S13a, and the 51 tap      | as S13a            | GRT-0116: 127 overflow after |
|      | wires under 800 um on the |                    | 30 extra iterations (met2    |
|      | default rule (81 nets     |                    | 35, met3 71, met4 21)        |
|      | kept the wide rule)       |                    |                              |
+------+---------------------------+--------------------+------------------------------+
| S13c | ports moved only          | link 0.532 to      | GRT-0116: 69 overflow after  |
|      |                           | 0.287 ns (180      | 30 extra iterations (met2    |
|      |                           | moved), core as    | 24, met3 34, met4 11), with  |
|      |                           | S13a               | the wide rule dropped on     |
|      |                           |                    | three tap wires              |
+------+---------------------------+--------------------+------------------------------+

At the placement estimate the moves did what they were for, but link_clk
got later and wider: 3.321 / 0.984 ns (S13c) and 3.338 / 1.000 ns (S13a)
against S10's 3.234 / 0.896 ns, since the moved registers hang on wires
of up to 300 um from their new leaves.

GRT-0183 is a known fault of this router in the accounting of wide-rule
nets (OpenROAD issues 10273 and 8032; the sign-off command's notes on
closing report that it went away once a tree's wiring rules were taken
off). S13b took the rule off the short tap wires to test that; its global
route then ended with overflow instead. In S13b and S13c the overflow
lay in the global-route cells along the top edge of the scatter SRAM row
(y = 579.6 to 586.5 um, from x = 621 to 3,077 um; 26 of S13c's 27
congested cells), where the scatter read and write data pins face the
channel; S10's global route ran the same 30 extra iterations there and
ended with none. The layout is at the global router's capacity along that
edge, and each tree change above tipped it. None of the three reached
detailed routing, so the port register moves are not committed.

2. S10's layout with the new repair round (S13)
===============================================

The repair round's changes of runs E11 to E13 (commits 316b27e, c666d21
and 9ef03c0) do not touch the flow before it, so ``make eco2`` on commit
9ef03c0 rebuilt only the two rounds on S10's routed database (the stages
before them were up to date by their content stamps).

+------------+-------------------------------------------------------------+
| Round      | What it found and did (the round's own counts at ss)        |
+============+=============================================================+
| first      | 25 pins over a limit on 20 nets in the extraction of S10's  |
|            | route. One limit buffer (on ``u_scatter/wire18190``'s net). |
|            | Five detours routed again: ``net10713`` (``dout1[9]``, 451  |
|            | um for a box of 94 um), ``net18525``, ``net2427``,          |
|            | ``net2458`` and ``u_regs/net12108`` (2,957 um for 706 um).  |
|            | 1,002 changed nets routed, 641 others moved. After it: 2    |
|            | slew pins and 1 load pin over.                              |
+------------+-------------------------------------------------------------+
| second     | 3 pins on 2 nets: ``clock_core_region_28/A`` and a diode on |
|            | its net (0.93 ns, a clock net that no round may change) and |
|            | scatter bank 1 ``dout1[16]`` (0.04 pF). No limit buffer:    |
|            | the design repair changed ``dout1[16]``'s net, which the    |
|            | rule leaves alone, and still left it over. 168 changed nets |
|            | routed. After it: the same 2 slew pins and 1 load pin.      |
+------------+-------------------------------------------------------------+

Both rounds took 41 min 0 s, and each round's check against its source
passed (every clock wire and clock cell unchanged).

A first build of S13, on commit c666d21, put limit buffers on the five
detour nets as well (seven buffers in its first round) and left 7 slew
pins over after that round, among them ``u_regs/place12108/A`` at
1.11 ns and a buffer's own output at 1.00 ns: the buffers kept the
detours. The round's scripts were then changed while its second round ran,
so that build was stopped and no figure of it beyond its first round
stands. Commit 9ef03c0 leaves a detour to the new route and gives no
buffer for a driver's own slew.

3. Sign-off of S13 (S14)
========================

``make handoff-copy`` renewed ``views/`` from S13, and ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` then took 32 min 15 s for both (the
hand-off views, every sign-off check and the own checks)::

    OPEN  electrical   16 of 28 items passed
          slew at ss, every mode: clock_core_region_28/A and ANTENNA_1804 0.932 ns
          capacitance, every mode and corner: scatter bank 1 dout1[16] 42.82 fF at ss
    OPEN  clocks       22 of 27 items passed
          port_skew link_clk at ss 0.506 ns; clock pin slew at tt 153.93 ps, 34 pins
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ashtarak_ctx (not signed off): 30 passed; open: clocks, electrical; not applicable: levels, record

+------------------------------+----------------------+----------------------+
| Figure                       | S10                  | S14                  |
+==============================+======================+======================+
| setup at ss, func / capture  | +0.055 ns            | +0.124 ns (estimate) |
+------------------------------+----------------------+----------------------+
| setup at tt / ff             | +2.877 / +3.637 ns   | +2.879 / +3.644 ns   |
+------------------------------+----------------------+----------------------+
| setup in shift at ss         | +2.218 ns            | +2.234 ns            |
+------------------------------+----------------------+----------------------+
| hold ss / tt / ff            | +0.281 / +0.063 /    | +0.293 / +0.065 /    |
|                              | +0.053 ns            | +0.053 ns            |
+------------------------------+----------------------+----------------------+
| slew over 0.75 ns            | 8 pins at ss, 3 at   | 2 pins at ss (a      |
|                              | tt and ff, worst     | clock net), worst    |
|                              | 1.98 ns              | 0.932 ns             |
+------------------------------+----------------------+----------------------+
| SRAM read data load          | 4 pins, worst 98.92  | 1 pin, 42.82 fF      |
|                              | fF                   |                      |
+------------------------------+----------------------+----------------------+
| placed cells / cell area     | 47,445 / 500,855 um2 | 47,457 / 501,011 um2 |
+------------------------------+----------------------+----------------------+
| power on the workload        | 167.47 mW            | 167.45 mW (estimate) |
+------------------------------+----------------------+----------------------+
| core_clk at ss (own check)   | 4.036 / 1.378 ns     | 4.034 / 1.375 ns     |
+------------------------------+----------------------+----------------------+
| link_clk at ss, shift        | 3.158 / 0.909 ns,    | 3.158 / 0.908 ns,    |
|                              | 3.522 ns             | 3.522 ns             |
+------------------------------+----------------------+----------------------+

``rebuilt`` passed (9 of 9). Of the own checks only the clock report
failed (at ss); scan shift, both four-state runs, utilization (48.14 %,
35,332 logic cells), the OCC simulation and the drop points (0.52 %)
passed. The one load miss left is the read data net of ``dout1[16]``
(``u_scatter/read_data\[48\]``, 219 um for a pin box of 54 um in S10's
route): the round's list of nets over a limit named it as the timer does,
without the backslashes that the database keeps, so the detour rule did
not find it; and the limit buffer skipped it in the second round because
that round's design repair had changed the net.

4. The repair rounds mended again (S15, S16)
============================================

Two changes to the rounds followed from S14:

- commit d5a8e7f: a driver over its load limit gets its buffer on the
  net that it drives after the design repair, whether or not the repair
  changed that net;
- commit 91666c0: the nets over a limit are named as the database names
  them (``u_scatter/read_data\[48\]``), so the detour rule finds the
  read data net of ``dout1[16]``.

A first build of S15 on commit d5a8e7f alone put no buffer on that net in
its second round either: the net was unchanged there and counted as a
detour, which the naming fault then hid from the main session. It was
stopped during that round, and the naming was mended. S15, ``make eco2``
on commit 91666c0 in a build folder with a copy of S10's routed database
(40 min 25 s for both rounds):

+------------+-------------------------------------------------------------+
| Round      | What it found and did (the round's own counts at ss)        |
+============+=============================================================+
| first      | 25 pins over a limit on 20 nets. One limit buffer           |
|            | (``u_scatter/wire18190``'s net). Six detours routed again,  |
|            | the five of S13 and ``u_scatter/read_data\[48\]``. 1,003    |
|            | changed nets routed, 650 others moved. After it: 2 slew     |
|            | pins (the clock net of ``clock_core_region_28``), no load   |
|            | pin.                                                        |
+------------+-------------------------------------------------------------+
| second     | No buffer and no detour. 162 changed nets routed, 200       |
|            | others moved. After it: the same 2 slew pins, no load pin.  |
+------------+-------------------------------------------------------------+

Each round's check against its source passed.

``make handoff-copy`` renewed ``views/`` from S15, and ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` (S16) then took 29 min 4 s for both.
It ended SIGNOFF FAIL with 30 checks passed, ``clocks`` open and
``electrical`` failed on one item only: the pending row of the SRAM read
data load limit matched nothing, since every load item now passed. The
row was removed, and ``signoff run --only electrical,clocks`` on the same
layout with its own output folder (S17) ended SIGNOFF PARTIAL with both
checks open on their rows. A full sign-off with the row removed was not
run.

+------------------------------+----------------------+----------------------+
| Figure                       | S14                  | S16                  |
+==============================+======================+======================+
| setup at ss, func / capture  | +0.124 ns (estimate) | +0.087 ns (estimate) |
+------------------------------+----------------------+----------------------+
| setup at tt / ff; shift ss   | +2.879 / +3.644;     | +2.882 / +3.644;     |
|                              | +2.234 ns            | +2.237 ns            |
+------------------------------+----------------------+----------------------+
| hold ss / tt / ff            | +0.293 / +0.065 /    | +0.287 / +0.058 /    |
|                              | +0.053 ns            | +0.055 ns            |
+------------------------------+----------------------+----------------------+
| slew over 0.75 ns            | 2 pins at ss, 0.932  | 2 pins at ss, 0.932  |
|                              | ns (a clock net)     | ns (a clock net)     |
+------------------------------+----------------------+----------------------+
| SRAM read data load          | 1 pin, 42.82 fF      | none over            |
+------------------------------+----------------------+----------------------+
| clock pin slew at tt         | 153.93 ps, 34 pins   | 154.72 ps, 34 pins   |
+------------------------------+----------------------+----------------------+
| link port registers at ss    | 0.506 ns             | 0.506 ns             |
+------------------------------+----------------------+----------------------+
| placed cells / cell area     | 47,457 / 501,011 um2 | 47,455 / 500,960 um2 |
+------------------------------+----------------------+----------------------+
| power on the workload        | 167.45 mW            | 167.45 mW (estimate) |
+------------------------------+----------------------+----------------------+
| core_clk at ss (own check)   | 4.034 / 1.375 ns     | 4.034 / 1.374 ns     |
+------------------------------+----------------------+----------------------+

``rebuilt`` passed (9 of 9). Of the own checks only the clock report
failed (at ss); scan shift, both four-state runs, utilization (48.14 %),
the OCC simulation and the drop points (0.52 %) passed. The views of S15
were not read back with ``make handoff-readback``.
