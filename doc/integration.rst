.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

=========================
Ashtarak-CTX integration
=========================

Ashtarak-CTX is the corner-turn exchange of a 16-line VDSL2 vectoring
engine, hardened as one flat block, ``ashtarak_ctx``, in sky130hd. The die
is 3,450.46 by 1,738.08 um and holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The four link streams enter
and leave on the west edge with link_clk, the precoder's vector streams
use the east edge, and the AXI4-Lite port, the other clocks, the resets and
the test pins are on the north edge.

These notes describe release 1.0, commit b9754c5. Its layout is that of
run S36 (commit 3c1cc1c), which the release build of run S38 gave again
from a clean checkout of b9754c5, with the same views and figures. The four scatter
banks lie at y = 162.26 to 578.8 um and the four gather banks at y =
1,156.66 to 1,573.2 um, and in both rows the banks start at x = 427.8 um
and repeat every 743.1 um (H5). scan_en is bounded in the implementation
constraints as it is in capture. The clock stage sizes the taps for the
latest mean, puts a clock buffer ahead of each early link tap and routes
the root clock nets on the wide trunk rule. The flow's global and detailed
route are followed by two repair rounds (``make eco`` and ``make eco2``)
on the routed database, and these rounds now close the open SRAM address
pin of earlier attempts. Sign-off, the own checks and the hand-off views
all read the second round's database, and the views in ``views/`` were
copied from it.

Setup and hold are met in every mode and corner (S36, S38). The block is
not signed off: sign-off with ``--release`` on the release build (run
S38r) fails on the slew item below. Two items stand open in
``signoff/pending``, and both are described in section 9. Two pins exceed
the 0.75 ns slew limit at ss, clock_core_region_29/A and its diode at
0.7915 ns, because the global router sent the wire of that region's tap
round in its first route (3,863 um routed for a path of 1,665 um, probe
Q17). The own clock report gives
core_clk 3.738 ns of insertion and 1.062 ns of skew at ss, link_clk 3.222
and 0.640 ns, and link_clk 3.597 ns of insertion in shift, against limits
of 3.5 and 0.6 ns. Every ff figure of the clock report passes.

Figures marked S36 come from the sign-off of run S36 and from the own
checks run on its database and netlist, and S38 gave each of them again. Figures marked H5 come from the
read-back of S36's views (commit 21dd718). A few figures of earlier
layouts are kept for comparison and are marked with their own runs. S23
and H4 are the sign-off and the read-back of the earlier layout of run S22
(commit bc33142), H3 is the read-back of run S10 (commit 8ae3d31), and H2
is the read-back of run S5 (commit fe26933). The views and the way to read
them are described in section 7, and the run records are kept in
``runs/``.

1. Clocks
=========

1.1 Clocks at the pins
----------------------

The block expects the clocks below at its pins. core_clk and link_clk each
pass an on-chip clock controller (OCC) beside the pin, so the chip's own
test controller drives only test_mode and scan_en.

+-----------+-------------------------+--------------------------+--------------------------------------+
| Pin       | Period                  | Source                   | Relation at the pins                 |
+===========+=========================+==========================+======================================+
| core_clk  | 11.322 ns (88.32 MHz)   | chip PLL                 | main clock, 22,080 cycles per symbol |
+-----------+-------------------------+--------------------------+--------------------------------------+
| link_clk  | 14.153 ns (70.656 MHz)  | link PLL                 | asynchronous to core_clk,            |
|           |                         |                          | frequency-locked at 17,664 cycles to |
|           |                         |                          | 22,080 of core_clk                   |
+-----------+-------------------------+--------------------------+--------------------------------------+
| axi_clk   | 22.644 ns (44.16 MHz)   | core_clk divided by two  | rising edges in phase with core_clk  |
|           |                         |                          | rising edges                         |
+-----------+-------------------------+--------------------------+--------------------------------------+
| scan_clk  | 40 ns (25 MHz)          | tester                   | shift, and the held axi domain in    |
|           |                         |                          | capture                              |
+-----------+-------------------------+--------------------------+--------------------------------------+

The block times every path between axi_clk and core_clk as synchronous,
with the two pins in phase. Any skew between the two pins is taken from
those paths and must be timed at the chip level with the netlist.

1.2 Insertion through the OCC
-----------------------------

The insertion delay from each pin through its OCC to the latest sink, and
the skew among the sinks, are given below for each mode (S36, own
check ``checks/clock_report.tcl``, in ns). The specification's limits are
3.5 ns of insertion and 0.6 ns of skew for the core and link domains, and
the axi domain is given for information. At ss the skew of both domains
and the insertion of the core domain fail in every mode, and so does the
insertion of the link domain in shift. These misses stand in
``signoff/pending``. Every ff figure passes.

+---------+----------+--------+---------------------+---------------------+
| Mode    | Pin      | Domain | ss insertion / skew | ff insertion / skew |
+=========+==========+========+=====================+=====================+
| func    | core_clk | core   | 3.738 / 1.062       | 1.415 / 0.426       |
+---------+----------+--------+---------------------+---------------------+
| func    | link_clk | link   | 3.222 / 0.640       | 1.130 / 0.200       |
+---------+----------+--------+---------------------+---------------------+
| func    | axi_clk  | axi    | 3.257 / 0.354       | 1.251 / 0.146       |
+---------+----------+--------+---------------------+---------------------+
| shift   | scan_clk | core   | 3.615 / 1.062       | 1.403 / 0.426       |
+---------+----------+--------+---------------------+---------------------+
| shift   | scan_clk | link   | 3.597 / 0.640       | 1.317 / 0.200       |
+---------+----------+--------+---------------------+---------------------+
| shift   | scan_clk | axi    | 3.505 / 0.354       | 1.350 / 0.146       |
+---------+----------+--------+---------------------+---------------------+
| capture | core_clk | core   | 3.738 / 1.062       | 1.415 / 0.426       |
+---------+----------+--------+---------------------+---------------------+
| capture | link_clk | link   | 3.222 / 0.640       | 1.130 / 0.200       |
+---------+----------+--------+---------------------+---------------------+
| capture | scan_clk | axi    | 3.505 / 0.354       | 1.350 / 0.146       |
+---------+----------+--------+---------------------+---------------------+

