.. ============================================================================
.. g1_global_route.rst : global route of the first full pass
.. ============================================================================

===================================
G1 and G2: global route
===================================

The first full pass (run G1, the depth-16 design placed by the flow of commit
260cca0, with the clock tree of C1) stopped in global routing with
congestion.

::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    met1      412919   187746     45.47%             1991
    met2      525539   159124     30.28%             2093
    met3      577468   177136     30.67%              611
    met4      376320    53943     14.33%              332
    Total    1892246   577949     30.54%             5027
    [ERROR GRT-0116] Global routing finished with congestion.

About 4,200 of the overflows lay in gcells over the gather banks. The
status counters had settled on both sides of the gather row, between the
aligner in the channel and the register file in the north strip, and their
own nets crossed the row through the gap between banks 0 and 1. The
counters take their events from the aligner, so a placement region now
steers them into the west part of the channel beside it, and only the read
bus to the register file crosses the row. The region is dropped before
legalization, which failed at its edge. With the counters moved, 127
overflows remained, most of them at the gap between gather banks 0 and 1
and its mouths, so soft blockages keep global placement out of the six bank
gaps. The layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 left
too few tracks in the gaps and strips, and the global router is now offered
0.45, 0.35, 0.1 and 0.1.

Run G2 (commit 8963af9 for the placement, with the clock tree of C2) then
routed globally with no overflow.

+---------------------------+---------------+---------------+
| Item                      | G1            | G2            |
+===========================+===============+===============+
| overflow, total           | 5,027         | 0             |
+---------------------------+---------------+---------------+
| wire length               | 5,125,789 um  | 4,153,448 um  |
+---------------------------+---------------+---------------+
| placed cells              | 42,754        | 42,696        |
+---------------------------+---------------+---------------+
| placed core_clk WNS, ss   | not kept      | -0.382 ns     |
+---------------------------+---------------+---------------+
| core_clk insertion / skew | 5.005 / 1.394 | 3.194 / 0.339 |
+---------------------------+---------------+---------------+
| link_clk insertion / skew | 4.657 / 0.622 | 2.937 / 0.275 |
+---------------------------+---------------+---------------+

In G2 the clock tree stage of the flow itself, measured by
``clock_trial.tcl`` at ss with met4 wire estimates, met both clock limits
in every mode: core_clk 3.194 / 0.339 ns in func and capture and 3.054 ns
in shift, link_clk 2.937 / 0.275 ns in func and capture and 3.477 ns in
shift.

The placement of G2 is 0.382 ns short on core_clk at ss with ideal clocks
(37 endpoints), within the placement target of -0.57 ns but worse than P4.
Its worst path runs from link 2's write pointer synchronizer through the
level, the aligner's early-header test and the pop into the FIFO's head
fetch, whose select drives the 16-word read mux. That path is the next
timing work. Detailed routing of G2 had not finished when these records
were written, so no routed figure is given.
