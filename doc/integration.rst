.. ============================================================================
.. integration.rst : chip integration notes for Mallard-BMA
.. ============================================================================

=============================
Mallard-BMA Integration Notes
=============================

.. sectnum::
   :depth: 2

Block in the chip
=================

Mallard-BMA is placed between the four port channelizers and the equalizer
loader of the line-terminal DSP. It takes the channelizer streams on its south
edge, the MAC schedule, the estimate stream, the configuration ring and the
core clock on its north edge, and passes the transmit framer's 1,024-bit bus
from its west edge to its east edge in three clk_core cycles. The ports and
protocols are given in the Mallard-BMA Interface Specification, the design in
the Mallard-BMA Specification, and the port budgets of both levels in the
Mallard-BMA Port Budgets and Constraints.

The block is delivered as the routed top ``bma_top``, 499.824 by 327.120 um,
with the partition ``bma_port`` placed inside it four times. Figures below
name the run of the run records that made them. Run 55, the sign-off run of
the ring-reset repair, is the last whole run of both levels, and the tables
generated from a build come from its databases.

Placement
=========

Partitions
----------

The four partitions form one row along the south edge of the top. Each is
110.592 by 205.200 um and is placed fixed, in orientation R0, at the origin
given in the following table.

=========  ============  ========  ===========
Instance   x (um)        y (um)    Port
=========  ============  ========  ===========
u_port0    11.232        4.320     port 0
u_port1    133.488       4.320     port 1
u_port2    255.744       4.320     port 2
u_port3    378.000       4.320     port 3
=========  ============  ========  ===========

The origins follow ``x = 11.232 + 122.256 p``. The channels between
partitions are 11.664 um wide, under the specification's 12 um, and the
strips at the west and east die edges are 11.232 um wide. The bus register
stages stand in those two strips and in the channel between ``u_port1`` and
``u_port2``. Every partition edge lies on the 0.432 um grid in x and the
2.16 um grid in y, so the rows and pin tracks of the partition stay in step
with the top's.

Keep-outs and halo
------------------

The partition abstract obstructs M1 to M5 over its whole outline. The top
routes over a partition only on M6 and M7, and the bus takes about a third of
the M6 tracks there. The M8 and M9 supply mesh also runs over the partitions
and drops onto their M5 straps. The top keeps its standard-cell rows 1.08 um
from every partition and SRAM edge (the macro halo of the tap and grid
steps). The SRAM grid keeps a halo of 0.54 um, half the row cut, so that the
top's M5 straps still reach the last rail beside each SRAM.

SRAMs
-----

The eight burst buffers of port p (fakeram7_128x64) form a group of two rows
and four columns in the buffer band straight above partition p. Columns 0 and
2 are mirrored (MY) and columns 1 and 3 are not (R0), so each column pair
turns its M4 pins into a 14.04 um logic channel. The two estimate banks
(fakeram7_64x256) stand at the centre of the estimator band, the west one R0
and the east one MY, 12.096 um apart. The bands and their sizes are given in
the Floorplan and physical plan chapter of the Mallard-BMA
Specification.

Pins
====

Every partition pin is on M5, the partition's top routing layer. The pin
sides of the partition are given in the following table.

=========================================  =====  ==============================================
Pins                                       Edge   Place
=========================================  =====  ==============================================
``ch_data[32k+31:32k]``                    south  span of subcarrier k (6.372 um), bit order west
                                                  to east
``ch_valid``, ``clk_pf``, ``clk_ph``,      south  centre column, 7.344 um wide
``rst_port_n``, ``rate_sel``
``win_data[64j+63:64j]``                   north  under column j mod 4 of the buffer group above
``scan_in[i]``, ``scan_out[i]``            north  i-th sixteenth of the edge, west to east
other window, schedule, ring, event,       north  along the edge
clock, reset and test pins
=========================================  =====  ==============================================

The top's pins on the north and south edges are on M5, and the bus pins on
M6. Their sides are given in the following table.

=========================================  =====  ==============================================
Pins                                       Edge   Place
=========================================  =====  ==============================================
``chp_data``                               south  under partition p, in the same subcarrier
                                                  spans as the partition pins
