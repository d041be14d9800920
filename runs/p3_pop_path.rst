.. ============================================================================
.. p3_pop_path.rst : core_clk miss on the FIFO pop path and its fix
.. ============================================================================

=========================================
P3 and P4: the FIFO pop path
=========================================

The CI run of commit 8e8ca75 on a clean checkout (run P3) placed the design
with core_clk 0.694 ns short at ss, 68 endpoints failing, against +0.504 ns
in run P2 on earlier RTL. The worst paths all ran from one link's write
pointer synchronizer into another link's read pointer.

::

    core_clk -0.694  u_link_rx3/u_fifo/u_write_gray_sync/q[4]  ->  u_link_rx1/u_fifo/read_gray[4]
    core_clk -0.630  u_link_rx3/u_fifo/u_write_gray_sync/q[4]  ->  u_link_rx1/u_fifo/read_pointer[3]
    core_clk -0.494  u_link_rx3/u_fifo/u_write_gray_sync/q[4]  ->  u_link_rx1/u_fifo/rd_data[9]

Link 3's level, from its Gray pointer through the binary conversion and the
subtraction, fed the stall test of link 1, and the stall test fed link 1's
pop, its read pointer increment and the head fetch. The two FIFOs lie far
apart in the west column. A stalled link is empty, so no beat is issued
while it stalls and its pop never depended on the stall test. The aligner
now forms the pop of a released link from the beat and the start flag
alone, and the stall test reaches only the link's state register (commit
5894775). The bench passed 18 of 18 items after the change.

+---------------------------+------------------+------------------+
| Item                      | P3, 8e8ca75      | P4, 5894775      |
+===========================+==================+==================+
| core_clk setup WNS, ss    | -0.694 ns        | +0.341 ns        |
+---------------------------+------------------+------------------+
| core_clk setup TNS        | -17.509 ns       | 0.000 ns         |
+---------------------------+------------------+------------------+
| failing endpoints         | 68               | 0                |
+---------------------------+------------------+------------------+
| link_clk, axi_clk WNS     | +4.453, +4.391   | +4.867, +4.523   |
+---------------------------+------------------+------------------+
| hold WNS at ff, core_clk  | +0.100 ns        | +0.103 ns        |
+---------------------------+------------------+------------------+
| placed cells              | 42,548           | 42,637           |
+---------------------------+------------------+------------------+

Run P4 holds 42,637 cells, 45,454 taps and 8 macros in a core of 3,429.76 by
1,716.32 um at 46.9 percent utilization, with 36,817 cells after
synthesis. Its worst core_clk path now stays within link 2's FIFO, from the
write pointer synchronizer to the head register. The capture mode gives the
same core_clk and link_clk slack and +21.790 ns on scan_clk, and the shift
mode +9.733, +12.494 and +14.875 ns. Both runs used ideal clocks, and their
figures rest on the SRAM's typical-only view and are estimates.
