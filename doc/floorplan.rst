===========================
Floorplan and physical plan
===========================

Mallard-BMA is laid out in two levels. The partition ``bma_port`` is placed
once and used four times as a hard macro in ``bma_top``. Data flows from the
channelizer pins on the south edge of each partition to its window pins on
the north edge, up into the burst buffers straight above it, and from there
to the estimator band and the north pins of the die. Every size below is in
microns and follows from the synthesis area of the partition and the kit's
macro views. The scripts find cells, macros and pins by name pattern, so the
numbers here and in ``flow/common/plan.tcl`` are the only place where
positions are set.

All partition edges and offsets are multiples of 0.432 um in x (site width
0.054 um and M5 pitch 0.048 um) and 2.16 um in y (row height 0.27 um and M4
pitch 0.048 um). A partition or macro placed on that grid keeps its rows and
pin tracks in step with the top.

.. image:: images/bma_top_placement.png
   :width: 600

1. Partition size
=================

1.1 Correlation length
----------------------

The correlation length sets the partition size. It is the even value from 6
to 18 whose synthesized cell count comes nearest the requirements' estimate
of 68,000 cells.
The counts of the trial synthesis are given in the following table (run 02
of the run records, all at the slow corner with the partition's
``func_full`` constraints).

==========  ========  ========  ===========  ==========
CORR_LEN    Cells     Flops     Area (um2)   SLVT share
==========  ========  ========  ===========  ==========
16          111,129   37,484    16,945.1     6.5 %
14          104,626   34,636    15,894.8     6.5 %
12           99,393   31,788    14,874.3     9.0 %
10           91,734   28,940    13,754.2     6.6 %
8            84,349   26,092    12,617.4     6.4 %
6            78,149   23,244    11,565.0     7.6 %
==========  ========  ========  ===========  ==========

Every value lies above 68,000 cells, so CORR_LEN = 6 is chosen. About 55,000
cells are arithmetic of the correlators and detectors that does not scale
with the correlation length. The partition stays under the specification's
ceiling of 136,000 cells at every value, and at CORR_LEN = 6 under the
110,000 cells that one level can be signed off with on this machine.

1.2 Outline
-----------

The outline is set from the synthesis area at CORR_LEN = 6 at 62%
utilization after the scan swap, with a height of about 1.8 times the width.
The derivation is given in the following table.

=============================================  =============
Quantity                                       Value
=============================================  =============
Synthesized cell area                          11,565 um2
Scan flops (plain flops less 52 DFFASRHQN)     23,192
Area added by the swap, 0.0729 um2 a flop      1,691 um2
Area after the swap                            13,256 um2
Core at 62%                                    21,380 um2
Core width at height 1.8 x width               109.0 um
Core margin on every side                      1.08 um
Die, snapped to the 0.432 and 2.16 um grid     110.592 x 200.880 um
Core                                           108.432 x 198.720 um
Utilization after the swap                     61.5 %
=============================================  =============

The first estimate of about 110 by 198 um in the specification holds. The
floorplan check holds the utilization after the scan swap to 62% +/- 2
points and the placed utilization to 70% at most. The partition RTL has
grown since (81,220 cells and 11,829 um2 in run 09), which gave 63.3% after
the swap. The step detection of the second RTL freeze added 941 cells and
gave 64.6% in the 200.880 um outline (run 24). The outline was therefore
grown by 4.32 um (16 rows) to 110.592 x 205.200 um, or 22,693 um2, inside
the specification's goal of 22,800 um2, which gives 63.2% after the swap and
65.6% placed (run 25).

2. Partition floorplan
======================

2.1 Bands and strips
--------------------

The partition is organised south to north in the order of its data flow. The
bands are listed in the following table.

=====================  ==============  ==========================================
Band                   Height          Contents
=====================  ==============  ==========================================
Input band             6.48 um         ``u_port_input``: 512 input flops and valid
Subcarrier strips      158.76 um       correlator and detector k in strip k
North band             37.80 um        window FIFO, schedule FIFO, configuration,
                                       reset bridge, core clock mux
=====================  ==============  ==========================================

Strip k lies above the south pins of subcarrier k, so the strips run west to
east in subcarrier order. A centre column of 7.344 um between strips 7 and 8
holds the port clock pins, the capture controller and the port clock mux.
The mux is fenced into a box of 6.048 um at the centre of the partition, so
that its tree reaches the south input flops and the north FIFO alike.