``chp_valid``, ``clk_pfp``, ``clk_php``,   south  under the centre column of partition p
``rst_portp_n``, ``rate_sel[p]``
``bus_in[1023:0]``                         west   M6, bit order, one pin every third track
                                                  (0.192 um) over the partition row
``bus_out[1023:0]``                        east   as ``bus_in``, at the same heights
``scan_in[i]``, ``scan_out[i]``, i < 8     north  i-th eighth of the edge
``scan_in``, ``scan_out`` bits             north  above partition p
``[8+16p+15:8+16p]``
schedule, estimate, ring, clock, reset     north  along the edge
and test pins
=========================================  =====  ==============================================

Because each channelizer pin of the top lies straight below the matching
partition pin, the top adds only its port buffer and a few microns of wire to
the channelizer data.

.. include:: generated/channelizer_top_paths.rst

Power grid
==========

The rails and straps of both levels are given in the following table. M6 and
M7 carry no straps, so that the bus and the top's vertical routes have them.

=========  ========================  =========  ========  =========
Level      Layer                     Width      Spacing   Pitch
=========  ========================  =========  ========  =========
both       M1, M2 follow-pin rails   0.018 um             0.54 um
partition  M5 straps                 0.120 um   0.072 um  2.70 um
top        M5 straps                 0.120 um   0.072 um  5.40 um
top        M5 over SRAMs             0.216 um   0.072 um  2.70 um
top        M8 straps                 1.600 um   1.600 um  20.00 um
top        M8 second pairs           1.600 um   1.600 um  20.00 um
top        M9 straps                 2.200 um   1.000 um  10.00 um
=========  ========================  =========  ========  =========

The partition's supply pins are the pieces of its M5 straps that lie under
an M8 strap of the same net of the top, 840 for each net, in its layout, its
GDS and its abstract alike, and the top reaches each piece from its M8 mesh
through one via stack. The straps themselves run the full core height. An integrator who places the
partition under another mesh must cross those pieces with M8 straps of the
same net. The top's supply pins are its M9 straps. The second M8 pairs lie
halfway between the first over the whole die, so that each partition strap
is fed every 10 um, and over the buffer and estimator bands, where the SRAMs
draw about 3.9 W/mm2, they cut the run along the top's M5 straps.

The specification's static IR-drop limit of 3% per rail is shared between
the levels, because their drops add. The shares and the drops of the sign-off
run of the settled-word repair (run 58) are given in the following table.

=========  =======  ======================  ====================================
Level      Share    Drop (run 58)           Load
=========  =======  ======================  ====================================
bma_port   0.5%     0.33% VDD, 0.27% VSS    87.3 mW, workload of the partition
                                            testbench
bma_top    2.5%     1.74% VDD, 1.90% VSS    607.1 mW with the four partitions
                                            at their own sign-off power, SRAMs
                                            at the fixed figures below
=========  =======  ======================  ====================================

The top's figure assumes that the chip feeds it through bumps on the M9
straps, modelled as 16 um pads, one for each rail every 40 um in both
directions over the whole die, with the VSS bumps halfway between the VDD
bumps and a last VSS column at x = 485.08 um, 15 um from the east edge. A
coarser bump pitch, or a VSS array without that column, will raise the top's
drop (2.67% VSS at the east bus stage without it, run 28).

The sign-off command feeds a block over its pins, and the partition's
layout gives as its supply pins the crossing pieces, 10 um apart, where its
current enters the top's grid. Its figure therefore counts the run along
the straps between crossings. Up to release 1.2 the layout's pins were
whole straps, and the same grid read 0.17% (VDD) and 0.20% (VSS) in run
36. With crossings
20 um apart and straps at 5.4 um it dropped 1.49% and 1.63% (run 28). The SRAM power is not
measured. It is taken as 2.5 mW for each 128x64 buffer and 5 mW for each
64x256 bank, 90 mW in all, as the specification gives it.

Clocks and modes
================

Clocks
------

The chip supplies the clocks given in the following table. All of them are
asynchronous to each other, and no timing path between them is constrained.

============  =====================  =========  ================================
Clock         Source                 Frequency  Condition
============  =====================  =========  ================================
clk_core      chip PLL               1.41 GHz   runs whenever the block is used
clk_pfp       port p PLL             1.41 GHz   at most 1% faster than clk_core
clk_php       port p PLL, second     1.06 GHz   used when rate_sel[p] is 1
              output
