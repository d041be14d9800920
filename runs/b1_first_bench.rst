.. ============================================================================
.. b1_first_bench.rst : first bench run on the complete RTL
.. ============================================================================

===========================
B1: first bench on the RTL
===========================

The first ``signoff run --only lock,design,bench`` on the complete RTL
(build/signoff_bench_a) failed three of its twelve runs. A fourth run,
``axi``, had failed in the testbench's own run on the same RTL.

+-----------------+------------------------------------------------------------+
| Run             | First failing message                                      |
+=================+============================================================+
| ``reset_core``  | vec_out data or start is not zero while valid is low       |
+-----------------+------------------------------------------------------------+
| ``reset_link``  | tile 29 of slot 0 started 412 cycles after the previous    |
|                 | one, expected 319 to 321                                   |
+-----------------+------------------------------------------------------------+
| ``link_events`` | tile 46 of slot 0 started 603 cycles after the previous    |
|                 | one, expected 319 to 321                                   |
+-----------------+------------------------------------------------------------+
| ``axi``         | 279 header errors counted across the clears, 300 were sent |
+-----------------+------------------------------------------------------------+

The causes and fixes were as follows.

- The vec_out data register had no reset, so it kept the last word of a
  tile through a core reset. It now has one.
- The aligner restarted the unfinished tile at beat 0 after a link reset,
  which delayed it by up to a tile. The specification was ambiguous, and now
  states that the symbol goes on at the pace with zero beats and that the
  unfinished tile leaves as zeros. The aligner marks that tile with
  ``tile_zero`` and the gather zeroes it at the read rotation.
- A counter clear acted one core cycle after the axi edge that read the
  counter, so the event counted at that edge was lost. The clear now carries
  it (ctx_status).

After the fixes all twelve runs passed at a receive FIFO depth of 16 with
latency 6 to 6, symbol_cycles 20,750 and tile_cycles 256 (commit c08614d,
build/tb/signoff).

A link reset also cleared the core side of the receive FIFOs
asynchronously, so a tile whose last one to seven beats met the clear left
one or two cycles late. The FIFO clears are now asserted on the clock of
the side that was not reset.

Run B2, on commit 8e8ca75 with the models' cases in the bench, passed lock,
design, bench (18 of 18 items) and goals (4 of 4) in build/signoff_goals,
with latency 6 to 6, symbol_cycles 20,750, tile_cycles 256 and a latency
spread of 0.

Coverage over the twelve runs on commit cf4da0f (build/signoff_coverage_b)
was 99.8 percent of lines (839 of 841) and 99.0 percent of branches (294 of
297). The gather's branch for a tile_zero mark in a cycle without a beat is
among the few not reached, since the aligner marks the tile in the first
cycle of the clear, when a zero beat usually leaves too.