The latest core region is the one behind the tap wire that the global
router sent round (section 9). The skew that remains elsewhere is that of
the trees themselves. At the placement estimate of S36's tree stage, ss
in func, core_clk had 3.459 ns of insertion and 0.804 ns of skew and
link_clk 3.304 and 0.594 ns, with 3.848 ns for link_clk in shift.

1.3 Mean arrival and the chip's tree
------------------------------------

The port budgets count from the mean clock arrival over the registers of
each clock, measured by sign-off at every corner. The means are given
below (S36, in ns). In shift, core_clk and link_clk reach only the OCCs' own
registers beside their pins.

+---------------+----------+-------+-------+-------+
| Mode          | Clock    | ss    | tt    | ff    |
+===============+==========+=======+=======+=======+
| func, capture | core_clk | 3.063 | 1.696 | 1.123 |
+---------------+----------+-------+-------+-------+
| func, capture | link_clk | 2.865 | 1.546 | 1.014 |
+---------------+----------+-------+-------+-------+
| func          | axi_clk  | 2.977 | 1.701 | 1.140 |
+---------------+----------+-------+-------+-------+
| shift         | scan_clk | 3.060 | 1.716 | 1.146 |
+---------------+----------+-------+-------+-------+
| capture       | scan_clk | 3.213 | 1.838 | 1.234 |
+---------------+----------+-------+-------+-------+

The chip's tree should treat each block clock pin as a sink whose
insertion is this mean, so that the block's registers and the registers of
the neighbour on the same clock are clocked together. Sign-off allows the
port registers of core_clk and link_clk 0.5 ns from the mean of their
clock. At ss the port registers of core_clk lie within 0.390 ns of their
mean (S36), the earliest being u_gather/vec_out_data[75] at 2.673 ns, and
those of link_clk within 0.275 ns, the earliest being
u_link_rx0/input_data[29] at 2.590 ns. The clock stage moves port
registers that lie far from the mean at the placement estimate to leaves
nearer it. At tt and ff every port register passes.

1.4 Clock tree path in the timing views
---------------------------------------

Each Liberty view (section 7.3) gives a minimum and a maximum clock tree
path for every clock pin, which are listed below (H5, the S36 views, rise,
in ns). The last column gives the latest sink of each domain at ss in func
from the own clock report of the same layout (S36).

+----------+---------------+---------------+---------------+------------------------+
| Clock    | ss min / max  | tt min / max  | ff min / max  | ss latest sink, own    |
|          |               |               |               | check (S36)            |
+==========+===============+===============+===============+========================+
| core_clk | 0.221 / 3.458 | 0.123 / 1.963 | 0.083 / 1.314 | 3.738                  |
+----------+---------------+---------------+---------------+------------------------+
| link_clk | 0.230 / 2.987 | 0.128 / 1.608 | 0.086 / 1.049 | 3.222                  |
+----------+---------------+---------------+---------------+------------------------+
| axi_clk  | 2.704 / 3.044 | 1.543 / 1.745 | 1.033 / 1.172 | 3.257                  |
+----------+---------------+---------------+---------------+------------------------+

The maximum is the latest register's clock arrival from the pin, and for
core_clk and link_clk the minimum is the OCC's scan_en synchronizer beside
the pin, which runs on the raw pin clock. Both are taken without the
derate and with an ideal transition at the pin, which is why the latest
sinks of the own clock report at ss are later. Neither figure is a balancing
target, and a tree builder that reads the clock tree path of a macro pin
must be given the mean arrival of section 1.3 instead.

2. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own clock. The domain
leaves reset at the second rising edge of its clock after the pin rises,
and it takes its first transfer at the third. While a domain is in reset,
no port behind it accepts a transfer and its outputs are zero. A pulse of
core_rst_n or link_rst_n must last at least 250 ns (23 cycles of
core_clk), so that both sides of each FIFO are cleared within it, and a
pulse of axi_rst_n at least two cycles of axi_clk. When both pins are low
together, a domain whose pin rises less than 250 ns after the other's
leaves reset at the later of its second edge and the end of its exchange,
which comes no later than 250 ns after the other pin rose, and words
offered before then can be lost. After a shorter pulse of core_rst_n or
link_rst_n the logic of that domain stays in reset until its own FIFO
sides are cleared, which can be later than the second edge. In test_mode
the reset pins act directly, without their synchronizers. The effect of
each reset alone is given below, as section 6 of the interface
specification states it.

+------------+----------------------------------------------------+----------------------+
| Reset      | Effect of this reset alone at the ports            | First transfer       |
+============+====================================================+======================+
| core_rst_n | The aligner, gather and scatter are cleared and    | vec_in_start at the  |
|            | the FIFOs emptied, so vec_out stays zero until a   | third core_clk edge  |
|            | tile completes again. Every counter reads zero,    | after the pin rises  |
|            | and LATENCY, HIGH_WATER and HEADER_TIME return to  |                      |
|            | their reset values. The symbol timer restarts and  |                      |
|            | the strobe phase is lost, so software sets         |                      |
|            | SYM_OFFSET again from the HEADER_TIME registers.   |                      |
|            | vec_in is ignored until the first vec_in_start.    |                      |
|            | Each transmit link abandons its frame and sends    |                      |
|            | nothing until a new frame begins.                  |                      |
+------------+----------------------------------------------------+----------------------+
| link_rst_n | The receive and transmit FIFOs and the framers are | a link_rx word at    |
|            | cleared, and the transmit symbol index returns to  | the third link_clk   |
|            | 0. Every link searches for a header again. vec_out | edge after the pin   |
|            | keeps its tile cadence, and the unfinished tile    | rises                |
|            | leaves as zeros. The scatter ignores vec_in until  |                      |
|            | the next vec_in_start.                             |                      |
+------------+----------------------------------------------------+----------------------+
| axi_rst_n  | LINK_ENABLE and SYM_OFFSET return to 0 at the      | an AXI request at    |
|            | third axi_clk edge after the pin falls. The        | the third axi_clk    |
|            | counters, which live in the core domain, keep      | edge after the pin   |
|            | their values.                                      | rises                |
+------------+----------------------------------------------------+----------------------+

