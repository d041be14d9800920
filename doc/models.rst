.. ============================================================================
.. models.rst : Murphi models of the aligner and the tile handoff
.. ============================================================================

=========================
Ashtarak-CTX model checks
=========================

1. Models
=========

The release of the links through the aligner and the gather tile buffer
handoff are checked in Murphi. Each model runs
at the smallest size at which requests collide, and each step of a model is
one core cycle. ``make model`` generates each checker with rumur on four
threads, compiles it with ``-O2 -mcx16`` and runs it in ``build/model``. A
run stops at the first error and leaves its trace in a ``.part`` file. The
models are run outside CI.

The two models and their runs are listed below. The times were measured on
a 2.0 GHz Xeon with four checker threads. Most of the aligner's time is
rumur's liveness pass, which runs on one thread after a 6 s exploration.

+------------------+---------------------------------------------+-----------+------------+--------+----------+
| Model            | Contents                                    | States    | Rules      | Time   | Result   |
+==================+=============================================+===========+============+========+==========+
| ``aligner``      | two links, their FIFOs and synchronizers,   | 804,440   | 4,251,054  | 28 s   | no error |
|                  | search, wait, release, beats, drops, CRC    |           |            |        |          |
|                  | check, enable change, link reset            |           |            |        |          |
+------------------+---------------------------------------------+-----------+------------+--------+----------+
| ``tile_handoff`` | paced fill, two buffers, write rotation,    | 2,852     | 6,778      | 0.1 s  | no error |
|                  | tile-complete flag, six read stages,        |           |            |        |          |
|                  | release, fill stall, deadline abandon       |           |            |        |          |
+------------------+---------------------------------------------+-----------+------------+--------+----------+

``make model`` takes 36 s in all, including generation and compilation.

2. Aligner model
================

2.1 Contents
------------

Each link has a sender, a receive FIFO and its link state (searching,
waiting or released). The link clock ticks in four of every five core
cycles, as it does when frequency-locked. Link 0 sends well-formed frames
with any gaps. Link 1 may also, once in a run, send a failing header, begin
a new frame with a header in the middle of a frame, or lose a word as a
link out of lock would at a full FIFO. LINK_ENABLE of link 1 may change in
any cycle, and one link reset may occur in any cycle.

Every word carries its kind, its sample index, its frame and its loss mark,
so every pop is checked against the frame that the lane released. Frames
are numbered from the one being sent, which keeps the state space small.
For every link state the model lists the head words that the state handles,
and any other word stops the run with an error.

A write is seen by the core after the pointer synchronizer, and a pop is
seen by the writer after the read pointer has passed the link-side
synchronizer. The writer treats a FIFO as full on its own view, so the
thresholds are checked against both synchronizer delays, as the plan's
margins count them.

2.2 Sizes
---------

The sizes are cut down as shown below. The margins below the full depth are
set by the synchronizer delays, so the thresholds keep their distance from
the depth rather than their ratio.

+-------------------------------+-----------------------+-----------------------+
| Quantity                      | Design                | Model                 |
+===============================+=======================+=======================+
| links                         | 4                     | 2                     |
+-------------------------------+-----------------------+-----------------------+
| sample words in a symbol      | 16,384                | 2                     |
+-------------------------------+-----------------------+-----------------------+
| core cycles between strobes   | 22,080                | 6                     |
+-------------------------------+-----------------------+-----------------------+
| receive FIFO depth            | 16                    | 6                     |
+-------------------------------+-----------------------+-----------------------+
| core flops before a write is  | 2                     | 1                     |
| seen                          |                       |                       |
+-------------------------------+-----------------------+-----------------------+
| link flops on the read        | 2                     | 1                     |
| pointer                       |                       |                       |
+-------------------------------+-----------------------+-----------------------+
| stall threshold               | depth less 6          | depth less 3          |
+-------------------------------+-----------------------+-----------------------+
| early threshold               | depth less 4          | depth less 2          |
+-------------------------------+-----------------------+-----------------------+
| sender faults                 | any                   | one per run, link 1   |
+-------------------------------+-----------------------+-----------------------+
| link resets                   | any                   | one per run           |
+-------------------------------+-----------------------+-----------------------+

