.. ============================================================================
.. release.rst : Mallard-BMA release 1.4 notes
.. ============================================================================

=======================
Mallard-BMA Release 1.4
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

Release 1.4 was issued by ``make signoff`` on a clean clone of commit
``07d5d99`` with an empty build folder, run once without a break (section
5). The sign-off run is run 48 of the run records. Both levels give SIGNOFF
PASS, every own check passes on the same databases, and the hand-off passes,
so the run passes. The release bars of the sign-off command (``make
release``) then passed at both levels on the same databases (run 49).
Release 1.4 changes constraints, layout, hand-off and documents from
release 1.3; the RTL and the testbenches are unchanged.

Contents
========

Release 1.4 contains the parts given in the following table. Netlists,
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
LEF        ``bma_port.lef``, pins, M1 to M5 obstructions   ``bma_top.lef``, pins, M1 to M9 obstructions
           and the supply pin pieces under the top's M8    and the M9 supply straps
Liberty    ``bma_port_<mode>_<corner>.lib``, one for       ``bma_top_<mode>_<corner>.lib``, one for each
           each mode and corner                            mode and corner, over the partition's views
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
Mallard-BMA Release 1.4                       this document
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

Changes from release 1.3
========================

The RTL and the testbenches are unchanged. The changes from release 1.3 are
given in the following table, with the runs of the run records that made
and measured them.

==============================================  ===================================================  ======
Change                                          Reason and effect                                    Runs
==============================================  ===================================================  ======
Channelizer inputs count from the mean clock    release 1.3 counted them from the clock edge at      44, 48
arrival at the partition's port registers: the  the partition pin, which timed the partition about
partition takes 52% and 0 against its own port  275 ps too kindly on setup and made it hold the
clock's register mean, the top 45% and 0        data about 300 ps with delay chains
against a virtual clock per stream in the
functional modes
Delay chains and their hold exclusion removed;  each partition has 3,570 fewer placed cells and      44, 48
ordinary hold repair closes these inputs; port  uses 1.69 mW less (table below); setup repair had
buffers and the top's channelizer nets kept     removed the buffer of ch_valid, and the top's hold
from repair                                     repair had padded 406 channelizer nets
Top scan_shift keeps the sign-off command's     clk_scan also clocks top registers, and the          45, 46
reference at the top's clk_scan registers       command counts from their mean, 5 to 18 ps ahead
                                                of the partitions'; the flat check holds it within
                                                1% of the period
Flat timing check counts the channelizer        stands in for the sign-off command, which cannot     44, 48
inputs from the flat register arrival, fails    place the top's reference inside a partition view;
beyond 1% of the period, and runs at TT too     it failed as required on the constraints of
                                                release 1.3
Top abstract and nine timing views in the       the block is delivered as bma_top; views within      43, 48
hand-off, compared with flat timing             0.48 ps of flat timing (limit 1 ps)
Hand-off sessions read the wires before the     the published top constraints had launched the       44
constraints                                     channelizer streams up to 30 ps early in
                                                scan_shift
Routed repair takes an HB1 delay cell on a      the top of run 46 missed setup by 10.2 ps in the     46, 47
path that misses setup on to a BUFx2            flat timing check at bus outputs behind five HB1
                                                cells with 86 ps of hold to spare
Top sign-off patience of 3                      the constraint audit traces each of 3,242 inputs     42, 48
                                                over all endpoints on one thread, and a run on a
                                                machine 25% slower ran out of the 60-minute
                                                time-out; its slowest audit now takes
                                                26% of the 180-minute limit
Integration notes: scan shift sequence and      the notes entered scan shift with the resets         48
contract figures from the released layout       asserted, and several figures came from runs 16 to
                                                24; the figures are now generated from the release
                                                build by ``make contract-figures``
==============================================  ===================================================  ======

The partition's figures that moved are given in the following table, for
one partition, from the sign-off runs of release 1.3 (run 40) and of this
release (run 48).

=====================================  ==============  ==============
Figure (one partition)                 Run 40          Run 48
=====================================  ==============  ==============
Placed cells                           101,821         98,251
Cell area                              15,425 um2      15,042 um2
Utilization of the rows                70.5%           68.7%
Power                                  88.71 mW        87.02 mW
SLVT share of cells                    13.2%           10.1%
Setup / hold at sign-off               +22.3 / +2.6    +33.7 / +5.8
Static IR drop VDD / VSS               0.28% / 0.29%   0.30% / 0.27%
Synthesized cells                      83,170          83,253
Mutants, all / control                 96.7% / 85.0%   96.7% / 90.0%
=====================================  ==============  ==============

