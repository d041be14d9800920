# Ashtarak-CTX

Ashtarak-CTX is the corner-turn exchange of a 16-line VDSL2 vectoring
engine, implemented as one flat block, `ashtarak_ctx`, in sky130hd. Four
line-card links deliver samples in line-major order on the west edge, and
the block turns them into tone-major 128-bit vectors for the precoder on its
east edge. The scatter direction turns the precoder's vectors back into four
framed link streams. Each direction holds two tiles of 16 lines by 64 tones
in four `sky130_sram_2kbyte_1rw1r_32x512_8` macros, so the block carries
eight macros. The core clock is 88.32 MHz, the link clock 70.656 MHz and
the AXI4-Lite clock 44.16 MHz, and the block has functional, scan shift and
at-speed capture modes.

![Routed layout](doc/images/final.png)

The picture shows the routed design of run S22 (gather macros in the north
row, scatter macros in the south row, link logic in the west column, the
status counters in the channel beside the aligner), after the second
repair round. `make eco2` draws it into `build/flow/eco2.png` with
`flow/scripts/layout_image.tcl`, and the copy here was reduced to half size
with ImageMagick's `convert`.

## Status

The design is not signed off, and release 1.0 has not been made. The
layout that sign-off reads is that of run S22 (commit bc33142,
`runs/s18_s23_clock_diodes.rst`): S10's placement, then the clock stage
with three changes, global and detailed route, and the two repair rounds on
the routed database (`make eco`, `make eco2`). The clock stage now puts a
diode beside each sink of every clock wire on the trunk's wide rule over
300 um, so that the flow's antenna repair after detailed routing no longer
routes a tap wire again in the finished layout: in S10 that repair had
sent the tap wire of core region 28 4,134 um round for a box of 1,751 um
(probe Q8). It also moves link port registers over 0.4 ns from the
domain's mean to a leaf near the mean, and splits FIFO word halves over
300 um. Setup and hold are met in every mode and corner, and `drc`, `lvs`,
`routing`, `antenna`, `frozen`, `gatesim`, `equiv`, `ir` and now
`electrical` pass. Sign-off of that layout with its views and `--record`
(run S23) ended SIGNOFF FAIL only on the two pending rows that nothing
failed under any more (slew at ss and the link port registers); with them
removed, `signoff run --only electrical,clocks` (run S25) ended
SIGNOFF PARTIAL with `electrical` passing and `clocks` open on its row,
and `make signoff` with `--record` on the same layout and rows (run S26)
ended SIGNOFF OPEN in 29 min 8 s: 31 checks passed, and `clocks` is
open on its pending row. The own clock report fails at ss. From a clean
checkout, `make signoff` rebuilt S22 figure for figure: on commit 1744c82
(run S30, 2 h 4 min 51 s) `rebuilt` failed only because the Liberty writer
gave `scan_en`'s three setup arcs in another order, and on commit 11f94fb,
whose hand-off script puts each pin's arcs in a fixed order, sign-off
ended SIGNOFF OPEN with 32 checks passed, `rebuilt` among them (run S32,
2 h 15 min 31 s, `runs/s30_s33_row_offsets.rst`). `signoff
run --release` on that build (run S32r, 24 min 6 s) ended SIGNOFF FAIL on
the clock pin slew items of `clocks`, which a release does not take as
pending, so release 1.0 is not made. The items in
`signoff/pending`, with their figures and causes:

- clock pin slew at tt, 286.93 ps against 150 ps on 57 pins, all on the
  link leaf `clock_link_leaf_23`, to which the tree stage moved 32 or more
  port registers (52 sinks over 223 by 290 um). The split word halves that
  were over in S16 (154.72 ps on 34 pins) pass. A cap on the sinks of a
  leaf that takes moved registers (run S24) left one register 0.527 ns
  from the mean and stopped at global route with overflow;
- the own clock report at ss: core_clk 3.475 ns insertion and 0.837 ns
  skew against 3.5 and 0.6 ns, link_clk 0.990 ns skew and 3.579 ns
  insertion in shift. The skew is in the tree itself (0.711 and 0.920 ns
  at the placement estimate), and the attempts listed in the row missed.

