================================
Run 09: the flow from a new copy
================================

Run 09 is ``make ci-flow`` with CORR_LEN = 6 for the partition, run once in
the work tree and once in a copy of it without a build folder, to see that
nothing rests on files left from earlier runs. Both gave the same netlists,
placements and figures, in 2 min 33 s on 8 threads for both levels.

Two changes since run 08 are in it. The logic cells of the clock muxes are
marked so that repair keeps their size. A first try also marked the ICG and
synchronizer cells, and the floorplan check then failed, because repair may
not buffer a net into a marked cell:

::

   FAIL scan_enable_tree: scan_en drives 58 loads from its port, a buffer tree the rest

ICG cells are barred from repair anyway and DFFASRHQN comes in one size, so
only the mux logic cells keep the mark.

The figures of run 09 are given in the following table.

===================================  ===========  ===========
Figure                               bma_port     bma_top
===================================  ===========  ===========
Synthesized cells                    81,220       39,879
Synthesized flops                    23,612       10,732
Synthesized area (um2)               11,828.8     5,499.5
Scan flops                           23,560       10,676
Placed standard cells                85,220       72,622
Placed standard-cell area (um2)      13,901.5     10,136.5
SLVT share after placement           8.4 %        22.3 %
func_full setup WNS (ps)             +37.3        -454.1
Worst clk_core path (ps)             +37.3        -191.6
Global placement overflow            0.097        0.089
===================================  ===========  ===========

The top's worst clk_core path is a product stage of the estimator lane,
``u_estimator.u_lane.operand_b`` to ``real_high``, whose logic alone takes
856 ps. Synthesis already missed clk_core by 126 ps on it. The worst path of
the mode is the clk_core to clk_ring crossing, as in run 06.

``signoff run --early`` on the placed DEF of each level gave SIGNOFF PARTIAL,
with lock, placement (taps), sdc, constrained and exceptions passed.
