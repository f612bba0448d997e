.. ============================================================================
.. specification.rst : Mallard-BMA block specification
.. ============================================================================

=========================
Mallard-BMA Specification
=========================

.. sectnum::
   :depth: 2

Design
======

Mallard-BMA is the upstream burst-mode acquisition block of a coherent PON
line-terminal DSP. It is placed after the four port channelizers and is built
on ASAP7 for 1.41 GHz. For every upstream burst that the MAC schedules, the
block captures a window of 128 samples on each of the 16 subcarriers of the
port, finds the preamble in it, and estimates the carrier frequency offset and
a 2x2 polarization matrix for each subcarrier. The estimates leave as a
256-bit stream to the equalizer loader.

Each port delivers one 512-bit word per port clock cycle. A word carries one
sample of each of the 16 subcarriers, and each sample is a dual-polarization
8-bit I/Q value at two samples per symbol. The word, entry and frame formats
are given in the Mallard-BMA Interface Specification.

Levels and units
----------------

The block is hardened at two levels. The partition ``bma_port`` is built once
and placed four times (``u_port0`` to ``u_port3``), one for each port. The top
``bma_top`` contains the burst buffers, the shared estimator, the estimate
banks, the ring node, the schedule router and the 1,024-bit pass-through bus.
The planned sizes are the synthesized counts at ``CORR_LEN`` = 6 (section
1.2), and are given in the following table with the requirements' estimate
beside them.

=============  =========  ==========  ==========  ======================================
Level          Instances  Cells each  Estimate    Memories
=============  =========  ==========  ==========  ======================================
bma_port       4          83,170      68,000      none
bma_top        1          40,986      35,000      32 fakeram7_128x64, 2 fakeram7_64x256
Whole block               373,666     307,000     34
=============  =========  ==========  ==========  ======================================

The counts are the sign-off command's count of the synthesized netlists of
the release run (run 24 of the run records) on the RTL of the step
detection. The block is 22% over the estimate, and is neither padded nor cut to meet it.
Each level stays under the specification's ceiling of twice its estimate
(136,000 and 70,000 cells).

Each partition holds a port input register, 16 preamble correlators and burst
detectors, a capture controller, a window FIFO to the core clock, a schedule
FIFO from the core clock, a configuration receiver and its own clock roots.
The top holds four window writers, 32 burst buffers, the estimator, two
estimate banks, the estimate streamer, the schedule router, the ring node and
the bus pipeline.

Correlation length
------------------

The parameter ``CORR_LEN`` is the preamble length in symbols. The RTL accepts
every even value from 6 to 18, and 16 was the planned value. It sets the
correlator delay lines, the detection margin of the window and the length of
the estimator's training, and with it the size of the partition. The value is
6, the lowest that the requirements accept, because every value gave more
partition cells than the estimate of 68,000 and 6 the fewest (the Floorplan
and physical plan chapter, section 1.1).

The partition's cells at ``CORR_LEN`` = 6 are shared among its units as given
in the following table.

==============================  =======  ======  ======  ==========
Unit                              Cells   Share   Flops  Area (um2)
==============================  =======  ======  ======  ==========
Port input register               1,027    1.3%     513       174.4
Preamble correlators (16)        52,288   63.9%  14,160     7,422.5
Burst detectors (16)             15,014   18.3%   2,720     1,873.2
Capture controller                3,217    3.9%   1,272       494.6
Window FIFO                       9,101   11.1%   4,717     1,717.3
Schedule FIFO                       522    0.6%     221        89.5
Configuration receiver              301    0.4%      64        36.9
Clock roots, resets and grant       402    0.5%      25        31.9
Partition                        81,872  100.0%  23,692    11,840.3
==============================  =======  ======  ======  ==========

The table was made by ``make size-table`` on RTL commit ``4dea6f2``, before
the step detection added the floor register, the wider configuration word
and the span registers (941 cells more in the flat synthesis). It was not
made again on the frozen RTL. It comes
from a trial synthesis that keeps the port input, correlator, detector,
capture and configuration units as modules, and it counts 81,872 cells
against the 82,229 of the flat synthesis, because logic is not optimised
across the kept borders. The FIFOs, clock roots and resets stay flat in the
trial, and each of their cells that carries no instance name is counted with
the unit of its nearest named load. The 16 correlators hold 64% of the
partition. About 55,000 cells of the correlators' and detectors' arithmetic
do not scale with ``CORR_LEN``, which is why the partition stays above the
estimate at every accepted value.

