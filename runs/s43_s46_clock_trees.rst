.. ============================================================================
.. s43_s46_clock_trees.rst : core_clk tree regression of S42, S43 to S46
.. ============================================================================

====================================================
S43 to S46: gate buffers, lighter roots, tap sizes
====================================================

1. Cause
========

The own clock report of run S42s gave core_clk 3.971 ns insertion and
1.425 ns skew at ss in func and capture and 3.894 ns in shift, against
3.583 / 0.920 ns and 3.467 ns on layout S39 and 3.608 / 0.886 ns and
3.533 ns on layout S40. link_clk gave 3.258 / 0.494 ns and 3.656 ns in
shift (S39: 3.250 / 0.654 ns and 3.639 ns).

The arrival of every core_clk and link_clk sink was read on S42's final
database with its ss SPEF and the func SDC (OpenSTA, propagated clocks,
the same path search as the clock report), with the chain of tree cells
above each sink, and the same was done on S40's database. The capture
clock paths of the latest and the earliest core_clk sink of S42 follow
(report_checks -format full_clock_expanded, without the 5 % late derate
that the clock report adds; fanout, load in pF, slew, delay, time in ns).

Latest, a word register of link_tx3's FIFO behind its word gate::

    Fanout  Cap    Slew   Delay  Time
    12    0.364  0.558  0.537  12.524 ^ clock_core_root_2/X (clkbuf_16)
                 0.582  0.085  12.609 ^ clock_core_trunk_17/A (clkbuf_16)
     4    0.218  0.341  0.559  13.168 ^ clock_core_trunk_17/X (clkbuf_16)
                 0.422  0.121  13.289 ^ clock_core_gate_tap_5_0/A (clkbuf_8)
     4    0.021  0.089  0.372  13.661 ^ clock_core_gate_tap_5_0/X (clkbuf_8)
     3    0.132  0.609  0.685  14.346 ^ u_link_tx3/u_fifo/g_word[0].g_gated.u_clock_gate/u_cell/GCLK (sdlclkp_4)
                 0.609  0.011  14.358 ^ clock_core_word_39/A (clkbuf_16)
    16    0.131  0.223  0.547  14.904 ^ clock_core_word_39/X (clkbuf_16)
                 0.223  0.007  14.912 ^ u_link_tx3/u_fifo/g_word[0].word_data[26]$_DFF_P_/CLK

Earliest, a scatter bank register at the SRAM output::

    12    0.257  0.402  0.456  12.442 ^ clock_core_root_0/X (clkbuf_16)
     6    0.225  0.353  0.562  13.061 ^ clock_core_trunk_5/X (clkbuf_16)
     2    0.084  0.137  0.218  13.291 v clock_core_tap_32/Y (clkinv_16)
     2    0.023  0.088  0.128  13.427 ^ clock_core_region_36/Y (clkinv_4)
     1    0.004  0.047  0.195  13.622 ^ clock_core_leaf_176/X (clkbuf_16)
                 0.047  0.000  13.622 ^ u_scatter/bank_data[59]$_DFF_P_/CLK

Three causes follow from these paths and from the sinks' table.

- The latest sinks are behind word gates whose halves were split. S42's
  core_clk gates drive 2.41 word buffers on average (S40: 2.09), which
  lie 400 um from their gate, summed over a gate's word buffers (S40: 351
  um). The eight latest gates are link_tx3's, six of them with three or
  four word buffers, and from their clock pin to the word buffer's input
  they take 0.64 to 0.77 ns, against 0.58 ns for the two with two. The
  gate drives the whole wire itself (0.132 pF, 0.609 ns of slew), and the
  word buffer behind it is slow at that slew. S40's
  latest gate had two word buffers, 0.634 ns and 3.608 ns at its flops.
  The split of halves over 270 um (run S42, for the clock pin slew at tt)
  is therefore the cause on this side, acting through the gate's load.
- Every root buffer drives six trunk buffers and their diodes. The root of
  the gate trunks drove 0.364 pF, with 0.558 ns of slew at its output, and
  every trunk behind it starts from that slew.
- The earliest sinks hang on small regions near the scatter SRAMs: region
  36 has two leaves and three sinks, its inverter was sized down to
  clkinv_4, but its tap kept clkinv_16, since the taps are sized before
  the regions, against region inverters of full size. S40's earliest sinks (2.723 ns) were in the same
  kind of region. The earliest is 2.545 ns in S42 against 2.723 ns in S40.

The link_clk tree shows the same first cause: its latest sinks sit behind
gate u_link_rx1/u_fifo/g_word[9], 0.731 ns from the gate's clock pin to
the word buffer.

2. Change
=========

Commit 693b06b changes ``flow/scripts/clock_tree.tcl`` in three places,
for every domain tree:

