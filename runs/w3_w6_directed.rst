.. ============================================================================
.. w3_w6_directed.rst : directed bench runs for weaknesses W3 and W6
.. ============================================================================

================================
D1: directed runs for W3 and W6
================================

Two open weaknesses of the design review had been reasoned from the RTL and
never simulated. W3 concerns the scatter's slot after a run of early
one-word vec_in tiles, and W6 a link reset that the write pointer
synchronizers see one cycle before the FIFO clear. Three runs were added to
the testbench for them and run on the frozen RTL (commit 2cf4f1f,
unchanged at f57cf8f). Their expected results come from the specification
through model/gen_cases.py, which writes the new case files and leaves the
old ones unchanged (``gen_cases.py --check`` passes).

1. Runs
=======

The runs and their results are listed below. Every command also gives
``+period_ns=11.322``.

+------------------+----------------------------------+---------------------------------------------+
| Run              | Plusargs                         | Result                                      |
+==================+==================================+=============================================+
| vec_in_early     | ``+test=vec_in_early``           | pass: 45 vec_in runs, 23 accepted, 22 sent  |
|                  |                                  | as zeros, VEC_IN_ERRORS 22, latency 6 to 6  |
+------------------+----------------------------------+---------------------------------------------+
| vec_in_burst     | ``+test=vec_in_burst``           | fail under the unbounded rule: tile 16      |
|                  |                                  | leaves with its samples where the slot rule |
|                  |                                  | gives zeros; pass under the bounded rule    |
|                  |                                  | (section 2)                                 |
+------------------+----------------------------------+---------------------------------------------+
| reset_link_phase | ``+test=reset_link_phase``       | pass in 8 runs, 32 reset placements, no     |
|                  | ``+reset_phase_ps=N``, N from 0  | STALL or EARLY, HIGH_WATER 6 to 9           |
|                  | to 2,476 in steps of 354         |                                             |
+------------------+----------------------------------+---------------------------------------------+
| reset_link_phase | as above, built with             | fail in all 8 runs: STALL 1, EARLY 1 and    |
| forced           | tests/cases/clear_sync_late.sv   | HIGH_WATER 29 on every link                 |
+------------------+----------------------------------+---------------------------------------------+

Each new check was seen to fail once on a bad input. vec_in_early failed on
a copy of ctx_scatter.sv that accepts a tile 5 cycles ahead of its slot,
and the header check of reset_link_phase failed with its last reset moved
to 40 cycles before the strobe, when no header yet waits.

2. W3: the slot after early one-word tiles
==========================================

The specification gives every vec_in tile, accepted or not, the next slot
``max(slot, start) + 320`` with no bound. An early tile therefore moves the
slot by 320 cycles while the precoder moves by its own spacing, and one-word
tiles two cycles apart leave the slot far ahead. Both schedules are built
tile by tile against the rule's slot. After each run of early or short
tiles come a tile 5 cycles ahead of its slot, which must be discarded, a
tile 4 cycles ahead, which must be accepted, and two tiles on their slots.

- vec_in_early holds a one-word tile on its slot, runs of two and three
  one-word tiles two cycles apart, a one-word tile straight after an
  accepted tile, and ten whole tiles back to back, which end 960 cycles
  ahead of the slot. No discarded tile finds the zero-tile queue full.
- vec_in_burst holds six accepted tiles and then ten one-word tiles two
  cycles apart from the slot of tile 6. Three queue behind the draining
  tile, and seven find the queue full and send nothing. The rule's slot of
  tile 16 then lies 3,200 cycles after tile 6, and tile 16 comes 5 cycles
  ahead of it.

The bench checks each tile's outcome against the model, VEC_IN_ERRORS over
AXI, every sample and CRC word on the four links, the frame lengths, and
the scatter latency in LATENCY. vec_in_early passed. vec_in_burst failed at
the first sample of tile 16.

::

    ERROR at 65991.0 ns (core cycle 5829): link_tx0 transmit symbol 0 sample 2304: got 0x161f954f, expected 0x00000000
    ERROR at 65991.0 ns (core cycle 5829): link_tx1 transmit symbol 0 sample 2304: got 0xe3dfd5b6, expected 0x00000000
    BENCH FAIL: 24 errors in test vec_in_burst

The scatter keeps the time since the previous tile's base in an 11-bit
signed count (slot_elapsed), which stops at -1,024. A tile whose slot lies
more than 1,025 cycles after its start therefore moves the slot to 1,025
cycles after its start, and the following slots come early. A trace bound
to the scatter in a local build showed the count at its floor from tile 10
on, and tile 16 taken as on time.

