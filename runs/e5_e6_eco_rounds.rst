.. ============================================================================
.. e5_e6_eco_rounds.rst : a second repair round, and cells kept from under held clock wires
.. ============================================================================

==================================================================
E5 and E6: a second round, and cells kept from under clock wires
==================================================================

Run S6 signed off the repair round E4 and found setup at ss 0.308 ns short
on three gather read data paths, 24 slew misses on nets with antenna
diodes, and three routing faults between nets that the round routed and
held clock wires (``runs/e4_eco_antennas.rst``). E5 tried a second round on
E4's result; E6 ran the first round again with new and moved cells kept
from under the clock wires on met1.

1. E5: a second round on E4's result
====================================

``make eco2`` (the variant ``eco2``, commit of this record) ran the repair
sessions on E4's final database with its own extraction, so that the nets
that E4 had changed and its diodes were seen as routed. From
``eco.txt`` (ss setup and hold, ff setup and hold, in ns):

+------------------------+------------------------------------------------+
| Session                | Before / after                                 |
+========================+================================================+
| flow (design repair)   | slew misses at ss cleared on the estimate;     |
|                        | hold at ss +0.305 to +0.228                    |
+------------------------+------------------------------------------------+
| func (setup, hold)     | setup at ss -0.308 to +0.019 (estimate)        |
+------------------------+------------------------------------------------+
| capture, shift         | no change needed                               |
+------------------------+------------------------------------------------+

Its main detailed route found no marker, but its first antenna round moved
the buffer ``place16730``, on the failing gather path, by about 1,000 um
toward its flop, and that round's detailed route stayed at 5 markers from
its 8th iteration on. The markers were shorts and spacing faults between
data nets and held clock wires on met1: E4's two (``write_data[68]`` and
``net15229``) and a new one (``u_status/net17145`` against
``clock_core_leaf_150_net``, not traced further). E4's two lie at the
pins of cells that its repair added or resized under the held wire. The
run was stopped there, and nothing of it was signed off.

So the router does report such faults when it routes near them, and
cannot clear them while the clock wire is held: at least E4's two come
from where the cells were legalized, not from routing.

2. E6: new and moved cells kept from under the clock wires on met1
===================================================================

``flow/scripts/eco_clock_shapes.py`` writes the held clock wires' shapes on
met1 (36,036 of them on S5: path segments at their width, via shapes and
patches). While the round legalizes its new and resized cells, while an
antenna round legalizes a moved buffer, and while ``repair_antennas``
places its diodes, each shape is a hard placement blockage; the
blockages are removed afterwards, and the round stops if a cell that was
free to move overlaps a shape. On E4's database the shapes cover both
cells at E4's met1 faults (``u_gather/u_gather_bank2/wire21804`` and
``place15230``).

The overlap check (``eco_cells_on_clock_shapes``) was run once on a bad
input: E4's final database with its shapes file and the cells
``wire21804``, ``place15230`` and ``place15231``; it named the first two,
the cells at E4's met1 faults.

E6 ran the first round again with this change (``CTX_ECO_RESUME=1``, E2's
repair sessions kept, variant ``eco6``).

In the main session the legalization moved the 435 new and resized cells
with 36,036 blockages in place, and no cell that was free to move ended
over a clock shape. Antenna round 1 found 32 nets over the rule, moved two
buffers (``u_regs/place12121`` and ``place17851``) and routed clean; round
2 found 2 nets and routed clean; round 3 found none. The run then stopped
with an error in the second round's session after it had written its
database, because ``eco_antenna.tcl`` had been edited while that session
read it (the move rule below); round 3 and the finish were run by hand
with the same scripts from that database, and round 3 found no net over
the rule, so the changed rule was not used. ``eco_check.tcl`` passed:
1,070 clock nets and 8,999 clock cells equal to the source. The router's
own check (``drt::check_drc``) on the result, with the clock wires typed
ROUTED, found no fault between two nets, where it had found E4's two.

The move rule changed after round 2: a buffer already within 300 um of
its gate moves to half its distance from the gate (``net15718``'s
buffer was already near its gate in round 2).

3. Sign-off of E6 (run S7)
==========================

``signoff run signoff/ashtarak_ctx.toml -D stage=eco6`` from a second
checkout with the scripts of this record, 54 min 22 s: SIGNOFF FAIL,
failed ``routing``, ``drc``, ``slack``, ``rebuilt`` and ``record``; open
``clocks`` and ``electrical``; ``lvs`` passed (the short of S6 is gone)
and so did ``frozen``. ``rebuilt`` compared the committed views with
those built from E4, so it says nothing of E6; ``lock`` had no lock to
compare from that checkout.

- setup at ss, func and capture: -0.270 ns, 3 endpoints, the same gather
  read data paths; hold met in every mode and corner.
- slew at ss: 24 pins, 0.836 ns, on nets with antenna diodes.
- routing and DRC: 9 and 4 met3 spacing faults between two wide clock
  nets (``clock_core_tap_24_net``, ``clock_core_tap_32_net``, both with
  the tree's non-default rule) and two data nets that the round routed
  (``u_regs/net12101``, the input of the buffer moved in antenna round
  1, and ``u_aligner/net14409``). The data wires ran 0.215 um from the
  wide clock wires, under met3's 0.3 um.

4. E7: a second round on E6, and its sign-off (run S8)
======================================================

``make -o eco eco2 CTX_ECO_VARIANT=eco6`` (the second round on E6's
database, from the same second checkout) took 50 min 53 s. Its sessions
cleared the slew misses and brought func setup at ss from -0.270 to
+0.012 ns on their estimate; 105 nets and 45 cells changed, one antenna
round, the clock check passed. ``signoff run ... -D stage=eco2 --only
slack,electrical,clocks,frozen,routing,antenna`` (S8): setup at ss
-0.125 ns on one endpoint (``u_gather_bank0`` ``dout1[3]`` to
``bank_data[3]``), hold met everywhere, no slew or load miss (the
pending slew row then has nothing under it), ``frozen`` and ``antenna``
passed, and ``routing`` failed on E6's met3 faults, which the second
round carried over. DRC and LVS were not run on E7.

5. Wide clock wires kept clear (probe Q5)
=========================================

On E6's held database, the wires of ``u_regs/net12101`` and
``u_aligner/net14409`` were destroyed and routed again in a new session
with routing obstructions over the met3 and met4 shapes of the 128 clock
nets that carry the non-default rule (10,750 shapes, widened by 0.3 um).
The detailed route converged to no marker, and the two nets' met3 shapes
then kept 0.685 um from the wide clock wires, where they had kept 0.215
um. The round's scripts now put these obstructions in place around every
detailed route of the round (``eco_obstruct_wide_clocks``).

6. E8: the first round with both changes
========================================

E8 ran the first round on S5 with the met1 blockages and the obstructions
over the wide clock wires (variant ``eco8``, a third checkout of the
scripts of this record). The machine that ran it was shut down before the
round ended, and no figure of it remains. The round with both changes is
run again on the layout with the read data registers at their SRAM pins
(``runs/p4_read_stage.rst``).