3. Ports and budgets
====================

3.1 Budgets
-----------

The port budgets are given below in ns. An input delay is the time after
the clock edge at which the data reaches the block pin (maximum) or may
first change (minimum). An output delay is the time that the chip's path
after the block pin needs before the next edge. Both count from the clock
arrival at the block's reference register of section 3.2, not from the
clock pin.

+---------------+------------------------+----------+-------+------------+------------+----------+
| Interface     | Ports                  | Clock    | Edge  | Input max  | Output max | Modes    |
|               |                        |          |       | / min      | / min      |          |
+===============+========================+==========+=======+============+============+==========+
| Link receive  | link_rx{n}_data[31:0], | link_clk | west  | 7.1 / 0.6  |            | func,    |
|               | _start, _valid         |          |       |            |            | capture  |
+---------------+------------------------+----------+-------+------------+------------+----------+
| Link transmit | link_tx{n}_data[31:0], | link_clk | west  |            | 7.1 / 0.0  | func,    |
|               | _start, _valid         |          |       |            |            | capture  |
+---------------+------------------------+----------+-------+------------+------------+----------+
| Vector in     | vec_in_data[127:0],    | core_clk | east  | 4.0 / 0.0  |            | func,    |
|               | _start, _valid         |          |       |            |            | capture  |
+---------------+------------------------+----------+-------+------------+------------+----------+
| Vector out    | vec_out_data[127:0],   | core_clk | east  |            | 4.0 / 0.0  | func,    |
|               | _start, _valid         |          |       |            |            | capture  |
+---------------+------------------------+----------+-------+------------+------------+----------+
| AXI4-Lite     | s_axi_*                | axi_clk  | north | 10.2 / 0.0 | 10.2 / 0.0 | func     |
+---------------+------------------------+----------+-------+------------+------------+----------+
| Test          | scan_in[7:0], scan_en, | scan_clk | north | 16.0 / 0.0 | 16.0 / 0.0 | shift,   |
|               | scan_out[7:0]          |          |       |            |            | capture  |
+---------------+------------------------+----------+-------+------------+------------+----------+

The SDC files assume that a sky130_fd_sc_hd__buf_4 drives every input and
that every output carries 10 fF, in all modes, and no net may exceed
0.75 ns of transition. The reset ports, scan_en in func and capture, and
the ports that a mode holds still are bounded as in section 4.

3.2 Reference registers
-----------------------

The standalone SDC files name the register nearest the mean arrival of
each clock at both the slow and the fast corner, and count the budgets
from its clock pin with ``-reference_pin``. The registers are listed below
(S36 views). The files hold no ``set_propagated_clock``, and the chip's STA
must propagate the clocks, or the reference pin adds no arrival.

+---------------+----------+------------------------------------------------------+
| Mode          | Clock    | Reference register                                   |
+===============+==========+======================================================+
| func, capture | core_clk | u_gather/bank_data[29]$_DFF_P_                       |
+---------------+----------+------------------------------------------------------+
| func, capture | link_clk | u_link_tx0/u_fifo/fetch_pointer[1]$_DFF_PN0_         |
+---------------+----------+------------------------------------------------------+
| func          | axi_clk  | scan_head[5]$_DFF_P_                                 |
+---------------+----------+------------------------------------------------------+
| shift         | scan_clk | u_link_tx0/u_fifo/g_word[1].word_data[15]$_DFF_P_    |
+---------------+----------+------------------------------------------------------+
| capture       | scan_clk | scan_head[5]$_DFF_P_                                 |
+---------------+----------+------------------------------------------------------+

As an example, the vec_in data must reach the pins 4.0 ns after core_clk
reaches the core_clk reference register, which at ss is about 3.06 ns
after the edge at the core_clk pin (the mean of section 1.3, S36), so
about 7.06 ns after that edge. In the S36 layout the worst slack of each
interface in func at ss, read flat from the hand-off netlist, SPEF and SDC
(run H5), is +3.768 ns (vec_in), +4.808 ns (link_rx), +4.579 ns (vec_out)
and +4.757 ns (link_tx). Sign-off counts the budgets from registers of its
own choosing, near the same mean.

4. Constraints
==============

4.1 Mode files
--------------

Each mode has its own SDC, written by the block in ``constraints/``
for its own flow and handed off with the shared part inlined and the
reference registers named. The files are arranged by clock and interface,
and they use Tcl variables and conditionals, which OpenSTA and OpenROAD
read. The modes are set as shown below.

+----------+------------------------------+--------------+------------------------------+
| Mode     | File                         | Case         | Clocks                       |
|          |                              | analysis     |                              |
+==========+==============================+==============+==============================+
| func     | ``ashtarak_ctx_func.sdc``    | test_mode 0  | core_clk, link_clk, axi_clk  |
+----------+------------------------------+--------------+------------------------------+
| shift    | ``ashtarak_ctx_shift.sdc``   | test_mode 1, | core_clk and link_clk (OCC   |
|          |                              | scan_en 1    | registers), scan_clk         |
+----------+------------------------------+--------------+------------------------------+
| capture  | ``ashtarak_ctx_capture.sdc`` | test_mode 1, | core_clk, link_clk, scan_clk |
|          |                              | OCC mux      |                              |
|          |                              | selects 0    |                              |
+----------+------------------------------+--------------+------------------------------+

