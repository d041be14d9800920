.. ============================================================================
.. p5_read_stage.rst : read data registers at their SRAM pins, to global route
.. ============================================================================

==================================================
P5 and P5b: read data registers at their SRAM pins
==================================================

Every sign-off of the layout so far misses setup at ss on the gather read
data paths: the SRAM gives its read data after the falling edge, and the
path from ``dout1`` to the ``bank_data`` register has half a cycle. In
runs S6 and S7 the worst such path ran from ``u_gather_bank0``'s
``dout1[1]`` through fourteen repeaters (``wire19270`` to ``wire19283``,
three ``buf_2`` and eleven ``buf_6``, each 0.22 to 0.32 ns at ss) and two
``buf_12`` to ``u_gather/bank_data[1]``. The repeaters are already in the
floorplan's database, from its repair on the unplaced design, and global
placement then put the ``bank_data`` registers beside the rotation that
reads all four banks. The RTL puts nothing between ``dout1`` and the
register (``ctx_gather.sv``), and the register's own path to the rotation
is a full cycle with over 5 ns to spare.

The trials ran on a third checkout of commit cc597fb whose build took
S5's synthesis and floorplan by their content stamps, with
``after_global_place.tcl`` and ``flow.mk`` changed as in section 3.

1. Change
=========

``read_stage_place.tcl``, sourced after global placement and before the
scan chains are stitched by location: each ``bank_data`` register of the
gather and the scatter (256) moves to the SRAM pin that drives its D
input, 12 um outside the macro (the halo is 10 um) on the pin's side. In
P5 the D input was found only through buffers; in P5b a chain of
single-load buffers between the pin and the register is removed as well
(117 buffers), since the register now sits at the pin. Legalization,
repair, the tree and the rest of the flow ran as committed.

2. Results
==========

Setup at ss in func mode with placement parasitics on the tree stage's
database (own OpenSTA session, the platform's layer values, 10 % late
derate on the SRAM cells), in ns; the global route as the flow ran it
(30 congestion iterations):

+------------------------------+--------+--------+------------------+
| Path (worst)                 | S5     | P5     | P5b              |
+==============================+========+========+==================+
| gather SRAM to bank_data     | +0.199 | +0.068 | +3.842           |
+------------------------------+--------+--------+------------------+
| scatter SRAM to bank_data    | +0.897 | +1.094 | +3.968           |
+------------------------------+--------+--------+------------------+
| gather bank_data to rotation | +7.269 | +5.882 | +5.718           |
+------------------------------+--------+--------+------------------+
| scatter bank_data to rotation| +6.020 | +5.057 | +4.951           |
+------------------------------+--------+--------+------------------+
| worst of the design          | +0.07  | +0.06  | +0.08            |
+------------------------------+--------+--------+------------------+
| global route overflow        | 0      | 94     | 0                |
+------------------------------+--------+--------+------------------+
| trees at placement, func ss: | 3.470 /| 3.439 /| 3.418 / 0.711,   |
| core, link insertion / skew  | 0.750, | 0.713, | 3.234 / 0.896    |
|                              | 3.225 /| 3.226 /|                  |
|                              | 0.834  | 0.935  |                  |
+------------------------------+--------+--------+------------------+

In P5 the registers sat at their pins, but the floorplan's repeater
chains stayed and global placement had spread them along the old route,
so the path went out and back (gather +0.068 ns), and global routing
overflowed. With the chains removed (P5b) the half-cycle paths gained
3.6 ns (gather) and 3.1 ns (scatter), the full-cycle paths to the
rotation lost 1.1 to 1.6 ns of their 5 to 7 ns, and global routing
ended without overflow with about the same wire length (4,689,143 um).

The trees of P5b were then judged at global route with global-route
parasitics (``make cts-judge``), but the machine that ran it was shut down
before the report was read, and no figure of it remains.

3. What follows
===============

P5b removes the cause of the setup misses that every sign-off has shown
on these paths. It changes the placement, so it needs the whole flow from
placement, the repair rounds and a full sign-off. The flow now sources
``read_stage_place.tcl`` in ``after_global_place.tcl`` as P5b did, and
stops if a ``bank_data`` register has no SRAM pin behind its D input; the
layout of S5 was built without it.
