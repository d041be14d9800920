.. ============================================================================
.. c2_clock_tree.rst : clock tree built from grouped taps
.. ============================================================================

==================================
C2: clock tree from grouped taps
==================================

Run C1 missed both clock limits in every mode. The clock paths of its
latest and earliest sinks were broken down cell by cell on a copy of the
placed database of run P2.

- The OCC took 0.70 ns (sdlclkp_1 0.27 ns, mux2_2 0.34 ns), and the trunk to
  the centre 0.83 ns.
- The tree builder added eight clkbuf_16 stages below the centre, 3.47 ns,
  about 0.37 ns each. The stages, not the wire, cost the time.
- The SRAM clock pins sat on a tree of their own and arrived 0.7 to 1.4 ns
  before the free flops, which set the core_clk skew.
- The tree builder moved the link root buffer to the middle of its sinks,
  so the link OCC's mux2_2 drove 1,119 um itself (1.32 ns). Gated FIFO words
  had two levels below their gate and arrived 0.3 ns late.
- In shift, scan_clk drove 1.75 mm to both OCCs, about 0.85 ns more.
- Nets made by the trunk script were not marked as clock nets, so the
  estimate wired them on met1.

Each fix below followed from one of these causes and was judged by itself
on the placed copy (func insertion and skew, in ns).

+---------------------------------------------------------+---------------+---------------+
| Change                                                  | core_clk      | link_clk      |
+=========================================================+===============+===============+
| first tree (C1)                                         | 5.005 / 1.394 | 4.656 / 0.620 |
+---------------------------------------------------------+---------------+---------------+
| link root buffer kept at the mux                        | 5.005 / 1.394 | 3.861 / 0.620 |
+---------------------------------------------------------+---------------+---------------+
| trunk nets marked as clock nets                         | 4.922 / 1.394 | 3.738 / 0.620 |
+---------------------------------------------------------+---------------+---------------+
| one clkbuf_16 per word gate, SRAM pins hung on leaves   | 5.253 / 2.375 | 3.533 / 0.403 |
+---------------------------------------------------------+---------------+---------------+
| fixed taps in the centre row, groups of at most 160     | 3.475 / 1.047 | 2.821 / 0.420 |
+---------------------------------------------------------+---------------+---------------+
| OCC mux sized to mux2_8, trunk buffers at the muxes     | 3.277 / 0.756 | 3.030 / 0.632 |
+---------------------------------------------------------+---------------+---------------+
| delay cells ahead of early taps, two rounds             | 3.233 / 0.349 | 2.683 / 0.253 |
+---------------------------------------------------------+---------------+---------------+

The flow's own tree stage with these scripts then gave the figures below,
measured from each clock pin through its OCC by ``clock_trial.tcl`` at ss.

+----------+-----------------------------+-----------------------------+
| Mode     | core_clk insertion / skew   | link_clk insertion / skew   |
+==========+=============================+=============================+
| func     | 3.233 / 0.322 ns            | 2.683 / 0.218 ns            |
+----------+-----------------------------+-----------------------------+
| capture  | 3.233 / 0.322 ns            | 2.683 / 0.218 ns            |
+----------+-----------------------------+-----------------------------+
| shift    | 3.013 / 0.322 ns            | 3.166 / 0.218 ns            |
+----------+-----------------------------+-----------------------------+

The tree has 1,336 clock cells (24,181 um2) against 1,758 before, and needed
617 hold buffers against 1,504. No clock load is over the 0.75 ns slew
limit. No floorplan change is needed to meet 3.5 ns under this estimate.

What was not run: these figures come from a copy of the P2 placement and
price clock wires as met4. With clock wires priced as met3 the core_clk
insertion rose to 3.676 ns, so it must be measured again after global
route and on the extracted layout. Routing congestion at the 106 taps in
the centre row was not checked, and the OCC pulse simulation must be run
on the resized mux. The measurement script had also dropped every sink
behind a clkdlybuf4s cell, which is corrected.