The resets are limited because a reset that is always possible lets every
state recover, and the liveness property would then prove nothing.

2.3 Design delays
-----------------

The constants ``CORE_SYNC``, ``LINK_SYNC``, ``DEPTH`` and the two
thresholds also run the model with the design's two-flop synchronizers. At
a depth of 8 the results below were measured. The stall threshold of depth
less 6 leaves one word to spare, and the early threshold of depth less 4
leaves none, because a link released at that level fills its FIFO to the
last word without a loss.

+-------------------------------------+-----------+--------+---------------------------+
| Thresholds (depth 8)                | States    | Time   | Result                    |
+=====================================+===========+========+===========================+
| stall depth less 6, early less 4    | 5,150,578 | 240 s  | no error                  |
+-------------------------------------+-----------+--------+---------------------------+
| stall depth less 5                  | 5,246,574 | 244 s  | no error                  |
+-------------------------------------+-----------+--------+---------------------------+
| stall depth less 4                  | 2,298,129 | 15 s   | link 0 overflows, 15      |
|                                     |           |        | steps                     |
+-------------------------------------+-----------+--------+---------------------------+
| early depth less 3                  | 2,519,489 | 16 s   | link 0 overflows, 16      |
|                                     |           |        | steps                     |
+-------------------------------------+-----------+--------+---------------------------+
| early check from the next cycle     | 3,392,858 | 27 s   | link 0 overflows, 17      |
| (M3)                                |           |        | steps                     |
+-------------------------------------+-----------+--------+---------------------------+

2.4 Left out
------------

The parts of the design below are not in the aligner model.

+-------------------------------+-----------------------------------------------------+
| Part                          | Reason                                              |
+===============================+=====================================================+
| counters                      | they never feed back, and their conditions are      |
|                               | branches of the model                               |
+-------------------------------+-----------------------------------------------------+
| header fields and CRC value   | a failing header is one kind of word, and a CRC     |
|                               | word passes when it belongs to the lane's frame     |
+-------------------------------+-----------------------------------------------------+
| SYM_OFFSET writes             | the senders are not locked to the strobe, so every  |
|                               | header time is covered, and a write only lengthens  |
|                               | one interval                                        |
+-------------------------------+-----------------------------------------------------+
| core reset                    | it returns the model to its start state with the    |
|                               | senders in mid-frame, which the link reset reaches  |
+-------------------------------+-----------------------------------------------------+
| gather backpressure           | the pace keeps a full-size fill 62 cycles behind    |
|                               | the release (section 3.3), so the gather accepts    |
|                               | every beat                                          |
+-------------------------------+-----------------------------------------------------+
| enables of link 0             | the aligner treats the links alike                  |
+-------------------------------+-----------------------------------------------------+
| pace window                   | a symbol of two beats cannot show five beats in a   |
|                               | row, so the tile handoff model checks it            |
+-------------------------------+-----------------------------------------------------+

3. Tile handoff model
=====================

3.1 Contents
------------

The model follows the gather side register by register. A beat source
offers a beat in any cycle, and the pace credit and the owner table of the
two buffers decide whether it is taken. The memory cells hold the lap of
their buffer and the sample number, so every lane of every vec word is
checked. A deadline miss may abandon the unfinished tile in any cycle.

The cycles of the model follow the registers of ``ctx_gather`` and the
plan's read pipeline, as shown below. The beat is taken in cycle P, and W is
the cycle in which the write register holds the tile's last beat.

