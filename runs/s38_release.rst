.. ============================================================================
.. s38_release.rst : release 1.0 from a clean checkout
.. ============================================================================

===========================================
S38 and S38r: release 1.0 of commit b9754c5
===========================================

1. The release build (S38)
==========================

Release 1.0 is commit b9754c5. It was cloned into an empty folder, with
``build/`` linked to an empty folder, and built as the README's table of
commands says, with nothing set by hand: ``make place``, then ``make
signoff`` at the default eight threads, the flow at its six. Other flow
runs (Q17, T11 and S39, ``q17_t11_remote_taps.rst``) ran on the same
machine at the same time.

+-------------------+------------------+------------------------------------------+
| Step              | Time             | Result                                   |
+===================+==================+==========================================+
| ``make place``    | 12 min 33 s      | placed database                          |
+-------------------+------------------+------------------------------------------+
| ``make signoff``  | 2 h 11 min 59 s  | FAIL on the own clock report (below)     |
+-------------------+------------------+------------------------------------------+
| both              | 2 h 24 min 32 s  |                                          |
+-------------------+------------------+------------------------------------------+

``make signoff`` built the routed layout, the hand-off views (``make
handoff`` is part of it), ran sign-off and the own checks, and ended as
follows:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   OPEN  electrical   25 of 28 items passed, 300 s
   PASS  clocks       27 of 27 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN ashtarak_ctx (not signed off): 32 passed; open: electrical; not applicable: levels
   scan_shift: PASS: 8 chains, 7877 flops, 2424 shift cycles, 6_final.v
   reset_x: PASS: 209 core cycles, no unknown output, rtl_elaborated.v
   reset_x: PASS: 209 core cycles, no unknown output, 6_final.v
   clock_report: FAIL (6)
   utilization: PASS
   occ_sim: PASS (27 s)
   checks: FAIL: clock-report
   ir_points: PASS (report only)
   make signoff: FAIL: checks

The layout is that of S36. Every figure of sign-off's report equals
S36's, apart from run times and folder names, the nine committed views
equal the rebuilt ones, and the GDS differs from S36's only in the date
fields of its library header and of its 312 cell headers. The own clock
report gives S36's figures (core_clk 3.738 / 1.062 ns, link_clk 3.222 /
0.640 ns and 3.597 ns in shift, at ss), and the two pins over the slew
limit are S36's (``clock_core_region_29/A`` and its diode at 0.7915 ns).
Both items stay in ``signoff/pending``.

2. Sign-off with --release (S38r)
=================================

``signoff run signoff/ashtarak_ctx.toml --release -j 8 --out
build/signoff_release`` then ran on the same checkout and build.

It took 24 min 17 s and ended as follows:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   FAIL  electrical   25 of 28 items passed, 282 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clock_core_region_29/A 0.7915 ns (at most 0.75), clock_diode_31/DIODE 0.7915 ns (at most 0.75)
   PASS  clocks       27 of 27 items passed, 477 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 39 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ashtarak_ctx (not signed off): 32 passed; failed: electrical; not applicable: levels

With ``--release`` the pending row does not hold the slew item open, so
the verdict is FAIL where the run of ``make signoff`` gave OPEN. The
figures are those of section 1. Release 1.0 is therefore not signed off:
the two pins over the slew limit at ss and the own clock report at ss
are its open items, each with its row in ``signoff/pending``.

3. The build as a new user sees it
==================================

The steps of the README ran as written from the clean checkout, with
``FLOW_HOME`` and ``PDK_ROOT`` set as the machine sets them. Nothing had
to be changed. ``make signoff`` ends with ``make signoff: FAIL: checks``
while the own clock report misses, although every view and report is
written, and the README now says so. ``make test`` is the command that CI
runs on a clean checkout at every landing. ``.ci/run`` on a clean clone
of b9754c5 with an empty home folder passed in 954 s beside the probes of
Q16 (run N7).