- each word gate drives one clkbuf_16 beside it (``<tree>_gate_buf_N``),
  and that buffer drives the wire to the word buffers, so the gate sees
  one input pin and a short wire whatever the number of halves;
- a root buffer drives three trunk buffers (``root_trunks``), not six:
  core_clk has 8 root buffers, link_clk 4;
- after the region inverters are sized, the group taps still more than
  0.1 ns before the target are tried once more at every smaller size, and
  each keeps the size at which its mean is latest within 30 ps of the
  target and its slew within 0.45 ns at ss.

Commit ebaed00 also gives the core_clk group taps a buffer ahead of them
where their mean lies more than 0.3 ns before the target, as link_clk's
taps have at 0.15 ns. Commit fb4301e hangs link_clk's word gates on their
trunk wire without gate taps, up to eight gates a trunk within 600 um;
core_clk keeps its gate taps. Commit d508e25 runs the ECO rounds'
detailed route in a session of its own (section 4.4).

The word halves still split above 270 um, so the clock pin slew at tt
that S42 mended keeps its cause mended.

3. Tree trials
==============

Each trial is ``make cts-trial`` (NUM_CORES=3 or 4) in a clone whose build holds
S42's stages up to placement, so every trial builds its trees on S42's
placement. The figures are the trial's own at ss with placement
parasitics (clock wires estimated on met3), in ns.

+------+------------------------------+----------------+-------------+-------------+-------------+
| Trial| Tree                         | core_clk func  | core_clk    | link_clk    | link_clk    |
|      |                              | ins. / skew    | shift       | func        | shift       |
+======+==============================+================+=============+=============+=============+
| T12  | S42's (commit f7108c4)       | 3.732 / 1.159  | 3.664       | 3.316       | 3.890       |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12a | gate buffers                 | 3.624 / 1.050  | 3.556       | 3.271       | 3.845       |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12b | three trunks a root          | 3.609 / 0.991  | 3.545       | 3.320       | 3.893       |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12c | second tap sizing            | 3.732 / 1.097  | 3.664       | 3.312       | 3.886       |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12f | all three (commit 693b06b)   | 3.511 / 0.822  | 3.447       | 3.277       | 3.850       |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12d | T12f, core taps 0.15 ns      | 3.607 / 0.700  | 3.543       | 3.277       | 3.850       |
|      | early buffered (61)          |                |             |             |             |
+------+------------------------------+----------------+-------------+-------------+-------------+
| T12e | T12f, core taps 0.3 ns early | 3.541 / 0.634  | 3.477       | 3.277       | 3.850       |
|      | buffered (46, commit ebaed00)|                |             |             |             |
+------+------------------------------+----------------+-------------+-------------+-------------+

link_clk's skew was 0.457 ns in T12 and 0.389 ns in T12f. The trial read
S40's tree 0.042 ns earlier and S42's 0.239 ns earlier than their final
clock reports at ss, so a trial judges a change against another trial
only. T12f and T12e went on to full layouts, side by side, and later T12h's
gate change for link_clk alone.

Two more trials missed and were not kept. T12g put the root buffers of
core_clk and link_clk at the centre, so that the mux drove the one wire
to them: core_clk 3.734 / 0.843 ns and link_clk 3.536 ns, since the mux
is a weaker driver than a root buffer. T12h left out the gate taps: the
word gates hang on their trunk buffer's wire, up to eight gates a trunk
within 600 um. It gave link_clk 3.052 / 0.406 ns and 3.625 ns in shift,
against 3.277 ns and 3.850 ns in T12f, and core_clk unchanged at 3.511 /
0.822 ns, whose latest and earliest sinks in the trial are not behind
gates. S45 took it into every tree on top of ebaed00, and commit fb4301e
into link_clk's alone.

4. Layouts
==========

S43 to S46 are ``make handoff`` at the flow's six threads, each in
a clone of its commit whose build folder held S42's stages up to the
placement (their inputs are unchanged, so the content-hashed stages were
up to date), two at a time, from the clock stage on.

4.1 S43
-------

S43 is the layout of commit 693b06b. Its clock stage gave T12f's trees
(core_clk 3.511 / 0.822 ns in the stage's own trial), and its global
route ended without overflow (4,858,869 um, against 4,581,855 um in S42).
The own clock report on the global route's parasitics (the command of
``make cts-judge``, run by hand beside the flow) read core_clk 4.598 /
1.835 ns at ss and 1.925 / 0.859 ns at ff. Three of the eight core root
wires and the trunk wire to the north taps had gone round: in the global
route's ss SPEF their nets carry 0.535, 0.552, 0.536 and 0.750 pF, against
0.21 to 0.27 pF for the other root nets and 0.290 pF for that trunk net
in S42. The root buffers stand beside the mux, north of the gather row,
and each drives its own wire through the row to the centre; eight such
wires took the place of four. S43 was stopped during detailed routing.

