.. ============================================================================
.. r1_first_route.rst : first routed database and GDS
.. ============================================================================

=================================
R1: first routed database and GDS
=================================

The flow was run from RTL to GDS on the placement of G2 with the clock tree
of C2 (``make final``). Detailed routing on met1 to met4 ended with an
empty DRC report and no antenna violation, after 189 antenna diodes. Repair
added 830 hold buffers after the tree and 4 at global route.

The flow's own timing on ``6_final.odb`` is given below, at ss for setup
and ff for hold. It uses one extracted parasitics file for both corners, so
the figures are estimates, and the SRAM's typical-only view makes them
estimates as well. No sign-off check has been run on this database.

+----------+----------------------+----------------------+----------------------+-----------+
| Mode     | core_clk setup       | link_clk setup       | axi_clk or scan_clk  | Worst hold|
+==========+======================+======================+======================+===========+
| func     | +0.225 ns            | +2.939 ns            | axi +1.121 ns        | +0.105 ns |
+----------+----------------------+----------------------+----------------------+-----------+
| shift    | +9.637 ns            | +12.414 ns           | scan +14.227 ns      | +0.079 ns |
+----------+----------------------+----------------------+----------------------+-----------+
| capture  | +0.225 ns            | +2.939 ns            | scan +18.880 ns      | +0.105 ns |
+----------+----------------------+----------------------+----------------------+-----------+

TNS is 0 in every mode. The routed run used a global route setting that
lets a congested route go on; it had no overflow, so the committed
settings, which stop on overflow, give the same route. Not yet done: the
axi tree is not balanced to the core_clk insertion (1.55 ns against
3.19 ns), the sign-off run on the routed database, per-corner extraction,
and the plan's read-address registers in the bank gaps, which the gap
blockages now keep out.
