.. ============================================================================
.. s34_s35_scan_en_roots.rst : scan_en bound in the flow, root nets on the trunk rule, repair-round fixes (Q13, S34, S35, N4, Q14)
.. ============================================================================

==============================================================================
S34 and S35: the new SRAM rows with the scan_en bound and the root-net rule
==============================================================================

S33 (``s30_s33_row_offsets.rst``) put the SRAM rows on the new offsets with
clock buffers ahead of the link taps. Its sign-off passed every item of
``clocks``, but failed on setup (-0.336 ns, ``scan_en`` to the SE pins of
the link FIFOs), on one open net at a scatter bank's bottom edge, and on
two pins over the slew limit. The runs below take up the causes found
there. The code behind S34 and S35 is on a branch and is not in the
repository's history; the layout that sign-off reads stays S22's.

1. The changes
==============

- **scan_en in the flow's constraints.** The implementation SDC timed
  ``scan_en`` from scan_clk as in shift (input delay 16 ns of a 40 ns
  period, so 22.8 ns for its paths), while the functional and capture
  SDCs bound it to one core period from the pin (11.322 ns, no hold).
  The flow's repair therefore never saw the bound that sign-off holds,
  and the enable tree came out at 11.08 ns to the link FIFOs in S33. The
  implementation SDC now bounds ``scan_en`` as the capture SDC does. On
  S33's routed database, at the placement estimate and ss, it reads
  -0.51 ns at the same SE pins.
- **Root nets on the trunk rule (probe Q13).** In S31 two core root nets
  were laid on met1 and met2 through the gap between gather banks 1 and
  2, although the global router holds clock nets to met3 and met4. All
  four core roots have the same structure (one clock buffer driving six
  or three trunk buffers), and all six root nets were of type CLOCK. On
  S31's clocked database, in a session of its own, the global route with
  the trunk wiring rule assigned to the six root nets laid them on met3
  and met4 only (guides on met1 and met2 only at the pins; root 2 had 876
  um of met2 and 435 um of met1 before), with no overflow after the
  extra rounds, for a total wire of 4,785,108 um against 4,640,236 um. The
  clock stage now gives the root nets the trunk rule too.
- S34 keeps S33's tree (clock buffers ahead of the link taps only). S35
  adds the clock buffers ahead of the early core taps again (T9e's tree),
  now that the root nets keep to their layers.

2. The builds (S34, S35)
========================

``make signoff`` on clean clones of the two branches, side by side, the
flow at its six threads and sign-off at six. Both placed the same design
(the same placement stage), 15 and 24 extra global-route rounds left no
overflow, and the flow's detailed route, with its antenna repair, ended
with no marker in both.

The tree stage at the placement estimate (ss, func; the second figure is
the skew):

+------+---------------+---------------+---------------------+
| Run  | core_clk      | link_clk      | link_clk in shift   |
+======+===============+===============+=====================+
| S33  | 3.434 / 0.838 | 3.212 / 0.344 | 3.762               |
+------+---------------+---------------+---------------------+
| S34  | 3.459 / 0.743 | 3.305 / 0.595 | 3.848               |
+------+---------------+---------------+---------------------+
| S35  | 3.459 / 0.566 | 3.305 / 0.595 | 3.848               |
+------+---------------+---------------+---------------------+

On the new placement the link taps' padding left one tap at 2.698 ns
against a target of 3.218 ns (S33: 2.890 to 3.156 ns), so link_clk came
out wider and later than in S33. No port register was over 0.4 ns from
its mean after the stage (link 0.272 ns, core 0.211 and 0.296 ns).

Both builds stopped in the first repair round (``make eco``) on the
legalizer's check (DPL-0033, padding): the flow's antenna repair after
detailed routing had put a diode (``ANTENNA_1488``) against the tie cell
``u_link_occ/u_scan_en_sync/sync_stage1$_DFF_PN0__34``, whose padding
keeps one site free on either side, and the round locks every cell it
has not changed. The round now leaves such a tie cell free, so that its
legalization moves it and routes its net again. A test of the rule on
S34's routed database found that one tie cell among 51.

With that change (S34 after 60 min 38 s of flow, then the round again):

- S35's round stopped again: after DRT-1231 on ``net14758`` and a second
  route attempt, the antenna round's detailed route left 288 markers (251
  shorts, spread over the die). S35 was not taken further.
