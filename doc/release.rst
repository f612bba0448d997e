.. ============================================================================
.. release.rst : Mallard-BMA release 1.0 notes
.. ============================================================================

=======================
Mallard-BMA Release 1.0
=======================

.. sectnum::

Design
======

Mallard-BMA is the upstream burst-mode acquisition block of a coherent PON
line-terminal DSP, built on ASAP7 for 1.41 GHz. It finds each upstream burst
on the four port channelizer streams, captures a 128-sample window of it from
the MAC's burst schedule, and estimates the frequency offset and a 2x2
polarization matrix for every one of the 64 subcarriers. The partition
``bma_port`` is hardened once and placed four times. The top ``bma_top``
holds the 32 burst buffers, the two estimate banks, the shared estimator, the
ring node and the 1,024-bit pass-through bus. Sign-off covers the modes
func_full, func_reduced and scan_shift on one routed database at each level.

Release 1.0 is issued by ``make signoff`` on a clean checkout (section 4).
The release run is recorded in the run records under its own number, and
that record names the release commit and replaces the figures of section 5.
Until it is made, section 5 holds the figures of runs 16 to 20. None of
those runs gave SIGNOFF PASS at both levels, so the block is not signed off.

Contents
========

Release 1.0 contains the parts given in the following table. Netlists,
databases, GDS and parasitics are built by make and are not committed.

========================  ==============================  ==========================================
Part                      Location                        Contents
========================  ==============================  ==========================================
RTL                       ``rtl/lib``, ``rtl/port``,      SystemVerilog, one module per file, with the
                          ``rtl/top``                     clock gate, clock mux, synchronizer and
                                                          SRAM wrappers in ``rtl/lib``
SRAM models               ``macros/``                     behavioural models of fakeram7_128x64 and
                                                          fakeram7_64x256, for simulation only
Reference model           ``model/``                      bit-exact Python model of the partition and
                                                          the estimator, and the case generator
Testbenches               ``tb/``, ``tests/``             self-checking top and partition benches,
                                                          unit benches, clock-mux benches, and the
                                                          generated cases in ``tests/cases/``
Constraints               ``constraints/``                common file and one file per mode for each
                                                          level, and the partition's view file
Flow                      ``flow/``, ``Makefile``,        synthesis, floorplan, power grid, scan,
                          ``tools/``                      placement, clock tree, routing, routed
                                                          repair, GDS and hand-off scripts
Own checks                ``checks/``                     clock trees, flat timing, layout figures,
                                                          scan shift, reset to known, equivalence and
                                                          clock muxes with and without routed delays
Sign-off configurations   ``signoff/``                    one configuration for each level, the
                                                          specification's limits and the pending list
Run records               ``runs/``                       run table and one record for each run that
                                                          decided something
Documents                 ``doc/``                        the documents of section 2.2
========================  ==============================  ==========================================

Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels from the routed
databases into ``build/handoff``, as given in the following table. The
manifest ``MANIFEST.txt`` lists every file with its size, its SHA-256 and the
commit that it was built from.

=========  ==============================================  ==============================================
View       bma_port                                        bma_top
=========  ==============================================  ==============================================
GDS        ``bma_port.gds``, with fill and decap cells     ``bma_top.gds``, with the partition GDS under
                                                           each of the four instances
LEF        ``bma_port.lef``, pins, M1 to M5 obstructions   not built
           and the M5 supply straps
Liberty    ``bma_port_<mode>_<corner>.lib``, one for       not built
           each mode and corner
Netlist    ``bma_port.v`` and ``bma_port_physical.v``      ``bma_top.v`` and ``bma_top_physical.v``
SPEF       ``bma_port_<corner>.spef`` at SS, TT and FF     ``bma_top_<corner>.spef`` at SS, TT and FF
SDC        ``bma_port_<mode>.sdc``, or one file for each   ``bma_top_<mode>_<corner>.sdc``, or one file
           corner where the corners' constraints differ    for each mode where the corners agree
=========  ==============================================  ==============================================

The partition port budgets stand in the Mallard-BMA Port Budgets and
Constraints.

Documents
---------

The release contains the documents given in the following table.

============================================  ====================================================
Document                                      Contents
============================================  ====================================================
Mallard-BMA Specification                     design, clocks, modes, resets, data flow, timing of
                                              a round, floorplan and clocking
Mallard-BMA Interface Specification           ports, protocols, formats and registers
Partition, Top units, Estimator               design of the units of each level
Floorplan and physical plan                   outlines, macro and pin placement, power grid
Mallard-BMA Port Budgets and Constraints      port budgets of both levels and the mode files
Mallard-BMA Integration Notes                 placement, pins, grid, clocks and resets in the chip
Mallard-BMA Design Review                     the review's failing cases and their fixes
Mallard-BMA Release 1.0                       this document
============================================  ====================================================