4.2 S44
-------

S44 is the layout of commit ebaed00. Its clock stage gave T12e's trees.
Its global route ended without overflow (4,798,632 um), the flow's
detailed route and both repair rounds without a violation, and it built
its views. The own clock report on the global route's parasitics read
core_clk 3.598 / 0.711 ns and link_clk 3.213 / 0.409 ns at ss, and on
the flow's detailed route (before the repair rounds) 3.573 / 0.730 ns and
3.338 / 0.555 ns.

S44s is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in its clone, 28
min. The sign-off command ended SIGNOFF FAIL with 31 checks passed, ``drc``
and ``lvs`` among them, and ``electrical`` failed:

::

    slew/func/ss_100C_1v60: 2 pins over; worst clock_diode_27/DIODE 0.8755 ns (at most 0.75), clock_core_region_25/A 0.8755 ns (at most 0.75)

clock_core_region_25 lies at (408, 1564) um in the north strip, and its
tap clkinv_16 drives 2,010 um of wire to it from the tap row at the die
centre (0.338 pF in the ss SPEF). The own checks passed but the clock report. Figures of
S44s: setup +0.234 ns at ss (estimate), +1.227 ns in shift; hold +0.241 /
+0.126 / +0.053 ns at ss / tt / ff; clock pin slew at tt 144.70 ps; port
registers within 0.370 ns of their mean; 48,246 cells, 511,026 um2,
168.50 mW, static drop 0.52 %.

link_clk in S44 is 0.076 ns later than in S42. Its latest sinks sit
behind gate tap 13 of link_rx3 at (51, 1463) um, which its trunk buffer
at (264, 905) um reaches in 0.556 ns (S42's latest link tap was reached in
0.430 ns), and the gate tap was sized to clkbuf_8.

4.3 S45
-------

S45 is the layout of S44's tree script with the gate taps left out of
every tree (T12h with the core tap buffers; the change was not kept). Its
clock stage gave core_clk 3.541 / 0.634 ns and link_clk 3.052 / 0.406 ns
in its trial. The first global route ended without overflow only after
30 extra iterations (4,745,061 um), and the route that follows the
repair of slew and load limits on its parasitics stopped:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The report of the first route's 25th extra iteration places 27 of its 29
congested regions between x = 800 and 1,800 um and y = 800 and 1,000 um,
around the core tap row at y = 867 um. Without core_clk's gate taps, its
gate trunks reach every gate on the trunk rule. Commit fb4301e leaves out
link_clk's gate taps only.

4.4 S46
-------

S46 is the layout of commit fb4301e. Its clock stage gave core_clk 3.541
/ 0.634 ns and link_clk 3.052 / 0.406 ns in its trial. The first global
route ended without overflow (4,740,776 um), and the flow's detailed
route with none. The own clock report read, at ss:

+--------------------------------+-----------------+-----------------+
| Stage                          | core_clk        | link_clk        |
+================================+=================+=================+
| global route                   | 3.595 / 0.702   | 3.035 / 0.496   |
+--------------------------------+-----------------+-----------------+
| flow's detailed route          | 3.657 / 0.854   | 3.083 / 0.529   |
+--------------------------------+-----------------+-----------------+

After the detailed route, core_clk's latest sinks are gather and aligner
registers behind region 23 at (301, 1539) um in the north-west, whose
tap drives 2,100 um of wire from the tap row at the die centre and
reaches the region inverter 0.824 ns after its own input (0.381 pF in
the extracted ss SPEF, 0.374 pF in the global route's, while the nets of
taps 10 to 28 but 23 came out 7 to 27 % lighter after routing). In S42
the region of that corner was reached 0.658 ns after its tap's input.

The first repair round stopped:

::

    eco: the first iteration passed in probe 1, detailed route follows
    [ERROR DRT-1231] Pin u_link_rx0/u_fifo/rd_data\[31\]$_DFFE_PN0P_/RESET_B does not have access point
    Error: eco.tcl, 307 eco: detailed route stopped after probe 1 passed: DRT-1231

The probe ran the first iteration on the written copy in a session of
its own and passed, and the round's own route then stopped on the RESET_B
pin of a flop whose net the round had not changed. Commit d508e25 runs
the whole detailed route on the written copy in its own session, with
the same DRT-1231 retries, and that session removes the routing
obstructions, checks the clock wires and writes the routed database.
A second start of the round at fb4301e was stopped before its route, to
run d508e25 instead. S46's clone was updated to d508e25 and ``make
handoff`` run again from
the flow's routed database (the stages up to detailed routing were up to
date): the first route stopped on DRT-1231 at net13967, whose wire was
destroyed, and the second ended without violations.