- S34's two rounds finished, and sign-off (run S34b) gave SIGNOFF FAIL on
  ``routing``, ``lvs`` and ``parasitics`` (one open net), ``clocks``
  (nothing fails under the pending clock pin slew row any more),
  ``rebuilt`` (the committed views are S22's) and ``record``; 27 checks
  passed. Setup is met: +0.186 ns at ss in func and capture (an estimate,
  on the typical-only SRAM view), +2.746 ns in shift; hold +0.053 ns (ff,
  shift). The clock pin slew at tt is 141.15 ps at worst, every port
  register is within 0.5 ns of its mean (core 0.356 ns at ss), and no pin
  is over the slew or load limits. 47,289 placed cells, 48.10 %
  utilization, 167.31 mW, 0.52 % static drop.
- The own clock report at ss: core_clk 3.537 / 0.847 ns (insertion over
  3.5 ns), link_clk 3.224 / 0.632 ns, and 3.604 ns for link_clk in shift;
  every other own check passed.

3. The open net at the scatter bank's bottom edge
=================================================

S33 and S34b have the same open: ``addr1[7]`` of scatter bank 3, a met4
pin on the bank's bottom edge at (3,273.37, 162.79) um, whose net carries
11 diodes just below the bank. In S34b the flow's detailed route and the
round's first detailed route reach the pin with a met4 stub from 161.35
um. The round's repair inserts a buffer on the net above the bank, the
net then breaks the antenna rule, and the antenna round moves the buffer
300 um toward the gate, measured from the macro's centre, which put it
above the bank at (3,051.8, 611.0) um. The new wire runs round the bank
to the diodes, but never up to the pin, and the detailed router marks
nothing.

The antenna round now puts such a buffer 20 um outside the macro edge
nearest the pin (S34c, the rounds again): the buffer went to (3,268.3,
139.5) um, below the pin, and the antenna round's route left no marker;
but the net's wire again ends at the diodes, 14 um below the pin.

Probe Q14: on S34c's antenna-round database, in a plain session (read the
database, destroy the net's wire, global route, detailed route), the
router reached the pin with a met4 stub from 159.99 um, both without and
with the round's obstructions beside the wide clock wires. So the open
comes from something else in the antenna round's session (its diode
repair or its order of steps), which was not found.

A third plain session, with ``repair_antennas`` called between the
global and the detailed route, left the pin open again, although the call
found no violation and the net's guides were the same as in the first
session (met4 over the pin's global-route cell in both). Written after
``repair_antennas`` and read in a new session, the database already held
a wire on the net, although its wire had been destroyed before the global
route: the call leaves a wire built from the global route on a net that
has none, and the detailed router keeps that wire and adds no connection
to the pin, without a marker. In a fifth plain session the wires that
``repair_antennas`` left on the 8 nets that had none before it were
destroyed (one wire, on this net) ahead of the detailed route, and the
router reached the pin with a met4 stub from 159.99 um. The antenna round
does the same since (a change on the branch, not yet run in a build).

Sign-off of S34c (the two rounds again, then the views and sign-off, 75
min 53 s for S34b and about as long for S34c) failed on the same items as
S34b, with the same open, and gave the same figures within 1 ps: setup
+0.187 ns at ss (estimate), hold +0.053 ns, clock pin slew at tt 141.15
ps, 47,289 placed cells, 167.31 mW, 0.52 % static drop. The own clock
report gave S34b's figures to the ps, and the other own checks passed.
S34 is not kept.

4. CI (N4)
==========

``.ci/run`` on a clean clone of the S34 branch, with an empty home folder,
passed in 711 s beside the two repair rounds of S34 and S35.

5. Next steps found
===================

- Run S34's repair rounds again with the antenna round destroying the
  wires that ``repair_antennas`` leaves (Q14), and check in sign-off that
  ``addr1[7]`` of scatter bank 3 is reached.
- With that, S34's layout passes every sign-off check that S34b ran but
  the views, which must then be copied and signed off again.
- core_clk insertion (3.537 ns) and both skews stay over the
  specification's limits in the own clock report at ss; the link taps'
  padding reached only 2.698 ns against 3.218 ns on this placement.
