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

Release 1.0 was issued by one ``make signoff`` on a clean checkout of commit
``5d5e1ce`` with an empty build folder (section 4). The release run is run 24
of the run records. The partition gives SIGNOFF PASS. The top fails the
sign-off command on its IR drop and three slew pins, and its setup miss on
``bus_in`` is open, so the block is not signed off and the release bars were
not applied.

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
table in section 5. At this length random payload correlates as strongly
as a cut preamble, so the detector locates each burst by the step in sample
power over the floor register and uses the correlator only to confirm it and
pick the symbol phase (Mallard-BMA Specification, partition chapter,
Detection). The RTL is frozen at the commit of that change.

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

The targets are the specification's. The results of the release run are
given in the following table, each with its run of the run records and the
commit that made it.

======================  ==========================  ============================================  ==============  ======
Target                  Limit or plan               Result                                        Run, commit     Status
======================  ==========================  ============================================  ==============  ======
Sign-off, both levels   SIGNOFF PASS at both        bma_port PASS; bma_top FAIL (electrical, IR   24, 5d5e1ce     open
                                                    drop) with setup open
Clock periods           709 ps clk_core and         constraints at these periods                  24, 5d5e1ce     met
                        clk_pf, 943 ps clk_ph
Setup / hold, bma_port  0 ps, every mode and        +16.2 ps (func_full, SS) / +2.2 ps            24, 5d5e1ce     met
                        corner                      (func_full, FF)
Setup / hold, bma_top   0 ps, every mode and        -10.4 ps on ``bus_in`` into the west bus      24, 5d5e1ce     open
                        corner                      stage (func modes, SS), 418 endpoints /
                                                    +6.0 ps
Routed timing of the    0 ps                        bma_port +16.0 / +2.3 ps; bma_top -4.7 /      24, 5d5e1ce     open
flow                                                +6.0 ps
DRC, LVS, routing       no marker beyond a stock    pass at both levels (the DRC deck on 51 of    24, 5d5e1ce     met
                        block's                     252 partition windows and 330 of 1,650 top
                                                    windows)
Electrical              Liberty and SDC limits      bma_port pass; bma_top 3 pins over the slew   24, 5d5e1ce     open
                                                    limit, up to 0.387 ns against 0.32 ns
Static IR drop          0.5% partition, 2.5% top    0.45%; top 13.97% VDD, 7.50% VSS with the     24, 5d5e1ce     open
                                                    partitions' 87.3 mW each
Port clock trees        60 ps skew, 380 ps          36.8 ps, 234.2 ps at SS                       24, 5d5e1ce     met
                        insertion
clk_core tree across    120 ps skew, 650 ps         55.8 ps, 430.0 ps (func); 109.1 ps, 558.1 ps  24, 5d5e1ce     met
the hierarchy           insertion                   (scan_shift) at SS
Flat timing, setup      0 ps                        -15.0 ps, ``bus_in`` into the west stage      24, 5d5e1ce     open
                                                    (SS)
Flat timing, hold       0 ps                        func met; scan_shift -17.6 ps (FF), -11.3 ps  24, 5d5e1ce     open
                                                    (SS) on ``scan_out`` and ``bus_out``
Partition utilization,  62%, about 1:1.8            64.6% after the scan swap, 110.592 x 200.880  24, 5d5e1ce     open
outline                                             um
Channels between        12 um at most               11.664 um                                     24, 5d5e1ce     met
partitions
Die area, outline goal  22,800 um2 partition,       22,216 and 161,343 um2                        24, 5d5e1ce     met
                        164,000 um2 top
SLVT share of cells     35% at most                 11.9% partition, 10.7% top                    24, 5d5e1ce     met
Cells (plan; estimates  83,170 and 40,986;          83,170 and 40,986 synthesized, 373,666 in     24, 5d5e1ce     met
68,000 and 35,000)      ceilings 136,000 and        all
                        70,000
Estimator round,        16,384 cycles, 300 cycles   16,384 cycles, 114 cycles                     24, 5d5e1ce     met
estimate latency
Partition testbench,    every run; 90% lines and    8 of 8 runs; 100% / 100%; 96.7% / 85.0%       24, 5d5e1ce     met
coverage, mutants       branches; 85% / 70%
Top testbench,          every run; 90% lines and    6 of 6 runs; 99.1% / 98.6%; 93.3% / 85.0%     24, 5d5e1ce     met
coverage, mutants       branches; 85% / 70%
Gate simulation         every run on both netlists  pass at both levels                           24, 5d5e1ce     met
Scan shift              every chain                 all 16 partition and 8 top chains             24, 5d5e1ce     met
Control outputs after   none unknown                both netlists pass                            24, 5d5e1ce     met
reset
Equivalence of the      proved                      both levels proved                            24, 5d5e1ce     met
routed netlists
Port clock mux, routed  every pair, no short        pass                                          24, 5d5e1ce     met
netlist                 pulse, 8 cycles
Clock muxes with        no short phase, switch in   FF and three muxes pass; port mux at SS 16    24, 5d5e1ce     open
routed SDF delays       8 cycles, one pulse per     of 17 runs count an extra pulse
                        edge
Hand-off constraints    same slack read back;       pass at both levels                           24, 5d5e1ce     met
and abstract            abstract equal to the
                        layout
Hand-off views against  1 ps of optimism            0.2 ps (func modes); 38.9 ps at ``scan_in``   24, 5d5e1ce     open
flat timing                                         (scan_shift)
CI                      every step passes within    9 of 9 steps in about 33 minutes, fresh       24, e4d668d     met
                        180 minutes                 clone with an empty HOME
======================  ==========================  ============================================  ==============  ======

The pending list was completed after the release run with the top's misses
that it found, so the committed list is later than the release commit. The
flow's stages did not change after the release commit.

Open items
==========

Each item below stands in the pending list with its figure.

* Top setup: -10.4 ps on ``bus_in`` into the west bus stage at the slow corner
  (-15.0 ps in flat timing). The hold padding that ``bus_in`` needs at the
  fast corner costs setup at the slow corner, and the partitions' registers,
  which lie 18 to 25 ps after the top's own at SS, raise the mean arrival
  that the budget counts from. Three tries are recorded (runs 16, 21 and
  22b).
* Top IR drop: 13.97% (VDD) and 7.50% (VSS) against 2.5%. The release run is
  the first top run in which each partition's 87.3 mW enters the analysis,
  and the partitions' supply pins and the top's via stacks to them cannot
  carry it. No fix has been tried yet.
* Top slew: three pins up to 0.387 ns against 0.32 ns at the slow corner.
* Partition utilization: 64.6% after the scan swap against 62% +/- 2, because
  the outline was kept when the RTL freeze moved to the step detection. A
  taller outline inside the 22,800 um2 goal needs a rebuild of both levels.
* Flat hold in scan_shift: -17.6 ps at FF on the top's outputs, because the
  partitions' registers arrive 29 to 49 ps after the top's own in that mode.
* Timed clock mux: at the slow corner 16 of 17 runs of the port clock mux
  count one output pulse more than clk_pf edges in a switch window. The
  cause is not yet found.
* Hand-off views: 38.9 ps of optimism at ``scan_in`` in scan_shift.
* Detection: a noise sample over the floor two or three samples before a burst
  sets the flag at a wrong index (design review case V2), and the bench does
  not write the step and forgetting registers (0x08, 0x09) to other values.
