.. ============================================================================
.. t4_tap_stages.rst : split word buffers and tap stages, judged at global route
.. ============================================================================

===========================================================
T4: split word buffers and tap stages, to global route
===========================================================

Two items of sign-off's ``clocks`` check fail on the trees of S5: 34 clock
pins over 150 ps of slew at tt, all loads of two link word buffers, and
link_clk's port registers 0.565 ns from the mean at ss. T4 changed
``flow/scripts/clock_tree.tcl`` and ``clock_stage.tcl`` on a second
checkout of commit f76c609, whose build folder took S5's stages up to
placement by their content stamps. The changes were not committed; the
trees stay as in S5.

1. What was changed
===================

- Word buffers: a word's flops are halved as before, and a half whose
  width and height add up to more than 300 um is halved again. In S5 the
  two word buffers with the slow pins drive halves of 246 by 131 um and 248
  by 120 um (376 and 368 um), the largest of all 256 word halves; eight
  halves are over 300 um, all in link 1's receive FIFO. The clkbuf_16
  output edge at 0.135 pF is about 0.15 ns at tt in its Liberty table,
  nearly whatever its input edge, so the load, not the gate's edge, sets
  the slow pins.
- Tap stages: a tap whose sized mean stays more than 0.10 ns before the
  latest tap's gets one clock buffer between its trunk buffer and itself,
  sized from clkbuf_16 down to clkbuf_1 to bring its mean nearest the
  target without passing it by more than 30 ps, with its own edge under
  0.45 ns at ss; a tap that every size would make too late gets none.

2. Runs
=======

Latest arrival and skew over the domain's sinks at ss, func mode, in ns.
The trial figures are placement estimates (``make cts-trial``); the
global-route figures come from the own clock report on the global-route
parasitics with the 5 % late derate (``make cts-judge``). S5's
global-route figures are those of run G3, which built the same trees.

+------+------------------------------+---------------+---------------+---------------------+
| Run  | Change                       | core_clk      | link_clk      | Note                |
+======+==============================+===============+===============+=====================+
| S5   | reference, trial             | 3.470 / 0.750 | 3.225 / 0.834 |                     |
+------+------------------------------+---------------+---------------+---------------------+
| T4   | split words, stages on core  | 3.631 / 0.814 | 3.263 / 0.720 | 136 link word       |
|      | and link taps, trial         |               |               | buffers (128)       |
+------+------------------------------+---------------+---------------+---------------------+
| T4b  | split words, stages on link  | 3.470 / 0.750 | 3.263 / 0.720 | global route left   |
|      | taps only, tree stage        |               |               | 26 overflow after   |
|      |                              |               |               | 30 iterations       |
+------+------------------------------+---------------+---------------+---------------------+
| G3   | S5's trees, global route     | 3.477 / 0.801 | 3.071 / 0.792 | ff passes           |
+------+------------------------------+---------------+---------------+---------------------+
| T4d  | T4b with 60 congestion       | 3.704 / 1.027 | 3.191 / 0.748 | overflow cleared    |
|      | iterations, global route     |               |               | after 16; core skew |
|      |                              |               |               | 0.615 ns at ff      |
+------+------------------------------+---------------+---------------+---------------------+

The core stages made the core tree worse at placement: with all early
taps measured at each stage size at once, the chosen mix moved the means
of taps on shared trunk buffers, and the latest tap mean rose from 3.421
to 3.584 ns while the earliest rose only from 2.742 to 2.851 ns. They were
dropped for T4b. On link_clk the stages took the earliest tap mean from
2.394 to 2.542 ns, and skew fell by 0.11 ns at placement.

The link port registers, read with an own OpenSTA probe on the
global-route parasitics (late arrival at the clock pins, no derate, in
func mode at ss): in G3's database the earliest is
``u_link_rx0/input_data[28]`` at 2.321 ns, in T4d's
``u_link_rx0/input_valid`` at 2.497 ns. Against the own report's link
mean, with the earliest taken at 95 % as the sign-off figure is, that is
0.662 ns for G3 and 0.605 ns for T4d; S5's sign-off gave 0.565 ns on the
routed design. So the stages would bring the item near 0.5 ns but not
clearly under it.

3. Outcome
==========

T4d's core tree is worse at global route (latest sink 3.704 ns against
3.477, and skew over 0.6 ns even at ff), though the core tree itself was
not changed. The added link cells needed more congestion iterations,
which may have routed core clock nets longer; the routes were not read,
so the cause is not shown. The detailed route of T4d was
started and stopped. The word split is the only change here that
addresses the slow clock pins at their cause; a next try keeps it alone,
with the congestion it brings checked at global route, and meets the
link port registers with a change that does not widen the routing
(for example the port registers' own leaves under a later region).