Over the four partitions the change saves 14,280 placed cells,
1,532 um2 of cells and 6.8 mW. The top's figures that moved are
given in the following table.

=====================================  ==============  ==============
Figure (bma_top)                       Run 40          Run 48
=====================================  ==============  ==============
Setup / hold at sign-off               +1.9 / +6.9     +4.4 / +7.5
Flat timing setup / hold               +1.8 / +1.4     +3.6 / +4.0
Power with the four partitions         612.3 mW        606.0 mW
Cell area                              11,447 um2      11,646 um2
SLVT share of cells                    11.1%           11.7%
Synthesized cells                      40,986          41,121
Slowest constraint audit               56.3 min        46.8 min
=====================================  ==============  ==============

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

In run 48 the steps took the times given in the following table, at
THREADS=8 and eight sign-off jobs.

=====================  ========  ========
Step                   Verdict   Seconds
=====================  ========  ========
build                  PASS      1,045
signoff_bma_port       PASS      1,799
signoff_bma_top        PASS      3,350
check-clock-tree       PASS      32
check-flat-timing      PASS      289
check-layout           PASS      13
check-scan             PASS      4
check-reset-x          PASS      3
check-equivalence      PASS      36
check-clock-mux        PASS      14
check-clock-mux-timed  PASS      162
handoff                PASS      411
signoff                PASS      7,158
=====================  ========  ========

The top's constraint audits, one a mode at the slow corner, took
46.8 minutes in func_full, 45.3 in func_reduced and 40.9 in scan_shift, by the
file times of their scripts and results; the other corners share them. The
slowest took 26% of the 180 minutes that patience 3 gives.

``make release`` then applies the release bars of the sign-off command
(``signoff run --release``) to each level, on the same databases, and
writes its steps to ``build/signoff-release/steps.txt``. It starts only
when the steps file of the sign-off run names the same commit and ends in
a pass, and the work tree holds no local change but the figures that the
sign-off steps wrote to ``runs/signoff.csv``. The bars are a second whole run of the
command on each level, which compares the figures with
``runs/signoff.csv`` and fails any item that stands in the pending list.
In run 49 they took 1,929 s for the partition and 3,297 s for
the top at eight jobs, and both gave SIGNOFF PASS. The sign-off
configurations read ``build/``, so both targets are made with the default
build folder.

Results
=======

The targets are the specification's. The results of the sign-off run (run
48) are given in the following table.

========================  ============================  ==============================================  ======
Target                    Limit or plan                 Result                                          Status
========================  ============================  ==============================================  ======
Sign-off, both levels     SIGNOFF PASS at both          bma_port PASS (27 checks); bma_top PASS (29     met
                                                        checks)
Clock periods             709 ps clk_core and clk_pf,   constraints at these periods                    met
                          943 ps clk_ph