::

    W3 cyc 2374 number 10 kind 1 elapsed -952 restart -1024 on_time 0 queue 4 errors 4
    W3 cyc 5561 number 16 kind 0 elapsed 1023 restart 1 on_time 1 queue 0 errors 10

The table below compares the rule with the RTL for tile 16, in cycles after
tile 0 of the schedule.

+--------------------------------+-----------------------+-----------------------+
| Item                           | Slot rule             | RTL                   |
+================================+=======================+=======================+
| slot of tile 16                | 5,120                 | 3,283                 |
+--------------------------------+-----------------------+-----------------------+
| tile 16, starting at 5,115     | discarded, 256 zero   | accepted, samples     |
|                                | beats on the links    | sent                  |
+--------------------------------+-----------------------+-----------------------+
| VEC_IN_ERRORS after tile 16    | 11                    | 10                    |
+--------------------------------+-----------------------+-----------------------+

Whole tiles cannot build that lead without filling the zero-tile queue,
because four queued tiles hold about 1,280 cycles of drain. At the queue
limit their outcome depends on drain timing that the specification leaves
free, and the model refuses such schedules, so vec_in_early stops at ten
whole tiles. Only tiles that find the queue full, which send nothing but
still move the slot, take the count to its floor.

The RTL is frozen, so the miss stays listed. A fix needs either a count
wide enough for the longest lead under the rule (a symbol's 64 tiles give
20,480 cycles, so 16 bits signed), or the bound stated in the
specification's vector input rules and followed by the model.

The bounded rule is now specified: the base is no later than 1,025 cycles
after a tile's start (interface specification, section 5.1). The model,
the case file and the testbench's own slot rule follow it, and tile 16
now starts 5 cycles ahead of the bounded slot. vec_in_burst passes on
commit e93d402 with the testbench of commit aaed2c3, with 11 of 22 vec_in
runs accepted and VEC_IN_ERRORS 11, built as in section 4 into
build/directed.

::

    build/directed/bench +test=vec_in_burst +period_ns=11.322

3. W6: link reset order at the receive FIFOs
============================================

A link reset clears the write side of every receive FIFO at once. The core
side learns of it twice, through its write pointer synchronizer, which sees
the cleared Gray pointer, and through the FIFO clear, which a two-stage
synchronizer takes from the link_rst_n pin. In the RTL both first stages
sample at the same core edge, so the cleared pointer and the clear arrive
in the same cycle. When the pin falls at the core edge itself the clear may
come a cycle first, which does no harm, because the clear also resets the
pointer synchronizer.

Run reset_link_phase places four link resets against the core clock edge,
at 0, 2,830, 5,660 and 8,490 ps plus ``+reset_phase_ps``. Three fall while
all links are released, one of them in the valid gap after tile 32 when
every receive FIFO is empty. The fourth falls four cycles before a strobe,
and HEADER_TIME confirms that every header waited then. With eight values
of ``+reset_phase_ps`` the 32 placements cover a core period in steps of
354 ps. Every run gave the counters of the model, LATE 1 on each link from
the last reset and no EARLY, STALL, OVERFLOW or CRC error.

The forced run compiles tests/cases/clear_sync_late.sv with the testbench.
It holds the clear synchronizer's first stage over the first core edge
after link_rst_n falls, as a metastable stage may settle, so that the
pointer synchronizers see the reset one cycle before the clear. In that
cycle each FIFO level reads the cleared write pointer less the read
pointer, 29 words for a read pointer of 3. All eight forced runs failed
alike.

::

    ERROR at 783425.8 ns (core cycle 69195): EARLY of link 0 reads 1, the model gives 0
    ERROR at 783425.8 ns (core cycle 69195): STALL of link 0 reads 1, the model gives 0
    ERROR at 783516.4 ns (core cycle 69203): HIGH_WATER of link 0 reads 29, expected 0 to 15

The stalls come from the reset in the tile gap, where the empty links meet
the other links' false levels, and the early events from the waiting
headers. The RTL's order alone therefore does not prevent W6.

Whether the order can arise depends on path delays. The pointer's change
must reach its synchronizer's first stage no later than the pin reaches
the clear synchronizer's, allowing for the difference in their clock
arrival. OpenSTA on the routed database and extracted parasitics of run S2
gave the figures below, in ns from the pin, with test_mode at 0 and the
flops' clear arcs enabled. The pointer stages include the transmit FIFOs'
read pointer synchronizers, and the core_rst_n rows cover the reverse case
on the link_clk side.

