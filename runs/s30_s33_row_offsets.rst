.. ============================================================================
.. s30_s33_row_offsets.rst : clean-checkout runs, SRAM row offsets, tap buffers on the new rows (S30, Q12, S31, T10a, S32, S33)
.. ============================================================================

==============================================================================
S30 to S33: clean-checkout sign-off runs and the SRAM row offsets
==============================================================================

Every run below is ``make signoff`` on a clean clone of the commit named,
with ``build/`` linked to an empty folder, the flow at its six threads
(``NUM_CORES``) and sign-off at the ``THREADS`` given. Two of them ran side
by side at a time.

1. S22's layout from a clean checkout (S30)
===========================================

``make signoff THREADS=8`` on a clean clone of commit 1744c82 took 2 h 4
min 51 s (7,491 s) from synthesis to the static drop's points. It is the
first clean-checkout ``make signoff`` of the design since S2.

- The flow rebuilt S22: the tree stage's lines (``size_taps``,
  ``balance_ports``, the trial's 3.431 / 0.718 ns and 3.258 / 0.920 ns),
  the global route's 80 rounds and the own clock report at ss and ff are
  those of S22 and S23, figure for figure. Sign-off's figures equal those
  recorded from S26: setup +0.249 ns (ss, func and capture), hold +0.052
  ns (ff, shift), 47,532 placed cells, 48.15 % utilization, 167.34 mW,
  0.52 % static drop.
- Sign-off ended SIGNOFF FAIL: ``rebuilt`` failed on the ss Liberty alone,
  with ``clocks`` open on its row. ``write_timing_model`` had written the
  three setup arcs of ``scan_en`` (to axi_clk, core_clk and link_clk) in
  another order than in S23; values and every other line were equal. The
  hand-off script now puts the timing groups of each pin in the order of
  related pin, timing type and text, and the committed views are S22's in
  that order (commit 11f94fb; sorted, S23's and S30's ss views are the
  same file, and each committed view holds the same lines as before).

2. The SRAM row offsets (probe Q12)
===================================

The builds S27 to S29 stopped at global route in the gcell row above the
scatter SRAMs (``runs/t9_s29_tap_sizes.rst``). The global router's cells are
6.9 um tall from the die's origin, and the macro placement had put the top
edge of both rows 0.8 um above a line of them: the scatter banks' top (read)
edge at 580.40 um and the gather banks' top (write) edge at 1,574.00 um.

Probe Q12 moved the SRAMs of S27's clocked database (``4_cts.odb``, T9e's
tree, the one that left 65 over) by odb in a session of its own and ran the
same global route as probe Q11 (the stage's SDC and layer values, pin
access, 30 rounds a phase, three and two threads). The placed cells stayed
where they were, and the power grid was not rebuilt. Overflow and wire
length after the first phase:

+-----------------+---------------------+---------------+----------+-------------+
| scatter top, um | gather top, um      | scatter moved | overflow | wire, um    |
+=================+=====================+===============+==========+=============+
| 580.40          | 1,574.00            | 0             | 65       | 4,731,785   |
+-----------------+---------------------+---------------+----------+-------------+
| 579.60          | 1,574.00            | -0.8          | 0        | 4,713,983   |
+-----------------+---------------------+---------------+----------+-------------+
| 578.80          | 1,574.00            | -1.6          | 0        | 4,656,202   |
+-----------------+---------------------+---------------+----------+-------------+
| 586.50          | 1,574.00            | +6.1          | 0        | 4,696,333   |
+-----------------+---------------------+---------------+----------+-------------+
| 572.70          | 1,574.00            | -7.7          | 36       | 4,730,288   |
+-----------------+---------------------+---------------+----------+-------------+
| 579.60          | 1,573.20            | -0.8          | 0        | 4,670,285   |
+-----------------+---------------------+---------------+----------+-------------+
| 578.80          | 1,573.20            | -1.6          | 0        | 4,629,913   |
+-----------------+---------------------+---------------+----------+-------------+
| 578.80          | 1,572.40            | -1.6          | 0        | 4,711,306   |
+-----------------+---------------------+---------------+----------+-------------+
| 579.60          | 1,572.40            | -0.8          | 0        | 4,732,599   |
+-----------------+---------------------+---------------+----------+-------------+