The bands and strips are placement guides. In a first, wire-driven global
placement each holds its own module's cells and the unnamed logic that most
of a cell's neighbours belong to, up to 70% of its rows. The guides are then
removed and the timing-driven global placement goes on from those places,
because the placer closes every fence to cells of no group, and repair and
clock-tree buffers must be free to go anywhere. Only the clock mux box stays
a fence. Run 05 of the run records gives the placement with and without
guides.

2.2 Pins
--------

Every partition pin is on M5, which is the highest routing layer of the
partition. The pin plan is given in the following table.

=========================================  =======  =================================================
Pins                                       Edge     Place
=========================================  =======  =================================================
``ch_data[32k+31:32k]``                    south    span of subcarrier k, bit order west to east
``ch_valid``, ``clk_pf``, ``clk_ph``       south    centre column
``rst_port_n``, ``rate_sel``               south    centre column
``win_data[64j+63:64j]``                   north    under column j mod 4 of the buffer group above
``scan_in[i]``, ``scan_out[i]``            north    i-th sixteenth of the edge, west to east
Other window, schedule and clock pins      north    anywhere on the edge, as wire length gives
Configuration and statistics pins          north    anywhere on the edge, as wire length gives
=========================================  =======  =================================================

The span of subcarrier k is 6.372 um wide. Spans 0 to 7 start 2.16 um from
the west edge, and spans 8 to 15 start past the centre column.

3. Top floorplan
================

3.1 Die
-------

The die is built up from the partition row. The bands from south to north
are given in the following table.

=====================  ==============  ===================================================
Band                   Height          Contents
=====================  ==============  ===================================================
South strip            4.32 um         channelizer, port clock, reset and rate pins
Partition row          205.20 um       ``u_port0`` to ``u_port3``, bus register strips
Staging band           13.92 um        window writer p above partition p
Buffer band            47.52 um        32 burst buffers, logic channels
Estimator band         51.84 um        two estimate banks at the centre, estimator
North strip            4.32 um         schedule, estimate, ring, clock, reset and scan pins
=====================  ==============  ===================================================

The die is 499.824 by 327.120 um. Its width is two bus strips of 11.232 um,
four partitions of 110.592 um and three channels of 11.664 um, which keeps
every channel under the specification's 12 um. The partitions are placed R0
at y = 4.32 um and x = 11.232 + 122.256 p um.

3.2 Bus registers
-----------------

The 1,024-bit bus enters on the west edge and leaves on the east edge on M6,
one pin every third M6 track (0.192 um) in bit order over the height of the
partition row. Its three register stages stand in the west strip, the middle
channel between ``u_port1`` and ``u_port2``, and the east strip. Each stage
is fenced in 32 bands of 32 bits, each band facing the pins of its bits, so
that every bit crosses the row on a straight line over the partitions. Run
04 of the run records gives the effect of the bands.

3.3 Burst buffer field
----------------------

The kit's views give the macro sizes in the following table.

=================  ==================  ======  =======================
Macro              Size                Count   Pins
=================  ==================  ======  =======================
fakeram7_128x64    16.72 x 21.60 um    32      M4, west edge at R0
fakeram7_64x256    33.25 x 46.80 um    2       M4, west edge at R0
=================  ==================  ======  =======================

The eight buffers of port p form a group straight above partition p, in two
rows of four columns. Buffer 8p + j stands in column j mod 4 and row j div
4. Columns 0 and 2 are mirrored (MY) and columns 1 and 3 are not (R0), so
each column pair turns its M4 pins into a 14.04 um logic channel between the
two columns. The group layout is given in the following table.

=====================================  =============
Quantity                               Value
=====================================  =============
Column width                           16.72 um
Logic channel in each column pair      14.04 um
Gap between the two pairs              6.048 um
Group width                            101.008 um
Margin to the partition pitch          4.792 um each side
Rows                                   2 x 21.60 um
Row gap                                2.16 um
Halo above and below the group         1.08 um
Buffer band height                     47.52 um
=====================================  =============

The buffer band is thus 1.52 um taller than the first estimate of about 46
um in the specification. Each window writer is fenced in the staging band
above its own partition, between the partition's window pins and the bottom
row of its buffers.

3.4 Estimator band
------------------

The two estimate banks stand side by side at the centre of the estimator
band, 12.096 um apart, the west bank R0 and the east bank MY, so that both
turn their pins outwards to the estimator logic around them. The banks are
centred in the band on the 2.16 um grid.

3.5 Macro rules
---------------

