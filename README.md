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

The picture shows the routed design of release 1.0 (run S38, the layout of
run S36; gather macros in the
north row, scatter macros in the south row, link logic in the west column,
the status counters in the channel beside the aligner), after the second
repair round. `make eco2` draws it into `build/flow/eco2.png` with
`flow/scripts/layout_image.tcl`, and the copy here was reduced to half size
with ImageMagick's `convert`.

## Status

Release 1.0 is commit b9754c5, and the block is not signed off. From a
clean checkout of that commit, `make place` and `make signoff` took 2 h
24 min 32 s (run S38, `runs/s38_release.rst`) and gave again the layout,
views and figures of run S36. `signoff run --release` on that build (run
S38r) then ended SIGNOFF FAIL on `electrical` alone, with 32 checks passed
(`rebuilt` with 9 of 9 views equal, `clocks`, `drc` and `lvs` among
them). Two items stay open in `signoff/pending`,
and they are listed below with their best figures.

The layout is that of run S36 (commit 3c1cc1c, `runs/s36_s37_relays.rst`):
the SRAM rows on the global router's 6.9 um cell lines (probe Q12),
`scan_en` bounded in the implementation constraints as in capture, the
clock tree with taps sized for the latest mean, clock buffers ahead of the
early link taps and the root nets on the trunk wiring rule (probe Q13),
and the repair rounds that free a crowded tie cell and destroy the wires
that the antenna repair leaves on nets without one (probe Q14).

Setup and hold are met in every mode and corner (setup +0.325 ns at ss,
an estimate on the SRAM's typical-only view; hold +0.053 ns at ff in
shift), every clock pin is within 150 ps of slew at tt (143.41 ps), the
port registers are within 0.5 ns of their mean (0.390 ns), and `drc`,
`lvs`, `routing`, `antenna` and `parasitics` pass (S38). `make signoff`
ends with `make signoff: FAIL: checks`, because the own clock report
fails; every view and report is written all the same. The open items:

- slew at ss, 0.7915 ns against 0.75 ns on two pins (the core region
  inverter `clock_core_region_29` and its diode). The global router sends
  that region's tap wire from the tap row at the die centre round through
  the far gap of the gather row and along the north strip, 3,863 um for a
  path of 1,665 um, in the global route stage's first route (probe Q17).
  Two attempts missed: a clock buffer halfway on every tap wire that
  crosses a macro row (S37, four other tap wires went round and the repair
  round did not route), and a second route of the long tap wires in the
  same stage (Q17, the same routes came back). Taps beside the regions
  behind a macro row (trial T11b, `runs/q17_t11_remote_taps.rst`) route
  every such wire straight, came after release 1.0, and close this item
  (run S39, below);
- the own clock report at ss: core_clk 3.738 ns insertion and 1.062 ns
  skew, link_clk 3.222 / 0.640 ns and 3.597 ns in shift, against 3.5 and
  0.6 ns; ff passes. The latest core region is the one behind the tap wire
  that went round. S22, the layout before, gave 3.475 / 0.837 ns and
  3.216 / 0.990 ns (S23). The attempts are listed in the pending row.

S22 (commit bc33142, `runs/s18_s23_clock_diodes.rst`) stays rebuildable
from commit 11f94fb (run S32); its sign-off fails the release bars on 57
clock pins over 150 ps at tt, which S36 passes.

The repair rounds hold the clock cells and wires as they are, route only
the nets they change, and compare every clock wire and cell with the
source; each round's record gives the clock report and hold slack before
and after it. The views of release 1.0 are those of S36, read back in run
H5, and sign-off's `rebuilt` check compares the views in `views/` with the
ones built from the layout. `runs/signoff.csv` holds the figures of run
S50s (below). The design is a single
flat level, so flat timing across a hierarchy does not apply.

