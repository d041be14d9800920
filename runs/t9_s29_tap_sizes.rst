.. ============================================================================
.. t9_s29_tap_sizes.rst : tap sizes and tap buffers, stopped at global route (Q9, T9a to T9e, Q10, S27, S28, Q11, S29)
.. ============================================================================

==============================================================================
T9 to S29: where the skew of S22 lies, tap sizes and tap buffers (not kept)
==============================================================================

None of the changes below is in the repository: every tree built from them
stopped at global route with overflow on the row above the scatter SRAMs
(section 4), so the layout that sign-off reads stays S22's.

1. Where the skew of S22 lies (probe Q9)
========================================

The own clock report of S23 gave core_clk 3.475 ns of insertion and
0.837 ns of skew at ss, and link_clk 3.216 / 0.990 ns. Probe Q9 read the
latest arrival at every clock pin of S22 in functional mode at ss, with
the chain of tree cells above it, in three databases: the tree stage's
``4_cts.odb`` on the placement estimate (``set_wire_rc -clock -layer
met3``, as the tree stage sizes), ``5_1_grt.odb`` with the global-route
parasitics ``5_1_grt_slow.spef``, and the final database with the ss SPEF
of the hand-off. The probe is an OpenSTA script outside the repository
(the same path search as the own clock report, 5 % late derate), and its
figures equal the report's.

- The spread inside a tap is small: 0.001 to 0.126 ns on every core tap
  and on every link tap but two (0.287 ns on ``clock_link_tap_6``, 0.266
  ns on ``clock_link_gate_tap_3_0``). The skew lies between the taps:
  the core tap means run from 2.659 to 3.467 ns, the link tap means from
  2.227 to 3.146 ns.
- The early taps are small regions near the centre whose tap and region
  inverter were already at the smallest sizes that the sizing tried:
  ``clock_core_tap_36`` (6 sinks, 2.659 ns), ``clock_core_tap_43`` (31
  sinks, 2.662 ns), ``clock_link_tap_15`` (13 sinks, a tap wire of 50 um,
  2.227 ns). No size of tap or region inverter makes them 0.6 ns later.
- The region sizing took the smallest size that stayed within the target,
  on the belief that smaller is later. It is not always: a region
  inverter of a few leaves drives little, and its smaller input speeds
  up the long tap wire ahead of it more than it slows itself. In S22's
  tree stage the earliest link tap mean fell from 2.455 ns at full size to
  2.338 ns after sizing (``size_taps`` line of the stage log).
- The estimate and the routed design differ per tap. Final minus
  placement estimate, per tap mean: -0.327 to +0.077 ns for core_clk and
  -0.173 to +0.019 ns for link_clk; final minus global route: -0.296 to
  +0.074 ns and -0.079 to +0.108 ns. The core taps 62 to 73, all on
  ``clock_core_trunk_10`` and ``_11``, came out 0.10 to 0.30 ns earlier
  after detailed routing than at global route. On one path below
  ``clock_core_tap_66`` the trunk buffer's load fell from 0.304 pF at
  global route to 0.247 pF extracted, and the tap wire's from 0.212 to
  0.132 pF; the tap alone came out 0.111 ns faster.
- Other wire values for the estimate do not remove the per-tap error: with
  met4's values, or with values of a 0.6 um met3 wire (7.8e-5 kohm/um,
  1.3e-4 pF/um), the range of final minus estimate stays 0.39 ns for
  core_clk. The error is not a wire value common to all taps; it follows
  each tap's route.

So the tree as built cannot balance its early taps by size alone, and
about 0.1 ns of the skew after routing comes from the estimate.

2. Trials T9a to T9e
====================

Each trial is ``make cts-trial`` on a second checkout of commit c543d84
with the changes below, whose build folder took S22's stages up to
placement by their content stamps (3 min 19 s to
4 min 3 s each). The figures are the trial's clock report at ss on the
placement estimate: insertion / skew in ns, functional mode, and link_clk
in shift mode.