Setup uncertainty is 3 % of each period (0.340, 0.425, 0.680 and 1.200 ns
for core_clk, link_clk, axi_clk and scan_clk) and hold uncertainty 50 ps.
Every cell and net is derated by 5 % (0.95 early, 1.05 late), and the SRAM
cells by 10 %, because their view is typical only. The transition limit of
0.75 ns holds the SRAM address and mask pins, whose view asks for 0.04 ns,
which no cell meets at ss.

4.2 Exceptions
--------------

The exceptions and their reasons are given below. Each maximum delay is
one core period, 11.322 ns, and ignores clock latency. In S36 sign-off
found 27 exceptions, each with a written reason and each matching a path.

+--------------------------------------+----------+--------------------------------------+
| Exception                            | Modes    | Reason                               |
+======================================+==========+======================================+
| maximum delay and no hold check from | all      | the resets are asserted              |
| core_rst_n, link_rst_n and axi_rst_n |          | asynchronously and released through  |
|                                      |          | reset synchronizers                  |
+--------------------------------------+----------+--------------------------------------+
| maximum delay and no hold check from | all      | a port that the mode does not use is |
| held inputs and to held outputs: the |          | held still by the chip or the        |
| scan ports in func, the link, vec    |          | tester, like a reset                 |
| and AXI ports in shift, the AXI      |          |                                      |
| ports in capture                     |          |                                      |
+--------------------------------------+----------+--------------------------------------+
| maximum delay both ways between      | func,    | the link FIFOs cross with Gray       |
| link_clk and core_clk, no hold check | capture  | pointers through two-stage           |
|                                      |          | synchronizers, and a word is read    |
|                                      |          | only after its pointer has crossed,  |
|                                      |          | so no pointer may arrive later than  |
|                                      |          | the word it covers                   |
+--------------------------------------+----------+--------------------------------------+
| maximum delay both ways between      | func     | the head and tail registers of       |
| axi_clk and link_clk, no hold check  |          | chains 4 to 6 are axi registers,     |
|                                      |          | which meet link registers only at    |
|                                      |          | shift inputs                         |
+--------------------------------------+----------+--------------------------------------+
| maximum delay and no hold check from | func     | scan_en is a static test pin in      |
| scan_en                              |          | functional operation and reaches     |
|                                      |          | only the OCC synchronizers and the   |
|                                      |          | scan inputs                          |
+--------------------------------------+----------+--------------------------------------+
| maximum delay and no hold check from | capture  | scan_en falls while scan_clk is held |
| scan_en                              |          | low, and each OCC pulses on the      |
|                                      |          | fourth edge after its synchronizer   |
|                                      |          | sees the fall, so scan_en must       |
|                                      |          | settle within three core periods.    |
|                                      |          | One is allowed, leaving two for the  |
|                                      |          | synchronizer and the insertion.      |
+--------------------------------------+----------+--------------------------------------+
| maximum delay both ways between      | capture  | the tester holds scan_clk while the  |
| scan_clk and core_clk or link_clk,   |          | OCCs pulse, so these paths are       |
| no hold check                        |          | quasi-static                         |
+--------------------------------------+----------+--------------------------------------+

5. Power
========

5.1 Supply pins and feed points
-------------------------------

The block's supplies are VDD and VSS, 1.8 V nominal, which the SRAMs know as
``vccd1`` and ``vssd1``. The met5 straps are the supply pins. They run east
to west from x = 10.12 to 3,440.34 um, 1.6 um wide, and each rail has 63 of
them at a pitch of 27.2 um. The chip's ring must feed both ends of every
strap, and the static drop check assumes exactly those points
(``signoff/ashtarak_ctx.power.toml``, written by
``flow/scripts/power_sources.tcl``), which are listed below.

+-------+------------------------+----------------------+---------+
| Rail  | Strap centres, y (um)  | Feed points, x (um)  | Points  |
+=======+========================+======================+=========+
| VDD   | 38.08 to 1,724.48      | 10.92 and 3,439.54   | 126     |
+-------+------------------------+----------------------+---------+
| VSS   | 24.48 to 1,710.88      | 10.92 and 3,439.54   | 126     |
+-------+------------------------+----------------------+---------+

5.2 Static drop
---------------

The limit of 3 % per rail (54 mV) is the block's share of the drop, and
the chip's own drop up to the feed points adds to it. In S36 the worst
drop was 9.44 mV (0.52 %) on VDD and 9.38 mV on VSS, on li1 under the
macro of u_gather_bank1 at (1,512.45, 1,364.93) um, at the workload's
power of the S36 netlist. The drop rests on the macro power and is an
estimate (section 8).

5.3 Power on the workload
-------------------------

Sign-off's power comes from the final netlist with its parasitics at tt in
func mode, with the activity of the testbench's workload, which moves
three symbols at full link rate through both directions (751 us). The
result is given below (S36, in mW). The macro figure, and so the total,
is an estimate (section 8).

+------------------------------------------+--------+
| Group                                    | Power  |
+==========================================+========+
| SRAM macros, with 6 mW added for each    | 87.3   |
+------------------------------------------+--------+
| combinational logic                      | 37.3   |
+------------------------------------------+--------+
| clock network                            | 21.9   |
+------------------------------------------+--------+
| registers                                | 21.3   |
+------------------------------------------+--------+
| total, of which 0.14 mW leakage          | 167.7  |
+------------------------------------------+--------+

The total draws about 93 mA from each rail at 1.8 V. The activity comes
from a simulation without cell delays, so glitch power is left out.

6. Test
=======

6.1 Modes
---------

The modes are set by test_mode and scan_en as shown below. test_mode is
tied by the chip for each mode and never changes while a clock runs.

+----------+-----------+---------+----------------------------------------------------+
| Mode     | test_mode | scan_en | Clocks                                             |
+==========+===========+=========+====================================================+
| func     | 0         | 0       | core_clk, link_clk and axi_clk from their pins     |
+----------+-----------+---------+----------------------------------------------------+
| shift    | 1         | 1       | every scanned register on scan_clk                 |
+----------+-----------+---------+----------------------------------------------------+
| capture  | 1         | 0       | two pulses of core_clk and of link_clk through the |
|          |           |         | OCCs, axi domain held on scan_clk                  |
+----------+-----------+---------+----------------------------------------------------+

