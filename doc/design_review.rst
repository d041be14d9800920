.. ============================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ============================================================================

=============
Design review
=============

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Each finding below was shown with a failing case, and the plan was
changed unless a reason is given. The last column names the testbench run
(``+test=NAME``) or flow run that covers the case.

+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID  | Failing case                                | Severity | Fix                                      | Covered by                     |
+=====+=============================================+==========+==========================================+================================+
| R1  | A link that is never popped fills with      | high     | A searching link pops and discards until | ``link_events``,               |
|     | samples after a mid-symbol reset, late      |          | a start flag; a waiting header is        | ``reset_link``, aligner model  |
|     | header or drop, and is late for good.       |          | dropped as early at depth less 4.        |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2  | A fixed 16-cycle stall timeout cuts the     | high     | A link is dropped only when empty while  | ``skew``                       |
|     | skew tolerance to 12 words.                 |          | another holds depth less 6 words.        |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3  | A gapped vec_in tile followed by a gap-free | high     | A tile is 256 consecutive words; a       | ``vec_in``                     |
|     | one gives the second about 58 cycles of     |          | gapped tile is counted and sent as       |                                |
|     | latency.                                    |          | zeros.                                   |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4  | The vec_out cadence jitters by a cycle, so  | medium   | A tile may start 4 cycles ahead of its   | ``loopback_fast``,             |
|     | a fixed-delay precoder returns tiles 319    |          | slot.                                    | ``loopback_slow``              |
|     | cycles apart.                               |          |                                          |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5  | A reset of one domain leaves the aligner    | high     | A FIFO cleared by either reset flags the | ``reset_core``,                |
|     | out of step by 70 to 100 samples.           |          | other side, which ends the symbol and    | ``reset_link``, ``reset_axi``  |
|     |                                             |          | searches again; header times readable.   |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6  | Raising SYM_OFFSET fires a second strobe    | medium   | A new offset lengthens the interval to   | ``offset``                     |
|     | too soon and cuts the running symbol.       |          | the next strobe.                         |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7  | Shift mode had no clock limits for the OCC  | medium   | core_clk and link_clk are limited in     | ``signoff run --early`` in CI  |
|     | flops and scan ports had no budget.         |          | every mode; scan ports budgeted at 16 ns.| (sdc, constrained in all three |
|     |                                             |          |                                          | modes), slack per mode in S1   |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8  | The outline was too small for 46 percent    | high     | Core about 3,450 by 1,725 um, west       | runs P1 and P2 (outline from   |
|     | utilization and the west column could not   |          | column 440 um, set from the first        | synthesis), G2, utilization    |
|     | hold the receive FIFOs.                     |          | synthesis.                               | check                          |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9  | A corner transmit FIFO flop gave 3.1 to 3.6 | medium   | No core_clk register in the corners,     | clock tree trial (C1, C2),     |
|     | ns of insertion with the OCC.               |          | OCCs at their pins, scripted trunk.      | clock report per mode and      |
|     |                                             |          |                                          | corner on the routed layout    |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10 | A latency that alternates within a run      | medium   | Every run prints least and most latency; | planted fault                  |
|     | would pass the latency goal.                |          | their spread over all runs must be 0.    | ``latency_alternate``          |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11 | The latency is defined between internal     | medium   | The block measures it into LATENCY, and  | every run's latency figures    |
|     | events that the testbench cannot see.       |          | the RTL asserts it.                      | and the RTL assertions         |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R12 | The latency was counted as six stages but   | low      | Every stage is a register; latency is    | ``workload`` latency figures   |
|     | budgeted as five registers.                 |          | exactly 6.                               |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R13 | Most read address pins face away from the   | low      | addr1[8:2] registered in the gap; SRAM   | sign-off electrical check on   |
|     | channel, and the SRAM pin slew limit is met |          | pin slew set in the constraints.         | the listed SRAM pins (S1),     |
|     | by no cell.                                 |          |                                          | global route overflow (G2)     |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R14 | A 60 um channel between the rows would      | medium   | 60 um between neighbours in a row; the   | floorplan check, global route  |
|     | carry both read paths at 98 percent.        |          | central channel is about 590 um.         |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R15 | Dropping a lagging link lets the others     | high     | The aligner paces beats at four in five  | ``skew``, tile handoff model   |
|     | drain 30 cycles early, so later vec_in      |          | cycles, also on zero lanes.              |                                |
|     | tiles break the schedule for all lines.     |          |                                          |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R16 | After a reset of one domain the framer      | high     | The scatter ignores vec_in until         | ``reset_link``, ``reset_core`` |
|     | completes a frame with the wrong tones.     |          | vec_in_start; the framer abandons its    |                                |
|     |                                             |          | frame; a start always begins a frame.    |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R17 | After a late tile, 316-cycle spacing lets   | high     | The slot moves with a late tile:         | ``vec_in``                     |
|     | tiles outrun the links until a buffer is    |          | ``max(slot, start) + 320``, carried      |                                |
|     | overwritten.                                |          | across symbols.                          |                                |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+
| R18 | A healthy link can overflow by one word     | medium   | Drop at depth less 6; a loss travels     | ``skew``, ``link_events``,     |
|     | while a stalled one is being dropped.       |          | with the next word and drops the link.   | ``loopback_slow``, ``offset``, |
|     |                                             |          |                                          | ``errors``, aligner model      |
+-----+---------------------------------------------+----------+------------------------------------------+--------------------------------+

