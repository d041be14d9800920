.. ============================================================================
.. h3_readback_s10.rst : views of the S10 layout read back
.. ============================================================================

======================================
H3: views of the S10 layout read back
======================================

``make handoff-copy`` wrote the views from the second repair round's
database of run S10 (commit 8ae3d31) and copied the small text views into
``views/``. Sign-off of the same layout (run S12) then passed ``rebuilt``
(9 of 9). ``make handoff-readback`` read the views back in 1 min 45 s.
The layout is not signed off, so these views are those of the best routed
database, not of a closing one.

1. Read-back
============

Each view was read by the tool that uses it. The results are summarized
below.

+----------------------+------------------------------------------------------+
| View                 | Result                                               |
+======================+======================================================+
| GDS (KLayout)        | 8 SRAM instances of 8, 161 SRAM cells of the kit's   |
|                      | GDS, none missing or changed; top cell box           |
|                      | 3,450.46 x 1,738.08 um, equal to the LEF's size      |
+----------------------+------------------------------------------------------+
| LEF (OpenROAD)       | 665 pins; the pin order file's 663 signal pins       |
|                      | agree with it; every interface on its planned side   |
+----------------------+------------------------------------------------------+
| Liberty, ss tt ff    | 665 pins and 19 buses, no name differs; VDD and VSS  |
| (OpenSTA)            | are inputs in Liberty and inout in the LEF           |
+----------------------+------------------------------------------------------+
| Netlist and SPEF,    | 47,453 instances, 46,466 nets, 663 ports linked; no  |
| every corner         | warning while reading; 311 drivers unannotated, all  |
|                      | without a load                                       |
+----------------------+------------------------------------------------------+
| SDC, each mode       | no warning; func has axi_clk, core_clk and link_clk, |
|                      | shift and capture core_clk, link_clk and scan_clk    |
+----------------------+------------------------------------------------------+

2. Timing view against flat timing
==================================

The method is that of run H1, section 5. The ss view's port arcs and the
flat paths on the netlist, the ss SPEF and the func SDC are compared in
three passes (ns).

+-----------------+-------------------+--------+-----------+-----------+------------+
| Arc             | Worst port        | View   | Flat, as  | Flat, no  | Flat, no   |
|                 |                   |        | handed    | driver    | driver or  |
|                 |                   |        | off       |           | derate     |
+=================+===================+========+===========+===========+============+
| vec_in setup    | vec_in_start      | 0.757  | 1.048     | 1.017     | 0.757      |
+-----------------+-------------------+--------+-----------+-----------+------------+
| link_rx setup   | link_rx0_valid    | -0.702 | -0.595    | -0.554    | -0.702     |
+-----------------+-------------------+--------+-----------+-----------+------------+
| vec_out clock   | vec_out_data[67]  | 4.587  | 4.899     | 4.816     | 4.587      |
| to output       |                   |        |           |           |            |
+-----------------+-------------------+--------+-----------+-----------+------------+
| link_tx clock   | link_tx2_data[21] | 3.944  | 4.237     | 4.142     | 3.945      |
| to output       |                   |        |           |           |            |
+-----------------+-------------------+--------+-----------+-----------+------------+

As in H1, the view equals the flat timing without the input driver and
the 5 % derate (within 1 ps), and it is up to 0.31 ns optimistic against
the flat paths as handed off, so the interfaces must be signed off flat.
The worst slacks as handed off are +2.769 ns (vec_in), +4.283 ns
(link_rx), +5.248 ns (vec_out) and +5.331 ns (link_tx). The view's clock
tree paths are 0.227 to 3.764 ns for core_clk, 0.233 to 2.918 ns for
link_clk and 2.669 to 3.027 ns for axi_clk.

3. Not checked
==============

The views were not read by a chip-level flow. The Liberty views model the
functional mode only; scan shift and capture at the top rest on the SDC
files and the netlist.