Every tree change so far that moved sinks (S13a to S13c, S24) tipped the
global route into overflow along the top edge of the scatter SRAM row.
Probe Q9 (`runs/t9_s29_tap_sizes.rst`) found that S22's skew lies between
taps, and a trial tree with the sizes chosen for the latest mean and one
sized clock buffer ahead of each early tap (T9e) met 0.549 and 0.572 ns at
the placement estimate, but its builds (S27, S28, S29) stopped at global
route in the gcell row above the scatter SRAMs. Probe Q12
(`runs/s30_s33_row_offsets.rst`) found the cause in the floorplan: both
SRAM rows had their top edge 0.8 um into a row of the global router's 6.9
um cells, which takes that row's upward tracks along the whole bank. With
the gather top edge on a line and the scatter top edge 0.8 um below one,
S27's database routed without overflow. Built from a clean checkout with
T9e's tree (S31), the new rows routed in 10 rounds (80 for S22) and link_clk
passed every limit (3.111 / 0.314 ns, 3.494 ns in shift), but two core root
nets were routed on met1 and met2 through a gap between gather banks and
core_clk came out at 3.720 / 0.995 ns, with setup, slew and port skew
misses. With the link tap buffers alone (S33), link_clk passed in func and
capture (3.113 / 0.316 ns) and missed 3.5 ns in shift by 2 ps, sign-off's
clock pin slew and port skew items passed, and core_clk came out at 3.460 /
0.840 ns; but S33 has one open net at a scatter bank's bottom edge and
misses setup by 0.336 ns on the bound of `scan_en`. The implementation
constraints had timed `scan_en` from scan_clk, so the flow's repair never
saw that bound; bounded there as in capture, and with the clock root nets
on the trunk wiring rule, which keeps them on met3 and met4 (probe Q13),
the same rows and tree (S34b, `runs/s34_s35_scan_en_roots.rst`) met setup
at ss with +0.186 ns (estimate), passed every clock pin at tt at 141.15 ps
and every slew and load limit, with core_clk at 3.537 / 0.847 ns and
link_clk at 3.224 / 0.632 ns and 3.604 ns in shift. But the repair round's
antenna round leaves the read address pin `addr1[7]` of scatter bank 3
open (S33, S34b, S34c): the antenna repair leaves a wire built from the
global route on the net, which the detailed router keeps, and with that
wire destroyed first a plain session routes the pin (probe Q14).
None of these builds beats S22, so the row offsets and the tree and
constraint changes are not in the repository yet; the records list the
next steps.

The repair rounds hold the clock cells and wires as they are, route only
the nets they change, and compare every clock wire and cell with the
source; each round's record gives the clock report and hold slack before
and after it. The views in `views/` are those of S22, read back in run H4,
and sign-off's `rebuilt` check compares them with the ones built from it.
`runs/signoff.csv` was renewed from run S26. The design is a single flat
level, so flat timing across a hierarchy does not apply. On S10's placed
database the chain from the clock stage to the second repair round took
97 min 51 s at six threads (S22), and `make handoff-copy` with `make
signoff` at nine threads 34 min 5 s (S23).

