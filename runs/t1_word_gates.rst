.. ============================================================================
.. t1_word_gates.rst : word gates and tap sizes tried on the placed design
.. ============================================================================

===========================================================
T1 to T3: word gates and tap sizes on the placed design
===========================================================

Two items of sign-off's ``clocks`` check fail on the trees of S5 (and so on
the repair round E3, which leaves the trees as they are): 34 of 7,887 clock
pins over 150 ps of slew at tt (worst 153.2 ps), and link_clk's port
registers 0.565 ns apart at ss against 0.5 ns. The trials below changed
``flow/scripts/clock_tree.tcl`` on the placed database of S5 (a second
checkout of commit a841310 whose build folder took S5's stages up to
placement by their content stamps) and measured each tree with ``make cts-trial``: the trees
alone, legalized, every sink's late arrival at ss in each mode with the
clock wires estimated on met3. The figures are placement estimates, not
routed ones.

1. What the S5 layout shows
===========================

Read from S5's extraction with OpenSTA (own sessions, no derate):

- The 34 slow pins are the loads of two word buffers of link 1's receive
  FIFO, ``clock_link_word_83`` and ``clock_link_word_67``, each a
  ``clkbuf_16`` with 17 flops over about 245 by 130 um (0.105 pF of wire).
  All 17 pins of a net see the same slew, 0.150 to 0.153 ns at tt, so the
  buffer's output edge sets it, and its input edge is slow: 0.198 and 0.213
  ns at tt from the word's gate (``sdlclkp_4``).
- A word gate stays where global placement put it, at the edge of its
  word's flops beside its gate tap. Its output wire then runs to both word
  buffers; for word 7 of link 3's receive FIFO the buffers stand 85 and 230
  um away (0.051 pF of wire).
- The gated branches are the latest of the link tree (the latest link sink
  at ss, 3.173 ns, is a word flop behind such a gate).
- The early link port registers are link 0's receive registers under the
  regions ``clock_link_region_17``, ``_14`` and ``_4``, clocked 2.33 to 2.45
  ns at ss in the own read, against about 2.9 ns for the rest.

2. Trials
=========

Latest arrival and skew over all sinks of the domain in func mode at ss,
in ns (``make cts-trial`` reports). S5's tree stage gives the reference.

+------+------------------------------------------------+---------------+---------------+----------+
| Run  | Change                                         | core_clk      | link_clk      | shift,   |
|      |                                                |               |               | link     |
+======+================================================+===============+===============+==========+
| S5   | two word buffers per gate, at the centroids of | 3.470 / 0.750 | 3.225 / 0.834 | 3.763    |
|      | the word's halves                              |               |               |          |
+------+------------------------------------------------+---------------+---------------+----------+
| T1   | word buffers over clusters of at most 20 flops | 3.469 / 0.749 | 3.399 / 1.008 | 3.937    |
|      | within 150 um (a leaf's bounds): 185 link word |               |               |          |
|      | buffers instead of 128                         |               |               |          |
+------+------------------------------------------------+---------------+---------------+----------+
| T2   | clusters within 200 um, and taps and region    | 3.470 / 0.729 | 3.369 / 0.979 | 3.907    |
|      | inverters allowed down to size 1               |               |               |          |
+------+------------------------------------------------+---------------+---------------+----------+
| T3   | two word buffers per gate, the gate moved      | 3.470 / 0.750 | 3.119 / 0.729 | 3.657    |
|      | midway between them                            |               |               |          |
+------+------------------------------------------------+---------------+---------------+----------+

More word buffers load the gate and make the gated branch, already the
latest, later still (T1, T2). The weakest tap and region sizes left the
earliest regions where they were: the sized tap means started at 2.742 ns
in S5 and at 2.763 ns in T2 for core_clk, and at 2.390 ns for link_clk in
both, because a smaller cell over the same long wire breaks the 0.45 ns
slew bound that the sizing keeps. Moving the gate between its buffers
shortens the gate's output wire, which makes the gated branch faster and
the buffers' input edge sharper: link_clk's target fell from 3.161 to 3.062
ns and its skew by 0.105 ns. core_clk did not move, because its latest taps
are ordinary regions, not gates.

3. T3 through global route
==========================

T3 was then built as the flow's tree stage (with the repair) and globally
routed. The tree stage took about 15 minutes. Global routing left 32
overflow at four cells along SRAM pin edges after its 30 congestion
iterations (GRT-0116), where S5 had needed 20 to clear its overflow. With
60 iterations (T3b) it cleared the overflow, and the own clock report on
the global-route parasitics (``make cts-judge``) gave at ss:

+---------+----------------------+----------------------+----------------------+
| Mode    | core_clk mean /      | link_clk mean /      | axi_clk mean /       |
|         | latest / skew        | latest / skew        | latest               |
+=========+======================+======================+======================+
| func    | 3.283 / 5.783 / 3.106| 2.803 / 2.971 / 0.692| 3.221 / 3.374        |
+---------+----------------------+----------------------+----------------------+
| shift   | 3.198 / 5.698 / 3.106| 3.355 / 3.522 / 0.692| 3.487 / 3.640        |
+---------+----------------------+----------------------+----------------------+

The 272 sinks over 4 ns are the words of link 0's transmit FIFO behind the
gate taps ``clock_core_gate_tap_0_0`` and ``_1_0``. Their trunk buffer,
``clock_core_trunk_12`` at the die centre, drives the wire of about 1.2 mm
to them, and in T3b that net carried 12 antenna diodes and 0.811 pF, so the
``clkbuf_4`` gate tap took 2.65 ns. In S5 the same net carried 2 diodes,
and its gate taps stood about 60 um nearer the centre. The gates' new
places moved the taps, and the global route, which needed 48 congestion
iterations, took the net a longer way. T3 is therefore not kept: the trees
stay as in S5, and the trial's changes were not committed.

4. What follows
===============

Moving the gate shortens its own wire, but the gate taps follow the gates,
and the trunk wire to the far gate taps of links 0 and 1 is what the
global route and the antenna repair can lengthen. A next try keeps the
gate taps where S5 has them (or places them by the trunk, not by the
gates) and gives the trunk wire to them a repeater, and it is judged at
global route before a detailed route. The early regions near the die
centre are untouched by these trials and keep core_clk's skew at about
0.75 ns on the estimate, so the own clock report's row in
``signoff/pending`` stands with its three attempts.