The first row is probe Q11's run on the same database. With the scatter row
7.7 um lower, the overflow (36) moved to the gcell row 1,573.2 to 1,580.1
um, which holds the top 0.8 um of the gather banks: the same edge offset at
the other row. Every case without an edge 0.8 um into a gcell row routed.
The macro placement now puts the gather top edge on a 6.9 um line and the
scatter top edge 0.8 um below one (578.80 and 1,573.20 um, the case with
the shortest wire and the first phase cleared), and the floorplan check
holds those offsets. On S30's placed database, which has the old rows, the
check fails its ``gather*_top_edge`` and ``scatter*_top_edge`` items.

3. The new rows with T9e's tree (S31)
=====================================

``make signoff THREADS=8`` on a clean clone of the row offsets on top of
T9e's tree code took 2 h 4 min 37 s (7,477 s). That code is on a branch
and is not in the repository's history.

- Global route: no overflow after 10 rounds, and the stage took 6 min 3 s;
  S30's took 80 rounds and 12 min 51 s on the old rows. Detailed route
  took 25 min 9 s (S30: 27 min 52 s) and left no violation.
- The tree stage at the placement estimate: core_clk 3.501 / 0.714 ns,
  link_clk 3.212 / 0.344 ns, link_clk in shift 3.762 ns. No port register
  moved (the worst link register was 0.128 ns from the mean). The core
  padding's second round left one tap at 3.458 ns, over the target of
  3.355 ns.
- Own clock report at ss: link_clk passes in every mode (3.111 / 0.314 ns,
  3.494 ns in shift), but core_clk came out at 3.720 / 0.995 ns in func and
  capture and 3.644 ns in shift. At ff every domain passes.