2. Not changed
==============

The cell limit stays at twice the planned 39,000 instances. The planned size
is an estimate of placed instances, and synthesis settings alone move the
count by half, so the limit guards against a runaway netlist. The size is
measured by the project's own count against 39,000.

Clock insertion and skew are measured per mode by the project's own script,
because the sign-off figures count only the registers of one level and not
the path from the pin through the OCC.

The scatter's count of cycles since the base stops at -1,024, so a tile's
base lies no more than 1,025 cycles after its start. The slot rule of the
interface specification, section 5.1, includes this bound (W3).
Without it, a burst of N short tiles would hold the slot 320N cycles ahead,
and the precoder's next tiles at its usual cadence would be discarded until
then.

3. Open weaknesses
==================

The weaknesses below were found by tests, models or reasoning after the
review and are not yet removed. Each is listed with what was seen.

+-----+---------------------------------------------+-------------------------------------------------+
| ID  | Weakness                                    | What was seen or reasoned                       |
+=====+=============================================+=================================================+
| W1  | The pace equals the nominal link rate, so a | With link_clk 500 ppm fast, a link overflowed   |
|     | link clock faster than nominal gains words  | within one symbol at depth 16. The              |
|     | in its receive FIFO over a symbol.          | specification requires frequency-locked clocks, |
|     |                                             | and the bench runs at 100 ppm.                  |
+-----+---------------------------------------------+-------------------------------------------------+
| W2  | A link clock slower than nominal eats the   | With link_clk 500 ppm slow, the scatter's       |
|     | scatter drain margin over a symbol.         | latency assertion fired at depth 32.            |
+-----+---------------------------------------------+-------------------------------------------------+
| W4  | Synthesis merges the read and write address | Settled. The plan now places one register per   |
|     | bits that the four banks share, so the      | shared bit near the middle of each row, outside |
|     | planned register beside each macro's        | the blocked bank gaps, where run S2 has them.   |
|     | addr1[8:2] pins did not exist.              | Their paths to addr1[8:2] had +6.53 ns of setup |
|     |                                             | slack (ss) and +0.17 ns of hold slack (ff),     |
|     |                                             | estimates on the SRAM's typical view.           |
+-----+---------------------------------------------+-------------------------------------------------+
| W5  | The loss cases M6 and M7 of the models are  | Which word is lost depends on the pointer       |
|     | not in the bench.                           | synchronizer's phase, so no port stimulus gives |
|     |                                             | a fixed result.                                 |
+-----+---------------------------------------------+-------------------------------------------------+
| W7  | Two mutants survive (31 and 111).           | Mutant 21 is caught since the reset_core run    |
|     |                                             | sends 16,383 frames. The reasons for the other  |
|     |                                             | two are in the run record M1.                   |
+-----+---------------------------------------------+-------------------------------------------------+
| W8  | The clock tree meets insertion and skew     | core_clk 3.23 ns and 0.32 ns on the placed      |
|     | only under the placement estimate.          | design (run C2), but 3.702 ns and 1.197 ns at   |
|     |                                             | ss with extracted parasitics (run S2). The tap  |
|     |                                             | delays balance only each tap's latest sink.     |
+-----+---------------------------------------------+-------------------------------------------------+
| W9  | Slew misses on nets with antenna diodes and | 366 pins over 0.75 ns and 8 SRAM read data pins |
|     | SRAM read data loads stand after routing.   | over 27.56 fF (run S2). The repair round fixed  |
|     |                                             | most but moved clock nets (run E1).             |
+-----+---------------------------------------------+-------------------------------------------------+


4. Clock plan review
====================