+-----------+----------------------------------------------------------+
| Cycle     | Register                                                 |
+===========+==========================================================+
| P         | beat taken if the fill buffer is free or filling         |
+-----------+----------------------------------------------------------+
| P+1       | beat register                                            |
+-----------+----------------------------------------------------------+
| P+2       | write register after the write rotation (W for the last  |
|           | beat)                                                    |
+-----------+----------------------------------------------------------+
| P+3       | SRAM port 0 input register, array write                  |
+-----------+----------------------------------------------------------+
| W+1       | tile-complete flag, buffer owned by the drain            |
+-----------+----------------------------------------------------------+
| W+2+v     | read address of vec word v, with the buffer free from    |
|           | the cycle of the last address                            |
+-----------+----------------------------------------------------------+
| W+3+v     | SRAM port 1 input register, array read                   |
+-----------+----------------------------------------------------------+
| W+4+v     | data register                                            |
+-----------+----------------------------------------------------------+
| W+5+v     | read rotation register                                   |
+-----------+----------------------------------------------------------+
| W+6+v     | vec_out register                                         |
+-----------+----------------------------------------------------------+

3.2 Sizes
---------

The tile is cut down as shown below. The bank table keeps its form with the
modulus reduced to the number of banks. The address is the sample number
less its bank bits, which is the design's table at full size.

+----------------------+--------------------------+-------------------------+
| Quantity             | Design                   | Model                   |
+======================+==========================+=========================+
| links in a beat      | 4                        | 2                       |
+----------------------+--------------------------+-------------------------+
| lines of a link      | 4                        | 2                       |
+----------------------+--------------------------+-------------------------+
| tones in a tile      | 64                       | 1                       |
+----------------------+--------------------------+-------------------------+
| banks                | 4                        | 2                       |
+----------------------+--------------------------+-------------------------+
| beats in a tile      | 256                      | 2                       |
+----------------------+--------------------------+-------------------------+
| bank of link n, line | (j + n + t) mod 4        | (j + n + t) mod 2       |
| j, tone t            |                          |                         |
+----------------------+--------------------------+-------------------------+
| address in the bank  | buffer, n, j, t[5:2]     | buffer, n               |
+----------------------+--------------------------+-------------------------+

Larger tiles were also run. With 2 tones (4 beats) the model found no
error in 12,360 states, with 4 tones (8 beats) in 48,291 states, and with
4 links, 4 lines, 4 tones and 4 banks, which are the design's modulo-4
tables on 16-beat tiles, in 213,105 states and 2.5 s.

3.3 Fill stall
--------------

The fill waits only when it reaches a buffer whose last read address is not
yet registered. With 2-beat tiles the wait lasts up to two cycles, and a
fill without it writes the buffer in the cycle of its last read. Because a
beat passes three registers before the array, the buffer could be freed
one cycle earlier, but not at the tile-complete flag. With 4-beat tiles the
fill still waits, although its write would land after the last read
without the wait, and from 8 beats on the pace keeps the fill behind the
release. At full size the first beat of tile k+2 is taken no earlier than
W+319, where W is the last write of tile k, and the buffer is free from
W+257, so the gather never holds a beat.

3.4 Left out
------------

The scatter direction is not modelled. vec_in has no backpressure, so its
handoff has no stall, and its margin rests on the 16-word transmit FIFO
against the 256-word tile, which a tile of a few words cannot keep. The
plan (section 3.4) derives that margin, and the testbench's vec_in run
covers it. Symbol boundaries and zero lanes are left out because they do
not change the handoff.

4. Properties
=============

The properties below are checked. Rumur's deadlock check, on by default in
both models, fails on any state whose every successor is the state itself.

