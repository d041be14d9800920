.. ============================================================================
.. p1_first_placement.rst : first placement at a FIFO depth of 32
.. ============================================================================

=====================================
P1: first placement at depth 32
=====================================

The first run of ``make place`` on the complete RTL, with RX_FIFO_DEPTH at
the planned 32, gave the figures below (place_summary.txt and
place_timing_flow.txt).

+----------------------------+-------------------------------------------+
| Item                       | Value                                     |
+============================+===========================================+
| synthesized cells          | 43,156 (2.66 mm2 with the macros)         |
+----------------------------+-------------------------------------------+
| placed instances           | 49,566 cells, 47,966 taps, 8 macros       |
+----------------------------+-------------------------------------------+
| core                       | 3,479.44 x 1,740.80 um, 47.0 percent      |
+----------------------------+-------------------------------------------+
| core_clk, ideal clocks     | setup +0.111 ns, hold +0.100 ns           |
+----------------------------+-------------------------------------------+
| link_clk, axi_clk          | setup +4.302 and +4.216 ns                |
+----------------------------+-------------------------------------------+

The largest units were the status block (5,425 cells), the aligner (5,123)
and each receive link (3,398). The placed cell count was 27 percent over the
planned 39,000 instances, so the receive FIFO depth, the parameter that moves
the size most, was set to 16, the smallest accepted value.

The worst core_clk path ran from the write pointer's synchronizer through
the Gray-to-binary conversion into the read pointer, within the core cycle.

In capture mode the scan ports showed -18 to -19 ns of setup from scan_in to
the link FIFO words and from them to scan_out, because the chains were
stitched but the scan paths into link_clk flops were timed against
scan_clk. This was a constraint fault, not a timing one.
