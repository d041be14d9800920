.. ============================================================================
.. e4_eco_antennas.rst : antenna rounds of the repair round in sessions of their own
.. ============================================================================

=====================================================================
E4: repair round on S5 with its antenna rounds in new sessions
=====================================================================

Run E3 routed the repair round's changed nets clean with the clock wires
held, but after its antenna rounds 21 clock nets had no wire, and one net
(``net21714``) still broke the antenna rule with 35 diodes on it. E4 finds
why, changes the round, and runs it through to sign-off. The repair
sessions of E2 were reused (``CTX_ECO_RESUME=1``); everything after them
ran on the scripts of this record's commit.

1. Why the clock nets lost their wires
======================================

Three probes on the database that E3 wrote after its first detailed route
(every net routed, no marker), each in a new OpenROAD session with the
flow's routing layers and adjustments:

+-------+--------------------------------------------+-----------------------------------+
| Probe | Steps in the session                       | Nets whose wire was taken         |
+=======+============================================+===================================+
| Q1    | ``repair_antennas -iterations 1``          | the 31 nets that it repaired      |
|       |                                            | (84 diodes); no clock net         |
+-------+--------------------------------------------+-----------------------------------+
| Q2    | ``global_route``, then                     | none after the global route; the  |
|       | ``repair_antennas -iterations 1``          | 31 repaired nets after the        |
|       |                                            | repair; no clock net              |
+-------+--------------------------------------------+-----------------------------------+
| Q3    | ``detailed_route`` (the round's arguments, | none after the detailed route;    |
|       | nothing left to route), then               | 231 nets after the repair, the 31 |
|       | ``repair_antennas -iterations 1``          | repaired and 200 others, the same |
|       |                                            | 21 clock nets as in E3 among them |
+-------+--------------------------------------------+-----------------------------------+

So a detailed route earlier in the same session is what makes
``repair_antennas`` take the wires of nets that it does not repair; the
nets keep their guides and are not routed again. The tool's source was
not read, so why it does so is not known. In E3 the first antenna round
followed the round's first detailed route in one session, and every later
round followed another.

2. Change
=========

- ``flow/scripts/eco.tcl`` writes the database after the first detailed
  route, with the changed nets and every net's wire checksum, and stops if
  a clock net has no wire.
- ``flow/scripts/eco_antenna.tcl`` is one antenna round in a new session:
  it checks the antenna rule, repairs with diodes, routes in detail and
  writes the database; with no net over the rule it writes nothing and
  the rounds end. It stops if a clock net has no wire after the repair or
  after the route, or if a clock net breaks the rule.
- A net that breaks the rule with diodes on it gets none more
  (GRT-0243). Where its driver is a buffer and a single gate is over, the
  buffer moves along the line from its own input's driver to the gate, to
  300 um from the gate, and is legalized with every other cell locked:
  the wire to the small gate shortens, and the longer wire ends on the
  buffer's input, whose gate area is several times larger (a ``buf_16``
  has 1.485 um2, a ``sdfxtp_1`` data pin 0.159 um2). In E3 the net that
  kept its violation, ``net21714``, ran 850 um on met3 from a ``buf_16``
  that the design repair had placed next to two other repeaters to a
  single flop's data pin.
- ``flow/scripts/eco_finish.tcl`` reads the last round's database, lists
  the nets whose wires changed, fills, connects the supplies, gives the
  clock wires the type ROUTED back, compares them and the clock cells with
  the source (``eco_check.tcl``) and writes ``6_1_fill``.

A first round run alone on E3's database (the new script, six threads)
found 31 nets over the rule, moved one buffer (``u_regs/place12121``, on a
net that already carried a diode from the flow's own rounds), inserted 82
diodes and routed clean in 794 s, with no clock net without a wire after
any step.

3. The round
============

``CTX_ECO_RESUME=1 make eco`` on commit cc597fb took 53 min 12 s at six
threads (E2's repair sessions kept). From ``build/flow/reports/.../eco/eco.txt``:

+----------------------------------+------------------------------------------------+
| Step                             | Result                                         |
+==================================+================================================+
| legalization                     | 435 new and resized cells, 48,195 cells locked |
+----------------------------------+------------------------------------------------+
| global route                     | 23 s; 997 changed nets, every one with guides  |
+----------------------------------+------------------------------------------------+
| first detailed route             | 951 s, no marker; no clock net without a wire  |
+----------------------------------+------------------------------------------------+
| antenna round 1                  | 31 nets over the rule; one buffer moved        |
|                                  | (``u_regs/place12121``), 82 diodes; detailed   |
|                                  | route 772 s, no marker                         |
+----------------------------------+------------------------------------------------+
| antenna round 2                  | 3 nets over; the buffers of ``net16698`` and   |
|                                  | ``net21714`` (each with 11 diodes, both gather |
|                                  | read data nets) moved from about 2,100 um to   |
|                                  | 2,652 um, 300 um from their flops; 2 diodes;   |
|                                  | detailed route 751 s, no marker                |
+----------------------------------+------------------------------------------------+
| antenna round 3                  | no net over the rule; nothing written          |
+----------------------------------+------------------------------------------------+
| clock nets without a wire        | 0 after every step                             |
+----------------------------------+------------------------------------------------+
| nets with a changed wire         | 997 changed and 565 others that the detailed   |
|                                  | router moved, none of them a clock net         |
+----------------------------------+------------------------------------------------+
| ``eco_check.tcl``                | PASS: 1,070 clock nets and 8,999 clock cells   |
|                                  | equal to the source's snapshot                 |
+----------------------------------+------------------------------------------------+

The round's own reports on its extraction after routing, with the
flow's SDC (which leaves test_mode and scan_en free and so mixes the
modes; its setup figure of -0.800 ns at ss is the same before and after
the repair and is not a sign-off figure): hold +0.305 ns at ss and
+0.054 ns at ff, 24 pins over the slew limit at ss, none at ff.

4. Sign-off of the round (run S6)
=================================

``make handoff-copy`` built the views from the round's database (3 min),
and ``make signoff`` ran every check of ``signoff run`` on it, with the
configuration's ``[files]`` on the ``eco`` variant (what ``-D stage=eco``
gives in the configuration as committed now) and a ``[frozen]`` section
against the flow's ``5_route.odb``. The own checks that ``make signoff``
runs after it read the flow's final database, because the Makefile was
set back to it while the run went on; they are not figures of the
round. The own clock report was run before and after the round with
``make eco-clock-report``, and ``make eco-check-fault`` once.

