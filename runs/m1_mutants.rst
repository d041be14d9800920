.. ============================================================================
.. m1_mutants.rst : mutant runs and the tests they called for
.. ============================================================================

=========================
M1: mutants and survivors
=========================

The first mutant run with a passing bench (build/signoff_mutants_a) caught
13 of the 20 control mutants, below the bar of 70 percent, and 26 of the 30
drawn over all modules. Each survivor showed a behaviour that the
specification requires and the bench did not check, so the bench gained a
check for it.

+------+---------------------------------------------+------------------------------------------------+
| ID   | Mutant                                      | New check                                      |
+======+=============================================+================================================+
| 92   | sync byte ignored in the header check       | a header with a wrong sync byte counts         |
|      |                                             | HEADER_ERRORS                                  |
+------+---------------------------------------------+------------------------------------------------+
| 94   | clear of a per-link counter lost            | every counter is read, cleared and read again  |
+------+---------------------------------------------+------------------------------------------------+
| 99,  | start-flag and waiting conditions stuck     | a start flag that no beat reaches counts no    |
| 107  |                                             | CRC error                                      |
+------+---------------------------------------------+------------------------------------------------+
| 102  | wrong registers clear on a write            | writes to 0x000 to 0x010 clear nothing         |
+------+---------------------------------------------+------------------------------------------------+
| 5,   | counter bit and CRC event faults            | bad CRC words on two links                     |
| 20   |                                             |                                                |
+------+---------------------------------------------+------------------------------------------------+
| 15   | link clock inverted in the OCC              | outputs change only at their clock's rising    |
|      |                                             | edge                                           |
+------+---------------------------------------------+------------------------------------------------+
| 106  | idle framer keeps unflagged words           | the zero-tile queue overflows so that idle     |
|      |                                             | framers meet unflagged words                   |
+------+---------------------------------------------+------------------------------------------------+

The run on commit 8e8ca75 (build/signoff_mutants_b) then passed both bars,
28 of 30 over all modules and 19 of 20 in control logic, in 297 s at four
threads. Three mutants survive, each for the reason below.

+------+---------------------------------------------+------------------------------------------------+
| ID   | Mutant                                      | Why no short test reaches it                   |
+======+=============================================+================================================+
| 21   | bit 14 of link 3's transmit symbol index    | it takes 16,384 frames, about 5.2 million core |
|      | stuck at 0                                  | cycles or 100 s of simulation                  |
+------+---------------------------------------------+------------------------------------------------+
| 31   | one bit of link 3's transmit FIFO write     | every tile writes 256 words, so the FIFO runs  |
|      | pointer synchronizer stuck at 0             | empty only at pointers that are multiples of   |
|      |                                             | 256, where the bit is already 0                |
+------+---------------------------------------------+------------------------------------------------+
| 111  | discarded vec_in tiles written into the     | under the slot rule the older tile's drain has |
|      | tile buffer                                 | read every address first, and the next         |
|      |                                             | accepted tile rewrites all 256 words           |
+------+---------------------------------------------+------------------------------------------------+

These stay listed as weaknesses of the bench. Mutant 31 could only be
reached by a transmit FIFO left empty at another pointer, which no sequence
of whole tiles gives, since a FIFO clear also returns the pointers to 0.

Later the reset_core run was given a frame index test: 16,383 frames, each
begun by a one-word tile and cut by a four-cycle core reset, which keeps
the transmit symbol index, with every header's index checked. It takes
337,604 core cycles, and a copy of the design with mutant 21 failed it
("link_tx3 header 0xa5030000 after 16384 frames, expected 0xa5034000").
The mutant run on commit 9ecbd80 (build/h_verif/final_1) caught 29 of 30
over all modules and 19 of 20 in control logic, and coverage reached 100 %
of lines (844) and branches (297).

Mutants 31 and 111 still survive. Their reasons were worked through again:

- Mutant 31 reads the synchronized write pointer one low when it is 1
  modulo 4 and one high when it is 2 modulo 4. A wrong word leaves only if
  the write side stops at a pointer of 2 modulo 4 while the read side keeps
  running. The write side stops only at a tile's end (256 words), when the
  FIFO is full, or at a clear, which zeroes both pointers, and the reader
  (0.8 words a cycle) cannot catch the writer (1 word a cycle). The case
  occurred in none of the 12 runs. At 1 modulo 4 the first fetch of a tile
  waits one link cycle, which the specification does not time.
- Mutant 111 shows only if a discarded tile lands in a buffer that still
  has reads pending. Under the slot rule a worst-case schedule (a tile on
  time, the next 4 cycles early, a 2-word gapped tile straight after, and
  the same across a symbol start) left at least 4 cycles to spare at every
  link phase at 4:5, and 3 cycles at 100 ppm slow. Only a link clock
  slower than the frequency lock allows reaches it, where the scatter's
  latency assertion fires first (W2).
