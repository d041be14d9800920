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

The picture shows the routed design of run S5 (gather macros in the north
row, scatter macros in the south row, link logic in the west column, the
status counters in the channel beside the aligner). `make final` draws it
into `build/flow/final.png` with `flow/scripts/layout_image.tcl`, and the
copy here was reduced to half size with ImageMagick's `convert`.

## Status

The design is not signed off, and release 1.0 has not been made. The
layout that sign-off reads is that of run S5 (commit fe26933,
`runs/s5_e2_eco.rst`), which rebuilt the layout of run S3 exactly: the
flow through detailed routing ends with no overflow, no routing violation
and no antenna violation. Against sign-off it misses setup at ss by 0.234 ns
on four gather read data paths, hold in shift by up to 0.234 ns and in
capture by up to 0.050 ns at the scan chain heads, and the slew limit at ss
on six pins. In the `clocks` check 34 clock pins exceed 150 ps of slew at
tt by up to 3.2 ps, and six link receive port registers are clocked
0.565 ns before the link mean, against 0.5 ns. The own clock report misses
the specification's 3.5 ns insertion and 0.6 ns skew at ss. Each miss
stands in `signoff/pending` with its figure.

The repair round on the routed database (`make eco`) repairs each sign-off
mode on its own constraints, holds the clock wires as FIXED wires while it
routes the changed nets, runs each antenna round in a session of its own
and compares every clock wire and clock cell with its source. In run E4
it routed clean by the router's count, with no clock net losing its wire
and no antenna violation after two rounds, and its sign-off (run S6,
`runs/e4_eco_antennas.rst`) met hold in every mode and corner and passed
`frozen`; but setup at ss was 0.308 ns short on three gather read data
paths, 24 pins on nets with antenna diodes broke the slew limit, and three
nets that it routed touch or come too near held clock wires (one short, two
spacing faults in `routing`, `drc` and `lvs`). With new and moved cells kept
from under the clock wires on met1 (run E6, sign-off S7) the short was
gone and LVS passed, but nine met3 spacing faults beside wide clock wires
remained; a second round on it (`make eco2`, run E7, sign-off S8 of six
checks) left setup at ss -0.125 ns on one endpoint and no slew miss
(`runs/e5_e6_eco_rounds.rst`). The round now also keeps the routed nets
clear of the wide clock wires (probe Q5). Since run S9 both rounds are in the
chain that `make signoff` runs. `signoff run signoff/ashtarak_ctx.toml -D
stage=eco` judges a round's result.

Run S9 (`runs/s9_read_stage_eco.rst`) built the new layout from an empty
build folder, ran both repair rounds on it and signed off the second
round's database, which `make signoff` now reads: setup and hold pass in
every mode and corner, and `drc`, `lvs`, `routing`, `antenna` and `frozen`
pass; it fails `electrical` (3 slew and 4 SRAM read data load misses),
`clocks` (open), `rebuilt` and `record`, and the own clock report (core_clk
4.036 ns insertion and 1.378 ns skew at ss). The table below still gives
S5's figures.

The flow at this commit places each read data register at its SRAM pin
and removes the repeater chains that the floorplan's repair had put
between them (trial P5b, `runs/p5_read_stage.rst`: the gather's
half-cycle paths from +0.199 to +3.842 ns at placement). A clean checkout
therefore builds a new layout, whose results are not yet in the table
below; the figures there are those of S5, built without it. Clock
tree trials on S5's placed design (T1 to T4d) did not give a better tree at
global route, so the trees stay as in S5. The design is a single flat
level, so flat timing across a hierarchy does not apply.

The views in `views/` come from run S5, a layout that is not signed off,
and sign-off's `rebuilt` check finds them equal to the ones built from it
(9 of 9). They are copied from a new routed layout with `make
handoff-copy`. `runs/signoff.csv`, which the `record` check compares
with, is older than S5 and is renewed with `signoff run
signoff/ashtarak_ctx.toml --record` on the passing run.