6.2 Capture
-----------

The tester shifts with scan_en high, pulsing scan_clk high from 10 to 30 ns
of each 40 ns cycle. It drops scan_en while scan_clk is low and holds
scan_clk low through the capture. Each OCC synchronizes the fall in its own
clock and passes exactly two pulses of that clock, at the fourth and fifth
rising edges after the fall, so scan_en must stay low for at least six
link_clk cycles (85 ns). scan_en rises again while scan_clk is low, and
shifting resumes. The OCC's mux changes over only while both of its inputs
are low, so no runt or extra pulse can reach the tree. The simulation of
both OCCs with layout delays is summarized below (S36, the OCC table of
section 7.1), with 32 capture triggers at each point and scan_en falls
from 9 ns before to 20 ns after the start of a low tester cycle.

+--------+----------------+----------------+-------------+------------+
| Corner | Pulses per     | Least phase,   | Runts,      | Shift      |
|        | trigger        | core / link    | extra       | pulses     |
|        |                |                | pulses      | matching   |
+========+================+================+=============+============+
| ss     | 2 at the       | 48 % / 48 %    | 0 / 0       | 152 of 152 |
|        | functional     |                |             |            |
|        | period         |                |             |            |
+--------+----------------+----------------+-------------+------------+
| ff     | 2 at the       | 49 % / 49 %    | 0 / 0       | 152 of 152 |
|        | functional     |                |             |            |
|        | period         |                |             |            |
+--------+----------------+----------------+-------------+------------+

The simulation leaves out timing checks, so the metastability of the
scan_en synchronizer is not modelled.

6.3 Scan chains
---------------

Each chain begins at a head register that samples ``scan_in[n]`` and ends
at a tail register that drives ``scan_out[n]``, both in the axi domain,
which is on scan_clk in test mode. Neither is part of the chain's count, so
a chain of N registers returns its first shifted bit at ``scan_out[n]``
after N + 2 scan_clk edges. The chains are listed below (S36), as the own
check ``checks/scan_shift.py`` traced them in the final netlist and shifted
a pattern through each without a mismatch.

+-------+----------+-------------+--------------------+
| Chain | Domain   | Registers N | Shift clocks N + 2 |
+=======+==========+=============+====================+
| 0     | core_clk | 1,178       | 1,180              |
+-------+----------+-------------+--------------------+
| 1     | core_clk | 1,177       | 1,179              |
+-------+----------+-------------+--------------------+
| 2     | core_clk | 1,178       | 1,180              |
+-------+----------+-------------+--------------------+
| 3     | core_clk | 1,177       | 1,179              |
+-------+----------+-------------+--------------------+
| 4     | link_clk | 1,008       | 1,010              |
+-------+----------+-------------+--------------------+
| 5     | link_clk | 1,008       | 1,010              |
+-------+----------+-------------+--------------------+
| 6     | link_clk | 1,008       | 1,010              |
+-------+----------+-------------+--------------------+
| 7     | axi_clk  | 127         | 129                |
+-------+----------+-------------+--------------------+

A full load of the longest chain takes 1,180 cycles, or 47.2 us at 25 MHz.
Of the 7,887 flip-flops of the S36 netlist, the 7,861 chain registers and
the eight heads and eight tails form the scan paths. The ten
registers of the two OCCs (the two-stage scan_en synchronizer,
scan_en_last, first_pulse and capture_enable of each) run on the raw pin
clocks, have no reset and are left out, so core_clk and link_clk are
defined in every mode. The reset synchronizers are in the chains. The SRAM
arrays are not covered by scan.

7. Views
========

7.1 Committed views
-------------------

``make handoff`` builds the views into ``build/handoff/`` from the database
that sign-off reads, which is that of the second repair round,
and ``make handoff-copy`` copies the small text views into ``views/``,
which is committed. ``views/GENERATED`` says so, and the files must not be
edited by hand. Sign-off compares each committed view with the one just
built (``[[rebuilt]]`` in ``signoff/ashtarak_ctx.toml``), Liberty figures
within 1 %. Release 1.0 (commit b9754c5) holds the views of S36, which
these notes describe. ``views/`` now holds the views of run S50 (commit
7245d4f), whose FIFO clears wait for the other domain and whose core and
link logic wait for their own FIFO clear (section 2), and whose clock
trees place the taps at the die centre in the order of their regions' x.
Against S36's views, its die is 1.38 um wider, 3,451.84 by 1,738.08 um,
the east pins move by 1.38 um and the north pins by 0.92 um, the lower
edge of the obstruction over the core lies at 5.11 um for 10.64 um, and
its Liberty, OCC table and SDC reference registers differ in their
figures and names. S50's views were read back in run H7: the LEF, pin file and Liberty
views agree on the 663 signal pins, and every SPEF and SDC reads without
a warning. The committed views are listed below.

+--------------------------------+----------------------------------------------------+
| File                           | Contents                                           |
+================================+====================================================+
| ``ashtarak_ctx.lef``           | abstract, 663 signal pins on met3 (east and west   |
|                                | edges) and met2 (north edge), VDD and VSS pins on  |
|                                | the met5 straps, obstructions on li1 to met5       |
+--------------------------------+----------------------------------------------------+
| ``ashtarak_ctx.<corner>.lib``  | timing views at ss_100C_1v60, tt_025C_1v80 and     |
|                                | ff_n40C_1v95, func mode                            |
+--------------------------------+----------------------------------------------------+
| ``ashtarak_ctx_<mode>.sdc``    | standalone constraints for func, shift and capture |
+--------------------------------+----------------------------------------------------+
| ``ashtarak_ctx.pins.txt``      | pin, direction, edge, layer and centre of every    |
|                                | signal pin                                         |
+--------------------------------+----------------------------------------------------+
| ``ashtarak_ctx.occ.txt``       | pulse simulation of both OCCs at ss and ff with    |
|                                | layout delays                                      |
+--------------------------------+----------------------------------------------------+

