.. ============================================================================
.. release.rst : Mallard-BMA release 1.1 notes
.. ============================================================================

=======================
Mallard-BMA Release 1.1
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

Release 1.1 was issued by ``make signoff`` on a clean checkout of commit
``3789537`` with an empty build folder (section 5). The release run is run 31
of the run records. While the partition's sign-off run was going on, the
checkout was brought forward to ``5f75fa8``, which adds a scan clock balance
step after the top's clock tree and a reset fix in the top testbench, and
``make`` rebuilt the top from its tree stage in the same build folder. The
top's sign-off run and every later step ran on that top. Both levels give
SIGNOFF PASS, and every own check passes on the same databases. The
hand-off step fails, because the partition views are up to 1.3 ps optimistic
against flat timing in scan_shift (limit 1 ps), so the release run reports
FAIL and its release bars were not applied.

Contents
========

Release 1.1 contains the parts given in the following table. Netlists,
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
           and the supply pin pieces under the top's M8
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
Mallard-BMA Release 1.1                       this document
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

Changes from release 1.0
========================

The RTL is unchanged. The changes from release 1.0 are given in the
following table, each with the run of the run records that made and
measured it.

==============================================  ===================================================  =====
Change                                          Effect                                               Run
==============================================  ===================================================  =====
Routed repair frees held inputs to read slew    the three slew misses of the top's scan_en tree      25
                                                are found and repaired
Routed repair and final timing read the wires   the flow reads ``bus_in`` setup as sign-off does,    25
before the constraints                          and pads hold against the right reference
Timed clock mux bench counts pulses against     the slow-corner count failures of the port clock     26
their own source edges                          mux go (a bench fault, not an extra pulse)
Hand-off and flat timing comparisons use the    the 38.9 ps scan_in difference and the flat          27, 29
top's own budget reference                      scan_shift hold misses go
Partition grown to 110.592 x 205.200 um         63.2% after the scan swap                            28
Partition abstract gives the M5 pieces under    the top's drop with the partitions counted falls     28
the top's M8 straps as supply pins              from 13.97% to under 2.5%
Last VSS bump column at x = 485.08 um           VSS drop at the east bus stage under 2.5%            28
Scan clock delay ahead of the top's core        clk_core skew in scan_shift at SS 132.1 -> 106.3     32
clock mux                                       ps
Top bench resets released before the clocks     the bench passes in both simulators and from         33
                                                random start values
Top bench run ``settings``                      the estimator's step and forgetting registers are    31
                                                written to their extremes and checked
==============================================  ===================================================  =====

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

The targets are the specification's. The results of the release run (run
31) are given in the following table.

======================  ==========================  ============================================  ======
Target                  Limit or plan               Result                                        Status
======================  ==========================  ============================================  ======
Sign-off, both levels   SIGNOFF PASS at both        bma_port PASS (27 checks); bma_top PASS (29   met
                                                    checks)
Clock periods           709 ps clk_core and         constraints at these periods                  met
                        clk_pf, 943 ps clk_ph
Setup / hold, bma_port  0 ps, every mode and        +17.2 ps / +2.4 ps                            met
                        corner
Setup / hold, bma_top   0 ps, every mode and        +7.2 ps / +8.6 ps                             met
                        corner
Routed timing of the    0 ps                        bma_port +16.8 / +2.4 ps; bma_top +7.5 /      met
flow                                                +8.6 ps
DRC, LVS, routing       no marker beyond a stock    pass at both levels, 0 router violations      met
                        block's
Electrical              Liberty and SDC limits      pass at both levels                           met
Static IR drop          0.5% partition, 2.5% top    0.40%; top 1.69% VDD, 2.35% VSS with the      met
                                                    partitions' 88.4 mW each
Port clock trees        60 ps skew, 380 ps          39.6 ps, 229.4 ps at SS                       met
                        insertion
clk_core tree across    120 ps skew, 650 ps         59.4 ps, 456.4 ps (func); 106.3 ps, 596.6 ps  met
the hierarchy           insertion                   (scan_shift) at SS
Flat timing             0 ps                        setup +7.0 ps, hold +4.1 ps                   met
Partition utilization,  62%, about 1:1.8            63.2% after the scan swap, 110.592 x 205.200  met
outline                                             um
Channels between        12 um at most               11.664 um                                     met
partitions
Die area, outline goal  22,800 um2 partition,       22,693 and 163,502 um2                        met
                        164,000 um2 top
SLVT share of cells     35% at most                 13.2% partition, 11.1% top                    met
Cells                   83,170 and 40,986 planned;  83,170 and 40,986 synthesized, 373,666 in     met
                        ceilings 136,000 and        all
                        70,000
Estimator round,        16,384 cycles, 300 cycles   16,384 cycles, 114 cycles                     met
estimate latency
Partition testbench,    every run; 90% lines and    8 of 8 runs; 100% / 100%; 96.7% / 85.0%       met
coverage, mutants       branches; 85% / 70%
Top testbench,          every run; 90% lines and    7 of 7 runs; 99.6% / 99.1%; 93.3% / 85.0%     met
coverage, mutants       branches; 85% / 70%
Gate simulation         every run on both netlists  pass at both levels                           met
Scan shift              every chain                 all 16 partition and 8 top chains             met
Control outputs after   none unknown                both netlists pass                            met
reset
Equivalence of the      proved                      both levels proved                            met
routed netlists
Clock muxes, routed     no short phase, switch in   pass, 38 of 38 timed runs                     met
netlist and SDF delays  8 cycles, one pulse per
                        edge
Hand-off constraints    same slack read back;       pass at both levels                           met
and abstract            abstract equal to the
                        layout
Hand-off views against  1 ps of optimism            0.2 ps (func modes); up to 1.3 ps             open
flat timing                                         (scan_shift)
CI                      every step passes within    9 of 9 steps in about 30 minutes, fresh       met
                        180 minutes                 clone with an empty HOME (commit fbb5765)
======================  ==========================  ============================================  ======

Open items
==========

None of the items below is a miss of the sign-off command.

* Hand-off views: up to 1.3 ps of optimism against flat timing in
  scan_shift, against the hand-off check's 1 ps (listed in the pending
  list). The flow's own partition views read the same. The cause was not
  looked for.
* Release bars: skipped by the release run because the hand-off step
  failed, and not run on this release.
* Partition drop at the M8 crossings: fed only where the top's M8 straps
  cross its M5 straps, the partition drops 1.49% (VDD) and 1.63% (VSS)
  against its 0.5% share (run 28), a part of the drop that neither level's
  sign-off run counts. A 10 um mesh over the partition row with 2.7 um
  partition straps brought it to 0.33% (run 30), which is not in this
  release.
* Bump array: the top's IR figure assumes a last VSS bump column at
  x = 485.08 um, which the chip's bump map must provide.
* Detection: a noise sample over the floor two or three samples before a
  burst sets the flag at a wrong index (design review case V2), and two
  mutants of the core copy of the step and forgetting registers survive the
  bench, because the specification does not say which estimate a write
  during a served slot reaches.