::

    eco: DRT-1231 on net13967: its wire destroyed, route 2

The second repair round's route passed at once, and the views were built.
The routed layout after the second round is drawn in
``doc/images/s46.png`` (``build/flow/eco2.png`` reduced to half size).
``make handoff-readback`` read them back (run H6): the 161 cells of the
kit's SRAM GDS unchanged, the outline equal to the LEF size, the LEF, pin
file and three Liberty views agreeing on the 663 signal pins, each SPEF
and SDC read without a warning (47,828 instances).

S46s is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in S46's clone
after ``make handoff-copy``. The sign-off command failed ``electrical``:

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst clock_diode_25/DIODE 1.08 ns (at most 0.75), clock_core_region_23/A 1.08 ns (at most 0.75)

That is the pin of the region whose tap wire set core_clk's insertion
(above). The run took 28 min 23 s, and the sign-off
command ended SIGNOFF FAIL with 31 checks passed, ``drc``, ``lvs``,
``clocks``, ``crossings`` and ``rebuilt`` among them. The own checks
passed (scan shift through 8 chains and 7,897 flops, the four-state reset
of the RTL and the final netlist, utilization, the OCC simulation) but
the clock report. Figures of S46s: setup +0.174 ns at ss (estimate),
+1.537 ns in shift; hold +0.354 / +0.137 / +0.050 ns at ss / tt / ff;
clock pin slew at tt 147.61 ps; port registers within 0.350 ns of their
mean; 47,820 cells, 507,348 um2, 168.26 mW, static drop 0.52 %.

5. Clock report per mode
========================

The own clock report at ss, insertion / skew in ns, of the layout that
each run signed (S39 and S42 from their records; S44 from S44s; S46 from
S46s). ff passes in every mode on every layout.

+----------------------------+---------------+---------------+---------------+---------------+
| Domain and mode            | S39 (listed)  | S42           | S44           | S46           |
+============================+===============+===============+===============+===============+
| core_clk, func and capture | 3.583 / 0.920 | 3.971 / 1.425 | 3.579 / 0.728 | 3.661 / 0.858 |
+----------------------------+---------------+---------------+---------------+---------------+
| core_clk (scan_clk), shift | 3.467 / 0.920 | 3.894 / 1.425 | 3.511 / 0.728 | 3.594 / 0.858 |
+----------------------------+---------------+---------------+---------------+---------------+
| link_clk, func and capture | 3.250 / 0.654 | 3.258 / 0.494 | 3.334 / 0.552 | 3.091 / 0.538 |
+----------------------------+---------------+---------------+---------------+---------------+
| link_clk (scan_clk), shift | 3.639 / 0.654 | 3.656 / 0.494 | 3.759 / 0.552 | 3.527 / 0.538 |
+----------------------------+---------------+---------------+---------------+---------------+

S46 is earlier and narrower than S42 in every mode. Against S39 it is
0.078 ns later in core_clk's func and capture insertion and 0.127 ns
later in shift, and narrower in skew, and link_clk is earlier in every
mode. S44 keeps S39's core_clk insertion in func and capture, but its
link_clk is later than S42's. Both failed sign-off's slew at ss on the tap
wire of the core region in the north-west corner, which S42 passes (worst
0.5881 ns), so neither keeps every figure of S42. Commit 61a7055 takes the
flow back to S42's trees and repair rounds, and main keeps S42's layout,
views and pending row.

6. Left open
============

- The north-west core regions (S44's region 25 at (408, 1564) um, S46's
  region 23 at (301, 1539) um) are fed from the tap row at the die centre
  over about 2,000 um of wire. Their slew at ss after routing (0.8755 and
  1.08 ns) was not traced to the route's layers or path; S42's region of
  that corner was reached in 0.658 ns and passed. A tap beside those
  regions, as the regions behind a macro row have, was not tried.
- core_clk's insertion in shift (scan_clk) stays above S39's in S44 and
  S46; its path from the scan_clk pin to the core mux was not read.
- The route in a session of its own (commit d508e25, reverted with the
  trees) served S46's first repair round; S42's flow keeps the probe of
  the first iteration, which S46's round showed can pass while the
  round's own route then stops on DRT-1231.
- S45's congestion along the tap row was read from the congestion
  report only; the layout picture of its global route was not drawn.


7. CI
=====

``.ci/run`` on a clean clone with an empty home folder passed at commit
fb4301e in 14 min 45 s beside S44's detailed route and S46's clock stage
(run N11), and at commit 61a7055 in 11 min 8 s beside S46s (run N12).
The commits after fb4301e change only the clock tree and ECO scripts,
which CI does not run, the records and the documents.
