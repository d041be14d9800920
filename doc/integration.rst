.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

=========================
Ashtarak-CTX integration
=========================

1. Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff/`` from the
final routed database. They are not kept in the repository. Each timing
view is written in a session that loads only its own corner, so that the
fast view does not carry slow delays.

+-----------------------------------+--------------------------------------------+
| View                              | Contents                                   |
+===================================+============================================+
| ``ashtarak_ctx.gds``              | layout with the SRAM macros merged         |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx.lef``              | abstract, signal pins on met2 and met3,    |
|                                   | VDD and VSS pins on the met5 straps,       |
|                                   | obstructions on li1 to met5                |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx.<corner>.lib``     | timing views for ss_100C_1v60,             |
|                                   | tt_025C_1v80 and ff_n40C_1v95, func mode,  |
|                                   | propagated clocks                          |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx.v``,               | final netlist with scan, without and with  |
| ``ashtarak_ctx.pg.v``             | supply pins, antenna diodes kept           |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx.<corner>.spef``    | parasitics at maximum, nominal and minimum |
|                                   | RC                                         |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx_<mode>.sdc``       | constraints for func, shift and capture,   |
|                                   | each standalone                            |
+-----------------------------------+--------------------------------------------+
| ``ashtarak_ctx.pins.txt``         | pin, direction, edge, layer and position   |
+-----------------------------------+--------------------------------------------+
| ``occ_sim.txt``                   | pulse simulation of both OCCs at ss and ff |
+-----------------------------------+--------------------------------------------+

The parasitics come from OpenRCX with the kit's maximum, nominal and
minimum rules. The via resistances are the kit's nominal values at every
corner, as in the sign-off timing. The timing views should be read with
propagated clocks, because with ideal clocks the model's clock insertion is
taken off the output arcs. The hand-off constraint files name the register
whose clock arrival the port budgets count from, in place of the helper
that the block's own constraint files source.

2. Clocks and modes
===================

The block expects core_clk and link_clk straight from their PLLs, axi_clk
from a divide-by-two of core_clk with its rising edges aligned to core_clk
at the block pins, and scan_clk from the tester. The OCCs are inside the
block, so the chip's own test controller drives only test_mode and scan_en.
test_mode is static in every mode. scan_en falls while scan_clk is low, and
each OCC then gives two pulses of its own clock. Each scan chain begins at
a head register and ends at a tail register of the axi domain, so a chain
of N registers needs N + 2 shift clocks, and the scan ports meet only
registers that scan_clk clocks in test mode.

3. Constraints
==============

The constraint files in ``constraints/`` are written for the block pins and
are arranged by clock and interface. Port delays count from the mean clock
arrival at the port registers. The link clock is asynchronous to the core
clock, and the crossings carry a maximum delay of one core period on the
Gray pointers and the reset synchronizer inputs, with no hold check.

4. Power
========

The block's supply nets are VDD and VSS, which the SRAMs know as
``vccd1`` and ``vssd1``. The met5 straps run east to west across the block
at 27.2 um pitch and are its power pins. The chip is expected to feed them
from a ring around the block at both ends of every strap, and the static
drop check assumes exactly those feed points
(``signoff/ashtarak_ctx.power.toml``, written by
``flow/scripts/power_sources.tcl``). The limit of 3 percent per rail is
the block's share, and the chip's own drop adds to it.