clk_ring      ring master            100 MHz    runs whenever the ring is used
clk_scan      tester                 125 MHz    shift only, rests low otherwise
============  =====================  =========  ================================

The 1% limit on clk_pfp is the margin of the window FIFO, which has no
back-pressure and is sized for it. A port clock that is not selected may be
stopped. A source that has not run since power-up must rest low, because a
clock gate of the port clock mux whose source stands still high keeps its
power-up state. A source that the port clock mux has switched away from may
stop at either level after four of its cycles.

Inside the block each partition roots its port clock at the glitch-free port
clock mux, which selects clk_pf, clk_ph or clk_scan. The partition's clk_core
domain and the top's clk_core and clk_ring domains are rooted at static 2:1
clock muxes that pass clk_scan while ``scan_mode`` is high. These static
muxes are not glitch-free. The top's clock trees allow for the arrivals
inside each partition, which the partition's timing views carry. The views
are written one corner at a time with all three port clocks running and no
case analysis on the mux, so one view serves every mode of the top.

Modes
-----

The three modes close on one routed database at both levels. The settings of
each mode are given in the following table.

============  ==========================  =========  =======  ===========
Mode          Port domain clock           scan_mode  scan_en  rate_sel[p]
============  ==========================  =========  =======  ===========
func_full     clk_pfp                     0          0        0
func_reduced  clk_php                     0          0        1
scan_shift    clk_scan, every domain      1          1        any
============  ==========================  =========  =======  ===========

Each port takes its mode from its own ``rate_sel`` bit, so ports in
different functional modes may run side by side.

Select sequence
---------------

The chip changes the mux selects in the following order.

1. To change the rate of port p, assert ``rst_portp_n`` for at least its
   minimum length, change ``rate_sel[p]``, keep the old source running for
   four of its own cycles, start the new source if it was stopped, and
   release the reset. The mux passes the new source from its second or third
   falling edge after the release.
2. To enter scan shift, assert every reset, set ``scan_mode``, then release
   the resets, raise ``scan_en`` and let clk_scan run before the first shift,
   in the order given in the Scan section. The static muxes switch while
   every register behind them is held in reset, so a short pulse they pass
   clears nothing.
3. To leave scan shift, assert every reset, lower ``scan_en`` and then
   ``scan_mode``, keep clk_scan running for four of its cycles, and then
   release the resets. The scan check does not run this step.

A switch of the port clock mux completes within eight cycles of the slower
source. ``scan_mode`` must never change while any reset is released.

Resets
======

The resets are active low and asynchronous at the ports. Each domain
synchronizes its own reset, and registers are reset synchronously from that
output. The minimum lengths and what each reset clears when asserted alone
are given in the following table. The release times are given in the Resets
section of the Mallard-BMA Specification.

===============  =======  =====================================================
Reset            Minimum  Clears
===============  =======  =====================================================
rst_core_n       16 ns    top core domain (window writers, every buffer state,
                          estimator, streamer, router), both domains of every
                          partition, the core copy of the configuration
rst_port0_n to   16 ns    both domains of partition p, the port clock mux
rst_port3_n               enables of partition p, a window of port p that is
                          still filling at the top
rst_ring_n       40 ns    ring node registers to their defaults, counters to
                          zero, frame state
===============  =======  =====================================================

At power-up every reset is asserted for at least its minimum length while
clk_core, clk_ring and the selected port clocks run, and the resets may then
be released in any order. A port whose channelizer stream or port clock
stops must be held in reset until it runs again. Its schedule entries are
then discarded and counted, and the schedule stream goes on for the other
ports. A port that is out of reset but sends no valid samples holds its
entries and, once it holds six, stalls the schedule stream for every port.
After the core reset is released, ``sched_ready`` rises once every port is
running or held in its own reset. The first estimate words leave after the
first round of the estimator.

Streams
=======

Each port's channelizer stream is timed against the mean clock arrival at
the port registers of its partition, like every other stream of the block.
The chip must launch ``chp_data`` and ``chp_valid`` so that they change no
earlier than that arrival and settle no later than 45% of the port period
after it (319.1 ps at clk_pfp, 424.4 ps at clk_php), in both functional
modes. The insertion from the block's clock ports to those registers is
given in the following table, for the layout of the run that it names.