Correlation length
==================

The preamble length ``CORR_LEN`` is 6 symbols. The requirements planned 16
and accept every even value from 6 to 18. The partition's size depends on it
more than on any other parameter, and every accepted value gave more
partition cells than the requirements' estimate, with 6 giving the fewest
(Mallard-BMA Specification, section Correlation length, and Floorplan and
physical plan, section 1.1). Most of the correlators' and detectors'
arithmetic does not scale with the length. The planned sizes are therefore
the synthesized counts at ``CORR_LEN`` = 6, and the design is neither padded
nor cut toward the estimate. The planned and measured sizes are rows of the
table in section 5. Note that detection is weak at this length,
because random payload correlates as strongly as a cut preamble, which leaves
review case S1 open (section 6).

Release run
===========

``make signoff`` runs the steps given in the following table in this order.
Every step runs whatever the earlier steps gave, and each one adds a line
with its verdict and its time in seconds to ``build/signoff-make/steps.txt``.
A last line gives the verdict of the release and the total time. The release
passes only when every step passes.

=====================  ======================================================  ================
Step                   Work                                                    Pass
=====================  ======================================================  ================
build                  both levels from synthesis to GDS, with the partition   make succeeds
                       views and the routed timing
signoff_bma_port       ``signoff run`` on the partition, with the figures      SIGNOFF PASS
                       recorded in ``runs/signoff.csv``
signoff_bma_top        the same on the top, after the partition                SIGNOFF PASS
check-*                each own check on the final databases, one a step       the check passes
handoff                ``make handoff`` on the routed databases, without       every report
                       starting a flow stage                                   passes
release_*              ``signoff run --release`` on each level, only when      SIGNOFF PASS
                       every step above has passed
=====================  ======================================================  ================

The release bars of the sign-off command fail an item that stands in the
pending list, so they are applied only after every other step has passed.
Otherwise the steps file says that they were skipped, and the release fails. The sign-off configurations
read ``build/``, so the release run is made with the default build folder.

Results
=======

The targets are the specification's. The results are given in the following
table, each with the run of the run records and the commit that made it. The
release run replaces this table as a whole.

======================  ========================  ==========================================  ==============  ======
Target                  Limit or plan             Result                                      Run, commit     Status
======================  ========================  ==========================================  ==============  ======
Sign-off, both levels   SIGNOFF PASS at both      neither level passed                        16, 1a13b92     open
Clock periods           709 ps clk_core and       constraints at these periods                16, 1a13b92     met
                        clk_pf, 943 ps clk_ph
Setup, bma_port         0 ps, every mode and      +16.2 ps                                    16, 1a13b92     met
                        corner
Hold, bma_port          0 ps                      -0.5 ps on ``ch_data[342]``,                16, 1a13b92     open
                                                  func_reduced at FF
Setup, bma_top          0 ps                      -3.5 ps on ``bus_in``, func modes at SS     16, 1a13b92     open
Hold, bma_top           0 ps                      +6.0 ps                                     16, 1a13b92     met
Routed top, flow        0 ps                      +10.0 ps setup, +1.3 ps hold, worst of      20, b43a929     met
                                                  the three modes
Router                  no DRC violation,         0, 0 and 0 at both levels, and on the top   16, 1a13b92;    met
                        unrouted net or antenna   of run 17                                   17, e26b03c
DRC, LVS, routing       no marker beyond a        partition passes. Top passes LVS and        16, 1a13b92;    open
                        stock block's             routing. Top DRC breaks M6.W.2 and          17, e26b03c
                                                  V7.M7.EN.1 on the grid of run 16, and
                                                  none on the grid of run 17 (drc check
                                                  alone, 330 of 1,650 windows)
Electrical              Liberty and SDC limits    partition met. Top: 11 unbuffered           16, 1a13b92     open
                                                  inputs, ``scan_mode`` slew 0.97 ns
                                                  against 0.32 ns
Port clock trees        60 ps skew, 380 ps        41.6 ps, 230.5 ps at SS                     16, 1a13b92     met
                        insertion
clk_core tree           120 ps skew, 650 ps       85.7 ps, 453.7 ps in the func modes.        16, 1a13b92     open
                        insertion                 123.7 ps, 554.8 ps in scan_shift
Flat timing, setup      0 ps                      -12.7 ps, ``bus_in`` to the west stage      16, 1a13b92     open
Flat timing, hold       0 ps                      +2.0 ps in the func modes. -38.3 ps at      16, 1a13b92     open
                                                  FF and -54.3 ps at SS in scan_shift
