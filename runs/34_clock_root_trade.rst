=====================================================================
Run 34: partition clock root at its pin, and hold traded for setup
=====================================================================

The release run of release 1.1 (run 31) failed its hand-off step: in
``scan_shift`` the partition timing views were up to 1.3 ps optimistic
against flat timing (limit 1 ps). Run 34 finds the cause, moves the
partition's clk_scan root buffer to its pin, and rebuilds both levels with
the partition supply feed of run 30 (second M8 pairs over the whole die,
partition M5 straps at 2.7 um). The rebuilt top then missed setup in its
routed timing, and a step of the routed repair that trades hold padding for
setup was added. Both levels were built with ``make final views gds
THREADS=8`` in a work tree whose build folder started from copies of the
run 31 build folders, so synthesis was reused and every later stage ran
again (the partition in about 7 minutes, the top in about 12).

1. Hand-off optimism in scan_shift
==================================

1.1 Cause
---------

The three worst pins of run 31 (``u_port0/win_last`` hold at SS,
``u_port2/scan_in`` setup at TT, ``u_port2/win_data`` hold at FF) are paths
launched or captured by partition registers on clk_scan. The hand-off
session of ``u_port2/win_data[143]`` at FF was repeated on the run 31
databases with full clock paths, once flat and once on the hand-off views.
Both follow the same top tree to ``clkbuf_leaf_3_clk_scan``; there they
part::

   flat:  clkbuf_leaf_3_clk_scan/Y   9.895 ps   slew 9.686 ps   arrival 130.600 ps
          u_port2/clkbuf_0_clk_scan/A            slew 15.089 ps  arrival 134.167 ps
          data at the top register D                             389.725 ps
   views: clkbuf_leaf_3_clk_scan/Y  10.918 ps   slew 9.329 ps   arrival 131.623 ps
          u_port2/clk_scan                       slew 9.564 ps   arrival 132.382 ps
          data at the top register D                             391.010 ps

The view's data arrives 1.285 ps later, which is the hold optimism, and
1.02 ps of it is the top's leaf buffer. In the partition's parasitics the
net from the clk_scan pin to its root buffer ``clkbuf_0_clk_scan`` has
650 ohm and 4.18 fF: the tree builder had placed the root at (57.888,
170.640) um, 34.5 um south of the pin at (59.244, 205.158) um, on the way to
the port clock mux at the centre. The timing view gives that wire to the
top as lumped pin capacitance, so the top's leaf driver sees all of it,
while flat timing sees it behind its resistance and the driver switches
sooner. The roots of clk_core, clk_pf and clk_ph stand 1.2 to 2.4 um from
their pins (0.30 fF on clk_core), and the functional modes, which clock the
partition through clk_core, read 0.2 ps of optimism at most.

1.2 Change
----------

The partition's post-tree step (``flow/bma_port/post_tree.tcl``) now moves
the root buffer of each clock input that drives a single buffer to its pin
when it stands more than 3 um away, before the repair and legalisation of
the tree stage. In this build it moved ``clkbuf_0_clk_scan`` 35.7 um
(centre to pin, Manhattan) and left the other three roots; the routed root
stands at (58.320, 203.850) um.

1.3 Result
----------

``make handoff`` on the rebuilt levels passed all three reports. The
worst clocked optimism by mode, over the three corners and both kinds of
view, in ps:

============  ======  ======
Mode          Run 31  Run 34
============  ======  ======
func_full     0.2     0.2
func_reduced  0.2     0.2
scan_shift    1.3     0.3
============  ======  ======

2. Setup trade in the routed repair
===================================

2.1 Misses
----------

The rebuilt top's routed timing missed setup by 8.0 ps (TNS -102.1 ps) at
SS in both functional modes, on 38 ``bus_in`` inputs into the west bus
stage (37 of ``bus_in[0]`` to ``bus_in[95]``, and ``bus_in[1020]``), the kind of
path whose bus inputs must meet a narrow window between
hold at FF and setup at SS. The run 31 top met the same paths by 7.5 ps,
so the margin moved by 15.5 ps between two builds of nearly the same
flow. The worst
path carried three delay cells (HB4, HB2, HB1, 201 ps at SS) where the run
31 top carried 170 ps. On the routed wires these 38 paths held 30.6 to
34.1 ps of hold at FF and 92 to 101 ps at SS: the padding goes in at global
route, on estimates, and routing left it some 30 ps more than it needs.

2.2 Change
----------

The routed repair (``flow/common/eco.tcl``) enters its incremental round on
a setup miss as well. After its hold repair, each delay cell on a path that
misses setup, or comes within 5 ps of it, is taken one size down (HB4 to
HB3 to HB2 to HB1) while the path stays under 5 ps, and a step is taken
back if any path through the cell would keep less than 10 ps of hold, in
any mode at either corner, or if any scene's worst hold would fall under
its value before the trade or 10 ps, whichever is lower. The second test is
there because a smaller cell loads its driver less and speeds the driver's
other loads. The changed cells are then legalised and rerouted with the
round's other changes. A whole setup repair of the routed database stays
out, for the reason given in the script (it resized some 25,000 cells of
the top and lost 45 ps of hold).

The steps were tried first on the routed top in a timing session of their
own, which read the same +1.8 ps after 71 steps. The first version judged
hold only through the cell; the second test was added before the build.

2.3 Result
----------

The rebuilt top's routed repair took 71 steps and took none back:

=====================  ========  ========
Routed flow timing      Before    After
=====================  ========  ========
Setup WNS, functional  -8.0 ps   +1.8 ps
Setup TNS, functional  -102.1    0
Hold WNS               +5.9 ps   +6.9 ps
=====================  ========  ========

The worst setup path after the trade is inside the estimator
(``u_estimator.u_power.energy_share[12]``, +1.8 ps) and holds no delay
cell. The partition's routed repair found no setup miss and gave the same
database as before. The router finished with 0 violations and 0 unrouted
nets at both levels.

3. Figures of the rebuilt levels
================================

The flow's routed timing, in ps, worst over the modes:

========  ==========  ==========  ==========  ==========
Level     Setup WNS   Hold WNS    Setup run   Hold run
                                  31          31
========  ==========  ==========  ==========  ==========
bma_port  +22.2       +2.6        +16.8       +2.4
bma_top   +1.8        +6.9        +7.5        +8.6
========  ==========  ==========  ==========  ==========

The hand-off's flat timing of the top reads +1.8 ps setup at SS and +1.4 ps
hold at FF in the functional modes (run 31: +7.0 and +4.1 ps).

4. Not checked here
===================

The sign-off command was not run on this build apart from the top's DRC
group; the whole sign-off of both levels is the release run of the same
commit (run 36), built again from an empty folder.
