.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

=========================
Ashtarak-CTX integration
=========================

1. Hand-off views
=================

The views below are delivered to the chip integrator. They are built from
the final routed database and are not kept in the repository. The flow
does not yet reach a routed database, so no hand-off view has been built.

+------------------------------+-----------------------------------------------+
| View                         | Contents                                      |
+==============================+===============================================+
| ``ashtarak_ctx.gds``         | layout with the SRAM macros merged            |
+------------------------------+-----------------------------------------------+
| ``ashtarak_ctx.lef``         | abstract, signal pins on met2 to met4, power  |
|                              | pins on met5                                  |
+------------------------------+-----------------------------------------------+
| ``ashtarak_ctx_ss.lib``,     | timing views, one corner written in each      |
| ``ashtarak_ctx_ff.lib``      | session                                       |
+------------------------------+-----------------------------------------------+
| ``ashtarak_ctx.v``           | final netlist with scan                       |
+------------------------------+-----------------------------------------------+
| ``ashtarak_ctx_*.spef``      | parasitics at maximum and minimum RC          |
+------------------------------+-----------------------------------------------+
| ``ashtarak_ctx_*.sdc``       | constraints for func, shift and capture       |
+------------------------------+-----------------------------------------------+
| ``pin_order.csv``            | pin, edge and position                        |
+------------------------------+-----------------------------------------------+
| ``occ_simulation.txt``       | pulse simulation of both OCCs at ss and ff    |
+------------------------------+-----------------------------------------------+

2. Clocks and modes
===================

The block expects core_clk and link_clk straight from their PLLs, axi_clk
from a divide-by-two of core_clk with its rising edges aligned to core_clk
at the block pins, and scan_clk from the tester. The OCCs are inside the
block, so the chip's own test controller drives only test_mode and scan_en.
test_mode is static in every mode. scan_en falls while scan_clk is low, and
each OCC then gives two pulses of its own clock.

3. Constraints
==============

The constraint files in ``constraints/`` are written for the block pins and
are arranged by clock and interface. Port delays count from the mean clock
arrival at the port registers. The link clock is asynchronous to the core
clock, and the crossings carry a maximum delay of one core period on the
Gray pointers and the reset synchronizer inputs, with no hold check.

4. Power
========

The block's supplies are ``vccd1`` and ``vssd1``. The met5 straps are the
block's power pins and are fed by the chip grid from above. The static IR
drop limit of 3 percent per rail is the block's share, and the chip's own
drop adds to it.