Clocks, modes and resets
========================

Clocks
------

All clocks are mutually asynchronous, and each keeps its frequency in every
mode. A port of the block never changes rate, because the modes are selected
by clock muxes inside the design. The clocks are listed in the following
table.

================  =========  ======  ========================================
Clock             Frequency  Period  Reaches
================  =========  ======  ========================================
clk_core          1.41 GHz   709 ps  top logic, buffers, banks, partition
                                     FIFO core sides, bus pipeline
clk_pf0..clk_pf3  1.41 GHz   709 ps  port domain p in full-rate mode
clk_ph0..clk_ph3  1.06 GHz   943 ps  port domain p in reduced-rate mode
clk_ring          100 MHz    10 ns   ring node, configuration registers
clk_scan          125 MHz    8 ns    every register during scan shift
================  =========  ======  ========================================

Inside the partition the ports and the timing clocks are named ``clk_pf``,
``clk_ph``, ``clk_core`` and ``clk_scan``. The clk_pf and clk_ph of one port
come from the same port PLL and are used one at a time. A source that is not
selected may be stopped. A source that has not run since power-up must rest
low (section 3.3).

Modes
-----

Three modes close on one routed database at both levels. They are listed in
the following table.

============  ==========================  =========  =======  ===========
Mode          Port domain clock           scan_mode  scan_en  rate_sel[p]
============  ==========================  =========  =======  ===========
func_full     clk_pf                      0          0        0
func_reduced  clk_ph                      0          0        1
scan_shift    clk_scan, every domain      1          1        any
============  ==========================  =========  =======  ===========

The mode of each port is chosen by its own ``rate_sel`` bit, so ports in
different functional modes can run side by side. Timing is closed with every
port in one mode, which covers any mixture because the ports share no path.

Resets
------

The resets ``rst_core_n``, ``rst_ring_n`` and ``rst_port0_n`` to
``rst_port3_n`` are active low and asynchronous at the ports. Each clock
domain has its own reset synchronizer, which asserts asynchronously and
releases on the domain clock. The synchronizers are built from non-scan flops
with an asynchronous clear. Inside a domain every control register is reset
synchronously from the synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. Delay lines and pipeline data have no reset.

The port reset and the core reset are bridged into each other inside the
partition. The port domain synchronizer is cleared by ``rst_port_n`` and
``rst_core_n`` together, and so is the partition core domain synchronizer, so
either reset clears the whole partition. The port synchronizer has two stages
and eight further hold stages, so the port domain stays in reset for eight
cycles after the port clock mux has started. The top core domain is cleared by
``rst_core_n`` alone and the ring domain by ``rst_ring_n`` alone. The enable
stages of the port clock mux are cleared by ``rst_port_n`` alone, because a
core reset must not stop a port clock.

The effect of each reset when it is asserted alone is given in the following
table. Release time is counted from the rising edge of the reset to the first
cycle in which the domain's registers run.

================  ====================================  =======  =============
Reset             Clears, when asserted alone           Minimum  Release time
                                                        length
================  ====================================  =======  =============
rst_core_n        top core domain (window writers,      16 ns    3 clk_core
                  every buffer state to free,                    cycles (top);
                  estimator, streamer, router), every            14 port clock
                  partition (both domains), the                  cycles
                  core-side configuration copy                   (partition)
rst_port0_n..3_n  partition p (both domains, capture,   16 ns    14 cycles of
                  both FIFO sides, configuration), the           the selected
                  port clock mux enables of partition            port clock
                  p, a filling window of port p at the
                  top
rst_ring_n        ring node (registers to defaults,     40 ns    3 clk_ring
                  counters to zero, frame state)                 cycles
================  ====================================  =======  =============

A core reset leaves the ring registers, the port clocks and the bus pipeline
running. A port reset leaves the other ports, the top core domain and every
buffer that is held or taken unchanged. A ring reset leaves the data path
running, and every configuration receiver then loads the default values
(section 2.4).

Each reset asserts its synchronizers asynchronously, so clearing itself needs
no clock. The minimum length comes from the receivers that sample a reset as a
level in another domain. The ring node samples the reset state of each
partition on clk_ring so that it can ignore the event toggles of a partition
in reset. A pulse of 16 ns always holds one clk_ring edge at least 3 ns inside
it, so the level is captured even when the sample at the other edge is
metastable. The ring reset is held for four ring cycles so that the frame
state is cleared on at least three clk_ring edges. The release times follow
from the synchronizer lengths with one cycle added for a metastable first
stage. For the port domain they include up to three falling edges for the mux
to start and ten synchronizer stages.