Setup / hold, bma_port    0 ps, every mode and corner   +33.7 ps (func_full, SS) / +5.8 ps (FF)         met
Setup / hold, bma_top     0 ps, every mode and corner   +4.4 ps (func modes, SS) / +7.5 ps (FF)         met
Routed timing of the      0 ps                          bma_port +33.3 / +5.9 ps; bma_top +3.8 / +7.5   met
flow                                                    ps
Channelizer launch at     within 1% of the period of    2.6 ps in the functional modes (limits 7.1 and  met
the top, flat             the partition registers'      9.4 ps); 55.0 ps in scan_shift (limit 80 ps)
                          mean
DRC, LVS, routing         no marker beyond a stock      pass at both levels, 0 router violations        met
                          block's
Electrical                Liberty and SDC limits        pass at both levels                             met
Static IR drop            0.5% partition, 2.5% top      0.30% VDD, 0.27% VSS, fed at the crossing       met
                                                        pieces; top 1.61% VDD, 1.90% VSS with the
                                                        partitions' 87.0 mW each
Port clock trees          60 ps skew, 380 ps insertion  39.8 ps, 230.9 ps at SS                         met
clk_core tree across the  120 ps skew, 650 ps           57.2 ps, 455.5 ps (func); 80.6 ps, 552.9 ps     met
hierarchy                 insertion                     (scan_shift) at SS
Flat timing               0 ps                          setup +3.6 ps (func modes, SS), hold +4.0 ps    met
                                                        (func modes, FF)
Partition utilization,    62%, about 1:1.8              63.2% after the scan swap, 110.592 x 205.200    met
outline                                                 um
Channels between          12 um at most                 11.664 um                                       met
partitions
Die area, outline goal    22,800 um2 partition,         22,693 and 163,502 um2                          met
                          164,000 um2 top
SLVT share of cells       35% at most                   10.1% partition, 11.7% top                      met
Cells                     83,170 and 40,986 planned;    83,253 and 41,121 synthesized, 374,133 in all   met
                          ceilings 136,000 and 70,000
Estimator round,          16,384 cycles, 300 cycles     16,384 cycles, 114 cycles                       met
estimate latency
Partition testbench,      every run; 90% lines and      8 of 8 runs; 100% / 100%; 96.7% / 90.0%         met
coverage, mutants         branches; 85% / 70%
Top testbench, coverage,  every run; 90% lines and      7 of 7 runs; 99.6% / 99.1%; 93.3% / 85.0%       met
mutants                   branches; 85% / 70%
Gate simulation           every run on both netlists    pass at both levels                             met
Scan shift                every chain                   all 16 partition and 8 top chains               met
Control outputs after     none unknown                  both netlists pass                              met
reset
Equivalence of the        proved                        both levels proved                              met
routed netlists
Clock muxes, routed       no short phase, switch in 8   pass, 38 of 38 timed runs                       met
netlist and SDF delays    cycles, one pulse per edge
Hand-off constraints and  same slack read back;         pass at both levels                             met
abstract                  abstract equal to the layout
Hand-off views against    1 ps of optimism              partition views 0.5 ps, top views 0.48 ps at    met
flat timing                                             most
Top constraint audit      at most half of its time-out  46.8 of 180 minutes                             met
Release bars              SIGNOFF PASS with             bma_port PASS (28 checks, record 15 of 15);     met
                          ``--release`` at both         bma_top PASS (30 checks, record 17 of 17), run
                                                        49
CI                        every step passes within 180  passed in 1,374 s on commit 07d5d99 when it     met
                          minutes                       landed; 9 of 9 steps in about 22 minutes in a
                                                        trial of commit 1806bd5 (fresh clone, empty
                                                        HOME)
========================  ============================  ==============================================  ======

Synthesis reads the mode constraints, so the channelizer budgets of this
release moved the synthesized counts by 83 cells at the partition and 135
at the top from the plan, which is the count of run 24. The partition's
control mutants gave 90.0% here and 85.0% in release 1.3 on the same RTL
and testbench (section 7).

Open items
==========

None of the items below is a miss of the sign-off command. The pending
list holds the flow gate's unconstrained endpoints, each with its reason,
and one row whose reason starts with 'tool:', on the first item below,
which was added after the release run.

* Output budgets in the sign-off timing: at an output whose budget counts
  from a reference pin, the sign-off timer takes the reference register's
  late clock arrival in the setup check and its early one in the hold
  check, without reconvergence credit, where the layout tool takes the
  early and the late one with the credit. On the top's bus outputs the two
  readings were 40 ps apart (run 50). The flow's routed timing, which the
  flow gate holds to 0 ps, and the flat timing check read the stricter
  way and pass, and they stand in for the sign-off command's figures at
  these outputs.
* Channelizer reference at the top: in the functional modes the sign-off
  command cannot place the top's reference inside a partition view, so its
  check of 45% and 0 there cannot fail, and the flat timing check stands in
  (Mallard-BMA Port Budgets and Constraints, channelizer inputs). In the
  flow's two-corner sessions the slow corner's latency of the virtual
  clocks serves both sides, so the fast corner's hold on these inputs is
  judged by the sign-off timing and the flat check alone.
* Thin margins: the top's sign-off setup slack is +4.4 ps, on a bus input into the west bus
  stage, and the flat setup slack +3.6 ps at SS on bus outputs of the east
  bus stage, whose hold padding the routed repair takes down to BUFx2. The bus inputs' hold padding is still chosen on
  global-route estimates, and the routed repair trades its excess for
  setup (runs 34 and 47).
* Bump array: the top's IR figure assumes a last VSS bump column at
  x = 485.08 um, which the chip's bump map must provide.
* Scan clock balance: the scan balance step measures on placement
  estimates, and no bench shifts the partition and top chains together.
* Detection: a noise sample over the floor two or three samples before a
  burst sets the flag at a wrong index (design review case V2), and two
  mutants of the core copy of the step and forgetting registers survive the
  bench, because the specification does not say which estimate a write
  during a served slot reaches. Neither is part of this release.
* Partition mutant figure: the control mutants give 85.0% or 90.0% on the
  same RTL and testbench (runs 40, 41 and 46), because the sign-off
  command's proof of one unreachable event spacing change is limited to
  25 s of CPU time and ends on either side of that limit.
