.. ============================================================================
.. f2_own_checks.rst : own checks of the routed layout and their bad inputs
.. ============================================================================

===================================================
F2: own checks of the routed layout, on bad inputs
===================================================

The project's own checks of the final layout were written against the
routed database of run R1, with its 262 clashing scan enable nets renamed
in a copy, and each was run once on a bad input. The table below gives the
check, the bad input and what it printed. ``make check-faults`` repeats the
failing runs on the current layout.

+-----------------------+-------------------------------------------+---------------------------------------------+
| Check                 | Bad input                                 | Result                                      |
+=======================+===========================================+=============================================+
| ``checks/             | ``tests/cases/scan_break.sed`` reconnects | FAIL: 504 of 7,861 scan flops on no chain,  |
| scan_shift.py``       | one shift input of chain 5 to scan_in[4]  | chain 5 starts at scan_in[4], 890           |
|                       |                                           | mismatches; exit 1                          |
+-----------------------+-------------------------------------------+---------------------------------------------+
| ``checks/reset_x.py`` | ``tests/cases/reset_x_bad.v``             | FAIL: 241 cycles with vec_out_valid unknown |
+-----------------------+-------------------------------------------+---------------------------------------------+
| ``checks/             | ``tests/cases/clock_delay_chain.tcl``     | FAIL: core_clk at ff 3.753 ns insertion,    |
| clock_report.tcl``    | puts eight delay cells ahead of one leaf, | 2.657 ns skew; a SPEF with foreign names    |
|                       | in memory                                 | annotates 0 % of the nets and fails         |
+-----------------------+-------------------------------------------+---------------------------------------------+
| ``checks/             | a starting target of 50 %                 | FAIL (starting utilization); a missing      |
| utilization.py``      |                                           | database fails too                          |
+-----------------------+-------------------------------------------+---------------------------------------------+
| ``checks/occ_sim.py`` | ``tests/cases/occ_sim_scan_en_high.txt``, | FAIL at every corner and offset: 4 runts,   |
|                       | one scan_en fall 12 ns into a shift cycle | 68 of 72 shift pulses matching; exit 1      |
|                       | while scan_clk is high                    |                                             |
+-----------------------+-------------------------------------------+---------------------------------------------+
| ``checks/             | a missing sign-off output folder          | FAIL (folder missing); it only reports the  |
| ir_points.py``        |                                           | worst points otherwise                      |
+-----------------------+-------------------------------------------+---------------------------------------------+

Results on R1 (renamed copy) with the good inputs:

- Scan shift: all eight chains (1,178, 1,177, 1,178, 1,177, 1,008, 1,008,
  1,008 and 127 flops) returned their pattern after exactly their length,
  with no unknown bit, in 3 min 6 s of Icarus with the kit's functional
  models.
- Four-state reset: PASS, 209 core cycles, no unknown control output. On
  that layout scan_out followed an unreset chain flop, which the tail
  registers of commit 1629a82 replace.
- OCC simulation: PASS at ss and ff, 32 triggers for each point, two pulses
  each at the functional period, no runt or extra pulse, least phase 48 %
  (ss) and 50 % (ff) of the period. It cuts 68 cells (both OCCs, the
  scan_en and test_mode input buffers and each domain's tree down to its
  nearest and farthest register) out of the netlist and reads that
  corner's SDF, written by OpenSTA with only that corner loaded. Timing
  checks are left out of the SDF, since Icarus does not apply them, so the
  scan_en synchronizer's metastability is not modelled.
- Clock report: FAIL, core_clk 3.581 ns insertion and 0.608 ns skew at ss
  in func, link_clk 3.856 ns in shift, with sign-off's parasitics and the
  SDC's 5 % derate.
- Utilization: starting utilization 45.92 % (target 46 % within 0.5
  point), but 47,943 placed cells against the plan's about 39,000 (more
  than 10 % over; the ceiling of 78,000 holds).
- IR points: not run on R1, whose sign-off run stopped before the drop
  analysis.

``make check-faults`` was run again on the layout of run S2, where every
bad input was rejected as expected (exit 0 of the target). The broken
chain gave 496 of 7,869 scan flops on no chain and 887 mismatches on chain
5. The delay chain raised core_clk at ff from 1.348 ns and 0.419 ns to
3.572 ns and 2.643 ns, which fails, while the good run passes there. The
early scan_en fall gave runts at every corner, and the missing folder
stopped the IR report. On that layout the good runs of the clock report
and the utilization check fail as well (run S2), so for those two the bad
input is shown by the figures that it moves.