+------+-------------------------------------------+---------------+---------------+-----------+
| Run  | Change                                    | core_clk      | link_clk      | link,     |
|      |                                           |               |               | shift     |
+======+===========================================+===============+===============+===========+
| S22  | reference (commit bc33142)                | 3.431 / 0.718 | 3.258 / 0.920 | \-        |
+------+-------------------------------------------+---------------+---------------+-----------+
| T9a  | taps and region inverters take the size   | 3.422 / 0.661 | 3.257 / 0.844 | 3.790     |
|      | whose mean is latest within the target;   |               |               |           |
|      | a leaf over its limits after port moves   |               |               |           |
|      | is clustered again                        |               |               |           |
+------+-------------------------------------------+---------------+---------------+-----------+
| T9b  | T9a, and one clock buffer ahead of each   | 3.446 / 0.562 | 3.257 / 0.572 | 3.790     |
|      | group tap over 0.15 ns early, sized 16    |               |               |           |
|      | to 1 for the latest mean within 30 ps of  |               |               |           |
|      | the target, one round                     |               |               |           |
+------+-------------------------------------------+---------------+---------------+-----------+
| T9c  | T9b in three rounds; scan_clk to the link | 3.480 / 0.584 | 3.260 / 0.572 | 3.887     |
|      | OCC through one clkbuf_16 in place of two |               |               |           |
|      | clkinv_16                                 |               |               |           |
+------+-------------------------------------------+---------------+---------------+-----------+
| T9d  | T9c, and each tap behind a buffer sized   | 3.507 / 0.611 | 3.260 / 0.572 | 3.887     |
|      | again                                     |               |               |           |
+------+-------------------------------------------+---------------+---------------+-----------+
| T9e  | T9c in two rounds, the buffers 20 ps      | 3.445 / 0.549 | 3.260 / 0.572 | 3.887     |
|      | before the target                         |               |               |           |
+------+-------------------------------------------+---------------+---------------+-----------+

- T9a: with the latest mean taken, the earliest sized link tap mean is
  2.414 ns (2.338 in S22), and every link port register lies within 0.279
  ns of the mean, so ``balance_ports`` moves none (49 in S22). The
  clock_link_leaf_23 of S22, whose 52 sinks broke the slew limit at tt,
  does not arise. The new re-clustering of an overfull leaf found nothing
  to do in any trial; it stays for a tree where registers do move.
- T9b: 55 of 57 early core taps and all 18 early link taps took a buffer.
  Three core taps without one (``clock_core_tap_67``, ``_57``, ``_24``)
  fell from within 0.15 ns of the target to about 0.45 ns before it: a
  small buffer loads the trunk buffer less than the inverter behind it,
  so every other tap on that trunk comes earlier.
- T9c: rounds pick up such taps, but with all buffers of a round measured
  at one size at once, the mix lands later than measured and core_clk's
  insertion rose to 3.480 ns. The one scan_clk buffer made shift worse at
  the estimate (probe Q10).
- T9d: sizing the tap again behind its buffer changed nothing at the
  early end (the early taps keep clkinv_16, which loads the buffer most)
  and let the latest tap mean creep to 3.465 ns.
- T9e: two rounds with the buffers held 20 ps before the target keep
  core_clk at 3.445 ns; 67 of 74 core group taps and all 19 link group
  taps carry a buffer. S27 builds this, with the scan_clk path of S22
  (two clkinv_16).

The taps still early after T9e are small regions whose buffer cannot go
below clkbuf_2 without an edge over 0.45 ns at ss into a clkinv_16
(``clock_core_tap_35``, 7 sinks, 2.915 ns; ``clock_link_tap_14`` and
``_15``, 2.69 to 2.71 ns).

3. scan_clk through one buffer (probe Q10)
==========================================

Arrival of scan_clk's rising edge at the link OCC's mux in shift mode at
ss, on the placement estimate, from the scan_clk pin:

+-------------------------------+-----------+-----------+-----------+-----------+
| Database and wire values      | two       | two       | one       | one       |
|                               | clkinv_16,| clkinv_16,| clkbuf_16,| clkbuf_16,|
|                               | mux A1    | mux X     | mux A1    | mux X     |
+===============================+===========+===========+===========+===========+
| met3 values (the estimate)    | 0.867     | 1.239     | 0.811     | 1.334     |
+-------------------------------+-----------+-----------+-----------+-----------+
| 0.6 um met3 values            | 0.683     | 1.021     | 0.612     | 1.044     |
+-------------------------------+-----------+-----------+-----------+-----------+