.. include:: generated/port_register_insertion.rst

A channelizer whose launch registers are balanced to this mean arrival meets
the window if its minimum clock-to-output time and wire are not negative and
its maximum clock-to-output time and wire stay within 45% of the period. Its
launch clock may lead the mean arrival by no more than its own minimum
clock-to-output time and wire, and may trail it by no more than 45% of the
period less its maximum clock-to-output time and wire. The spread between the
earliest and latest port register, which the table gives, is covered inside
the block.

The MAC sends schedule entries in order of opening time across all ports,
because the schedule stream is served in order and an entry for a port
without room holds back the entries behind it. The lead time that keeps an
entry from being late and the late and no-credit rules are given in the
Capture section of the Mallard-BMA Interface Specification.

The equalizer loader must accept the 64 words of a round within the next
round. If it holds ``est_ready`` low for longer, the estimator waits, and
windows that arrive in the meantime are dropped and counted.

Hand-off build
==============

``make handoff`` writes the hand-off of both levels into ``build/handoff/``
from the routed databases. The files are given in the following table.

===========  ============================================  ==========================================
View         bma_port                                      bma_top
===========  ============================================  ==========================================
GDS          ``bma_port.gds``, with fill and decap cells   ``bma_top.gds``, with the partition GDS
                                                           under each instance
LEF          ``bma_port.lef``, pins, obstructions on M1    ``bma_top.lef`` (below)
             to M5, VDD and VSS on M5
Liberty      ``bma_port_<mode>_<corner>.lib``              ``bma_top_<mode>_<corner>.lib`` (below)
Netlist      ``bma_port.v``, ``bma_port_physical.v``       ``bma_top.v``, ``bma_top_physical.v``
SPEF         ``bma_port_<corner>.spef``                    ``bma_top_<corner>.spef``
SDC          ``bma_port_<mode>.sdc``, or one file per      ``bma_top_<mode>_<corner>.sdc``
             corner where the corners differ
===========  ============================================  ==========================================

The corners are SS, TT and FF, and the modes func_full, func_reduced and
scan_shift. The ``_physical`` netlists also hold the tap, fill and decap
cells and the supply connections. The SPEF files of one level are equal,
because the kit has one set of extraction rules. Each SDC file is the
timer's own record of the mode's constraints at the routed database, so it
sources no file, and its port budgets name the register nearest the mean
clock arrival at that corner. ``MANIFEST.txt`` lists every file with its
size, checksum and the commit it was built from. The partition's timing
views are checked against flat timing at the partition pins in every build,
to at most 1 ps of optimism.

The top's own abstract and timing views are given in the following table.
They are written from the routed top with each partition as its flow view of
the corner, which is the view that the top's sign-off reads.

=================================  ==============================================
File                               Contents
=================================  ==============================================
``bma_top.lef``                    499.824 by 327.12 um, 4,625 pins, every layer
                                   from M1 to M9 blocked, VDD and VSS as the 51
                                   M9 straps of each net
``bma_top_<mode>_<corner>.lib``    one cell ``bma_top``, written in a session of
                                   its corner without driving cells, with the
                                   arcs of the mode's clocks only
=================================  ==============================================

The views carry the mode's 5% derates in their checks, and the chip's own
derates are expected on their clock-to-output arcs, as for the partition's
views. Their arcs count from the clock pins, so they include the top's clock
insertion. They hold no set_max_delay bound, so the bounds on the resets,
rate_sel and the functional scan ports must be taken from the top's SDC. The
hand-off compares them with flat timing at the clocked ports, with the clock
ports driven ideally on both sides as the views assume. The view lumps the
wire from an input pin to its buffer into the pin capacitance, so every top
input buffer stands at its pin. On the databases of run 58 the views were at
most 0.08 ps more optimistic than flat timing, within the limit of 1 ps.

Scan
====

The block has 72 scan chains, shifted on clk_scan at 125 MHz with
``scan_en`` high and ``scan_mode`` high. Bits ``[7:0]`` of ``scan_in`` and
``scan_out`` are the eight top chains, and bits ``[8+16p+15:8+16p]`` the 16
chains of partition p. No chain crosses a level or a clock tree.

.. include:: generated/scan_chains.rst

