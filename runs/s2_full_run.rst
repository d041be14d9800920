.. ============================================================================
.. s2_full_run.rst : first complete make signoff
.. ============================================================================

================================
S2: first complete make signoff
================================

``make -j 3 signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on commit
6fc3987. The flow was rebuilt from synthesis with the chain-end registers
(commit 1629a82) and the clock tree changes of commit f6e939d, routed, and
written to GDS. The hand-off views were built, then every sign-off check
ran, then the project's own checks. Sign-off ended SIGNOFF FAIL with 28
checks passed and two failed (``clocks`` and ``electrical``). It wrote the
first ``runs/signoff.csv``.

1. Flow
=======

The tree trial after the tree gave core_clk 3.131 ns of insertion and
0.668 ns of skew, link_clk 2.995 ns (3.594 ns in shift), under the
placement estimate. Global routing ended with no overflow after 17 extra
iterations. Detailed routing ended with no violation, and after 28 diodes
with no antenna violation. The whole flow from synthesis took about 2 h 5
min, of which detailed routing took 62 min.

2. Sign-off
===========

The figures below are sign-off's, in ns, as worst setup / worst hold per
mode and corner. Paths through the SRAMs rest on their typical view and
are estimates.

+----------+-----------------+-----------------+-----------------+
| Mode     | ss_100C_1v60    | tt_025C_1v80    | ff_n40C_1v95    |
+==========+=================+=================+=================+
| func     | +0.181 / +0.316 | +2.642 / +0.153 | +3.429 / +0.107 |
+----------+-----------------+-----------------+-----------------+
| shift    | +2.444 / +0.316 | +6.508 / +0.153 | +8.260 / +0.107 |
+----------+-----------------+-----------------+-----------------+
| capture  | +0.181 / +0.316 | +2.642 / +0.153 | +3.429 / +0.107 |
+----------+-----------------+-----------------+-----------------+

TNS is 0 in every mode and corner. The checks and what they found are
listed below.

+----------------------+--------+------------------------------------------------+
| Check                | Result | Figures                                        |
+======================+========+================================================+
| lock, design, bench, | pass   | latency 6 to 6, symbol 20,750 cycles, tile 256 |
| goals, faults        |        | cycles; the planted fault is caught            |
+----------------------+--------+------------------------------------------------+
| coverage, mutants    | pass   | 100 % of lines and branches; 29 of 30 and 19   |
|                      |        | of 20 mutants                                  |
+----------------------+--------+------------------------------------------------+
| gatesim              | pass   | 24 of 24 runs on the synthesized and final     |
|                      |        | netlists                                       |
+----------------------+--------+------------------------------------------------+
| size, equiv, rtl,    | pass   | 36,816 synthesized cells; compared with        |
| structure, crossings |        | scan_en at 0                                   |
+----------------------+--------+------------------------------------------------+
| placement, macros,   | pass   | 48,854 placed cells, 47.9 % utilization,       |
| grid, routing,       |        | 3,335,243 um of wire, 0 router violations      |
| antenna              |        |                                                |
+----------------------+--------+------------------------------------------------+
| power, ir            | pass   | 167.7 mW on the workload (87.5 mW of it in the |
|                      |        | SRAMs, with 6 mW added for each), drop         |
|                      |        | 9.49 mV or 0.53 % with the chip's ring feeding |
|                      |        | both ends of every met5 strap                  |
+----------------------+--------+------------------------------------------------+
| drc, lvs             | pass   | no DRC marker; every pin on its net, SRAMs as  |
|                      |        | black boxes                                    |
+----------------------+--------+------------------------------------------------+
| corners, parasitics, | pass   | 66 of 66 slack items                           |
| slack, sdc,          |        |                                                |
| constrained,         |        |                                                |
| exceptions           |        |                                                |
+----------------------+--------+------------------------------------------------+
| clocks               | fail   | 54 of 7,887 clock pins over 150 ps at tt,      |
|                      |        | worst 459 ps (4,446 on R1); core port          |
|                      |        | registers 0.556 ns from the mean at ss         |
|                      |        | (limit 0.5 ns, 5 of 260)                       |
+----------------------+--------+------------------------------------------------+
| electrical           | fail   | 366 pins over 0.75 ns of slew at ss, worst     |
|                      |        | 1.096 ns on nets with antenna diodes; SRAM     |
|                      |        | read data pins up to 36.71 fF (8 pins at ss)   |
+----------------------+--------+------------------------------------------------+

3. Own checks
=============

The own checks ran after sign-off on the same database, with the hand-off
parasitics. Their results are given below.

+-------------------------+--------+--------------------------------------------------+
| Check                   | Result | Figures                                          |
+=========================+========+==================================================+
| Scan shift              | pass   | chains of 1,180, 1,179, 1,180, 1,179, 1,010,     |
|                         |        | 1,010, 1,010 and 129 registers with head and     |
|                         |        | tail, no mismatch or unknown bit (second run)    |
+-------------------------+--------+--------------------------------------------------+
| Four-state reset        | pass   | RTL and final netlist, 209 core cycles, no       |
|                         |        | unknown control output                           |
+-------------------------+--------+--------------------------------------------------+
| Clock report            | fail   | core_clk 3.702 ns insertion, 1.197 ns skew at ss |
|                         |        | (func, capture); link_clk 3.461 / 0.826 ns,      |
|                         |        | 4.133 ns in shift; ff passes (core_clk 1.348 /   |
|                         |        | 0.419 ns)                                        |
+-------------------------+--------+--------------------------------------------------+
| Utilization             | fail   | starting 45.92 %, routed 47.88 %; 48,854 placed  |
|                         |        | cells against 39,000 planned plus 10 %           |
+-------------------------+--------+--------------------------------------------------+
| OCC simulation          | pass   | 32 triggers per point at ss and ff, two pulses   |
|                         |        | each at the functional period, least phase 48 %  |
|                         |        | (ss), no runt or extra pulse (second run)        |
+-------------------------+--------+--------------------------------------------------+
| IR points               | report | worst 9.49 mV (VDD) and 9.48 mV (VSS) on li1     |
|                         |        | under u_gather_bank1's macro                     |
+-------------------------+--------+--------------------------------------------------+

In the run itself the scan shift and the OCC simulation failed for
reasons of their own. The scan shift compared each chain's count with the
flow's report and took the tail register, which synthesis names after its
scan_out bit, for a chain register, although every chain shifted without
a mismatch. The OCC simulation read the flow's netlist, which leaves out
the antenna diodes that the parasitics name, so the scan_clk wire to the
link OCC had none. Both were mended (the tail is known by its name, and
the OCC simulation reads the hand-off netlist) and run again on the same
database, with the results above. The OCC table is
``build/handoff/occ_sim.txt``, a hand-off view.

The clock figures are worse than the trial's: under extracted parasitics
the core_clk sinks lie between 2.50 and 3.70 ns. The early ones are
scattered registers of the status counters and the gather's data path on
taps whose latest sink was delayed by a cut leaf, and the late ones are
the receive FIFO read registers of link 3. The delay cells ahead of the
taps balance only each tap's latest sink, so the cut leaves widened the
spread within a tap.

With ``signoff/pending`` in place, ``signoff run --only electrical,clocks``
on the same database marks both checks OPEN, so every failing item of the
run is listed and the other 28 checks passed.

4. Not done
===========

The repair round (run E1) is not part of this run, so the slew and load
misses stand. The clock report and the port skew call for balancing each
tap's sinks, not only its latest one. Each miss is listed in
``signoff/pending``.
