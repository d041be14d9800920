.. ============================================================================
.. e1_eco_trial.rst : first repair round on a routed database
.. ============================================================================

=====================================
E1: repair round on the layout of R1
=====================================

``make eco`` (``flow/eco.mk``, ``flow/scripts/eco.tcl``) was tried on a copy
of the routed database of R1, with its 262 scan enable nets renamed. It
extracts each corner in a session of its own, repairs slew, load, setup
and hold at both corners with the clock nets held, legalizes only the new
and resized cells, destroys the wires of the nets whose pins changed and
routes again, repairs antennas, fills and writes the ``eco`` variant's
final database and GDS. The whole round took 37 min 47 s at four threads,
of which the two detailed routes took 806 s and 789 s.

The repair resized 39 cells, added 21 buffers and 135 hold buffers, and
each detailed route ended with no violation. After the second route 30
diodes had cleared 8 antenna nets. The figures below come from OpenSTA
sessions with one corner and one mode each, on parasitics extracted by the
round (worst setup / worst hold in ns, then pins over the slew,
capacitance and fanout limits).

+---------+-------------------------------+-------------------------------+
| Mode    | ss, before and after          | ff, before and after          |
+=========+===============================+===============================+
| func    | +0.094 / +0.453, 297/6/1 to   | +3.392 / +0.100, 0/1/1 to     |
|         | -0.280 / -0.491, 67/5/0       | +3.406 / -0.255, 0/0/0        |
+---------+-------------------------------+-------------------------------+
| shift   | +2.673 / +0.453 to            | +8.390 / +0.100 to            |
|         | +2.909 / -0.491               | +8.394 / -0.255               |
+---------+-------------------------------+-------------------------------+

The round removed most slew misses, but detailed routing rerouted 84 clock
nets that the repair did not touch, among them the core gate tap nets and
the scan_clk wire to the link OCC, whose resistance rose from about 700 to
3,300 ohm. That moved capture clocks by more than 1 ns and broke hold at
both corners (worst -0.491 ns at ss, func, between two transmit FIFO
words). The first pass of the router had found 2,242 met3 spacing markers,
which may come from the trunk rule's doubled spacing. Marking the nets
dont_touch does not stop the router. The round is therefore not used for
sign-off. Holding the clock nets as special nets while the changed nets
are routed is the next attempt, and it has not been run.
