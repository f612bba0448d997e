======================================================
Run 28: partition supply pins, outline and VSS bumps
======================================================

Run 28 takes on the top's IR drop of the release run (run 24) and the
partition's utilization. Both levels were rebuilt by ``make final views
gds`` at eight threads on commit ``aec4d78`` (run 28a) and again on the
merge ``d36b312``, which adds the routed repair and timing changes of run 25
(run 28b). The sign-off command was run with ``--only`` on each build, with
an output folder of its own.

1. Failing lines
================

The top's sign-off run of run 24 reported:

::

   fail drop/VDD: 13.97 % (at most 2.5), 97.8 mV at u_port2
   fail drop/VSS: 7.50 % (at most 2.5), 52.5 mV at u_port3

and the floorplan check of the partition:

::

   FAIL utilization: 64.6% after scan swap, target 62% +/- 2

2. Diagnosis
============

The drop analysis draws a hardened block's power at each shape of its
supply pins, at the point of the shape nearest the block's centre. The
partition's pins were its 20 full-height M5 straps of each net, so each
strap took 6.5 mA at y = 104.76 um, the partition's middle. The current
files of run 24 show it leaving that point along the 0.12 um strap, 5.2 mA
of it to the via stack 3.24 um north (y = 108.0 um) and 1.3 mA to the one
16.4 um south. At 0.463 ohm a square the 3.24 um run is 12.5 ohm, which
gives about 65 mV of the 97.8 mV. The rest lies in the stacks and the M8
straps around them, which carried up to 13.3 mA.

The top reaches a partition strap only where an M8 strap of the same net
crosses it, every 20 um. The current of the strap's cells enters the top's
grid at those crossings, so the abstract now gives the pieces of each strap
under the M8 straps as the supply pins: 240 pieces a net, 1.6 um tall (two
short ones at the ends), at the crossings that ``mesh_bands`` of the plan
computes for the partition row. The straps themselves are unchanged in the
partition's layout, and its own database keeps them whole as pins, so the
partition's sign-off analysis still feeds them over their length. The grid
stage of the top stops when a partition supply pin lies under no M8 strap
of its net. With the VDD pieces moved 2.4 um north in a copy of the
abstract it stopped with ``960 partition supply pins lie off the mesh``.

The partition was grown by 16 rows to 110.592 x 205.200 um (22,693 um2,
inside the 22,800 um2 goal), and the top's die with it to 499.824 x
327.120 um (163,502 um2, goal 164,000 um2).

3. Results
==========

The IR figures of the top's ``ir`` group are given in the following table.
The build of run 28a has no sign-off run of its own partition, and the
first analysis counted the partitions at 0 mW. The others were run with a
scratch copy of the top's configuration that adds the partition's 87.3 mW
of run 24 as ``macro_mw``, which is not committed.

================================================  ===========  ===========
Analysis (top, run 28a)                           VDD          VSS
================================================  ===========  ===========
Run 24, full straps as pins, partitions counted   13.97%       7.50%
Pieces as pins, partitions at 0 mW                1.64%        1.97%
Pieces as pins, partitions at 87.3 mW each        1.69%        2.67%
As above, with a VSS bump column at x = 485.08    1.69%        2.05%
================================================  ===========  ===========

With the partitions counted, the worst VSS point moved to the east bus
stage (490.3, 101.5 um). The modelled VSS bump array ended at x = 465.08 um,
35 um from the east edge, while the VDD array reaches 488.28 um. A last VSS
column at x = 485.08 um, on a VSS strap of M9 and 20 um from the column
before it, is added to the top's configuration. The integrator must provide
it (Mallard-BMA Integration Notes, Power grid).

The partition's own figures are given in the following table (run 28a, the
flow's routed timing, and the floorplan check).

=============================  ==============  ==============
Figure                         Run 24          Run 28a
=============================  ==============  ==============
Outline                        110.592 x       110.592 x
                               200.880 um      205.200 um
Utilization after scan swap    64.6%           63.2%
Utilization placed             not recorded    65.6%
Setup WNS                      +16.2 ps        +16.8 ps
Hold WNS                       +2.2 ps         +2.4 ps
Router violations              0               0
=============================  ==============  ==============

Run 28b rebuilt both levels on ``d36b312``. Its sign-off groups slack and
electrical of the top and the own checks run on it are given in the
following table.

=================================  ====================  ====================
Figure                             Run 24                Run 28b
=================================  ====================  ====================
Top setup, sign-off                -10.4 ps              +8.2 ps
Top hold, sign-off                 +6.0 ps               +7.3 ps
Top electrical, sign-off           3 slew pins over      19 of 19 items
Top setup, flow                    -4.7 ps               +7.7 ps
Flat timing setup, worst           -15.0 ps              +7.0 ps
Flat timing hold, worst            -17.6 ps              +4.0 ps
clk_core skew, scan_shift, SS      109.1 ps              132.1 ps (limit 120)
=================================  ====================  ====================

The setup gain comes with the routed repair of run 25, which now reads the
budget reference on the extracted wires and pads the bus inputs' hold
against it. The clock tree check fails in scan_shift at the slow corner:
the partitions' registers arrive 55 to 68 ps after the top's own there
(39 to 49 ps in run 24), because the tree of the clk_scan pins of the
partitions is built apart from the core tree.

4. Partition drop at the crossings
==================================

The partition's sign-off analysis feeds its straps over their whole length
and reads 0.45% (run 24). Its current in fact enters the top's grid only at
the crossings, which neither analysis now counts from the cells to the
pins. A diagnostic run of the partition's ``ir`` group with sources at the
centres of the 240 pieces of each net (a scratch copy of the partition's
configuration, on the partition of run 28a) read 1.49% VDD (10.4 mV at
50.27, 33.21 um) and 1.63% VSS (11.4 mV at 108.81, 11.34 um), against the
partition's share of 0.5%. This is listed as an open weakness. Run 30 tries
a denser feed.

5. Not checked
==============

DRC, LVS and the top's IR with the partitions' own sign-off power were run
only in the release run that follows (run 31). The crossing-fed partition
figure is from a configuration that is not part of the project.
