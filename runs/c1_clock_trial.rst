.. ============================================================================
.. c1_clock_trial.rst : first clock tree trial
.. ============================================================================

=============================
C1: first clock tree trial
=============================

The first clock tree on the placed database of P2 (the core_clk trunk of
clkbuf_16 cells from the OCC to the die centre, the tree builder from the
trunk's end and from every clock gate output) was measured by
``clock_trial.tcl`` at ss, from each clock pin through its OCC.

+----------+-----------+-------+-----------+-----------+
| Mode     | Clock     | Sinks | Insertion | Skew      |
+==========+===========+=======+===========+===========+
| func     | core_clk  | 4,722 | 5.005 ns  | 1.394 ns  |
+----------+-----------+-------+-----------+-----------+
| func     | link_clk  | 3,024 | 4.657 ns  | 0.622 ns  |
+----------+-----------+-------+-----------+-----------+
| capture  | core_clk  | 4,722 | 5.005 ns  | 1.394 ns  |
+----------+-----------+-------+-----------+-----------+
| capture  | link_clk  | 3,024 | 4.656 ns  | 0.620 ns  |
+----------+-----------+-------+-----------+-----------+
| shift    | core tree | 4,722 | 5.858 ns  | 1.394 ns  |
+----------+-----------+-------+-----------+-----------+
| shift    | link tree | 3,024 | 5.560 ns  | 0.620 ns  |
+----------+-----------+-------+-----------+-----------+

Both limits, 3.5 ns of insertion and 0.6 ns of skew, are missed in every
mode. The first trial therefore does not meet the plan's insertion budget,
and the tree is studied before the RTL is frozen.
