.. ============================================================================
.. s5_e2_eco.rst : routed layout again, and the repair round on it
.. ============================================================================

==========================================================
S5 and E2: routed layout of S3 again, and the repair round
==========================================================

1. Layout (S5)
==============

``make final`` was run on commit fe26933, whose flow has the configuration
of run S3. Placement was taken from the build folder, whose stamp matched;
the tree, global route, detailed route and final stages ran again at six
threads. Global routing ended with no overflow. Detailed routing took
3,046 s and ended with no violation, and three rounds of antenna repair
(114, 3 and 1 violations) left none.

Sign-off's timing, clock and electrical checks were run on this database
(``signoff run --only corners,parasitics,slack,clocks,electrical`` with a
copy of the configuration whose files name the flow's final database).
Every slack figure equals that of S3 to the picosecond, so the layout of S3
was rebuilt exactly:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.23403 ns, u_gather/u_gather_bank0/u_macro/dout1[4] to u_gather/bank_data[4]$_DFF_P_/D; 4 of 24748 endpoints miss
   fail hold/shift/ss_100C_1v60: -0.23448 ns, scan_in[0] to scan_head[0]$_DFF_P_/D; 10 of 16412 endpoints miss
   fail hold/shift/ff_n40C_1v95: -0.1698 ns, scan_in[0] to scan_head[0]$_DFF_P_/D; 25 of 16412 endpoints miss
   fail hold/capture/ff_n40C_1v95: -0.050497 ns, scan_in[0] to scan_head[0]$_DFF_P_/D; 8 of 16583 endpoints miss
   fail slew/func/ss_100C_1v60: 6 pins over; worst u_gather/u_gather_bank2/u_macro/din0[5] 0.9519 ns (at most 0.75)
   fail port_skew/func/ss_100C_1v60/link_clk: 0.56518 ns (at most 0.5), u_link_rx0/input_data[28]$_DFF_P_/CLK at 2.22, mean 2.785; 6 of 272 port registers over
   fail slew/func/tt_025C_1v80: 153.2 ps (at most 150), u_link_rx1/u_fifo/g_word[15].word_data[8]$_DFF_P_/CLK; 34 of 7887 pins over

The whole sign-off on the same database (``signoff run`` on the copy,
``-j 6``, 2,824 s, DRC last) passed 27 checks: DRC with no violation, LVS,
routing, antenna, grid, IR drop (9.57 mV, 0.53 %), power (171.4 mW, 87.4 mW
of it in the SRAMs), gate simulation, equivalence and the rest. It failed
``slack``, ``clocks`` and ``electrical`` as above, ``rebuilt``, because the
hand-off views were built only after the run began (``signoff run --only
rebuilt`` passed 9 of 9 once ``make handoff-copy`` had copied them), and
``record``, because the copy's name has no row in ``runs/signoff.csv``.
The own checks (``make checks``) gave the figures of S3: scan shift through
8 chains and 7,877 flops, four-state reset on the RTL and the netlist,
utilization (35,336 logic cells against 35,323 planned, 48,585 placed
cells) and the OCC simulation pass, and the clock report fails at ss with
core_clk 3.566 / 0.861 ns and link_clk 3.173 / 0.898 ns (3.555 ns in shift)
and passes at ff.

These are the first figures of the ``clocks`` check on the trees of S3.
core_clk's port registers now pass the 0.5 ns rule. The clock pin slew at
tt misses by 3.2 ps on 34 pins of the gated transmit FIFO words, and six
link receive port registers are clocked 0.565 ns before the link mean.
Both are properties of the trees, which the repair round must leave as they
are.

2. Repair round (E2)
====================

The round (``make eco``, ``flow/scripts/eco.tcl``) was rewritten so that it
repairs each sign-off mode on its own constraints. The flow's SDC leaves
test_mode and scan_en free, so its setup paths mix the modes and its hold
repair does not see the shift paths that fail. Each step is a session of
its own on the source's extraction, the nets changed by an earlier session
keeping a placement estimate:

+---------+------------------------+--------------------------------------------------+
| Session | Repair                 | Worst slack in ns, before to after               |
+=========+========================+==================================================+
| flow    | slew and load          | 495 slew and 4 load misses at the 30 % margins   |
|         |                        | to none: 301 cells resized, 122 buffers on       |
|         |                        | 198 nets                                         |
+---------+------------------------+--------------------------------------------------+
| func    | setup (sizing, swaps,  | setup at ss -0.234 to +0.008, hold at ff         |
|         | cloning) and hold      | -0.023 to +0.051                                 |
+---------+------------------------+--------------------------------------------------+
| capture | setup and hold         | setup at ss +0.091 (met), hold at ss -0.008 to   |
|         |                        | +0.217, at ff -0.050 to +0.051                   |
+---------+------------------------+--------------------------------------------------+
| shift   | hold                   | hold at ss -0.064 to +0.315, at ff -0.117 to     |
|         |                        | +0.055                                           |
+---------+------------------------+--------------------------------------------------+

The round then locks every cell whose master did not change, legalizes the
435 new and resized cells, and routes the 997 nets whose pins changed in a
session read from DEF, where every other net is a special net and so an
obstacle that neither router moves. Nets on the changed cells and nets
with li1 or met1 shapes over a changed cell are routed too. Clock nets are
never released. The new wires and antenna diodes are copied back, and
``flow/scripts/eco_check.tcl`` compares every clock net's wire, opcode by
opcode, and every cell on a clock net with a snapshot of the source, and
fails the round on any difference or on a changed wire that the round did
not route.

The first three tries were stopped in the held-wire routing, and the
scripts were corrected between them (the repair sessions' databases were
kept, with ``CTX_ECO_RESUME=1``):

- E2a: 997 changed and 7,407 released nets. The first round of 20
  iterations sat at 70 markers, with iterations of several minutes each.
  It was stopped after 19 minutes.
- E2b: vias and li1 shapes over changed cells released their nets as well
  (15 more), and the first round stopped after 5 iterations with 78
  markers. None named a held net, so none was released, and the antenna
  round took over with the markers in place. It was stopped.
- E2c: the held nets within 2 um of each marker were released after a
  round, which found 3. A marker between a held net and a resized cell
  (``u_link_tx1/u_crc/_0407_`` over ``_1517_``) showed the cause: the wire
  path iterator hands out one shape object that each step overwrites, so
  every held net had been given its last shape over and over as special
  boxes, and the test of wires over changed cells had read that shape
  alone. The router had therefore seen almost none of the held wires.
- E2d: the shapes are read as the iterator gives them. 7,892 nets were
  released, and 38,331 nets were held with 575,203 special boxes. With the
  held wires now in place the first round went from 20,612 markers to
  9,201 in five iterations (7,477 met1 and 2,404 met3 spacing markers at
  the third), and 17,521 held nets near them were released. The second
  round's global route, the second in the same session, then left guides
  that reach no pin, and the detailed router stopped:

  .. code-block:: text

     [WARNING DRT-0215] Pin u_scatter/_3566_/A0 not covered by guide.
     [ERROR DRT-0218] Guide is not connected to design for net net15484

The round's sessions had first been run end to end on the OpenROAD flow's
``gcd`` example, where a few hold buffers routed with no marker and the
clock check passed. That run had the same shape-reading fault, so it showed
the sequence of sessions and not the held-wire routing.

- E2e: only the clock nets held (``CTX_ECO_HOLD=clocks``), every other net
  keeping its wire as a routed net. The DEF session stopped before routing,
  when it read the data nets' wires for the later comparison: a wire with a
  rectangle patch (opcode 8) cannot be decoded from Tcl, because the
  decoder returns the rectangle only through reference arguments:

  .. code-block:: text

     Error: eco_route.tcl, 176 Wrong number of arguments :odb::dbWireDecoder_getRect self deltaX1 deltaY1 deltaX2 deltaY2  argument 2

  The copy of routed wires back into the flow's database has the same
  limit, so a routed net with a patch cannot yet come back either.

3. Where this leaves the round
==============================

The repair sessions do what the misses of S3 and S5 need: on the source's
extraction they bring setup in func to +0.008 ns at ss and hold in shift
and capture to +0.051 ns or better at ff, and remove every slew miss at the
30 % margin. Routing the changed nets is the open part. Held wires of 38,000
nets leave the router too little room, and releasing the nets around each
marker soon approaches a full reroute. Holding only the clock nets (E2e) is
written but stopped before routing, because wires with rectangle patches
cannot be read or copied from Tcl. The next try moves the wires between the
sessions in a form that keeps patches (DEF of the routed nets, or the
database's raw wire data with the layer and via names mapped), and runs
each round's global route in a session of its own. ``make signoff`` reads the
flow's final database again (commit 7cfa499), so the misses of S5 stand in
``signoff/pending``.
