.. ============================================================================
.. e3_eco_routing.rst : repair round with the clock wires held as FIXED wires
.. ============================================================================

=================================================================
E3: repair round on S5, clock wires held, changed nets routed
=================================================================

Run E2 repaired every sign-off mode on the routed database of S5, but could
not route the changed nets around 38,000 held wires. E3 keeps E2's repair
sessions (their databases were reused with ``CTX_ECO_RESUME=1``) and routes
the changed nets on the flow's own database instead. The round's scripts
are those of commit 216a934; the tries E3a to E3e ran earlier forms of
``flow/scripts/eco.tcl`` that the list below describes, and the count of
clock nets without a wire after each step was added after E3e.

1. How the round routes
=======================

The detailed router reads a net whose wire has the type FIXED as fixed and
never rips it up, while every other net with a wire keeps it in its first
iterations and may be moved later to clear a marker. So:

- ``flow/scripts/eco_wire_type.py`` gives the 1,070 clock nets' wires the
  type FIXED in a Python session, and the type ROUTED back after routing.
  It decodes each wire and encodes it again, reading a rectangle step's
  offsets from the wire data words because ``dbWireDecoder getRect`` takes
  reference arguments in Tcl and in Python alike, and it compares every
  wire word by word with what it was, the type bits of the path steps
  aside. On the clock nets of S5 the two passes changed 63,976 path steps
  each and gave back the same words. Given a list that names a net the
  database does not hold, it stops with exit status 1 and writes no
  database (tried once on the repaired database of E2).
- The main session removes the fillers, legalizes the 435 new and resized
  cells with every other cell locked, destroys the wires of the 997 nets
  whose pins changed, and routes every net globally, so that each changed
  net has guides; the other nets keep their wires. A changed net left
  without a guide would get guides over the box of its pins' shapes,
  widened to whole global-route cells, on met1 to met3; in E3e there was
  none.
- ``detailed_route`` then routes the nets without a wire, antenna repair
  follows as in the flow, and the round compares every net's wire with the
  one it had before detailed routing, to name the nets that the router
  moved besides the changed ones. ``eco_check.tcl`` compares the result
  with the source's snapshot, clock wires word by word.

2. Tries
========

- E3a: the detailed route ended with no violation in 20 minutes (5,890
  markers after the first iteration, 954 after the second), and antenna
  repair then stopped: the global router took the clock nets, whose net
  type had been set to FIXED as well, for nets without a detailed route
  and could not give them a wire (ANT-0016). The Python session now sets
  the type of the wire's path steps only.
- E3b: in place of a full global route, an incremental one was started
  before the legalization, and each changed net was named to it by taking
  one pin off and on again. It routed 448 nets. Routing and two antenna
  rounds then ended with no violation (7 and then 1 antenna net), and the
  round stopped at ``design_is_routed``: 66 changed nets had no wire,
  because they had no guide. They are nets that the repair sessions added
  before the global router was watching: hold buffers' nets, long repeater
  nets of design repair, and one clone that setup repair left driving only
  antenna diodes. A second incremental pass, with the nets' cells moved
  off and back, routed none of them.
- E3c: guides over the box of the pins' cells for those nets. The detailed
  route stalled at about 100 to 250 markers, nearly all shorts between
  three nets and two SRAMs (``u_gather/u_gather_bank1/u_macro``,
  ``u_scatter/u_scatter_bank3/u_macro``): a guide from an SRAM pin's cell
  covers the macro. It was stopped.
- E3d: guides over the pins' own shapes. The same three nets stalled the
  route at about 170 markers, because two of them run from one side of an
  SRAM to the other, so even the box of their pins covers the macro. It
  was stopped, and the round now routes every net globally (E3e).
- E3e: every net routed globally (32 s), after which no changed net
  lacked a guide. The detailed route went from 7,483 markers after its
  first iteration to 1,150, 915, 23 and 6, and ended with none after 1,067
  s. Antenna repair then found 31 nets (84 diodes, with one GRT-0243
  warning, a net that already carries diodes), and its detailed route
  ended clean (949 s). The next four rounds found 2, 1, 1 and 1 nets (7, 6,
  6 and 6 diodes), each route again clean (634, 534, 647 and 648 s). The
  round then stopped at ``design_is_routed``:

  .. code-block:: text

     [WARNING ODB-0232] Net clock_core_word_32_net is not routed.
     ...
     [WARNING ODB-0232] Net clock_link_leaf_34_net is not routed.
     Error: eco.tcl, 343 eco: the design has unrouted nets

  21 clock nets (17 core word nets, two core leaves and two link leaves)
  had no wire at all in the database written just before the check, and
  none of them carries a diode. The antenna left open is on ``net21714``,
  a net of the repair into ``u_gather/bank_data[38]``: 35 diodes and a
  met1 side-area ratio of 3,753.67 against 2,773.88.

3. Where this leaves the round
==============================

The clock wires held as FIXED wires and a global route of every net make
the changed nets routable: the first detailed route of E3e converged in 18
minutes with no marker, against the non-converging held-wire routing of
E2. The round is still not in the chain that ``make signoff`` runs (the
sign-off configuration and the hand-off read the flow's final database of
S5), for two reasons found in E3e:

- 21 clock nets lost their wires. E3f, the same round with the clock nets
  without a wire counted after each step, found none after the global
  route and none after the first detailed route, and all 21 after the
  first ``repair_antennas``. On the repaired database before routing,
  ``check_antennas`` names the same 19 data nets, and no clock net,
  whether the clock wires are FIXED or ROUTED; the 31 nets that it found
  after the detailed route were not listed by name. In E3e the detailed
  routes after the antenna repair did not route the 21 nets again. The comparison with the
  source's snapshot (``eco_check.tcl``) would have failed on them as well.
  E3g locked every placed cell around ``repair_antennas``, in case the
  legalization of its diodes had moved the clock nets' flops; it placed 10
  cells as before and the same 21 clock nets lost their wires, so the
  cause is elsewhere in the antenna repair and the lock was not kept. E3f
  and E3g were stopped after that step. A last session (E3h) wrote the
  database after the first detailed route and ran the antenna step alone:
  ``check_antennas`` named 31 nets, all of them data nets; ``repair_antennas
  -iterations 1`` inserted 84 diodes, legalized 10 cells and took the wires
  of the same 21 clock nets, which kept their guides (53 to 61 each) and
  the net type ROUTED. Why the repair takes those wires is not found yet. The next try keeps the clock nets
  out of the antenna repair, or lets the detailed router route them again
  where the repair took their wires, and checks them against the snapshot.
- One antenna violation is left after five rounds, on a long met1 run of a
  repair net whose diodes no longer help.

Not done: the hold and setup slack after the round, the own clock report
before and after it (``make eco-clock-report``) and the check of the wires
against the snapshot, because the round did not reach them.