- Sign-off: SIGNOFF FAIL on ``slack`` (setup -0.305 ns at ss in func and
  capture, ``scan_en`` to the SCE pins of link_tx1's FIFO words, 105
  endpoints), ``electrical`` (six core trunk buffer inputs at 0.759 ns
  against 0.75 ns), ``clocks`` (core port registers 0.546 ns from the mean,
  clock pin slew at tt 152.35 ps on 34 word registers of the link FIFOs),
  ``record`` and ``rebuilt`` (the committed views are S22's). DRC, LVS,
  routing, antenna and the static drop passed.

Where the core tree went late: per-tap arrivals at ss (the probe of Q9,
placement estimate against the final design with the hand-off's ss SPEF)
show the 16 core word-gate taps 0.166 to 0.376 ns later than estimated,
against -0.080 to -0.001 ns in S30. Their path runs through the root nets
``clock_core_root_2_net`` and ``_3_net``, which the global router, already
in its first route of the stage's database (repeated in a session of its
own), laid on met1 and met2 (guides of 876 um on met2 and 435 um on met1
for root 2) in place of met3 and met4; in S30 every root net runs on met4
(883 um) and met3. Routed, ``clock_core_root_2_net`` is 353 um of met1 and
842 um of met2; its wire to ``clock_core_trunk_15`` took 0.320 ns and left
0.756 ns of slew there (S30: 0.047 ns and 0.403 ns), and these trunk
inputs are the six pins over the slew limit. Every core root net runs
from the core OCC on the north edge down to the middle of the die through
the 60 um gap between gather banks 1 and 2 (wires from x 1,712 um out to
1,860 to 1,890 um in both runs); in S31 two of the four took that gap on
met1 and met2. The final guides over the bank's height in that gap
(x 1,854 to 1,914 um, y 1,157 to 1,573 um) hold on met4 6,979 um in S30
(3,483 um of clock nets, 1,664 um of them the four core roots, and 3,496
um of signal nets) and 6,775 um in S31 (2,082 um of clock nets and 4,693
um of signal nets): signal nets took more of the gap's met4, and two root
nets went down to met2 (832 um). Why the router let clock nets leave
their layers rather than move the signal nets was not found.

So the row offsets cure the global route, and the link buffers ahead of
the early taps bring link_clk within the limits, but two core root nets
left the clock layers and the core tree came out later and wider. S31 is
not kept.

4. More stages on scan_clk to the link OCC (trial T10a)
=======================================================

On S31's placed database, the tree trial with four inverters in place of
two between the scan_clk pin and the link OCC (one every 450 um) gave
link_clk 3.934 ns in shift at the placement estimate, against 3.762 ns with
two: the two more gates cost more than the shorter wires gained. Not kept.

5. The new rows with buffers on the link taps only (S33)
========================================================

S33 is S31 without the clock buffers ahead of the core taps: the row
offsets, T9a's tap and region sizes and the link tap buffers (a branch, not
in the repository's history, with the hand-off order of section 1).
``make signoff THREADS=6`` on a clean clone took 2 h 4 min 52 s (7,492 s).

- The tree stage at the placement estimate: core_clk 3.434 / 0.838 ns,
  link_clk 3.212 / 0.344 ns, 3.762 ns in shift; no port register moved.
  Global route: no overflow after 12 rounds. One core root net
  (``clock_core_root_1_net``) again has 918 um of met2 guides in the gap
  between gather banks 1 and 2.
- Own clock report at ss: core_clk 3.460 / 0.840 ns (insertion within the
  limit, skew as S22's), link_clk 3.113 / 0.316 ns, and 3.502 ns for
  link_clk in shift, 2 ps over the limit. Every domain passes at ff.
- Sign-off's ``clocks`` check passed every item: the clock pin slew at tt
  is 148.80 ps at worst, and the port registers are within 0.5 ns, so
  nothing fails under the pending slew row any more.
- Sign-off ended SIGNOFF FAIL on other items: one open net, the read
  address pin ``addr1[7]`` of scatter bank 3 on met4 at (3,273.37, 162.79)
  um, on the bank's bottom edge, which now lies 3.34 um into its gcell row
  (``routing``, ``lvs``, ``parasitics``); setup -0.336 ns at ss in func and
  capture from ``scan_en`` to the SCE pins of the link FIFOs (142
  endpoints, as in S31's -0.305 ns); and two pins of one net with an
  antenna diode at 0.843 ns of slew. Hold +0.054 ns, 47,339 placed cells,
  48.11 % utilization, 167.30 mW, 0.52 % static drop.

S33 is not kept: the open net, the scan_en setup and the shift figure
stand against it. It shows that the row offsets with the link tap buffers
clear the clock slew and port skew items that S22 leaves open, and bring
link_clk within its limits in func and capture.

6. S22 again from a clean checkout, and the release bars (S32, S32r)
====================================================================

``make signoff THREADS=8`` on a clean clone of commit 11f94fb took 2 h 15
min 31 s (8,131 s), beside S33. It rebuilt S22 again, figure for figure,
and sign-off ended SIGNOFF OPEN: 32 checks passed, ``rebuilt`` among them
(9 of 9 views equal), ``record`` passed against ``runs/signoff.csv``, and
``clocks`` is open on its pending row (57 pins over 150 ps at tt, worst
286.93 ps). The own checks passed but for the clock report, which gave
S23's figures at ss (core_clk 3.475 / 0.837 ns, link_clk 3.216 / 0.990 ns,
3.579 ns in shift) and passed at ff; so ``make signoff`` ended FAIL on
``checks``.

``signoff run signoff/ashtarak_ctx.toml --release -j 8`` on S32's build,
with its own output folder (run S32r), took 24 min 6 s (1,446 s) and ended
SIGNOFF FAIL: 32 checks passed, and ``clocks`` failed on the three clock
pin slew items at tt (57 pins over 150 ps, worst 286.93 ps), which the
release bars do not take as pending. Release 1.0 is therefore not made.

7. Next steps found
===================

- Keep the row offsets (global route in 10 to 12 rounds with no overflow),
  but look at the scatter banks' bottom edge, 3.34 um into its gcell row,
  where S33's open address pin lies.
- Hold the core root nets on met3 and met4 in the gap between gather banks
  1 and 2, where signal nets took the met4 tracks in S31 and S33.
- Find why ``scan_en`` misses its bound at the link FIFOs on the new
  placement (S31, S33) and not in S22.
- link_clk in shift is 3.494 to 3.502 ns with the link tap buffers: a few
  ps must come off the scan_clk path or the link trunk.
- core_clk skew stays at 0.84 ns without core tap buffers and came out at
  0.995 ns with them (S31, through the root nets above).