The clock structure of run C3 (trial C3c) was given, with the
specification's clocking section, to one reviewer who had not worked on it,
before it went into the flow. The findings and what followed are listed
below. Severity B marks a finding that would break the specification or
sign-off.

+-----+----------------------------------------------+-----+-----------------------------------------------+
| ID  | Finding                                      | Sev | What followed                                 |
+=====+==============================================+=====+===============================================+
| K1  | The plan's own placed figures (3.76 ns, 0.80 | B   | The trunk was restaged (K2) and the transmit  |
|     | ns skew) already miss the limits, and sizing |     | FIFOs were fenced (K6). Sizing now targets    |
|     | only slows taps, so the late word gates are  |     | the latest tap of any kind. Figures of the    |
|     | never brought in.                            |     | built tree: run S3.                           |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K2  | One trunk buffer drives every group tap (0.8 | B   | Root buffers beside the mux drive the wire to |
|     | to 1.3 pF), near its 1.02 pF limit.          |     | the centre; trunk buffers there drive at most |
|     |                                              |     | six taps each (C3d).                          |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K3  | In shift, link insertion counts from the     | B   | Measured per mode by ``make cts-judge`` and   |
|     | scan_clk pin through 1.7 mm of inverters     |     | the clock report (run S3). Not fixed.         |
|     | and is near the limit.                       |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K4  | Link skew has 0.06 ns to spare, and the      |     | The spread within a tap stayed 0.11 to 0.12   |
|     | spread within a tap is not controlled.       |     | ns in every trial (C3).                       |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K5  | Weak tap sizes act as delay cells, may break |     | Sizes are held to clkinv 16 to 2 and clkbuf   |
|     | capacitance and slew limits, and behave      |     | 16 to 4, with each tap's slew under 0.45 ns   |
|     | differently at ff.                           |     | at ss. ff is judged by the clock report.      |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K6  | The late transmit FIFO word gates sit in the |     | The transmit FIFOs share the channel region   |
|     | south-west corner, and two link read sides   |     | with the status counters, at the west end of  |
|     | in the middle of the channel, against the    |     | the channel. A second region for the vec_in   |
|     | floorplan's regions.                         |     | registers stopped global placement (GPL-0301) |
|     |                                              |     | and was dropped.                              |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K7  | Gate trunk buffers drive 2.6 mm unbuffered   |     | With the FIFOs fenced, the gate groups lie    |
|     | through a macro gap.                         |     | about 1 mm from the centre.                   |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K8  | The axi stages need 1.6 mm of wire in the    |     | The axi tree is balanced to the core mean.    |
|     | north strip, and the core mean is a poor     |     | Hold between the domains is judged by         |
|     | target.                                      |     | sign-off at ff.                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K9  | The OCC takes 0.76 ns of the 0.8 ns budget,  |     | The OCC flops hang on the pin clock ahead of  |
|     | and its flops must stay out of the skew.     |     | the gate and are left out of every tree, as   |
|     |                                              |     | the clock report says.                        |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| K10 | Global route parasitics ignore the double    |     | The clock report runs on extracted            |
|     | width rule and detours, so the tree must be  |     | parasitics of the routed layout in every      |
|     | judged again after extraction.               |     | mode at ss and ff (run S3).                   |
+-----+----------------------------------------------+-----+-----------------------------------------------+

5. Review of the changed clock plan
===================================

The tree that run S36 builds was given, with the specification's clocking
section and the figures of S34, to one reviewer who had not worked on it.
Against the plan of section 4 it keeps the root nets on the trunk wiring
rule, sizes taps and region inverters for the latest mean within the
target, puts a sized clock buffer ahead of each early link group tap and
clusters again a leaf that port moves take over its limits. The reviewer
read the clock stage's scripts, the run records of S30 to S35 and the
limits, and ran no tool. The findings and what followed are listed below.
Severity B marks a finding that would break the specification or sign-off.