``scan_mode`` changes only while every reset is asserted. The effect of each
reset on the ports of the block, and what each port does in the first cycle
after its domain leaves reset, is given in the Mallard-BMA Interface
Specification.

Clock domain crossings
----------------------

Every crossing of the partition boundary is register to register. Words cross
through the two asynchronous FIFOs, whose Gray-coded pointers pass through
two-stage synchronizers. Single events cross as toggles (``win_grant``,
``cfg_load``, ``stat_event``), and levels (``win_alive``, ``ring_alive``)
through two-stage synchronizers. The configuration words (``cfg_data`` and
the core copy's mu0 and lambda_shift) cross bit by bit through two-stage
synchronizers, and a receiver takes a word only when four successive samples
agree. These span three receiver periods, longer than the 1,350 ps that any
bit may take.

A toggle receiver keeps a last-seen copy of the synchronized level and reports
an event when the two differ. While its own domain or the sender's domain is
in reset, the receiver copies the level and reports nothing, so a reset on
either side never creates an event. The sender's reset state reaches
the receiver as a synchronized level, ``win_alive`` for the grant and
``ring_alive`` for the configuration. For the event counters of partition p
the ring node uses a level that falls at once with ``rst_portp_n`` or
``rst_core_n`` and rises only with ``win_alive[p]``. A port reset stops the
port clock, so ``stat_event`` returns to zero only after the release, and a
core reset can clear it before ``win_alive`` falls. A view that
followed either edge alone would count an event that never happened.

A configuration receiver loads ``cfg_data`` on each ``cfg_load`` event, when
``ring_alive`` rises and after a reset of its own domain, so the configuration always equals the ring register
values, whatever the number of writes before a reset of either side. Event
sources keep a count of pending events and space their toggles, so that
events arriving faster than clk_ring can sample them are all counted. The
spacing is 22.7 ns at 1.41 GHz and 30.2 ns at 1.06 GHz, and the ring node
samples every level at least twice. The router discards cross to the ring
node in the same way. These rules, as seen at the ports, are given in the
Configuration and events section of the interface specification.

Port clock mux
==============

Selection
---------

Each partition roots its port clock at ``port_clock_mux``, a glitch-free 3:1
mux built from ASAP7 library cells. The selection is given in the following
table.

=========  ========  ==============
scan_mode  rate_sel  Passed source
=========  ========  ==============
0          0         clk_pf
0          1         clk_ph
1          any       clk_scan
=========  ========  ==============

Each source has its own path. A request for source s is raised when s is
selected and both other enables are low. The request passes through a
two-stage synchronizer clocked on the falling edge of s, and its output, the
enable of s, drives the enable of a latch-based clock gate (ICG) on s. The
three gated clocks are combined by an OR cell. The synchronizer flops are
non-scan flops with an asynchronous clear from ``rst_port_n``, and they are
kept off the scan chains.

Switching
---------

After the select changes, the enable of the old source falls on the second or
third falling edge of the old source, and its gate closes in the following low
phase. The new source sees both other enables low on its second or third
falling edge and opens its gate in the same low phase, so the first new pulse
starts at the next rising edge. The gate latch is transparent only while its
clock is low, so every output pulse is a whole phase of one source.

The mux meets the following rules, which the clock-mux testbench checks on RTL
and on the netlist.

* No high pulse at the output is shorter than the high phase of the source
  that drives it. No low pulse is shorter than the low phase of the source
  whose rising edge ends it.
* A switch completes, with the first pulse of the new source at the output,
  within eight cycles of the slower of the two sources after the select
  changes.
* The old source must run for four of its own cycles after the select changes,
  and may then stop at either level.

A switch from clk_pf to clk_ph takes at most three clk_pf cycles and three and
a half clk_ph cycles, 5.4 ns, against 7.5 ns for eight clk_ph cycles. A switch
to or from clk_scan takes at most about 30 ns against 64 ns.

Start and reset
---------------

An assertion of ``rst_port_n`` clears every enable at once. The gate latch of
the selected source holds its enable while the source is high, so a reset
asserted in a high phase never shortens that pulse, and the output stays low
from the following falling edge. After the release the selected source is
passed from its second or third falling edge. Because the enables are cleared
asynchronously, the mux starts from no source enabled whatever its power-up
state.

A gate latch is written only while its clock is low. A source that stands
still high from power-up keeps its latch at the power-up value, and a latch
that powers up set would hold the output high. A source that has not run
since power-up must therefore rest low, as the integration notes require.

Static clock muxes
------------------

The partition clk_core domain and the top clk_core and clk_ring domains are
rooted at static 2:1 clock muxes (``clock_mux2``) that pass clk_scan while
``scan_mode`` is high. These muxes are not glitch-free. Because ``scan_mode``
changes only while every reset is asserted, a short pulse from them reaches
only registers that are held in reset.

Data flow
=========

Capture
-------

Data flows from the south edge of each partition to the north edge of the
block. The port input register takes every channelizer word. Each valid word
advances the port's 32-bit valid-sample counter and the delay lines of the 16
correlators.

The MAC sends schedule entries on the ``sched`` stream. The router forwards
each entry to the partition of its port, where it waits in the schedule FIFO.
The capture controller takes entries in order, one at a time. When the counter
reaches the entry's start value and the partition holds a capture credit, the
controller writes 128 samples and then a trailer word into the window FIFO.
The trailer carries the burst tag, the start value and, for each subcarrier,
the detected flag and peak index found by the burst detector over the window.

The preamble is ``CORR_LEN`` symbols long on each polarization and consists of
two identical halves. Each correlator matches both received polarizations to
each half of the X-pol preamble separately and sums the squared magnitudes, so
that the frequency offset does not cancel the two halves against each other
(section 7.6). The detector finds the burst start as a step in sample power
after a guard under a configurable floor, and the correlator confirms the
burst and chooses the sample phase at the preamble end that the step predicts.
The peak index marks the last symbol-centred preamble sample, and a subcarrier
is flagged only when the whole preamble lies in the window (section 7.7). The
correlator and detector arithmetic and the preamble tables are given in the
Partition chapter.

Buffer ownership
----------------

The window FIFO is read on clk_core. The window writer of port p discards
words until one is marked first, writes sample i to address i of buffers
8p to 8p+7, and keeps the trailer. Buffer 8p+j holds subcarriers 2j and 2j+1
of port p. The top owns the state of the eight buffers of each port, which
moves through four states, as given in the following table.

========  ====================================  ===============================
State     Meaning                               Leaves on
========  ====================================  ===============================
free      no credit outstanding                 ``win_alive`` high: toggle
                                                ``win_grant``, to filling
filling   one credit granted, words may arrive  trailer written: to held.
                                                ``win_alive`` low: to free
held      complete window waiting for service   first slot of port p: to taken
taken     read by the estimator this round      end of slot 16p+15: to free
========  ====================================  ===============================

Words that arrive while the state is not filling are discarded. A partition
reset changes only a filling buffer, and a core reset sets every buffer free.
The estimator reads only taken buffers and the writer writes only filling
ones, so a read and a write never meet on one buffer. The partition starts
with no credit after any reset and gets one only from a new toggle.

Estimation and output
---------------------

The estimator serves the 64 subcarriers in turn, subcarrier ``s = 16p + k``
in slot s. In the first slot of port p it takes buffer p if it is held and
then processes its 16 subcarriers. Otherwise it writes 16 estimate words with
the fresh flag clear and reads nothing. For each subcarrier it measures the
frequency offset from the lag autocorrelation between the two preamble halves,
derotates the preamble, and trains the 2x2 matrix by normalized LMS. The step
is scaled by a running power estimate, as in "Design of a normalized
delayless LMS adaptive subband digital filter", Section 2. Its arithmetic is
given in the Estimator chapter.

Estimates are written to one of two estimate banks, one word for each
subcarrier at address s. The streamer sends the other bank on the ``est``
stream, 64 words in subcarrier order. The schedule, estimate and ring formats
are given in the Mallard-BMA Interface Specification.

Slot and round timing
=====================

The estimator runs in fixed slots of 256 clk_core cycles. A round is 64 slots,
16,384 cycles or 11.6 us. Each estimate must be written at most 300 cycles
after its slot starts. The cycle budget of one slot at ``CORR_LEN`` = 16 is
given in the following table.

+----------------------------------------------------------+------------+
| Step                                                     | Cycles     |
+==========================================================+============+
| Read 32 preamble samples, lag-16 autocorrelation and     | 0 to 40    |
| power sum over both polarizations                        |            |
+----------------------------------------------------------+------------+
| Angle by pipelined CORDIC, phase increment equal to the  | 40 to 60   |
| angle over 16                                            |            |
+----------------------------------------------------------+------------+
| First training pass: 16 symbol reads, derotation, power  | 60 to 136  |
| recursion, reciprocal, step times sample, 16 updates at  |            |
| 4 cycles each                                            |            |
+----------------------------------------------------------+------------+
| Second training pass from the local store of derotated   | 136 to 200 |
| samples                                                  |            |
+----------------------------------------------------------+------------+
| Pack and write the estimate word                         | 200 to 206 |
+----------------------------------------------------------+------------+

The estimate is written by cycle 206, and by about cycle 226 at
``CORR_LEN`` = 18. With 30 cycles of pipeline fill in the first pass it is
written by about cycle 244 at 18. If the update loop cannot close in four
stages at the slow corner, an iteration interval of five cycles ends the slot
at about cycle 238, and at about 262 at 18. The second pass may then overlap
the first reads of the next slot, because it reads only the local store. The
estimator as built closes the loop in four cycles and does not overlap slots,
so an interval of five would end the second pass at ``CORR_LEN`` = 18 after its slot. The
cycles as built are given in the Cycle budget section of the Estimator
chapter.

The loop holds one complex product for the output, the error, one complex
product for the update and the accumulation. The power estimate and the step
depend only on the input, so their product with the sample is computed ahead
of the loop, and every update uses the error from the current weights. The
correction term of the reference paper (Section 2, equation 2c) would allow
one update a cycle, but it would keep a complex multiply-add in a one-cycle
loop at 709 ps, so it is not used.

At the end of a round the banks swap if the streamer has sent all 64 words of
the other bank, and the next round starts in the following cycle. Otherwise
the estimator waits until it has. After a core reset the other bank counts as
sent, so the first two rounds follow each other without a gap. The first
estimate word leaves after the first round ends.

A window that completes just after the first slot of its port has started
waits one round and is then served over the 16 slots of the port, so every
window is served at most 20,480 cycles (14.5 us) after its trailer, as long as
the equalizer loader accepts 64 words within each round.

Floorplan and clocking
======================

The floorplan follows the data flow from south to north. The bands are given
in the following table.

================  ========  ==============================================
Band              Height    Contents
================  ========  ==============================================
South port strip  5 um      input buffers of the channelizer ports, port
                            clocks, port resets and rate_sel
Partition row     outline   u_port0 to u_port3, channels of 11.9 um, bus
                            registers at both die edges and in the middle
                            channel
Staging band      14 um     window writers and router outputs above their
                            partition
Buffer band       46 um     eight 128x64 buffers above each partition, two
                            rows of four columns
Estimator band    52 um     the two 64x256 banks at the centre, estimator,
                            ring node and streamer
North port strip  5 um      sched, est, ring, core clocks, resets and scan
================  ========  ==============================================

The die width is two 11 um bus strips, four partition widths and three
channels of 11.9 um, and its height is the partition height and 122 um for
the other bands. Both follow from the partition outline (section 7.2). Partitions are placed R0. SRAMs are placed R0
or MY only, so the M4 pins of each column pair face a shared logic channel.
Partition pins are on M5. Channelizer pins are on the south edge in subcarrier
order, and window pins on the north edge below the buffer of their subcarrier
pair. Inside a partition the input flops are at the south edge, the
correlators in the middle in subcarrier order, and the window FIFO and the
clk_core logic at the north edge.

Partitions route on M1 to M5 and the top on M1 to M7. The bus runs on M6 over
the partition row, and the top keeps M6 and M7 free of power straps. M8 and
M9 carry the top power mesh.

Clock trees
-----------

The clock tree targets are given in the following table.

+------------------------------------+--------+----------------+
| Tree                               | Skew   | Insertion      |
+====================================+========+================+
| Port clock of a partition, at each | 60 ps  | 380 ps from    |
| of clk_pf, clk_ph and clk_scan     |        | the mux output |
+------------------------------------+--------+----------------+
| clk_core across the hierarchy      | 120 ps | 650 ps         |
+------------------------------------+--------+----------------+

The port clock mux is placed at the partition centre, so that one tree reaches
both edges within 380 ps. The tree is built once and meets the targets at both
functional rates through the same buffers. The top clk_core tree drives the
top registers, the 34 SRAM clock pins and the four partition clk_core pins,
and allows for the insertion inside each partition's timing view. SRAM clock
pins are on the register tree. The partition timing views are written one
corner at a time with all three port clocks running and no case analysis on
the mux, so that they serve the top in all three modes.

Power grid
----------

Each partition has M1 and M2 follow-pin rails and M5 straps, and its supply
pins are the pieces of the M5 straps under the top's M8 straps. The top has rails and M5 straps in its standard-cell
areas, an M5 grid over the SRAM M4 pins, and an M8 and M9 mesh joined to M5 by
via stacks. It is fed from a modelled bump array, each bump a pad on the M9
straps, at a pitch of 40 um or less over the buffer band and the partition
row. The static IR-drop limit of 3% per rail is shared as 0.5% in the
partition and 2.5% at the top, because the two drops add and the buffer band
carries the densest load. The SRAM power figures are given in the integration
notes.

Sizes and margins
=================

Partition registers
-------------------

Each correlator keeps the newest ``L - 2`` samples behind the input register,
the squared magnitudes Q of its newer half for L samples, and the sample power
P for 2L samples, because the older half at sample n is the newer half at
sample ``n - L`` (Partition chapter). The stores of a partition at L = 16 are
given in the following table.

========================  ========================  =======
Store                     Size                      Bits
========================  ========================  =======
Input register and valid  513                       513
Sample delay lines        16 x 14 x 32              7,168
Q histories               16 x 16 x 22              5,632
P histories               16 x 32 x 17              8,704
Window FIFO storage       8 x 514                   4,112
Schedule FIFO storage     4 x 64                    256
Total of the stores                                 26,385
========================  ========================  =======

The pipeline registers of the sums, squarers and multipliers, which all have
two stages, and the control registers bring the total to about 36,000, as
counted unit by unit in the Partition chapter.

Partition outline
-----------------

An ASAP7 scan flop (SDFHx1) covers 0.3645 um², so 36,000 registers take
13,100 um² before any logic. The plan's outline of 110 x 198 um (1:1.8) holds
13,500 um² of cells at 62% utilization, which the registers alone nearly fill.
The outline is therefore derived from the first synthesis area A, taken after
the swap to scan flops, as ``1.07 A / 0.62`` at 1:1.8, where 7% covers hold
buffers and repair. The resulting outline and die are given in the Floorplan
chapter and held to 62% in CI.

Window FIFO occupancy
---------------------

The top reads the window FIFO whenever it is not empty, one word a clk_core
cycle, and never stalls it. A word written at a clk_pf edge is seen by the read
side after at most four clk_core cycles: one until the first synchronizer edge,
one more for a metastable first stage, one for the second stage and one for
the registered read. With clk_pf up to 1% faster than clk_core
(``Tp = Tc / 1.01``) the read of word i is done by ``t0 + 4 Tc + i Tc``, while
word j is written at ``t0 + j Tp``. Just after word j is written the FIFO
therefore holds at most

    ``j - floor(j / 1.01 - 4)``

words. Over the 129 words of a window (j = 0 to 128) the largest value is 6,
reached from j = 102 on. In reduced-rate mode the writer is slower than the
reader and the bound is 4. The FIFO has 8 words, so two are spare. The
next window cannot start before its buffer has been served and released,
thousands of cycles later, so windows never overlap in the FIFO.

The write side sees the read pointer only after its own synchronizer delay.
Its view of the occupancy reaches about 10 words, so the write side must never
hold back or drop a word on a full flag. The occupancy bound above is what
excludes overflow.

Schedule path
-------------

A port can hold six entries: four in its schedule FIFO, one in the capture
controller and one in the router holding stage. An entry for a full port
holds back the stream. Because entries arrive in order of opening time across
all ports, an entry that waits for room never delays an earlier window.

Bus crossing
------------

The 1,024-bit bus is registered at the west edge, in the middle channel
between u_port1 and u_port2, and at the east edge, so data captured at edge n
leaves at edge n+2. Each register-to-register hop is about 240 um of M6 at
about 40 ps. With 3% uncertainty a hop has 688 ps. The input and output delays
of 55% leave 298 ps for the paths inside the block at the edges, measured from
the clock at the boundary registers. The bus takes 1,024 of the at least 3,090
M6 tracks (64 nm pitch) across a partition row of 198 um or more.

Frequency offset range
----------------------

The two preamble halves are ``CORR_LEN / 2`` symbols, which is ``L`` samples,
apart. Their lag-L autocorrelation has the phase ``2 pi df L / fs``, where fs
is the sample rate of one subcarrier. The phase is unambiguous while
``|df| < fs / (2 L)``. At L = 16 this is 44.06 MHz in full-rate mode
(fs = 1.41 GS/s) and 33.1 MHz in reduced-rate mode (fs = 1.06 GS/s), and these
are the specified offset ranges. A correlation made coherently over both halves
would reach only ``2 |cos(phi / 2)|`` times the height of one half, which drops
below the side peak above two thirds of the range. Summing the two halves by
magnitude keeps the true peak of the preamble alone at twice the side peak
over the whole range. With payload after the preamble the payload adds its own
correlation and can exceed the true peak near the edge of the range, which is
why the detector reads the metric only at the preamble end that the power step
predicts (Detection section of the Partition chapter).

Window margin
-------------

The preamble spans ``2L`` samples, and its last symbol-centred sample lies
``2L - 2`` samples after the first. The detector takes a power step only at
window index 1 to ``126 - 2L``, and a step lies at most three samples before
the first preamble sample, so every flagged preamble ends inside the window
and the estimator finds it whole in the buffer. The start value in a schedule
entry must lie from 1 to ``126 - 2L`` samples before the first preamble
sample: 1 to 114 at L = 6, 1 to 94 (up to 67 ns at full rate) at L = 16 and 1
to 90 at L = 18. A burst inside that margin is flagged at its true end when
its guard and floor meet the Detection section's conditions. A burst that
starts before the first window sample, or whose preamble the window end cuts,
is not flagged at the design's amplitude and noise, and the Detection
figures section gives the rates at other settings. A burst whose first preamble sample lies at index 0 or from
``127 - 2L`` to ``129 - 2L`` lies whole in the window but outside the margin,
and is either flagged at its true end or not flagged.

Test and scan
=============

Each partition has 16 scan chains and the top 8, all shifted on clk_scan in
``scan_shift`` mode. A chain stays within one level and one clock tree and
never ends on the first stage of a synchronizer. The reset synchronizers and
the mux enable stages are non-scan flops. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``. The scan
ports are in the RTL with their outputs tied low, and the chains are stitched
after placement.

Flops and clock buffers are LVT. An RVT tree would take about 387 ps of
insertion against 380 ps, and RVT flops cost 36 ps more in every stage. RVT
cells are swapped in on paths with slack. SLVT, at most 35% of the cells, is
used in the estimator loop and the detector multipliers. Every multiplier and
squarer has at least two pipeline stages.

Verification
------------

The reference model in Python is bit-exact for the partition and the
estimator and generates the test inputs in ``tests/cases``. The top-level
testbench is self-checking and runs a sustained workload that prints
``FIGURE round_cycles N``, the core cycles of a round with every port holding
a window, and ``FIGURE estimate_latency_cycles N``, the largest number of
cycles from a slot start to its bank write. The clock-mux testbench checks the
rules of section 3.2 on RTL and on the netlist, and a four-state simulation
checks that no control output is unknown after reset.

RTL freeze
----------

The RTL is frozen at commit ``d7c3ec6``, which replaced the detector's
peak search with the step rule of the partition chapter (Detection). The
freeze was first set at commit ``4dea6f2`` and moved because the partition
bench run ``early`` (seed 6) failed there. The largest value of a normalized
metric cannot tell where a burst begins, and at CORR_LEN = 6 the reference
model flagged 855 of 880 early windows (review case S1). After the freeze an
RTL change needs a reason from a report, a review case or a failing test,
which its commit names. Commit ``07a1aee`` changed the ring node, the
estimator and the partition's configuration receiver for review case D11, and
commit ``b817681`` the ring node for case D12, and commit ``f12a918``
the partition's configuration receiver and the core copy for case D13. The measured die outlines at the first freeze were
110.592 x 200.880 um for ``bma_port`` and 499.824 x 322.800 um for
``bma_top``. The partition was grown to 110.592 x 205.200 um after the
second freeze, to bring its utilization back to 62% +/- 2, and the top to
499.824 x 327.120 um with it.

.. include:: partition.rst

.. include:: top.rst

.. include:: estimator.rst

.. include:: floorplan.rst