The RTL is frozen from commit 2cf4f1f on. Later RTL changes need a reason from
a report, a review or a failing test, given in the commit message and in
`runs/`. CI runs `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, then the placement reports, `signoff run
--early` on the placed database and the floorplan check side by side. From
a clean clone of commit 24959a4 with an empty home folder, `.ci/run`
passed in 24 min 33 s beside two six-thread flow runs (run N2); its flow
part took 1,473 s and placed the 44,248 cells of S5.

The project's own checks are listed below. Each was seen failing on a bad
input (run F2, `make check-faults`).

| Check | Script | Last result |
|---|---|---|
| Scan shift through every chain, final netlist | `checks/scan_shift.py` | pass, 8 chains, 7,877 flops (S5) |
| Four-state reset, RTL and final netlist | `checks/reset_x.py` | pass on both (S5) |
| Clock insertion and skew per mode at ss and ff | `checks/clock_report.tcl` | fails at ss, passes at ff (S5, pending) |
| Utilization and placed cell count | `checks/utilization.py` | pass, 35,336 logic cells against 35,323 planned (S5) |
| OCC pulses at ss and ff, layout delays | `checks/occ_sim.py` | pass, two pulses per trigger (S5) |
| Worst points of the static drop | `checks/ir_points.py` | report, 0.53 % worst (S2; not run on S3) |
| Floorplan, pin and scan rules | `flow/scripts/check_floorplan.py` | pass (N1) |

## Targets and results

Each figure names the run in `runs/runs.rst` that produced it, and the
table there gives its commit. Figures that rest on the SRAM's typical-only
timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, tile complete to first word | at most 7 core cycles, fixed | 6 to 6 over every tile of 12 runs | S2 |
| Symbol cycles under sustained load | at most 22,080 | 20,750 | S2 |
| Cycles of one tile at vec_out | at most 256 | 256 | S2 |
| Mutants caught, all / control | 85 % / 70 % | 29 of 30 / 19 of 20 | S2 |
| Coverage, lines / branches | 90 % / 90 % | 100 % / 100 % | S2 |
| Placed cells | 35,323 logic cells and flops at placement, within 10 % (plan, run U1) | 48,585 cells: 35,336 logic, 9,411 repair buffers, 779 hold buffers, 933 clock cells, 2,126 antenna diodes; 45,454 taps, 8 macros | S5 |
| Starting utilization | 46 % | 45.92 % (48.17 % routed) | S5 |
| Core / die outline | 2:1 | 3,430.22 x 1,716.32 um / 3,450.46 x 1,738.08 um | S2 |
| Setup at ss, func and capture | 0 ns | -0.234 ns, 4 gather read data paths (estimate, typical-only SRAM view); +2.128 ns at tt, +3.117 ns at ff | S5 |
| Hold, ss / tt / ff, shift / capture | 0 ns | -0.234 / -0.209 / -0.170 ns, -0.007 / -0.046 / -0.050 ns, at the scan chain heads; func met (+0.086 ns at ff) | S5 |
| core_clk insertion / skew at ss, func and capture | 3.5 / 0.6 ns | 3.566 / 0.861 ns (ff 1.329 / 0.354 ns) | S5 |
| link_clk insertion / skew at ss, func / shift | 3.5 / 0.6 ns | 3.173 / 0.898 ns, 3.555 ns in shift (ff 1.115 / 0.294 ns) | S5 |
| Clock pin slew at tt | 150 ps | 34 of 7,887 pins over, worst 153.2 ps | S5 |
| Port registers from the clock mean at ss | 0.5 ns | core_clk within; link_clk 0.565 ns, 6 of 272 receive port registers early | S5 |
| Slew at ss / SRAM read data load | 0.75 ns / 27.56 fF | 6 pins over, worst 0.952 ns / every pin within its limit | S5 |
| Static IR drop per rail | 3 % | 0.53 % (9.57 mV, VDD), 0.53 % (VSS) | S5 |
| Global route overflow | 0 | 0 in S3 and S5; 39 to 52, or a stop in an incremental route, in the tries of S4 | S5, S4 |
| DRC / LVS | clean | clean / clean (SRAMs as black boxes) | S5 |
| Power on the workload | | 171.4 mW, of which 87.4 mW in the SRAMs with 6 mW added for each | S5 |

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
| `make test` | the test command that CI runs (`.ci/run`): lock, design, bench, coverage and mutants at `THREADS` (8 by default) beside the flow through placement at six threads, then the placement reports, `signoff run --early` and the floorplan check side by side; 24 min 33 s on a clean clone of commit 24959a4 with an empty home folder (run N2) |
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
| `make eco` | the repair round on the detailed route, written to `build/flow/results/sky130hd/ashtarak_ctx/eco/`, on which the second round runs (runs E4, E9); `CTX_ECO_RESUME=1` keeps the results of its repair sessions |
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