+------------------------------+--------------+------------------------------------------------+
| Property                     | Model        | Check                                          |
+==============================+==============+================================================+
| no overflow                  | aligner      | the writer never finds link 0's FIFO full      |
+------------------------------+--------------+------------------------------------------------+
| data                         | aligner      | every lane of a beat is sample ``beat`` of the |
|                              |              | frame its link released, and a CRC word        |
|                              |              | checked belongs to that frame                  |
+------------------------------+--------------+------------------------------------------------+
| lockstep                     | aligner      | a released link is popped only at its strobe,  |
|                              |              | by a beat or for its CRC word, and a beat pops |
|                              |              | every released link                            |
+------------------------------+--------------+------------------------------------------------+
| one pop a cycle              | aligner      | no FIFO is popped twice in a cycle             |
+------------------------------+--------------+------------------------------------------------+
| expected words               | aligner      | each link state meets only the head words it   |
|                              |              | handles                                        |
+------------------------------+--------------+------------------------------------------------+
| link states                  | aligner      | a released link belongs to the running symbol, |
|                              |              | and a waiting link holds a good header         |
+------------------------------+--------------+------------------------------------------------+
| progress                     | aligner      | from every state, link 0 can be released and   |
|                              |              | complete a symbol (liveness)                   |
+------------------------------+--------------+------------------------------------------------+
| ownership                    | tile handoff | no array write to a buffer with reads due, in  |
|                              |              | the cycle of its last read neither, and no     |
|                              |              | read of a buffer that is not complete          |
+------------------------------+--------------+------------------------------------------------+
| data                         | tile handoff | every lane of every vec word is the sample the |
|                              |              | tables give, from the tile being sent          |
+------------------------------+--------------+------------------------------------------------+
| order                        | tile handoff | tiles leave in fill order, each as its words   |
|                              |              | in order on consecutive cycles                 |
+------------------------------+--------------+------------------------------------------------+
| latency                      | tile handoff | the first vec word leaves exactly six cycles   |
|                              |              | after the tile's last array write              |
+------------------------------+--------------+------------------------------------------------+
| pace and cadence             | tile handoff | no five beats in five cycles, and the last     |
|                              |              | writes of two tiles at least 5/4 of a tile's   |
|                              |              | beats apart                                    |
+------------------------------+--------------+------------------------------------------------+
| banks                        | tile handoff | the lanes of a beat and of a vec word use      |
|                              |              | different banks                                |
+------------------------------+--------------+------------------------------------------------+

5. Findings and decisions
=========================

The checker found the first three cases below in the rules as the
interface specification states them. The other rows were decided while the
models were written. Each row names the document and section that is to
state it.