The RTL is frozen from commit 2cf4f1f on. Later RTL changes need a reason from
a report, a review or a failing test, given in the commit message and in
`runs/`. CI runs `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, then the placement reports, `signoff run
--early` on the placed database and the floorplan check side by side. From
a clean clone of commit 24959a4 with an empty home folder, `.ci/run`
passed in 24 min 33 s beside two six-thread flow runs (run N2); its flow
part took 1,473 s and placed the 44,248 cells of S5. From a clean clone
of commit 986cdef with an empty home folder and nothing else running,
`.ci/run` passed in 10 min 1 s (run N3), from one of commit 3c1cc1c
beside S36's flow in 11 min 1 s (run N5), from one of commit d992dce
beside S40's sign-off in 15 min 29 s (run N9), from one of commit
ae37606 beside S42's sign-off in 12 min 17 s (run N10), from one of
commit fb4301e beside the S44 and S46 flows in 14 min 45 s (run N11), and
from one of commit 61a7055 beside S46's sign-off in 11 min 8 s (run N12),
and from one of commit 7245d4f beside S50's sign-off in 11 min 2 s (run
N13). On a new machine
with nothing else running, the flow through the second repair round took
101 min 43 s and `make signoff` 28 min 19 s (run S10).

The project's own checks are listed below. Each was seen failing on a bad
input (run F2, `make check-faults`).

| Check | Script | Last result |
|---|---|---|
| Scan shift through every chain, final netlist | `checks/scan_shift.py` | pass, 8 chains, 7,897 flops (S50s) |
| Four-state reset, RTL and final netlist | `checks/reset_x.py` | pass, 209 cycles without an unknown output in the RTL and the final netlist (S50s) |
| Clock insertion and skew per mode at ss and ff | `checks/clock_report.tcl` | fails at ss for core_clk, passes at ff (S50s, pending) |
| Utilization and placed cell count | `checks/utilization.py` | pass, 35,477 logic cells against 35,323 planned (S50s) |
| OCC pulses at ss and ff, layout delays | `checks/occ_sim.py` | pass, two pulses per trigger (S50s) |
| Worst points of the static drop | `checks/ir_points.py` | report, 0.52 % worst (S50s) |
| Floorplan, pin and scan rules | `flow/scripts/check_floorplan.py` | pass (S42's placement, and in N10) |

## Since release 1.0

Main now builds the layout of run S50 (`runs/s47_s50_tap_order.rst`),
whose RTL changes the reset crossings of release 1.0 in three steps. A
reset domain clears its sides of the link FIFOs only after the other
domain, through a synchronizer, holds its own sides in clear, so no
pointer of the reset domain moves while the other side reads it (commit
e93d402, `runs/s40_reset_exchange.rst`). The exchange's flops take a reset
from the other domain's synchronized reset, so the netlist leaves reset
known (commit 3f8bee7). The logic of core_clk and link_clk leaves reset
only once its own FIFO sides are cleared, also after a pulse shorter than
the exchange (commit b8377be). The control registers that core_clk logic
reads (LINK_ENABLE, SYM_OFFSET and the counter clear) take a reset
asserted on axi_clk, so they change only at an edge that both clocks
share. Pulses of core_rst_n and link_rst_n must last at least 250 ns
(interface specification, section 6). The forced runs K1 and K3 that
failed before the first change pass after it (record D2), and K2 still
fails on the late clear that its module forces. The views in `views/`
are S50's.

The clock trees of S50 give each word gate a clock buffer beside it that
drives its word buffers, let each root buffer drive three trunks, size
the early group taps once more after their regions, put a buffer ahead
of core_clk taps more than 0.3 ns early, hang link_clk's word gates on
their trunk wire without gate taps, and place the taps at the die centre
in the order of their regions' x, so that no tap wire runs back along
the tap row. The repair rounds route in a session of their own, and the
second repairs setup to 0.15 ns.

S50 is the flow of commit 7245d4f. Its stages up to placement are those
of S42 (RTL of b8377be), whose inputs they share; the tree, routes and
first repair round are those of run S47 (commit 9a1732e), and the second
round ran at 7245d4f. `make signoff SIGNOFF_ARGS=--record` in that
clone (run S50s, 28 min 21 s) ended `make signoff: FAIL: checks` on the
own clock report alone, and the sign-off command in it ended SIGNOFF PASS
with 32 checks passed, `slack`, `electrical`, `clocks`, `drc`, `lvs` and
`rebuilt` among them. `runs/signoff.csv` holds its figures. One item
stands open in `signoff/pending`: the own clock report at ss, core_clk
3.532 ns of insertion and 0.740 ns of skew in func and capture, and 0.740
ns of skew in shift (3.464 ns of insertion), against 3.5 and 0.6 ns.
link_clk meets both in every mode (3.069 / 0.514 ns, 3.474 ns in shift),
and ff passes. core_clk's latest sinks are link_tx3's FIFO word registers
behind their word gates, and its earliest two leaves of one sink each
under a small region; the pending row gives the figures.

The figures that moved are listed below. The routed layout of S50 is drawn
in `doc/images/s50.png`.

| Figure | S38 (release 1.0) | S50 (main) |
|---|---|---|
| Setup at ss, func and capture (estimate) | +0.325 ns | +0.162 ns |
| Setup in shift at ss | +2.526 ns | +1.311 ns |
| Hold, ss / tt / ff | +0.311 / +0.132 / +0.053 ns | +0.327 / +0.113 / +0.048 ns |
| Pins over 0.75 ns of slew at ss | 2, 0.7915 ns | none, worst 0.678 ns |
| Clock pin slew at tt | 143.41 ps | 147.08 ps |
| Port registers from the clock mean at ss | 0.390 ns | 0.314 ns |
| core_clk insertion / skew at ss, and in shift | 3.738 / 1.062 ns, 3.615 ns | 3.532 / 0.740 ns, 3.464 ns |
| link_clk insertion / skew at ss, and in shift | 3.222 / 0.640 ns, 3.597 ns | 3.069 / 0.514 ns, 3.474 ns |
| Placed cells, cell area | 47,395, 499,834 um2 | 47,804, 506,881 um2 |
| Die | 3,450.46 x 1,738.08 um | 3,451.84 x 1,738.08 um |
| Power on the workload, static drop | 167.7 mW, 0.52 % | 168.1 mW, 0.52 % |

## Targets and results

The table gives the figures of release 1.0 (run S38, commit b9754c5).
Each figure names the run in `runs/runs.rst` that produced it, and the
table there gives its commit. Figures that rest on the SRAM's typical-only
timing view are estimates. The figures of S22's layout are kept in the
run records (S23, S32).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, tile complete to first word | at most 7 core cycles, fixed | 6 to 6 over every tile of 12 runs | S38 |
| Symbol cycles under sustained load | at most 22,080 | 20,750 | S38 |
| Cycles of one tile at vec_out | at most 256 | 256 | S38 |
| Mutants caught, all / control | 85 % / 70 % | 29 of 30 / 19 of 20 | S38 |
| Coverage, lines / branches | 90 % / 90 % | 100 % / 100 % | S38 |
| Placed cells | 35,323 logic cells and flops at placement, within 10 % (plan, run U1) | 47,395 cells: 35,333 logic, 8,383 repair buffers, 930 hold buffers, 964 clock cells, 1,785 antenna diodes (182 of them on clock wires); besides them 45,454 tap cells and 8 macros | S38 |
| Starting utilization | 46 % | 45.92 % at the start, 48.12 % routed | S38 |
| Core / die outline | 2:1 | 3,430.22 x 1,716.32 um / 3,450.46 x 1,738.08 um | S38 |
| Setup at ss, func and capture | 0 ns | +0.325 ns (estimate, typical-only SRAM view); +4.288 ns at tt, +4.539 ns at ff; shift +2.526 ns at ss | S38 |
| Hold, every mode, ss / tt / ff | 0 ns | +0.311 / +0.132 / +0.053 ns (worst at ff in shift) | S38 |
| core_clk insertion / skew at ss, func and capture | 3.5 / 0.6 ns | 3.738 / 1.062 ns (S23: 3.475 / 0.837 ns); ff passes | S38 |
| link_clk insertion / skew at ss, func / shift | 3.5 / 0.6 ns | 3.222 / 0.640 ns, 3.597 ns in shift (S23: 3.216 / 0.990 ns, 3.579 ns); ff passes | S38 |
| Clock pin slew at tt | 150 ps | none over, worst 143.41 ps (S23: 57 pins over, 286.93 ps) | S38 |
| Port registers from the clock mean at ss | 0.5 ns | within, worst 0.390 ns | S38 |
| Slew at ss / SRAM read data load | 0.75 ns / 27.56 fF | 2 pins over, 0.7915 ns at clock_core_region_29/A and its diode / none over | S38 |
| Static IR drop per rail | 3 % | 0.52 % (9.44 mV) | S38 |
| Global route overflow | 0 | 0 | S38 |
| DRC / LVS | clean | clean / clean (SRAMs as black boxes) | S38 |
| Power on the workload | | 167.7 mW, of which 87.3 mW in the SRAMs (estimate) | S38 |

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
| `make eco` | the repair round on the detailed route, written to `build/flow/results/sky130hd/ashtarak_ctx/eco/`, on which the second round runs (runs E4, E9); it routes again the nets over a limit that run far round, buffers the direct ones, and tries the detailed route's first iteration on a copy in a session of its own until no DRT-1231 remains (runs E11 to E13, S41 to S41c); `CTX_ECO_RESUME=1` keeps the results of its repair sessions |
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