The OCC table is written by the own check ``checks/occ_sim.py``
(``make occ-sim``), whose table names its netlist and tester sequence by
absolute path and ends with its run time. Its copy keeps the file names
alone and drops the time, and the copy step fails if any committed view
holds a path of the checkout. No other view holds a date, host or path.

7.2 Built views
---------------

The large views below are rebuilt by ``make handoff`` and are not
committed.

+------------------------------------------+----------------------------------------------------+
| File                                     | Contents                                           |
+==========================================+====================================================+
| ``ashtarak_ctx.gds``                     | layout with the SRAM macros merged                 |
+------------------------------------------+----------------------------------------------------+
| ``ashtarak_ctx.v``,                      | final netlist with scan, without and with supply   |
| ``ashtarak_ctx.pg.v``                    | pins, antenna diodes kept, taps, decaps and fill   |
|                                          | left out                                           |
+------------------------------------------+----------------------------------------------------+
| ``ashtarak_ctx.<corner>.spef``           | parasitics from OpenRCX with the kit's maximum,    |
|                                          | nominal and minimum rules, via resistance at the   |
|                                          | kit's nominal values at every corner               |
+------------------------------------------+----------------------------------------------------+

``make handoff-readback`` reads the views in ``build/handoff/`` back with
KLayout, OpenROAD and OpenSTA without building them again. On the S50
views (run H7) all 161 cells of the kit's SRAM GDS were found unchanged in
the layout with the eight instances, the top cell's outline equals the LEF
size, and the LEF, the pin order file and the three Liberty views agree on
every one of the 663 signal pins. Each SPEF read without a warning against
the netlist (47,812 instances), and its 311 drivers without parasitics
drive no load. Each mode's SDC read without a warning. Sign-off's
``rebuilt`` check of S50 (run S50s) found all 9 committed views equal to
the ones built. A hand-off from another database is built with
``CTX_HANDOFF_SOURCE``, and an empty ``CTX_HANDOFF_STAGE`` builds it
without remaking the flow.

7.3 Reading the timing views
----------------------------

The Liberty views were written by OpenSTA's ``write_timing_model``, one
corner a session, from the func constraints without the input driving cell
and the output load. Each arc already contains the block's own clock tree
from the pin, so the views must be read with propagated clocks. With ideal
clocks the timer takes the latest clock tree path off every output arc
(H3 to H5). VDD and VSS appear in the views as plain input
pins without timing, while the LEF makes them supply pins, so a chip
netlist must connect them as supplies.

The views leave out the 5 % OCV derate and the transition at the block's
inputs, including its clock pins. A chip STA that derates the block's cell
arcs by 5 % recovers the derate on clock to output arcs, but not on setup
and hold arcs. The comparison below was made at ss in func mode on the
S50 views (H7). The flat figures come from the netlist with the ss SPEF
and the func SDC, with propagated clocks and without clock uncertainty.
Each row names the worst port of the flat timing as handed off, which is
also the worst without driver and derate. A setup figure counts from the clock edge at the block pin.
Figures are in ns.

+-------------------------+-------------------+--------+--------+-------------------+
| Arc                     | Worst port        | View   | Flat   | Flat without      |
|                         |                   |        |        | driver and derate |
+=========================+===================+========+========+===================+
| vec_in setup            | vec_in_start      | -0.123 | +0.250 | -0.123            |
+-------------------------+-------------------+--------+--------+-------------------+
| link_rx setup           | link_rx1_valid    | -1.052 | -0.844 | -1.052            |
+-------------------------+-------------------+--------+--------+-------------------+
| vec_out clock to output | vec_out_data[8]   | 4.654  | 4.964  | 4.654             |
+-------------------------+-------------------+--------+--------+-------------------+
| link_tx clock to output | link_tx3_data[11] | 3.968  | 4.253  | 3.968             |
+-------------------------+-------------------+--------+--------+-------------------+

The view equals the flat timing without driver and derate at each of its
worst ports within 0.001 ns (H7). The views are therefore up to 0.37 ns
optimistic at ss on these arcs, as the S36 views were (H5). The views serve
floorplanning and early chip timing, and the block's interfaces must be
signed off flat with the netlist and SPEF.

8. Estimates
============

The SRAM has a typical view only (TT, 1.8 V, 25 C). Its run-time copy
serves every corner, with a renamed copy for ff, and the constraints derate
it by 10 %. Every figure that rests on it is an estimate: the timing of
every path to and from the SRAM pins at ss and ff, including the read
path of half a cycle, the macro power of section 5.3 and therefore the
static drop of section 5.2. In S36 the macro power is 87.3 mW of the
167.7 mW total and the worst drop is 9.44 mV, and both are estimates. The
worst setup slack of S36 at ss, +0.325 ns, is taken over all paths,
including those through the SRAMs, and is therefore an estimate as well.
The port paths of section 3 do not pass through the SRAMs.

9. What was run
===============

The runs behind these notes are listed below.