+------------+--------+-------------+---------------+----------------+----------------+--------+
| Pin        | Corner | Clear stage | Pointer stage | Clock at clear | Clock at       | Margin |
|            |        | D, latest   | D, earliest   | stage, first   | pointer, last  |        |
+============+========+=============+===============+================+================+========+
| link_rst_n | ss     | 0.435       | 4.623         | 2.727          | 3.535          | 3.380  |
+------------+--------+-------------+---------------+----------------+----------------+--------+
| link_rst_n | ff     | 0.166       | 1.552         | 1.016          | 1.293          | 1.109  |
+------------+--------+-------------+---------------+----------------+----------------+--------+
| core_rst_n | ss     | 0.981       | 6.050         | 3.128          | 3.031          | 5.166  |
+------------+--------+-------------+---------------+----------------+----------------+--------+
| core_rst_n | ff     | 0.348       | 2.006         | 1.141          | 1.111          | 1.688  |
+------------+--------+-------------+---------------+----------------+----------------+--------+

The margin is the pointer path less the clear path, less the clock arrival
difference. It is far wider than a flop's setup and hold window at both
corners, so W6 cannot occur on the S2 layout. No constraint keeps it so,
since the reset pins carry only a one-period maximum delay. W6 therefore
stays listed, to be measured again on every new layout, or held by a
constraint or an RTL change.

4. Commands
===========

The runs use the SRAM and cell models that a sign-off bench run writes.

::

    signoff run signoff/ashtarak_ctx.toml --only lock,design,bench -j 3 --out build/h_verif2/bench
    verilator --binary --build-jobs 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module ashtarak_ctx_tb --x-initial unique --x-assign unique \
        -Mdir build/h_verif2/directed -o bench build/h_verif2/bench/bench/models.sv \
        $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') \
        tb/ashtarak_ctx_tb.sv
    build/h_verif2/directed/bench +test=vec_in_early +period_ns=11.322
    build/h_verif2/directed/bench +test=vec_in_burst +period_ns=11.322
    for ps in 0 354 708 1061 1415 1769 2123 2476; do
        build/h_verif2/directed/bench +test=reset_link_phase +period_ns=11.322 +reset_phase_ps=$ps
    done

The forced run is built the same way into build/h_verif2/forced, with
tests/cases/clear_sync_late.sv added after the testbench. The delays came
from OpenROAD with the commands below, once with the ss and once with the
ff Liberty and SPEF of run S2, then the func SDC for the clock arrival
(``get_property`` of ``arrival_min_rise`` and ``arrival_max_rise`` on the
CLK pins).

::

    read_db build/flow/results/sky130hd/ashtarak_ctx/base/6_final.odb
    read_spef build/signoff/ashtarak_ctx/parasitics/ss_100C_1v60.spef
    set_case_analysis 0 [get_ports test_mode]
    set sta_preset_clear_arcs_enabled 1
    report_checks -unconstrained -from [get_ports link_rst_n] -path_delay max \
        -to [get_pins {u_core_fifo_reset_sync/sync_stage1$_DFF_P_/D}]
    report_checks -unconstrained -from [get_ports link_rst_n] -path_delay min \
        -to [get_pins {u_link_rx*/u_fifo/u_write_gray_sync/sync_stage1*/D
                       u_link_tx*/u_fifo/u_read_gray_sync/sync_stage1*/D}]

The core_rst_n rows use u_link_fifo_reset_sync and the other two pointer
synchronizer groups (u_read_gray_sync of the receive FIFOs and
u_write_gray_sync of the transmit FIFOs) in the same commands.

After the changes the sign-off bench (build/h_verif2/bench) passed lock,
design and bench, 18 of 18 items, with latency 6 to 6, symbol_cycles 20,750
and tile_cycles 256.

5. Not done
===========

- The three runs are not in the sign-off bench list. design.json holds
  twelve runs, the most that the bench allows. An ``[[extra_bench]]`` entry
  is run only by coverage and mutants, where every run must pass, and a
  trial showed the bench check running the twelve runs alone. vec_in_burst
  was therefore a listed miss in this record and in the design review, with
  no pending row, until the bounded rule (section 2), and the runs are
  repeated only by the commands above.
- The forced run reaches inside the design, which the sign-off bench does
  not allow, so only the command above builds it.
- vec_in_burst stops at the bench's error limit inside tile 16 and never
  reads VEC_IN_ERRORS. The count of 10 comes from the trace.
- The delays carry no OCV derate. Five percent of the longest path is
  0.3 ns, well inside every margin.
- A core reset was measured for path delays only. Its effect on the
  transmit FIFOs under a forced phase was not simulated.
- Runs of more than ten whole early tiles were not made, for the reason in
  section 2.
