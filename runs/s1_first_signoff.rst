.. ============================================================================
.. s1_first_signoff.rst : first sign-off run, on the layout of R1
.. ============================================================================

===========================================
S1: first sign-off run on the layout of R1
===========================================

The whole sign-off (``signoff run signoff/ashtarak_ctx.toml``, every group,
every mode at ss, tt and ff) was run on the routed database and GDS of run
R1 (commit 063cc56 with the records of 0974d85). It ended SIGNOFF FAIL. The
summary per check is given below.

+-------------+--------+---------+----------------------------------------------------+
| Check       | Result | Items   | Cause                                              |
+=============+========+=========+====================================================+
| lock,       | pass   | all     |                                                    |
| design,     |        |         |                                                    |
| bench,      |        |         |                                                    |
| coverage,   |        |         |                                                    |
| mutants     |        |         |                                                    |
+-------------+--------+---------+----------------------------------------------------+
| size        | pass   | 2 of 2  | 36,809 synthesized cells                           |
+-------------+--------+---------+----------------------------------------------------+
| gatesim,    | error  |         | the final netlist did not read: 262 scan enable    |
| equiv, rtl, |        |         | inverters had nets of their own names              |
| structure,  |        |         | (``scan_enable_branch_0`` and so on)               |
| crossings,  |        |         |                                                    |
| power, ir   |        |         |                                                    |
+-------------+--------+---------+----------------------------------------------------+
| parasitics  | fail   | 0 of 3  | the same 262 nets were read as partly annotated    |
+-------------+--------+---------+----------------------------------------------------+
| placement,  | pass   | all     | 0 DRC markers, LVS clean with the SRAMs as black   |
| macros,     |        |         | boxes                                              |
| grid,       |        |         |                                                    |
| routing,    |        |         |                                                    |
| antenna,    |        |         |                                                    |
| drc, lvs,   |        |         |                                                    |
| corners     |        |         |                                                    |
+-------------+--------+---------+----------------------------------------------------+
| slack       | fail   | 60 of 66| capture only: scan_in to the first register of a   |
|             |        |         | core or link chain, and the last one to scan_out,  |
|             |        |         | -9.748 ns at ss                                    |
+-------------+--------+---------+----------------------------------------------------+
| clocks      | fail   | 20 of 27| OCC flops clocked from the pin with no tree;       |
|             |        |         | clock pin slew 395 ps at tt on 4,446 of 7,871 pins |
|             |        |         | (limit 150 ps); axi port registers 1.52 ns from    |
|             |        |         | the scan_clk mean in shift                         |
+-------------+--------+---------+----------------------------------------------------+
| electrical  | fail   | 15 of 28| 296 pins over the 0.75 ns slew limit at ss (worst  |
|             |        |         | 1.239 ns), SRAM read data pins up to 40.8 fF       |
|             |        |         | against 27.56 fF                                   |
+-------------+--------+---------+----------------------------------------------------+
| sdc,        | pass   | all     |                                                    |
| constrained,|        |         |                                                    |
| exceptions, |        |         |                                                    |
| goals,      |        |         |                                                    |
| faults      |        |         |                                                    |
+-------------+--------+---------+----------------------------------------------------+
| record      | error  |         | no runs/signoff.csv yet                            |
+-------------+--------+---------+----------------------------------------------------+

Setup slack with extracted parasitics, in ns, is shown below per mode and
corner. Hold was at least +0.100 ns everywhere. Paths through the SRAMs
rest on their typical view and are estimates.

+----------+--------+--------+--------+
| Mode     | ss     | tt     | ff     |
+==========+========+========+========+
| func     | +0.094 | +2.571 | +3.392 |
+----------+--------+--------+--------+
| shift    | +2.673 | +6.712 | +8.390 |
+----------+--------+--------+--------+
| capture  | -9.748 | -7.308 | -6.381 |
+----------+--------+--------+--------+

The causes and the fixes that followed:

1. The scan enable tree named each inverter's output net after the
   inverter. The nets are now ``*_net``.
2. In capture the scan ports are timed against scan_clk with 16 ns each
   way, and chains 0 to 6 run on the OCC pulses. A crossing from a port
   with a 16 ns budget can never meet a one-period bound. Each chain now
   starts and ends at a register of the axi domain, which is scan_clk in
   test mode (commit 1629a82). A logic run on the placed database of that
   change then passed equivalence and the RTL comparison, and with the
   crossing schemes of the link FIFOs added, crossings and structure.
3. The FIFO word buffers drove 34 flops each with 0.19 pF, which gave
   0.20 to 0.28 ns of slew at tt. Leaves of scattered registers spanned up
   to 900 um, and the core gate taps at the die centre drove their gates
   over 2 mm. The word buffers are now split in two at the centres of their
   halves, gate taps stand beside their gates, and leaves over an estimated
   110 fF are cut into parts with a buffer each.
4. The OCC flops get a buffer of their own, and the axi tree is delayed to
   the core_clk mean arrival (1.557 ns against 3.088 ns before, at ss).
5. The slew and capacitance misses are left to a repair round on the
   routed database.

The own clock report on the same layout, with sign-off's parasitics and
the SDC's 5 % derate, gave core_clk 3.581 ns of insertion and 0.608 ns of
skew at ss, over both limits, and link_clk 3.856 ns in shift.
