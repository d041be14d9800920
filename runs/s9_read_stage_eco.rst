.. ============================================================================
.. s9_read_stage_eco.rst : read data registers at their pins, two repair rounds, sign-off
.. ============================================================================

=======================================================================
S9: read data registers at their SRAM pins, two repair rounds, sign-off
=======================================================================

1. Flow and repair rounds
=========================

``make final`` on commit 0766ede (read data registers placed at their SRAM
pins, ``read_stage_place.tcl``) from an empty build folder: 256 registers
moved and 117 buffers removed, as in trial P5b. The placement checks, the
floorplan check and ``signoff run --early`` passed on the placed
database (43,236 cells). Global route ended with no overflow (4,689,143
um, as in P5b); detailed routing took 26 min 18 s at six threads and ended
with no violation. The flow from synthesis to GDS took 48 min.

The trees at global route (own clock report on the global-route
parasitics, func at ss): core_clk 3.453 ns insertion and 0.778 ns skew,
link_clk 3.080 and 0.845 ns (3.607 ns in shift); ff passes.

``make eco`` (E9) then ``make eco2`` (E10), each with the met1 blockages
and the wide clock wire obstructions of ``runs/e5_e6_eco_rounds.rst``.
From ``eco.txt`` (ss / ff, ns):

+--------+---------------------------------------------+-----------------------------+
| Round  | Repair sessions                             | Routing                     |
+========+=============================================+=============================+
| E9     | func setup ss +0.190; hold ss -0.029 to     | 995 changed nets, 1 antenna |
|        | +0.223, ff -0.033 to +0.051; shift hold ff  | round, 0 violations, clock  |
|        | -0.129 to +0.055                            | check passed, 18 min        |
+--------+---------------------------------------------+-----------------------------+
| E10    | func setup ss +0.076; hold ff -0.095 to     | 140 changed nets, 1 antenna |
|        | +0.053                                      | round, 0 violations, clock  |
|        |                                             | check passed, 16 min        |
+--------+---------------------------------------------+-----------------------------+

2. Sign-off (S9)
================

``make signoff THREADS=12`` with the chain reading E10's database (the
Makefile change of this record), 37 min 24 s: SIGNOFF FAIL, 28 checks
passed, among them ``drc``, ``lvs``, ``routing``, ``antenna``,
``frozen``, ``gatesim``, ``equiv`` and ``ir``; failed ``slack``,
``electrical``, ``rebuilt`` and ``record``; ``clocks`` open.

- slack: every setup and hold item in every mode and corner passed. The
  check failed only because the four pending slack rows had nothing under
  them; they are removed.
- electrical: 3 pins over the 0.75 ns slew limit on the net of
  ``u_regs/place12108`` with ``ANTENNA_1766`` (1.365 ns at tt), and 4
  scatter bank 1 read data pins over their 27.56 fF load
  (``dout1[9]`` 98.92 fF at ss). Not traced.
- clocks: link port registers 0.507 ns from the mean (3 of 272); 34
  clock pins over 150 ps at tt, worst 154.01 ps.
- rebuilt: the committed views are those of S5 and were not copied from
  this run. record: ``runs/signoff.csv`` is older than S5.
- own checks: clock report FAIL, at ss core_clk 4.036 ns insertion and
  1.378 ns skew (mean 3.171 ns), link_clk 3.158 and 0.909 ns, 3.522 ns in
  shift; ff passes. The core figure is far from the global-route one
  (3.453 / 0.778 ns) and was not traced. Utilization, OCC simulation,
  scan shift and four-state reset passed; utilization 48.14 %.

3. Tree trials T5 and T6 (not kept)
===================================

On a copy of this run's placement, judged at global route:

- T5: the leaf buffers below early taps sized down (clkbuf_8 to
  clkbuf_2). core_clk 3.490 / 0.878 ns, link_clk 3.080 / 0.818 ns: a
  weaker leaf with a light load is not slower than a clkbuf_16, and the
  earliest core tap got earlier (2.613 ns against 2.675 ns).
- T6: the region inverters below early taps moved away from their taps
  by 150 to 800 um (longer wire). The tree stage placed it (49 core and 14
  link regions moved), but its judgement at global route gave no report
  before the session ended, so no figure stands.
