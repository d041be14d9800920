.. ============================================================================
.. e11_e13_eco_limits.rst : the repair round's retry, detours and limit buffers
.. ============================================================================

===========================================================
E11 to E13 and Q7: the repair round's retry and load misses
===========================================================

Each run below used the repair round's scripts of the commit named, on a
database that an earlier run had built, in a second work tree and build
folder. Thread counts: four for E11 and E13, six (the flow's) for E12.
The slew and load counts in this record are the round's own counts (the
flow's SDC, both corners loaded, ``report_check_types``), not sign-off's.

1. DRT-1231 retry (E11)
=======================

Trial S11's first repair round had stopped in detailed routing with
``[ERROR DRT-1231] Pin u_status/vec_in_count\[3\]$_DFFE_PN0P_/RESET_B does
not have access point``, on a net that the round had not changed
(``runs/s10_route_detours.rst``, section 4). ``make eco`` now copies the
router's messages to a file (``utl::teeFileBegin``), and on DRT-1231 reads
the pins named there, destroys the wires of their nets and routes again,
at most three times (``eco_detailed_route`` in
``flow/scripts/eco_wires.tcl``, commit 316b27e). Any other error, a pin
that cannot be found, or a clock net stops the round.

The first version looked the cell up with the brackets unescaped and
stopped with ``DRT-1231 names pin ..., whose cell is not in the
design``; the database keeps the escaped name, which the committed version
tries first.

E11 ran the round again on S11's routed database, keeping S11's saved
repair sessions (``CTX_ECO_RESUME=1``), in 37 min 42 s:

- the main detailed route stopped with DRT-1231 on ``net18111`` (the
  RESET_B pin's net); its wire was destroyed, and the second attempt
  routed without a violation;
- the first antenna round's detailed route stopped the same way on the
  same net, and its second attempt routed too;
- three antenna rounds, 1,066 changed nets routed and 808 others moved,
  and the check against the source passed (1,080 clock nets and 9,006
  clock cells unchanged).

The round thus finishes where it used to stop. S11's tree itself was not
kept (its western region inputs over the slew limit, 16 pins in the
round's count), so E11 decides only the retry.

2. Detours and limits (E12)
===========================

Probe Q6 found the electrical misses of S10 on nets that the detailed
router had run far round (``u_regs/net12108``: 2,957 um for a pin box of
706 um; the net of ``dout1[9]``: 451 um for 94 um) and that the repair
sessions, which estimate a net from a Steiner tree, leave as they are.
The round's first session now writes the pins over a slew or load limit
in the source's extraction, before any repair. A signal net among them
that the repair does not change and whose wire is longer than 1.5 times
its pin box plus 100 um loses its wire in the main session and is routed
again from a new global route (commit 316b27e).

E12 ran ``make eco2`` with that commit on a copy of S10's routed database
(41 min 37 s for both rounds):

+----------------------------+-------------------------------------------+
| Round                      | What it found and did                     |
+============================+===========================================+
| first, source S10's route  | 25 pins over a limit on 19 nets: slew up  |
|                            | to 1.99 ns (``u_regs/place12108/A``), 11  |
|                            | scatter and gather SRAM ``din0`` pins     |
|                            | 0.76 to 1.02 ns, 4 ``dout1`` pins 0.04 to |
|                            | 0.10 pF. Five nets rerouted as detours:   |
|                            | ``net10713`` (``dout1[9]``), ``net18525``,|
|                            | ``net2427``, ``net2458``,                 |
|                            | ``u_regs/net12108``. After it: 4 slew and |
|                            | 1 load pins over, at ss.                  |
+----------------------------+-------------------------------------------+
| second                     | No detour left. After it: the same 4 slew |
|                            | and 1 load pins.                          |
+----------------------------+-------------------------------------------+

The pins left: ``clock_core_region_28/A`` and a diode on its net
(0.93 ns, a clock net, which no round may change), ``u_scatter/wire18190/A``
(0.84 ns; 1,455 um of wire for a 934 um box, under the detour rule),
``u_gather/u_gather_bank2/u_macro/din0[13]`` (0.76 ns; 860 um for a box
of 865 um) and ``dout1[16]`` of scatter bank 1 (0.04 pF). The repair with
its 30 % margin had read the last three under their limits.

3. Limit buffers (E13)
======================

From commit c666d21 the first session also gives one ``buf_4`` to each
non-clock net that the extraction puts over a limit and that design repair
leaves unchanged: midway between the driver and the loads over the slew
limit, driving those loads alone, or at a driver over its load limit,
driving every load. Diode pins are not taken over.

E13 ran one more round with these scripts on E12's final database, as a
variant of its own (13 min 45 s): three buffers (``wire18190``'s net,
``din0[13]``'s net, ``dout1[16]``'s net), 61 nets rerouted, the check
against the source passed, and after extraction the round counted only
the two pins of ``clock_core_region_28``'s net over the slew limit and
no load miss. Setup in func at ss read +0.072 ns, hold +0.287 ns at ss
and +0.054 ns at ff. E13 was a test of the scripts; the layout that
sign-off reads is built again by ``make eco2`` (run S13).

4. The tap wire routed alone (probe Q7)
=======================================

``clock_core_tap_28_net`` keeps its detour (4,134 um for a box of
1,751 um) through every round, since the rounds hold the clock wires. To
see whether the detour is forced by the nets around it, its wire was
destroyed on E12's final database, all nets were routed globally again and
the detailed router routed it alone with every other wire in place (a
script in the build folder, four threads): 4,206 um. Routed alone into
the finished layout it takes the same way round, so a reroute stage for
the tap wire was not built.