The RTL is frozen from commit 2cf4f1f on. Later RTL changes need a reason from
a report, a review or a failing test, given in the commit message and in
`runs/`. CI runs `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, then the placement reports, `signoff run
--early` on the placed database and the floorplan check side by side. From
a clean clone of commit 24959a4 with an empty home folder, `.ci/run`
passed in 24 min 33 s beside two six-thread flow runs (run N2); its flow
part took 1,473 s and placed the 44,248 cells of S5. From a clean clone
of commit 986cdef with an empty home folder and nothing else running,
`.ci/run` passed in 10 min 1 s (run N3). On a new machine
with nothing else running, the flow through the second repair round took
101 min 43 s and `make signoff` 28 min 19 s (run S10).

The project's own checks are listed below. Each was seen failing on a bad
input (run F2, `make check-faults`).

| Check | Script | Last result |
|---|---|---|
| Scan shift through every chain, final netlist | `checks/scan_shift.py` | pass, 8 chains, 7,877 flops (S23) |
| Four-state reset, RTL and final netlist | `checks/reset_x.py` | pass on both (S23) |
| Clock insertion and skew per mode at ss and ff | `checks/clock_report.tcl` | fails at ss, passes at ff (S23, pending) |
| Utilization and placed cell count | `checks/utilization.py` | pass, 35,331 logic cells against 35,323 planned (S23) |
| OCC pulses at ss and ff, layout delays | `checks/occ_sim.py` | pass, two pulses per trigger (S23) |
| Worst points of the static drop | `checks/ir_points.py` | report, 0.52 % worst (S23) |
| Floorplan, pin and scan rules | `flow/scripts/check_floorplan.py` | pass (N1) |

## Targets and results

Each figure names the run in `runs/runs.rst` that produced it, and the
table there gives its commit. Figures that rest on the SRAM's typical-only
timing view are estimates. Run S32, `make signoff` from a clean checkout
of commit 11f94fb, gave every sign-off and own-check figure of S23 below
again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, tile complete to first word | at most 7 core cycles, fixed | 6 to 6 over every tile of 12 runs | S23 |
| Symbol cycles under sustained load | at most 22,080 | 20,750 | S23 |
| Cycles of one tile at vec_out | at most 256 | 256 | S23 |
| Mutants caught, all / control | 85 % / 70 % | 29 of 30 / 19 of 20 | S23 |
| Coverage, lines / branches | 90 % / 90 % | 100 % / 100 % | S23 |
| Placed cells | 35,323 logic cells and flops at placement, within 10 % (plan, run U1) | 47,532 cells: 35,331 logic, 8,449 repair buffers, 949 hold buffers, 928 clock cells, 1,875 antenna diodes (150 of them on clock wires); besides them 45,454 tap cells and 8 macros | S23 |
| Starting utilization | 46 % | 45.92 % at the start, 48.15 % routed | S23 |
| Core / die outline | 2:1 | 3,430.22 x 1,716.32 um / 3,450.46 x 1,738.08 um | S23 |
| Setup at ss, func and capture | 0 ns | +0.249 ns (estimate, typical-only SRAM view); +3.751 ns at tt, +4.154 ns at ff; shift +2.284 ns at ss | S23 |
| Hold, every mode, ss / tt / ff | 0 ns | +0.363 / +0.140 / +0.052 ns (worst at ff in shift) | S23 |
| core_clk insertion / skew at ss, func and capture | 3.5 / 0.6 ns | 3.475 / 0.837 ns (S16: 4.034 / 1.374 ns); ff passes | S23 |
| link_clk insertion / skew at ss, func / shift | 3.5 / 0.6 ns | 3.216 / 0.990 ns, 3.579 ns in shift; ff passes | S23 |
| Clock pin slew at tt | 150 ps | 57 of 7,887 pins over, worst 286.93 ps, all on one link leaf (S16: 34 pins, 154.72 ps) | S23 |
| Port registers from the clock mean at ss | 0.5 ns | core_clk and link_clk within (S16: link_clk 0.506 ns) | S23 |
| Slew at ss / SRAM read data load | 0.75 ns / 27.56 fF | none over / none over (S16: 2 pins, 0.932 ns at clock_core_region_28/A) | S23 |
| Static IR drop per rail | 3 % | 0.52 % (9.39 mV) | S23 |
| Global route overflow | 0 | 0 | S22 |
| DRC / LVS | clean | clean / clean (SRAMs as black boxes) | S23 |
| Power on the workload | | 167.3 mW, of which 87.3 mW in the SRAMs (estimate) | S23 |

## Use

The tools below must be installed: `signoff` (the project's sign-off
command, version 1.6d or later, in `/opt/signoff`, whose `sdc.tcl` the
constraints source), OpenROAD-flow-scripts with `FLOW_HOME` set to its
`flow` folder, OpenROAD with OpenSTA (`sta`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the sky130A PDK with
`sky130_sram_macros`, with `PDK_ROOT` set to the folder that holds
`sky130A`. `.ci/run` sets `FLOW_HOME` to `/opt/orfs/flow` and `PDK_ROOT` to
`/opt/pdk` when they are unset. `make model` also needs Debian's `rumur`
and a C compiler for x86-64.

| Command | Does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): lock, design, bench, coverage and mutants at `THREADS` (8 by default) beside the flow through placement at six threads, then the placement reports, `signoff run --early` and the floorplan check side by side; 24 min 33 s on a clean clone of commit 24959a4 with an empty home folder beside two flow runs (run N2), 10 min 1 s on one of commit 986cdef alone (run N3) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make model` | the Murphi models of the aligner and the tile handoff |
| `make final` | the whole flow to the routed database and GDS |
| `make handoff` | the OCC simulation and the hand-off views in `build/handoff/` (GDS, LEF, netlists, pin order, Liberty and SPEF per corner, SDC per mode, OCC table) |
| `make handoff-copy` | `make handoff`, then the small text views copied into `views/`, which sign-off compares with the rebuilt ones |
| `make handoff-readback` | the views in `build/handoff/` read back with KLayout, OpenROAD and OpenSTA, without building them again |
| `make signoff` | the flow to GDS, the hand-off views, every sign-off check into `build/signoff/ashtarak_ctx/`, the own checks into `build/checks/` and the static drop's worst points |
| `make check-faults` | each own check on its bad input, on the routed layout, its extraction at ss and ff and the hand-off netlist |
| `make eco` | the repair round on the detailed route, written to `build/flow/results/sky130hd/ashtarak_ctx/eco/`, on which the second round runs (runs E4, E9); it routes again the nets over a limit that run far round, buffers the direct ones, and retries the detailed route after DRT-1231 (runs E11 to E13); `CTX_ECO_RESUME=1` keeps the results of its repair sessions |
| `make eco2` | a second repair round on the first round's result, written to `.../eco2/`, which sign-off, the own checks and the hand-off read (runs E7, E10, S9) |
| `make eco-clock-report` | the own clock report before and after the repair round |
| `make eco-check-fault` | the round's clock check on a snapshot with one clock cell moved, which it must reject |

`build/` is a scratch folder; every result is rebuilt from the committed
files. Each flow stage is redone when the content of its inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification of the structure, sizes, floorplan and clocking |
| `doc/interface.rst` | ports, framing, aligner and scatter rules, resets and registers |
| `doc/design_review.rst` | review findings and the run that covers each |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/integration.rst` | notes for the chip integrator |
| `runs/runs.rst` | table of runs and a record of each run that decided something |