Verdict: SIGNOFF FAIL, failed ``routing``, ``drc``, ``lvs``, ``slack``
and ``record``; open ``clocks`` and ``electrical``; 26 checks passed,
``frozen`` among them (ports, pins, pin order, outline, clock tree and
logic as in the start). The whole run took about 55 min, of which the
DRC deck 50.

+-------------------------------+-----------------------+-----------------------+
| Item                          | S5 (flow's database)  | S6 (round E4)         |
+===============================+=======================+=======================+
| setup, func and capture, ss   | -0.234 ns             | -0.308 ns, 3 endpoints|
|                               |                       | (gather read data,    |
|                               |                       | estimate)             |
+-------------------------------+-----------------------+-----------------------+
| hold, shift (ss / tt / ff)    | -0.234 / -0.209 /     | met in every mode and |
|                               | -0.170 ns             | corner, worst         |
|                               |                       | +0.054 ns             |
+-------------------------------+-----------------------+-----------------------+
| hold, capture                 | -0.007 / -0.046 /     | met                   |
|                               | -0.050 ns             |                       |
+-------------------------------+-----------------------+-----------------------+
| slew at ss                    | 6 pins, 0.952 ns      | 24 pins, 0.837 ns, on |
|                               |                       | nets with antenna     |
|                               |                       | diodes                |
+-------------------------------+-----------------------+-----------------------+
| clock pin slew at tt, link    | as S5                 | as S5 (153.66 ps, 34  |
| port registers                |                       | pins; 0.564 ns)       |
+-------------------------------+-----------------------+-----------------------+
| routing, DRC, LVS             | clean                 | 1 short and 2 spacing |
|                               |                       | faults (below)        |
+-------------------------------+-----------------------+-----------------------+
| own clock report, ss, func    | core 3.566 / 0.861,   | core 3.573 / 0.868,   |
|                               | link 3.173 / 0.898    | link 3.172 / 0.891    |
+-------------------------------+-----------------------+-----------------------+

The clock wires and cells are the source's (``eco_check.tcl``, and
sign-off's ``frozen`` for the tree's cells, places and sinks); the 7 ps
that the core tree moved at ss comes from the data wires around it.
``make eco-check-fault`` rejected the snapshot with one clock cell moved.

The setup misses are the gather read data paths again: from
``u_gather_bank0``'s ``dout1`` through fourteen repeaters to
``u_gather/bank_data[1]``, on the half cycle after the SRAM's falling
edge. The func session had met them on its estimate (+0.008 ns); routed,
the repeater net ``wire21706`` (fanout 12, 0.2 pF) is slower than its
placement estimate. The 24 slew pins sit on nets that carry diodes from
the antenna rounds, which run after the design repair and which no repair
sees.

The three routing faults are between nets that the round routed and held
clock wires, and the round's detailed routes reported no marker for any
of them:

- ``u_gather/write_data[68]`` shorts to ``clock_core_leaf_127_net`` on
  met1 at (420.67, 1609.05) um, over the input pin of
  ``u_gather/u_gather_bank2/wire21804``, a buffer that the repair added;
  the legalizer put it under the held clock wire.
- ``net15229`` is 0.14 um rule short of ``clock_core_leaf_161_net`` on
  met1 at (1394.49, 602.83) um, at the output pin of ``place15230``, a
  buffer that the repair resized.
- ``u_regs/net12101`` is too close to ``clock_core_tap_24_net`` on met3 at
  (1207.27, 941.19) um, over a filler.

Rerouting the three nets alone, on the round's held database in a new
session (probe Q4), converged to no marker in the detailed router, and
the router's own check (``drt::check_drc``) on the result, with the clock
wires typed ROUTED again, still shows the two met1 faults at the same
places. So the detailed router does not see a routed net against a held
(FIXED) clock wire at these places, and a new cell's pin under a held
clock wire cannot be reached without one. A next round keeps new and
resized cells from sites under held clock wires when it legalizes them,
and checks the routed result against the clock wires before it writes it.