The one buffer reaches the mux sooner, but its edge over 1.7 mm is slower,
and the mux2_8 passes it on later. The change was not kept, and link_clk
in shift mode stays with the two inverters (S23: 3.579 ns).

4. Global route of the new trees (S27, S28, Q11, S29)
=====================================================

S27 (T9e's tree, S22's placement, six threads) ran the tree stage with
repair in about 8 minutes; its own trial report gave core_clk 3.445 /
0.549 ns, link_clk 3.257 / 0.572 ns and link_clk 3.790 ns in shift mode
at the placement estimate, and 752 hold buffers. The global route stage
then stopped with GRT-0116 after two phases of 30 congestion rounds: 65
over (met2 32, met3 24, met4 9). S28 gave the router 60 rounds a phase: it
stopped after one phase with 38 over.

Every overflow lies in the gcell row y = 579.6 to 586.5 um, the row that
holds the top 0.8 um of the four scatter SRAMs, at places where that row
offers 0 or 1 track upward. The nets are the read data nets from the
``dout1`` pins on that edge (met4, 579.34 to 580.40 um) to the read data
registers 13 to 18 um above, and a few repair nets; their guides leave the
pin on met4, step one gcell along met3 and go up on met2. No standard cell
lies in that row (the macro halo keeps them 10 um off). Of the nets with a
guide across that row, S22's global route had 258 (19 clock) and S27's
282 (21 clock); new among them are the tap wires of core regions 1 and 2,
on the wide rule, which S27's route took along the row on met3.

Probe Q11 repeated the first global route of S27 in sessions of their own
on S27's ``4_cts.odb`` (pin access, the stage's layer values, 30 rounds a
phase, overflow allowed):

+------------------------------------------------+-----------+-----------+
| Session                                        | Phases    | Overflow  |
+================================================+===========+===========+
| without the SDC: no clock net known, all nets  | 3         | 0         |
| on met1 to met4 (3 and 6 threads)              |           |           |
+------------------------------------------------+-----------+-----------+
| the same with 60 rounds a phase                | 2         | 0         |
+------------------------------------------------+-----------+-----------+
| with the SDC: 1,152 clock nets held to met3    | 2         | 65        |
| and met4, as in the stage                      |           |           |
+------------------------------------------------+-----------+-----------+
| with the SDC, clock nets on met2 to met4       | 2         | 58        |
+------------------------------------------------+-----------+-----------+

So the row runs out because the clock nets, the tap wires on the wide
rule among them, take met3 and met4 beside the read data pins. The
session with the SDC equals the stage (65 over), the others do not, and
the first two rows are not a route that the flow could use.

S29 built T9a's tree alone (tap and region sizes, no tap buffers; commit
c543d84 with the sizing change, not in the repository) on the same
placement. Its tree stage moved no port register (link worst 0.279 ns
from the mean at the estimate), and its global route stopped with 32 over
on the same row.

5. Outcome
==========

- The cause of the skew is found and measured: early taps that no size
  can slow, region sizing that took the wrong end, and about 0.1 ns of
  estimate error per tap. T9e's tree meets 0.6 ns at the placement
  estimate in both domains; it has not been routed.
- Every tree change since S13 that alters the clock nets near the
  scatter row (S13a to S13c, S24, S27, S28, S29) stopped at global route
  on the row above the scatter SRAMs. That row needs a floorplan fix
  before the tree work can land: more room for the read data nets'
  escape, or the tap wires kept off it.
- The scan_clk path (probe Q10) leaves link_clk 0.08 ns over 3.5 ns in
  shift mode; one buffer in place of two inverters does not help.
- Trials ran on a second checkout in their own build folder
  (``/var/cache``, not kept). The probes are OpenSTA and OpenROAD
  scripts outside the repository; their figures are in this record only.