Every macro is fixed, R0 or MY, on the 0.432 by 2.16 um grid, with a halo of
1.08 um that keeps rows away from its edges.

4. Power grid
=============

The partition has M1 and M2 follow-pin rails and M5 straps. Its supply pins,
in its layout and in its abstract, are the pieces of those straps that lie
under an M8 strap of the same net of the top. The top has the same rails and straps in its cell
areas, an M5 macro grid over the SRAM M4 supply bars, and an M8 and M9 mesh
joined to M5 by via stacks. M6 and M7 carry no straps. The shapes are listed
in the following table.

=========  ========================  =========  ========  =========  ==========
Level      Layer                     Width      Spacing   Pitch      Offset
=========  ========================  =========  ========  =========  ==========
both       M1, M2 follow-pins        0.018 um             0.54 um    0
partition  M5 straps                 0.120 um   0.072 um  2.70 um    1.512 um
top        M5 straps                 0.120 um   0.072 um  5.40 um    1.512 um
top        M5 over SRAMs             0.216 um   0.072 um  2.70 um    0.700 um
top        M8 straps                 1.600 um   1.600 um  20.00 um   4.000 um
top        M8 second pairs           1.600 um   1.600 um  20.00 um   14.000 um
top        M9 straps                 2.200 um   1.000 um  10.00 um   4.000 um
=========  ========================  =========  ========  =========  ==========

The second M8 pairs lie halfway between the first over the whole die. Over
the buffer and estimator bands the SRAMs draw about 3.9 W/mm2, and with one
pair every 20 um their current ran up to 18 um along the thin M5 straps.
M9 runs at half the M8 pitch, so every bump column lies on a strap of its own
net. The SRAM grid's halo is 0.54 um, half of the row cut, so that the top's
M5 straps still reach the last rail beside each SRAM.

Over the partition row the top meets the partition's straps only at the M8
crossings, so the pairs feed each partition strap every 10 um. The
partition's straps lie at half the top's pitch for the same reason. Fed
only at the crossing pieces, the partition drops 0.33% VDD and 0.31% VSS,
against 1.49% and 1.63% with crossings every 20 um and straps every 5.4 um
(run 30 of the run records). Since run 39 the finish stage gives the
partition's layout those pieces as its supply pins, so the partition's own
sign-off analysis feeds the grid there too.

The via stacks from M5 to M8 hold at most 8 rows of cuts. Their sizes are
set by two rules of the kit's DRC deck, given in the following table.

==========  =====================================================  ==========
Rule        Requirement                                            Value
==========  =====================================================  ==========
M6.W.2      largest vertical width of M6                           0.640 um
V7.M7.EN.1  M7 enclosure of a V7 cut on two opposite sides         0.011 um
==========  =====================================================  ==========

The stack's M6 pad is 0.022 um taller than its V5 array, so n rows at a
pitch p make a pad of (n - 1) p + 0.054 um. At 0.078 um, 8 rows give
0.600 um and 9 rows 0.678 um. The grid tool sizes the V6 and V7 arrays of a
stack apart, and because the M7 of a V7 array needs no end enclosure while
that of a V6 array needs 0.011 um, a crossing can take one V7 row more than
V6 rows (21 against 20 over a full M8 strap with no row limit). The outer V7
cuts then stand on M7 with no enclosure at their ends. The row limit keeps
both arrays at 8 rows wherever the crossing is 0.600 um or taller. It also
frees about two M6 tracks at each stack of the cell area and 14 at each
stack over the partitions.

The stacks in the top's cell area and over the SRAM grid are cut at a pitch
of 0.078 um, which is the least the V6 and V7 spacing allows. The partition's
M5 straps end 0.503 um inside the first VSS strap of M8, where cuts at
0.078 um gave 6 rows of V6 and 7 of V7. The partition stacks are therefore
cut at 0.080 um, which gives 6 rows of both there and a 0.614 um pad on the
full crossings. A partition rebuilt with other strap ends can give short
crossings of other heights, and some heights take the extra V7 row at either
pitch. The stacks from M8 to M9 are cut at 0.114 um, because the grid
tool's default arrays break the kit's via spacing above M6. The top's supply
pins are its M9 straps. Every supply shape of both levels is connected (grid
check in ``3_pdn``).

The stacks of the grid built in ``3_pdn`` are given in the following table
(run 17 of the run records, every stack of the die).