+-----+---------------------------------------------+-------------------------------------------------+---------------+
| ID  | Case                                        | Decision                                        | Section       |
+=====+=============================================+=================================================+===============+
| M1  | The strobe pops a released header and the   | No beat is issued in a strobe cycle.            | interface 4.4 |
|     | first beat pops the same FIFO in that cycle |                                                 |               |
|     | (8 steps).                                  |                                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M2  | A link disabled while it waits for its CRC  | Every strobe sends every released link back to  | interface 4.3 |
|     | word stays released into the next symbol,   | searching, whatever its enable. An enabled one  |               |
|     | whose first beat takes the CRC word as a    | counts late.                                    |               |
|     | sample (16 steps).                          |                                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M3  | A header that reaches the head with the     | A header that reaches the head at depth less 4  | interface 4.3 |
|     | FIFO at the early level waits a cycle, a    | or more is discarded at once and counts early.  |               |
|     | strobe in that cycle releases it, and the   |                                                 |               |
|     | well-behaved link overflows (16 steps, 17   |                                                 |               |
|     | at the design delays). Frames of two        |                                                 |               |
|     | samples bring a header to the head that     |                                                 |               |
|     | deep. At full size only a frame cut short   |                                                 |               |
|     | by its sender can.                          |                                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M4  | The CRC word and the last beat would pop    | The CRC word is checked from the cycle after    | interface 4.3 |
|     | one FIFO in the same cycle.                 | the last beat.                                  |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M5  | A link that is empty after the last beat    | The stall drop applies only while beats remain. | interface 4.5 |
|     | while another holds depth less 6 words.     | An empty link waits for its CRC word until the  |               |
|     |                                             | next strobe.                                    |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M6  | A header carries a loss mark.               | The lost words belong to the previous frame.    | interface 4.5 |
|     |                                             | OVERFLOW counts when the header is popped, and  |               |
|     |                                             | the header is released as usual.                |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M7  | A beat meets a start-flagged word with a    | CRC_ERRORS counts, and the header is kept with  | interface 4.5 |
|     | loss mark.                                  | its mark, so OVERFLOW counts when it is popped  |               |
|     |                                             | (M6).                                           |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M8  | A stall drop and the next beat.             | The first beat without the dropped lane leaves  | plan 3.1      |
|     |                                             | one cycle after the decision, as the plan's     |               |
|     |                                             | margin counts. The margin also holds without    |               |
|     |                                             | that cycle.                                     |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M9  | A word written after a link reset becomes   | The aligner must see the clear no later than    | interface 6   |
|     | visible before the aligner sees the clear   | the first word written after the reset.         |               |
|     | (5 steps).                                  |                                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M10 | The fill reaches a buffer whose drain has   | The buffer is free from the cycle in which its  | plan 3.3      |
|     | not yet read its last word.                 | last read address is registered. A beat taken   |               |
|     |                                             | then reaches the array three registers later,   |               |
|     |                                             | after the last read.                            |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M11 | A deadline miss during a fill.              | The next tile refills the abandoned buffer from | interface 4.6 |
|     |                                             | its first beat.                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+
| M12 | The pace spaces the last writes of two      | The specification's bound of 319 cycles holds   | interface 4.4 |
|     | tiles by at least 5/4 of a tile's beats,    | with a cycle to spare.                          |               |
|     | 320 cycles at full size.                    |                                                 |               |
+-----+---------------------------------------------+-------------------------------------------------+---------------+

``ctx_aligner`` and ``ctx_gather`` follow every row.

6. Failing variants
===================

Each property was shown to fail once on a variant of a model, made in
``build/model`` and not kept. The variants and the first error found are
listed below.

+-------------------------------------+-----------------------------------------+-----------+-------+
| Variant                             | Error                                   | States    | Steps |
+=====================================+=========================================+===========+=======+
| stall threshold depth less 2        | a well-behaved link overflows           | 196,591   | 12    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| early threshold depth less 1        | a well-behaved link overflows           | 45,627    | 9     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| early check from the next cycle     | a well-behaved link overflows           | 583,380   | 16    |
| (M3)                                |                                         |           |       |
+-------------------------------------+-----------------------------------------+-----------+-------+
| beat in the strobe cycle (M1)       | two pops of one FIFO in a cycle         | 8,871     | 8     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| strobe as written (M2)              | a released link belongs to the running  | 399,164   | 15    |
|                                     | symbol                                  |           |       |
+-------------------------------------+-----------------------------------------+-----------+-------+
| the same, without that invariant    | a CRC word where a sample was due       | 495,892   | 16    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| loss mark ignored at a beat         | a beat carries the wrong sample         | 23,983    | 9     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| link reset seen a cycle late (M9)   | a waiting link holds a good header      | 709       | 5     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| beat when any released link holds a | a beat left a released link behind      | 24,581    | 9     |
| word                                |                                         |           |       |
+-------------------------------------+-----------------------------------------+-----------+-------+
| failing header taken as good        | a waiting link holds a good header      | 68        | 3     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| link reset flag never cleared       | liveness: link 0 can complete a symbol  | 623,008   | 17    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| fill without the stall              | a buffer written while it is read       | 494       | 10    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| buffer freed at the tile-complete   | a buffer written while it is read       | 448       | 10    |
| flag                                |                                         |           |       |
+-------------------------------------+-----------------------------------------+-----------+-------+
| read rotation left out              | a vec word carries the wrong sample     | 153       | 12    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| last read address skipped           | a gap inside a tile                     | 138       | 12    |
+-------------------------------------+-----------------------------------------+-----------+-------+
| extra flag register                 | first word not six cycles after the     | 249       | 13    |
|                                     | last write                              |           |       |
+-------------------------------------+-----------------------------------------+-----------+-------+
| pace gain of 5                      | five beats in five cycles               | 53        | 7     |
+-------------------------------------+-----------------------------------------+-----------+-------+
| buffer never freed                  | deadlock                                | 150       | 16    |
+-------------------------------------+-----------------------------------------+-----------+-------+