+------+----------------+------------------------------------------+--------------------------------------+
| Run  | Commit         | What                                     | Result                               |
+======+================+==========================================+======================================+
| F2   | d265321, again | each own check on its bad input          | each bad input rejected              |
|      | on the S2      |                                          |                                      |
|      | layout         |                                          |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S5   | fe26933        | ``make final`` with the flow of run S3,  | SIGNOFF FAIL on ``slack``,           |
|      |                | which rebuilt the S3 layout exactly,     | ``clocks`` and ``electrical``, all   |
|      |                | every sign-off check on the final        | pending. Setup -0.234 ns at ss, hold |
|      |                | database at ss, tt and ff in three       | -0.234 ns in shift at ss. The other  |
|      |                | modes, the hand-off views and the own    | checks pass, DRC and LVS clean.      |
|      |                | checks                                   | ``rebuilt`` passed 9 of 9 in a run   |
|      |                |                                          | of its own after the hand-off.       |
|      |                |                                          | ``clock_report`` fails, the other    |
|      |                |                                          | own checks pass.                     |
+------+----------------+------------------------------------------+--------------------------------------+
| H2   | 9a7f0a2        | the S5 views committed, then read back,  | all views read, the arcs as in       |
|      |                | and four port arcs of the ss view        | section 7.3                          |
|      |                | compared with flat timing                |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S10  | 8ae3d31        | ``make eco2`` from an empty build        | Setup +0.055 ns at ss and hold       |
|      |                | folder, which runs the flow with the     | +0.053 ns in shift at ff, DRC and    |
|      |                | read data registers at their SRAM pins   | LVS clean. SIGNOFF FAIL on           |
|      |                | and two repair rounds on the routed      | ``electrical``, ``rebuilt`` (views   |
|      |                | database, then ``make signoff`` with     | of S5) and ``record``, with          |
|      |                | every sign-off check at ss, tt and ff in | ``clocks`` open. ``clock_report``    |
|      |                | three modes, the hand-off views and the  | fails at ss, the other own checks    |
|      |                | own checks on the second round's         | pass.                                |
|      |                | database                                 |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S12  | 8ae3d31        | ``make handoff-copy`` on S10, then       | SIGNOFF OPEN, 30 checks passed,      |
|      |                | ``make signoff`` with ``--record`` on    | ``rebuilt`` 9 of 9, ``clocks`` and   |
|      |                | the same layout                          | ``electrical`` open on their pending |
|      |                |                                          | rows. ``clock_report`` fails at ss,  |
|      |                |                                          | the other own checks pass.           |
+------+----------------+------------------------------------------+--------------------------------------+
| H3   | 8ae3d31        | the S10 views read back, and four port   | all views read, the arcs as in       |
|      |                | arcs of the ss view compared with flat   | section 7.3                          |
|      |                | timing                                   |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| Q6   | 8ae3d31        | the clock trees of S10's flow database   | one core tap wire and the nets of    |
|      |                | extracted with the slow rules and        | both electrical misses routed far    |
|      |                | compared driver by driver with the       | round near the die centre            |
|      |                | global-route parasitics at ss in func,   |                                      |
|      |                | and the nets of the electrical misses    |                                      |
|      |                | traced                                   |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S13  | 9ef03c0        | ``make eco2`` on S10's routed database,  | both rounds' checks against their    |
|      |                | with the repair rounds that route again  | source passed; the rounds' own       |
|      |                | far-round nets over a limit and buffer   | counts left 2 slew pins and 1 load   |
|      |                | the direct ones                          | pin over at ss                       |
+------+----------------+------------------------------------------+--------------------------------------+
| S14  | 9ef03c0        | ``make handoff-copy``, then ``make       | SIGNOFF OPEN, 30 checks passed,      |
|      |                | signoff`` with ``--record`` on S13       | ``clocks`` and ``electrical`` open   |
|      |                |                                          | on their pending rows; setup +0.124  |
|      |                |                                          | ns at ss, hold +0.053 ns at ff.      |
|      |                |                                          | ``clock_report`` fails at ss, the    |
|      |                |                                          | other own checks pass.               |
+------+----------------+------------------------------------------+--------------------------------------+
| S15  | 91666c0        | ``make eco2`` on S10's routed database   | both rounds' checks against their    |
|      |                | with the rounds that also buffer an      | source passed; the rounds' own       |
|      |                | overloaded driver's repaired net and     | counts left 2 slew pins (a clock     |
|      |                | find nets by their database names        | net) and no load pin over            |
+------+----------------+------------------------------------------+--------------------------------------+
| S16  | 91666c0        | ``make handoff-copy``, then ``make       | SIGNOFF FAIL only because the        |
|      |                | signoff`` with ``--record`` on S15       | pending row of the SRAM load limit   |
|      |                |                                          | was stale (the item passed); 30      |
|      |                |                                          | checks passed; setup +0.087 ns at    |
|      |                |                                          | ss, hold +0.055 ns at ff.            |
|      |                |                                          | ``clock_report`` fails at ss, the    |
|      |                |                                          | other own checks pass.               |
+------+----------------+------------------------------------------+--------------------------------------+
| S17  | 91666c0        | ``signoff run --only electrical,clocks`` | SIGNOFF PARTIAL, ``electrical`` and  |
|      |                | on S15 with that row removed             | ``clocks`` open on their pending     |
|      |                |                                          | rows                                 |
+------+----------------+------------------------------------------+--------------------------------------+
| S18  | f668cde        | ``make signoff`` with ``--record`` on    | SIGNOFF OPEN, 30 checks passed,      |
|      |                | S15                                      | ``clocks`` and ``electrical`` open   |
|      |                |                                          | on their rows; figures as S16        |
+------+----------------+------------------------------------------+--------------------------------------+
| Q8   | f668cde        | the guides of the tap wire of core       | routed directly at global route, and |
|      |                | region 28 in S10's databases             | far round after the flow's antenna   |
|      |                |                                          | repair after detailed routing        |
+------+----------------+------------------------------------------+--------------------------------------+
| S21  | 1ebd8e2        | ``make eco2`` from S10's placement with  | no tap wire far round; sign-off of   |
|      |                | diodes on the wide-rule clock wires      | clocks and electrical OPEN: region   |
|      |                |                                          | 22's input at 0.823 ns at ss, link   |
|      |                |                                          | port registers 0.526 ns              |
+------+----------------+------------------------------------------+--------------------------------------+
| S22  | bc33142        | S21, link port registers moved to        | no tap wire far round; both rounds'  |
|      |                | leaves near the mean and long word       | checks against their source passed   |
|      |                | halves split                             |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S23  | bc33142        | ``make handoff-copy``, then ``make       | SIGNOFF FAIL only on two rows that   |
|      |                | signoff`` with ``--record`` on S22       | no item failed under; 30 checks      |
|      |                |                                          | passed; setup +0.249 ns at ss, hold  |
|      |                |                                          | +0.052 ns at ff. ``clock_report``    |
|      |                |                                          | fails at ss, the other own checks    |
|      |                |                                          | pass                                 |
+------+----------------+------------------------------------------+--------------------------------------+
| H4   | bc33142        | the S22 views read back, and four port   | all views read, the arcs as in       |
|      |                | arcs of the ss view compared with flat   | section 7.3                          |
|      |                | timing                                   |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S25  | bc33142        | ``signoff run --only electrical,clocks`` | SIGNOFF PARTIAL, ``electrical``      |
|      |                | on S22 with those rows removed           | passes, ``clocks`` open on its row   |
+------+----------------+------------------------------------------+--------------------------------------+
| S26  | bc33142        | ``make signoff`` with ``--record`` on    | SIGNOFF OPEN, 31 checks passed,      |
|      |                | S22 with the rows renewed                | ``clocks`` open on its row; the      |
|      |                |                                          | figures of S23. ``clock_report``     |
|      |                |                                          | fails at ss, the other own checks    |
|      |                |                                          | pass                                 |
+------+----------------+------------------------------------------+--------------------------------------+
| S36  | 3c1cc1c        | ``make place``, then ``make signoff``,   | SIGNOFF FAIL on ``electrical`` (2    |
|      |                | from a clean checkout with an empty      | pins over the slew limit at ss),     |
|      |                | build folder, which runs the flow with   | ``clocks`` (nothing failed under its |
|      |                | the new SRAM row offsets, the changed    | pending row of the clock pin slew at |
|      |                | clock stage and the two repair rounds,   | tt), and ``rebuilt`` and ``record``  |
|      |                | then every sign-off check at ss, tt and  | (the committed views and recorded    |
|      |                | ff in three modes and the hand-off views | figures were still those of S22). 29 |
|      |                | on the second round's database           | checks passed, DRC and LVS clean.    |
|      |                |                                          | Setup +0.325 ns at ss, hold +0.053   |
|      |                |                                          | ns in shift at ff. The own checks    |
|      |                |                                          | ran alone on its database and        |
|      |                |                                          | netlist.                             |
|      |                |                                          | ``clock_report`` fails at            |
|      |                |                                          | ss, and scan shift, reset-x on RTL   |
|      |                |                                          | and netlist and the OCC simulation   |
|      |                |                                          | pass                                 |
+------+----------------+------------------------------------------+--------------------------------------+
| H5   | 21dd718        | the S36 views committed, then read back, | all views read, the arcs as in       |
|      |                | and four port arcs of the ss view        | section 7.3                          |
|      |                | compared with flat timing                |                                      |
+------+----------------+------------------------------------------+--------------------------------------+
| S36r | 21dd718        | ``signoff run --record`` on S36 with     | SIGNOFF OPEN, 31 checks passed,      |
|      |                | its views committed and the pending      | ``rebuilt`` 9 of 9 and ``clocks``    |
|      |                | rows renewed                             | among them, ``electrical`` open on   |
|      |                |                                          | its row                              |
+------+----------------+------------------------------------------+--------------------------------------+
| S38  | b9754c5        | release 1.0: ``make place``, then        | S36's layout, views and figures      |
|      |                | ``make signoff``, from a clean checkout  | again; SIGNOFF OPEN, 32 checks       |
|      |                | with an empty build folder               | passed, ``electrical`` open on its   |
|      |                |                                          | row. ``clock_report`` fails at ss,   |
|      |                |                                          | the other own checks pass            |
+------+----------------+------------------------------------------+--------------------------------------+
| S38r | b9754c5        | ``signoff run --release`` on S38         | SIGNOFF FAIL on ``electrical``, 32   |
|      |                |                                          | checks passed                        |
+------+----------------+------------------------------------------+--------------------------------------+