================================  =============  =============
Figure                            Run 16         Run 17
================================  =============  =============
Stacks from M5 to M8              4,768          4,768
Cuts of V5 and of V6              84,957         54,821
Cuts of V7                        86,717         54,821
Tallest M6 pad                    1.536 um       0.614 um
M6 pads over 0.640 um             4,488          0
V7 cuts short of enclosure        3,520          0
================================  =============  =============

Static IR drop is judged by the sign-off command with the bumps of the
design review (case R11), pads of 16 um on the M9 straps, 40 um apart for each
rail. The first routed top dropped 5.12% (VDD) and 5.23% (VSS) against the
top's 2.5% share, mostly in the M8 and M9 mesh and along the M5 straps over
the SRAMs. The same analysis on that layout with the grid of run 16 rebuilt
on it gave 1.84% and 1.92% (an estimate, not a sign-off run). The sign-off
command's ir check gave 1.68% and 1.85% on the routed top of run 16 and
1.70% and 1.79% on that of run 17, whose 8-row stacks have 3.53 ohm
against 2.82 ohm (10 rows) and 1.40 ohm (the partition's 20 rows).

Those runs counted the partitions at no power. The release run (run 24)
added each partition's 87.3 mW and dropped 13.97% (VDD) and 7.50% (VSS),
because the analysis draws a block's power at each of its supply pin shapes,
at the point nearest the block's centre. With full-height straps as pins,
each strap's 6.5 mA entered 3.24 um from the nearest via stack, along M5 of
0.463 ohm a square. The partition's abstract therefore gives as supply pins
only the pieces of its straps under the top's M8 straps of the same net,
which the plan computes for the partition row, and the top's grid stage
stops if a piece lies under no such strap. The top then drops 1.69% (VDD)
and 2.05% (VSS) with a last VSS bump column at x = 485.08 um (run 28,
diagnostic with the partitions' power of run 24). Fed only at those pieces,
the partition itself drops about 1.5% against its 0.5% share (section 4 of
run 28). A top mesh at 10 um over the partition row with partition straps
at a 2.7 um pitch brought that to 0.33% at 3.5 ps of top setup (run 30),
and this flow builds that grid since run 34. The sign-off run of release
1.2 (run 36) measured 1.61% (VDD) and 1.90% (VSS) at the top with each
partition's own power, and 0.17% and 0.20% in the partition with its straps
fed over their whole length. With the pieces as the partition's pins
(run 39) its own analysis reads 0.28% and 0.29% on the same layout, and the
sign-off run of release 1.3 (run 40) gave the same figures. In the
sign-off run of release 1.4 (run 48), with the partition's power at 87.0
mW, the top reads 1.61% and 1.90% and the partition 0.30% and 0.27%.

5. Scan chains
==============

Plain flops are swapped for ASAP7 SDFH flops after the floorplan, with the
same D, CLK and QN connections and SE on ``scan_en``. Synchronizer stages,
reset synchronizers and the clock mux enable stages are DFFASRHQN cells with
an asynchronous clear, for which no scan flop exists, so they stay plain and
never join a chain. A chain therefore never ends on a synchronizer stage.

After global placement the scan flops are stitched by location. Each flop is
traced through buffers, inverters and clock gates to the root of its clock
tree, which is a clock mux output. Chains are shared out among the trees in
proportion to their flops, so that no chain crosses a tree. A tree's flops
are cut into vertical strips of equal count, one a chain, and each chain
runs south through the west half of its strip and back north through the
east half, row band by row band, so that both ends lie near the scan pins on
the north edge. Chain i takes ``scan_in[i]`` and ``scan_out[i]``. SDFH has
only a QN output, so every link inverts.

The chain lengths of the released layouts, and the scan check's results on
them, are given in the Scan section of the Mallard-BMA Integration Notes.

Every switching top port has a buffer of its own at its pin, and the buffer
of a fenced register joins that register's fence. The test controls
``scan_mode`` and ``scan_en`` are held by case analysis in every mode, so
each repair frees them and the other held inputs for its own run, and each
gets a buffer tree like any other net. The static clock mux cells that
``scan_mode`` selects are kept from repair, so they get a buffer of their
own first, and the rest of the net is then repaired. The floorplan
check traces every link from QN to the next SI through buffers and
inverters, and from ``scan_in[i]`` and to ``scan_out[i]``.

6. Routing layers
=================

The partition routes signals and clocks on M2 to M5 and the top on M2 to M7.
The top's long nets (bus, buffer data, estimator reads) are estimated with
the wire values of M6 and M7, on which they will run.

7. Clock trees
==============

Each tree is built from the clock ports with LVT buffers (BUFx4 to BUFx16f),
in a session that holds only the slow views,
at most 20 sinks a leaf and a skew aim of 50 ps in the partition and 60 ps at
the top. The enable synchronizers of the port clock mux are taken off the
port nets while the tree is built and put back on their clock gate's net, so
that they keep the timing of the raw source that the gate samples. The
fences are lifted before the tree, so that leaf and hold buffers can stand
in the bus strips. The 34 SRAM clock pins are taken off the clock net before
the tree and each joins the register leaf net whose driver lies nearest.

At the top each partition clock pin is a sink whose registers lie one
partition insertion behind it, which the tree builder reads from the
partition's view. The builder takes that insertion from the last view read,
so with both corners loaded it balanced the pins against the fast view while
it sized the tree at the slow corner. The insertion of each pin by mode and
corner, and how the partitions' registers then fall against the top's, are
given in the Mallard-BMA Port Budgets and Constraints, section 2.4.

The trees of the routed layouts before that change are given in the following table (slow
corner, mean of early and late arrival, from the clock port, runs 13 and 14
of the run records).

=========  ==========  =====  ==================  ===============  ==========
Level      Clock       Sinks  Mean arrival        Spread           Limit
=========  ==========  =====  ==================  ===============  ==========
bma_port   clk_pf      22877  296 ps              port skew 11 ps  60 ps
bma_port   clk_core    809    149 ps
bma_top    clk_core    10169  436 ps registers    420 to 496 ps
bma_top    clk_core    34     490 ps SRAM pins    463 to 527 ps
=========  ==========  =====  ==================  ===============  ==========

The port clock reaches the mux output at 78 to 93 ps, so the insertion from
the mux output is about 210 ps against the 380 ps limit. The partition's
``clk_core`` pins are reached at 276 to 290 ps, and the partition adds a
mean of 149 ps, so across the hierarchy the registers spread over about
76 ps and the latest SRAM pin lies 108 ps from the earliest register, under
the 120 ps limit, with 527 ps of insertion against 650 ps. Flat timing has
not been run to confirm these figures.

8. Routed layouts
=================

Repair after the tree and at global route reads all three modes at the slow
and fast corners, and hold repair may use the HB delay cells. The routed
figures are given in the following table (runs 11 and 14).

=========================  ============  ============
Figure                     bma_port      bma_top
=========================  ============  ============
Global route overflow      0             0 (525 over the 25% margin)
Router rule violations     0             0
Unrouted nets              0             0
func_full setup WNS        +15.8 ps      -8.0 ps
func_full hold WNS         +5.5 ps       -152.8 ps
Cell area with macros      14,810 um2    115,394 um2
=========================  ============  ============

The top's hold misses all lie on the channelizer feedthroughs into the
partition pins, whose minimum input delay counts from the top's port clock
while the partition view asks for hold against its own registers.

.. image:: images/bma_top_routed.png
   :width: 600

8.1 Routed hold margin
----------------------

The routed repair (stage ``12_eco``) times every mode at the slow and fast
corners on wires that OpenROAD extracts from the routed DEF with the kit's
via resistance, the same extraction as the sign-off's. The final stage
extracts the same way, so the flow's routed timing and the partition views
read the same parasitics as the sign-off timing. The layout tool's own
extraction builds another RC network, and on the layout of run 16 it read
the hold slack of ``ch_data[342]`` at the fast corner as +3.37 ps where the
sign-off timing read -0.50 ps.

The partition repairs hold to a margin of 3 ps and the top to none. The
margin covers what still differs between the repair's reading and the
sign-off timing once the parasitics are the same. Each difference is given
in the following table (run 23).

=============================================  ============  =============================================
Difference                                     Measured      Source
=============================================  ============  =============================================
Extraction                                     none          final SPEF equal to the sign-off's
Timer, layout tool against sign-off            0.02 ps       12 worst hold endpoints, layout of run 16
Both corners in one session against one        0.13 ps       routed timing against sign-off, FF, 3 modes
Padding placed and routed after it is timed    0.7 ps        repair's 3.016 ps against +2.3 ps routed
Fill after the repair                          none          same resistors, resistance and capacitance
=============================================  ============  =============================================

The differences add up to under 1 ps, which leaves about 2 ps of the
margin for a padded path that the incremental route moves further than in
run 23. The top keeps no margin, because its bus inputs meet hold and setup
in a window of a few tens of ps.