7. Bench cases
==============

Each counterexample that can be seen at the ports becomes a directed case
inside one of the testbench runs, as listed in the last column. M1, M4 and
M10 cannot be seen at the ports and are left to assertions in the RTL. The
two loss cases are not in the testbench: a word is lost only when a link
overruns the pace, and which word is lost then depends on the phase of the
pointer synchronizer, which the specification does not fix, so no port
stimulus gives them a fixed expected result. They stay open.

+------------------------+------+-----------------------------------------------+----------------------------------------------+
| Bench case             | From | Stimulus                                      | Expected                                     |
+========================+======+===============================================+==============================================+
| ``disable_before_crc`` | M2   | link 1's enable is cleared after its last     | LATE of link 1 unchanged, CRC_ERRORS         |
|                        |      | sample, and its CRC word is held back until   | unchanged, link 1's lane zero in the next    |
|                        |      | after the next strobe                         | symbol, every other lane correct             |
+------------------------+------+-----------------------------------------------+----------------------------------------------+
| ``early_restart``      | M3   | a waiting link whose strobe is late sends a   | EARLY 2, OVERFLOW 0, LATE 1, the link's lane |
|                        |      | second header right behind the first, and the | zero for that symbol                         |
|                        |      | strobe falls in the cycle after the second    |                                              |
|                        |      | header reaches the head                       |                                              |
+------------------------+------+-----------------------------------------------+----------------------------------------------+
| ``stall_high_water``   | M5,  | three links at full rate, 8 words of skew,    | STALL 1 on the stopped link, OVERFLOW 0 on   |
|                        | M8   | the fourth stops after its header             | every link, HIGH_WATER at most 15 on the     |
|                        |      |                                               | others                                       |
+------------------------+------+-----------------------------------------------+----------------------------------------------+
| ``loss_before_header`` | M6   | a link run fast loses its CRC word, so its    | CRC_ERRORS 1, OVERFLOW 1, the link released  |
|                        |      | next header carries the loss mark             | at the next strobe with correct samples      |
+------------------------+------+-----------------------------------------------+----------------------------------------------+
| ``loss_at_restart``    | M7   | a released link loses a word just before a    | CRC_ERRORS 1, OVERFLOW 1, the link released  |
|                        |      | header that restarts its frame                | at the next strobe with correct samples      |
+------------------------+------+-----------------------------------------------+----------------------------------------------+
| ``reset_link_first``   | M9   | a link word in the first link cycle after     | no sample of that word at vec_out, the link  |
|                        |      | link_rst_n is released, in mid-symbol         | released at the next strobe after a header   |
+------------------------+------+-----------------------------------------------+----------------------------------------------+

The cases are carried by the runs below.

+------------------------+------------------------------------------------------+
| Bench case             | Run                                                  |
+========================+======================================================+
| ``disable_before_crc`` | ``loopback_slow``                                    |
+------------------------+------------------------------------------------------+
| ``early_restart``      | ``skew``, slot 3                                     |
+------------------------+------------------------------------------------------+
| ``stall_high_water``   | ``skew``, slot 2                                     |
+------------------------+------------------------------------------------------+
| ``loss_before_header`` | none, open                                           |
+------------------------+------------------------------------------------------+
| ``loss_at_restart``    | none, open                                           |
+------------------------+------------------------------------------------------+
| ``reset_link_first``   | ``reset_link``, ``link_events``                      |
+------------------------+------------------------------------------------------+
