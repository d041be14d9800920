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