The block is not signed off. The items below fail on S36 and on the
release build S38, and stand open in ``signoff/pending``. Paths through
the SRAMs rest on their typical view and are estimates.

+-----------------------------+------------------------------------------------+------------+
| Item                        | Figure                                         | Limit      |
+=============================+================================================+============+
| slew, ss                    | 2 pins over in every mode,                     | 0.75 ns    |
|                             | clock_core_region_29/A and its diode           |            |
|                             | clock_diode_31/DIODE at 0.7915 ns              |            |
+-----------------------------+------------------------------------------------+------------+
| insertion and skew, ss (own | core 3.738 ns insertion and 1.062 ns skew in   | 3.5 and    |
| check)                      | func and capture, 3.615 ns insertion in shift, | 0.6 ns     |
|                             | link 3.222 / 0.640 ns, link insertion 3.597 ns |            |
|                             | in shift                                       |            |
+-----------------------------+------------------------------------------------+------------+

The clock pin slew at tt, open on S23, passes in S36 with 143.41 ps at
worst, and no other electrical limit fails. The wire of
clock_core_tap_29 runs from the tap row at the die centre (1,705, 868 um)
to its region inverter in the north strip above gather bank 0 (758, 1,586
um), a path of 1,665 um through the gap between banks 0 and 1. The global
router sent it east through the gap between banks 2 and 3 and back along
the north strip, and the detailed route followed with 3,863 um (S36). The
tap is a clkinv_16 already, and its region is the latest of the core
domain at ss (section 1.2). A clock buffer halfway on each tap wire that
crosses a macro row cured this wire in run S37, but four other tap wires
from the centre were then routed round by 3,783 to 4,730 um, and the
repair round of S37 left routing markers after a retried detailed route,
so S37 was not kept
(``runs/s36_s37_relays.rst``). The first global route lays
the wire straight (2,070 um), and the global route stage's repair steps
and their incremental routes send it round, although none of its cells
moved (probe Q16).

The following was not run. Hold arcs and the tt and ff views were not
compared with flat timing, and the views were not read in a chip netlist.
S36's ``make signoff`` was stopped before its own checks, and the clock
report, scan shift and reset-x checks were run alone on S36's database and
netlist. The SRAM timing at ss and ff was
not characterized.
