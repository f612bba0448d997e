======================================
Run 06: both levels from one make call
======================================

Run 06 is ``make all check`` with CORR_LEN = 6 for the partition: both
levels synthesized, floorplanned, swapped, placed, stitched and repaired,
the partition's abstract and timing views written, the pictures drawn and
the floorplan check run. It took 2 min 11 s on 8 threads after the partition
stages of run 05, which were not redone because their inputs had not
changed.

The figures of both levels are given in the following table.

===================================  ===========  ===========
Figure                               bma_port     bma_top
===================================  ===========  ===========
Synthesized cells                    81,220       40,710
Synthesized flops                    23,612       10,882
Synthesized area (um2)               11,828.8     5,598.4
SLVT share at synthesis              8.3 %        8.6 %
Scan flops                           23,560       10,826
Scan chains                          16           8
Placed standard cells                85,129       74,484
Placed standard-cell area (um2)      13,884.6     10,380.5
SLVT share after placement           7.0 %        24.2 %
Utilization after placement          64.8 %
func_full setup WNS (ps)             +21.4        -454.6
func_full setup TNS (ps)             0            -8,343.4
Global placement overflow            0.097        0.088
===================================  ===========  ===========

The top's worst func_full path is the clk_core to clk_ring crossing into the
port-alive synchronizers, which the top constraints do not bound yet. Its
worst clk_core path misses by 59.0 ps in the estimator lane
(``u_estimator.u_lane.error``). The floorplan check passed on both levels.

Not run: clock tree synthesis, hold repair, routing, extraction, the fast
corner, IR drop and the sign-off command. The top was placed against the
partition's views written from the placed partition with ideal clocks.