+-----+----------------------------------------------+-----+-----------------------------------------------+
| ID  | Finding                                      | Sev | What followed                                 |
+=====+==============================================+=====+===============================================+
| L1  | Every change was already in S34, whose       | B   | Built as S36, and the own clock report's      |
|     | routed figures miss four limits at ss, and   |     | table for every mode and both corners is in   |
|     | no change acts on them.                      |     | its record. The misses stay listed.           |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L2  | Only the core tap buffers have moved core    | B   | Not changed. S35, which had them, did not     |
|     | skew (0.566 ns at the estimate in S35), and  |     | route in the repair round. The comment that   |
|     | S35 has no routed clock figure.              |     | cited S35's clock figures was corrected.      |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L3  | A tap within 30 ps of the target may take a  | B   | Not changed. Listed as a next step: taps      |
|     | smaller, later size, so the latest tap can   |     | within the target keep full size, and the     |
|     | grow by 30 to 60 ps.                         |     | latest core branch is read stage by stage.    |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L4  | scan_clk takes 1.0 to 1.2 ns from its pin to | B   | Not changed. The second inverter beside the   |
|     | the link OCC's mux output against the OCC's  |     | mux, so that the mux sees a sharp edge, is a  |
|     | 0.8 ns budget, and the mux sees the slow     |     | next step. More stages made shift later       |
|     | edge of the last 850 um.                     |     | (T10a).                                       |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L5  | With every link group tap buffered, a word   | B   | Not changed. Listed as a next step, with the  |
|     | gate branch sets link insertion, and one     |     | link centre weighted by flops.                |
|     | buffered tap stays 0.52 ns early.            |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L6  | The wide rule sets width and spacing, not    |     | The root nets' layers in S36 are given in its |
|     | layers, and rests on one session (Q13).      |     | record.                                       |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L7  | The sizing works to 20 and 30 ps on a met3   |     | Not changed. The per-tap error of about 0.1   |
|     | estimate that is off by about 0.1 ns per     |     | ns was measured in probe Q9.                  |
|     | tap.                                         |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L8  | Port moves and leaf splits come after the    |     | Not changed. The comment on where new leaves  |
|     | sizing and are not measured again.           |     | stand was corrected. Sign-off's port skew     |
|     |                                              |     | item judges the result.                       |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L9  | The axi stages come in 0.4 ns steps, and     |     | Not changed. The axi offset is judged by      |
|     | their nets carry neither the wide rule nor   |     | setup and hold at ss and ff in sign-off.      |
|     | diodes.                                      |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| L10 | The repeater procedure of the tree script is |     | Removed.                                      |
|     | never called.                                |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+

6. Review of the taps beside remote regions
===========================================

A change to the trunk shape was given, with the specification's clocking
section and the plan of section 5, to one reviewer who had not worked on
it, before it was built. A region in the strip north of the gather row or
south of the scatter row, behind a macro as seen from the centre, takes
its tap in that strip beside it, and one trunk cell at the centre drives
the single wire through the row to the taps of its group. The reviewer
read the specification, the plan, sections 4 and 5 above and the tree
script's change, and timed the clock stage's database of trial T11 and
that of S36's tree in sessions of its own, at the stage's placement
estimate at ss. The findings and what followed are listed below, with
severity as in section 5.

+-----+----------------------------------------------+-----+-----------------------------------------------+
| ID  | Finding                                      | Sev | What followed                                 |
+=====+==============================================+=====+===============================================+
| M1  | A clkbuf_16 trunk buffer driving six clkinv  | B   | Each remote group is driven by a clkinv_16    |
|     | taps over 1,719 um of wire reaches 0.888 ns  |     | trunk cell, and its taps are clock buffers,   |
|     | at its output and 0.912 ns at the taps.      |     | which keeps the polarity and loads the wire   |
|     |                                              |     | less. Tap sizing also holds a remote tap's    |
|     |                                              |     | input slew under 0.45 ns (T11b).              |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| M2  | With groups of 1,500 um, region 41 is fed    |     | Groups span at most 600 um (eight groups in   |
|     | 1,719 um east and then 459 um back west, and |     | T11b).                                        |
|     | becomes the latest sink.                     |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| M3  | The rule reads the leaf centroid, which can  |     | The rule reads the region inverter's place    |
|     | lie inside a macro, so region 34 keeps its   |     | after it is moved off the macro (T11b).       |
|     | wire through the row.                        |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| M4  | The vec_in port registers move 76 ps later   |     | Not changed. Sign-off's port skew item        |
|     | and stay under the 0.4 ns move threshold, so |     | judges the routed result.                     |
|     | the routed margin may not hold (projected).  |     |                                               |
+-----+----------------------------------------------+-----+-----------------------------------------------+
| M5  | The rule also moves axi region 0's tap into  |     | The rule holds only regions in the strips     |
|     | the channel, and the axi mean moves further  |     | beyond both macro rows, which leaves axi_clk  |
|     | from the core mean.                          |     | and link_clk as they were (T11b).             |
+-----+----------------------------------------------+-----+-----------------------------------------------+

The reviewer noted that the tap placement tests no macro or blockage. The
first attempt at T11b stopped in the clock stage's placement check on
three remote taps that had been put in rows which do not reach their
group's point (DPL-0004), and taps now go only in a row that spans the
point.
