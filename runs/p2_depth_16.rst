.. ============================================================================
.. p2_depth_16.rst : placement at a FIFO depth of 16
.. ============================================================================

================================
P2: placement at depth 16
================================

With RX_FIFO_DEPTH at 16 the flow was run again from synthesis. The outline
follows from the synthesized netlist at 46 percent and a 2:1 aspect.

+----------------------------+-----------------------+-----------------------+
| Item                       | P1, depth 32          | P2, depth 16          |
+============================+=======================+=======================+
| synthesized cells          | 43,156                | 37,006                |
+----------------------------+-----------------------+-----------------------+
| placed cells               | 49,566                | 42,877                |
+----------------------------+-----------------------+-----------------------+
| taps                       | 47,966                | 45,454                |
+----------------------------+-----------------------+-----------------------+
| core (um)                  | 3,479.44 x 1,740.80   | 3,429.76 x 1,716.32   |
+----------------------------+-----------------------+-----------------------+
| utilization                | 47.0 percent          | 46.9 percent          |
+----------------------------+-----------------------+-----------------------+
| cell area                  | 512,354 um2           | 429,917 um2           |
+----------------------------+-----------------------+-----------------------+

Placed timing at ss with ideal clocks, scan flops, clock gates, 5 percent
OCV and 3 percent setup uncertainty is given below for the func mode
(place_timing_func.txt). The capture and shift modes had no failing
endpoint.

+-----------+-----------+-----------+
| Clock     | Setup WNS | Hold WNS  |
+===========+===========+===========+
| core_clk  | +0.504    | +0.102    |
+-----------+-----------+-----------+
| link_clk  | +4.791    | +0.148    |
+-----------+-----------+-----------+
| axi_clk   | +4.620    | +0.178    |
+-----------+-----------+-----------+

The placed design holds 42,877 cells against the planned 39,000, 10 percent
over at the smallest accepted depth, so the planned size is corrected to
about 43,000 placed cells besides the taps. ``signoff run --early`` on this
database passed its lock, exceptions, sdc, constrained and placement checks.