Static IR drop          0.5% partition,           0.40% partition. Top 1.68% VDD and          16, 1a13b92;    met
                        2.5% top                  1.85% VSS (run 16), 1.70% and 1.79%         17, e26b03c
                                                  (run 17)
Partition outline       62%, about 1:1.8          63.6% after the scan swap,                  16, 1a13b92     met
                                                  110.592 x 200.880 um
Channels                12 um at most             11.664 um                                   16, 1a13b92     met
Die area                22,800 um2 partition,     22,216 and 161,343 um2                      16, 1a13b92     met
                        164,000 um2 top
SLVT share              35% at most               13.6% partition, 15.7% top                  16, 1a13b92     met
Partition cells         82,229 planned,           82,229 synthesized, 15,207 um2 of cells     16, 1a13b92     met
                        136,000 ceiling           placed
Top cells               40,984 planned,           40,984 synthesized, 11,296 um2 of cells     16, 1a13b92     met
                        70,000 ceiling            placed
Block cells             369,900 planned           369,900 synthesized                         16, 1a13b92     met
Estimator round         16,384 cycles             16,384 cycles                               16, 1a13b92     met
Estimate latency        300 cycles                114 cycles                                  16, 1a13b92     met
Top testbench           every run, 90% of lines   pass                                        16, 1a13b92     met
                        and branches, 85% and
                        70% of mutants
Partition testbench     every run passes          11 of 12 items, cut preambles (S1) fail     16, 1a13b92     open
Scan shift              every chain               16 partition and 8 top chains               16, 1a13b92     met
Reset to known          no unknown control        both netlists pass                          16, 1a13b92     met
                        output
Port clock mux          every pair, no short      9 of 9 runs on the routed partition         16, 1a13b92     met
                        pulse, 8 cycles
Clock muxes, SDF        as above, with routed     38 of 38 runs. Shortest low phase 308.0     19, 32e3992     met
                        delays                    ps against 354.5 ps less 46.5 ps. Slowest
                                                  switch 3.95 ns against 7.54 ns
Equivalence             routed netlists equal     both levels proved                          16, 1a13b92     met
                        to the RTL
Hand-off SDC            same slack when read      equal within 0.001 ps in every mode and     18, 427a3b6     met
                        back                      corner
Hand-off views          1 ps optimism against     1.8 ps in the func modes, 47.9 ps in        18, 427a3b6     open
                        flat timing               scan_shift
Hand-off abstract       equal to the layout       equal, all 1,152 pins                       18, 427a3b6     met
CI                      every step passes, 30     every step passed, in about 28 minutes      20, b43a929     met
                        minutes aimed
======================  ========================  ==========================================  ==============  ======

The partition of run 16 was built by make on ``9e7fe45``. The top of run 16
was routed by make on ``1a13b92``, and its stages from the routed repair to
GDS were run by hand with the flow's scripts. Run 17 ran only the drc and ir
checks of the sign-off command on its top, and run 20 is a CI trial, which
stops at the flow's routed timing.

Open items
==========

Each item below stands in the pending list with its figure, unless it is
marked as not run.

* Detection. The partition's cut-preamble run (review case S1) fails on RTL
  and on both netlists, so the partition's coverage and mutants are not
  judged. The replacement rule, which locates a burst by the step in sample
  power, is specified and reviewed (Mallard-BMA Design Review, section on
  burst detection by energy step), and its RTL is not written yet.
* Partition hold. One channelizer input misses hold at the fast corner.
* Bus inputs. The top's west bus stage misses setup at the slow corner, in
  the top's own timing and more in flat timing, because the hold padding that
  ``bus_in`` needs at the fast corner costs setup at the slow corner.
* Top electrical. Eleven inputs drive several registers with no buffer, and
  the ``scan_mode`` net to the partitions is over the slew limit, because
  repair in the main mode never sizes a net that case analysis holds.
* clk_core skew in scan_shift and flat hold in scan_shift, where the
  partitions' registers are clocked about 40 ps after the top's own.
* Hand-off views. The partition's timing views are optimistic against flat
  timing at its pins, most of all in scan_shift.
* Levels. The top's levels check needs a passing run of the partition.
* Not run. No whole sign-off run has been made on the grid of run 17, and
  the hand-off GDS and netlists have no LVS, DRC or equivalence run of their
  own. ``make signoff`` in its present form was checked by a dry run and by a
  run on an empty build folder, in which every step failed, was reported and
  was followed by the next step. It has not been run on a design.
