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

![Placed layout](doc/images/place.png)

The picture shows the placed design of run G2 (gather macros in the north
row, scatter macros in the south row, link logic in the west column, the
status counters in the channel beside the aligner). It is written by
`flow/scripts/layout_image.tcl` in `make place` and reduced to half size
with ImageMagick's `convert`.

## Status

The design is not signed off. The RTL, the testbench, the reference model,
the Murphi models and the flow through placement are complete, and CI runs
`signoff run --only lock,design,bench,mutants`, the flow through placement,
`signoff run --early` on the placed database and the floorplan check. The
clock tree meets the insertion and skew limits on the placed design with
clock wires priced as met4, global routing ends with no overflow, and the
flow reaches a routed database and GDS (run R1). The full sign-off run on it
is the next work. The
design is a single flat level, so flat timing across a hierarchy does not
apply.

The RTL is not yet frozen. The project's own scripts are
`checks/reset_x.py` (four-state reset simulation in Icarus, shown failing on
`tests/cases/reset_x_bad.v`), `flow/scripts/check_floorplan.py` (floorplan
and scan rules) and `flow/scripts/clock_trial.tcl` (insertion and skew per
mode). The scan shift simulation and the OCC pulse simulation are not
written yet.

## Targets and results

Each figure names the run in `runs/runs.rst` that produced it, and the
table there gives its commit. Figures that depend on the SRAM's
typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, tile complete to first word | at most 7 core cycles, fixed | 6 to 6 over every tile of 12 runs | B2 |
| Symbol cycles under sustained load | at most 22,080 | 20,750 | B2 |
| Cycles of one tile at vec_out | at most 256 | 256 | B2 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | M1 |
| Coverage, lines / branches | 90 % / 90 % | 99.8 % / 99.0 % | B2 |
| Placed instances | about 39,000 (planned) | 42,696 cells, 45,454 taps, 8 macros | G2 |
| Starting utilization | 46 % | 47.0 % | G2 |
| Core outline | 2:1 | 3,429.76 x 1,716.32 um | G2 |
| core_clk setup, placed, ss, ideal clocks | no worse than -0.57 ns | -0.382 ns | G2 |
| link_clk / axi_clk setup, placed, ss | | +3.816 / +3.441 ns | G2 |
| Hold, placed, ff | 0 ns | +0.115 ns | G2 |
| Global route overflow | 0 | 0 | G2 |
| core_clk insertion / skew, func and capture / shift | 3.5 / 0.6 ns | 3.194 / 0.339, 3.054 / 0.339 ns, placed estimate | G2 |
| link_clk insertion / skew, func and capture / shift | 3.5 / 0.6 ns | 2.937 / 0.275, 3.477 / 0.275 ns, placed estimate | G2 |
| Routed setup, core_clk, flow estimate | 0 ns | +0.225 ns, detailed route with no DRC or antenna fault | R1 |
| Sign-off on the routed database (IR drop, DRC, LVS, timing) | as locked | not yet run | |

Placed and clock figures rest on the SRAM's typical-only timing view
derated by 10 % and are estimates.

## Use

The tools below must be installed: `signoff` (the project's sign-off
command, version 1.6d or later), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
the sky130A PDK with `sky130_sram_macros` in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`.

| Command | Does |
|---|---|
| `make test` | the test command that CI runs: bench and mutants, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan rules on the placed design |
| `make model` | the Murphi models of the aligner and the tile handoff |
| `make signoff` | the whole flow to GDS and every sign-off check |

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
