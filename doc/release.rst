.. ============================================================================
.. release.rst : Mallard-BMA release 1.3 notes
.. ============================================================================

=======================
Mallard-BMA Release 1.3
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

Release 1.3 was issued by ``make signoff`` on a clean clone of commit
``f5da16e`` with an empty build folder, run once without a break (section
5). The sign-off run is run 40 of the run records. Both levels give SIGNOFF
PASS, every own check passes on the same databases, and the hand-off passes,
so the run passes. The release bars of the sign-off command (``make release``) then passed at both levels on the same databases (run 41).

Contents
========

Release 1.3 contains the parts given in the following table. Netlists,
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
Mallard-BMA Release 1.3                       this document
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
table in section 6. At this length random payload correlates as strongly
as a cut preamble, so the detector locates each burst by the step in sample
power over the floor register and uses the correlator only to confirm it and
pick the symbol phase (Mallard-BMA Specification, partition chapter,
Detection). The RTL is frozen at the commit of that change.

Changes from release 1.2
========================

The RTL and the constraints are unchanged. The one change from release 1.2
is given in the following table, with the runs of the run records that
made and measured it. The changes of release 1.2 from release 1.1 are
given in runs 30 and 34, and its release bars in runs 37 and 38.

==============================================  ===================================================  =====
Change                                          Effect                                               Run
==============================================  ===================================================  =====
Partition supply pins at the top's via stacks   the partition's own drop analysis feeds the grid     39, 40
in the layout, not only in the abstract         where the top does, 0.28% VDD and 0.29% VSS
                                                instead of 0.17% and 0.20% over whole straps; the
                                                hand-off abstract carries the same 840 pieces a
                                                net as the flow's
==============================================  ===================================================  =====

Apart from those pins the databases equal release 1.2's: the top's routed
database and DEF and the partition's abstract and timing views are
identical byte for byte to those of run 36.

Release run
===========

``make signoff`` runs the steps given in the following table in this order.
Every step runs whatever the earlier steps gave, and each one adds a line
with its verdict and its time in seconds to ``build/signoff-make/steps.txt``.
A last line gives the verdict of the run and the total time. The run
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
=====================  ======================================================  ================

``make release`` then applies the release bars of the sign-off command
(``signoff run --release``) to each level, on the same databases, and
writes its steps to ``build/signoff-release/steps.txt``. It starts only
when the steps file of the sign-off run names the same commit, with no
local change, and ends in a pass. The bars are a second whole run of the
command on each level, which compares the figures with
``runs/signoff.csv`` and fails any item that stands in the pending list.
On release 1.3 (run 41) these runs took 2,015 s for the partition and
3,200 s for the top at eight jobs, and both gave SIGNOFF PASS. The sign-off
configurations read ``build/``, so both targets are made with the default
build folder.

Results
=======

The targets are the specification's. The results of the sign-off run (run
40) are given in the following table.

======================  ==========================  ============================================  ======
Target                  Limit or plan               Result                                        Status
======================  ==========================  ============================================  ======
Sign-off, both levels   SIGNOFF PASS at both        bma_port PASS (27 checks); bma_top PASS (29   met
                                                    checks)
Clock periods           709 ps clk_core and         constraints at these periods                  met
                        clk_pf, 943 ps clk_ph
Setup / hold, bma_port  0 ps, every mode and        +22.3 ps / +2.6 ps                            met
                        corner
Setup / hold, bma_top   0 ps, every mode and        +1.9 ps / +6.9 ps                             met
                        corner
Routed timing of the    0 ps                        bma_port +22.2 / +2.6 ps; bma_top +1.8 /      met
flow                                                +6.9 ps
DRC, LVS, routing       no marker beyond a stock    pass at both levels, 0 router violations      met
                        block's
Electrical              Liberty and SDC limits      pass at both levels                           met
Static IR drop          0.5% partition, 2.5% top    0.28% / 0.29%, fed at the crossing pieces;    met
                                                    top 1.61% VDD, 1.90% VSS with the
                                                    partitions' 88.7 mW each
Port clock trees        60 ps skew, 380 ps          42.6 ps, 225.8 ps at SS                       met
                        insertion
clk_core tree across    120 ps skew, 650 ps         63.9 ps, 445.8 ps (func); 82.1 ps, 545.3 ps   met
the hierarchy           insertion                   (scan_shift) at SS
Flat timing             0 ps                        setup +1.8 ps, hold +1.4 ps                   met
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
Hand-off views against  1 ps of optimism            0.3 ps at most (scan_shift, SS)               met
flat timing
Release bars            SIGNOFF PASS with           bma_port PASS (28 checks); bma_top PASS       met
                        ``--release`` at both       (30 checks), run 41
CI                      every step passes within    9 of 9 steps in about 29 minutes, fresh       met
                        180 minutes                 clone with an empty HOME (commit d210412)
======================  ==========================  ============================================  ======

Open items
==========

None of the items below is a miss of the sign-off command.

* Thin margins: the top's sign-off setup slack is +1.9 ps, on an estimator
  path, and the flat hold slack of the functional modes +1.4 ps at FF,
  against +7.2 and +4.1 ps in release 1.1 (run 31). The bus inputs' hold
  padding is still chosen on global-route estimates, and the routed repair
  trades its excess for setup (run 34).
* Bump array: the top's IR figure assumes a last VSS bump column at
  x = 485.08 um, which the chip's bump map must provide.
* Detection: a noise sample over the floor two or three samples before a
  burst sets the flag at a wrong index (design review case V2), and two
  mutants of the core copy of the step and forgetting registers survive the
  bench, because the specification does not say which estimate a write
  during a served slot reaches.
* Partition mutant figure: the control mutants give 85.0% in the sign-off
  run (run 40) and 90.0% in the release bars (run 41) on the same RTL and
  testbench, because the sign-off command's proof of one unreachable event
  spacing change is limited to 25 s of CPU time and ends on either side of
  that limit.