ASAP7's scan flop has only an inverted output, so every link of a chain
inverts, which the test patterns must allow for. The reset synchronizers,
the synchronizer stages and the enable stages of the port clock muxes are
non-scan flops and lie on no chain.

``scan_mode`` is a static test control. It selects clk_scan at every clock
root, makes every partition mux ignore ``rate_sel``, and changes only while
every reset is asserted. ``scan_en`` is the shift enable and the test enable
of every clock gate. Only shift is constrained (the ``scan_shift`` mode),
because the specification gives clk_scan for shift only. No capture mode is
timed.

Shift sequence
--------------

The port clock mux enables clk_scan through its own enable synchronizer,
which ``rst_portp_n`` holds cleared. While the port reset is asserted the
port clock therefore stays low, and the port-domain chains do not shift
however long clk_scan runs. The resets must be released before the first
shift. The tester applies the following steps:

1. Hold every reset asserted for at least its minimum length (Resets section)
   with clk_scan running, and set ``scan_mode`` high. The functional clocks
   may rest low.
2. Release every reset and raise ``scan_en``.
3. Keep clk_scan running with no shift data for long enough that the port
   clock mux passes clk_scan, from its second or third falling edge after
   the release, and the port reset synchronizer, held for eight cycles after
   that, has run out.
4. Shift every chain for the length of the longest one, with ``scan_in``
   driven on the falling edge of clk_scan.

This is the sequence that the scan check runs on the routed netlists of
each sign-off build. Its timing is given in the following table.

.. include:: generated/scan_sequence.rst

The check shifts each level on its own netlist, the top with every
partition replaced by a model whose outputs are low, so the 72 chains have
not been shifted together in one simulation. The check also runs no capture
cycle.

SRAM models
===========

The burst buffers and estimate banks are the kit's fakeram7_128x64 and
fakeram7_64x256. The kit ships only typical views and no behavioural model for
them. The block therefore times them from their typical Liberty at every
corner with a derate of 10%, and simulates them with its own behavioural
models in ``macros/``. The following figures rest on these models and are
estimates:

* the top's setup and hold at the SRAM pins, and the SRAM clock pin arrivals
  of the top's clk_core tree,
* the SRAM power of 2.5 and 5 mW, and with it the top's static IR drop and
  power, and
* every top testbench result that reads or writes a buffer or a bank,
  including the round of 16,384 cycles and the estimate latency that the
  top testbench's workload run measures.

Listed misses
=============

Both levels gave SIGNOFF PASS in the sign-off run of the settled-word repair
(run 58), and every own check and the hand-off passed on the same
databases. The release bars have not been run on this RTL. The items given
in the following table remain open; none is a miss of the sign-off command.

+---------------------------+------------------------------------------+-----------------------------------+
| Item                      | Figure (run)                             | Cause                             |
+===========================+==========================================+===================================+
| Top margins               | setup +10.7 ps at SS in the sign-off     | the bus input path into the west  |
|                           | timing, +11.3 ps in the flow and +11.1   | stage, which moves with each      |
|                           | ps flat; flat hold +1.4 ps at FF (run    | placement (runs 54 and 57)        |
|                           | 58)                                      |                                   |
+---------------------------+------------------------------------------+-----------------------------------+
| Output budgets in the     | 35 to 40 ps kinder than the flow's       | the sign-off timer takes the      |
| sign-off timing           | reading at the top's bus outputs (runs   | reference register's late arrival |
|                           | 50, 51, 55, 58); the flow and the flat   | for setup and early one for hold, |
|                           | check stand in                           | without reconvergence credit      |
+---------------------------+------------------------------------------+-----------------------------------+
| Channelizer reference at  | top launch within 2.6 ps of the flat     | the sign-off command cannot reach |
| the top                   | register mean in the functional modes    | into a partition view, so the     |
|                           | (run 58)                                 | flat timing check stands in       |
+---------------------------+------------------------------------------+-----------------------------------+

The partition's drop matters most to the integrator. Its own sign-off run
feeds it at the crossing pieces alone, as the top does, so an integrator
who adds the two levels' figures covers the run along the straps between
crossings. The detection at CORR_LEN = 6 rests on the floor register, whose
setting must lie under half the weakest burst's symbol power and over the
noise tail, as the Partition chapter of the specification derives.
