===============================================
Run 16: both levels to GDS and signed off whole
===============================================

Run 16 is the first full pass of both levels from the committed flow to GDS
and through a whole ``signoff run`` at each level. The partition was built by
``make`` on commit ``9e7fe45`` (``reports/14_summary_<mode>.txt``) and the
top by ``make`` through detailed routing on ``1a13b92``, with its last
stages (``12_eco`` to GDS) run by hand with the flow's scripts after the
partition views changed, so the top was placed against views of the
partition from before its routed hold repair. The sign-off runs read copies
of these databases in clones of ``1a13b92``, the partition's with four jobs
and the top's with eight, at the same time. A CI trial of the same commit
(``bash .ci/run``, eight threads) rebuilt both levels from scratch, and its
partition came out the same bit for bit.

1. Changes since runs 14 and 15
===============================

The top's clock tree keeps the SRAM clock pins as ordinary sinks. Hung on a
register leaf after the tree, as in run 14, each 25 fF pin slowed its leaf,
and the first whole sign-off run of the top found 330 clock pins over the
kit's clock slew limit of 60 ps at the typical corner (151.4 ps worst). The
top times the channelizer inputs from its own port clocks, buffers every
input that meets a partition pin or a gate, and repairs hold at global route
to 2 ps and after routing (stage ``12_eco``) on the extracted wires. The top
grid was strengthened for static IR drop (Mallard-BMA Floorplan, section 4).

2. Flow results
===============

The routed timing of the flow is given in the following table (ps, setup at
the slow corner, hold at the fast corner).

=========================  =========  ==========  ========  =====================
Level                      Mode       Setup WNS   Hold WNS  Source
=========================  =========  ==========  ========  =====================
bma_port                   func_full  +13.1       +2.0      make, also CI trial
bma_port                   reduced    +45.2       +2.0      make, also CI trial
bma_port                   scan       +141.5      +7.9      make, also CI trial
bma_top, signed database   func_full  -1.9        +6.0      by hand from 12_eco
bma_top, signed database   scan       +322.2      +6.0      by hand from 12_eco
bma_top, CI trial          func_full  +12.4       +8.0      make in a fresh clone
bma_top, CI trial          scan       +380.4      +8.0      make in a fresh clone
=========================  =========  ==========  ========  =====================

Both levels routed with 0 router DRC violations, 0 unrouted nets and 0
antenna violations. Global route left 2 (partition) and 761 (top) tracks
over the 25% margin, none over the real capacity. Cell area is 15,292 um2
(71% of the core) in the partition and 115,324 um2 with the macros (72%) at
the top.

3. Sign-off runs
================

Both runs end open or failed on a few items, each listed in
``signoff/pending``. Most failures the runs printed were rows of the old
pending list under which nothing failed any more. The verdicts are given in
the following table. The partition's run took 58 minutes and the top's
64 minutes. DRC at the top ran on 330 of the die's 1,650 windows.

===============================================  ===================  ====================================
Checks                                           bma_port             bma_top
===============================================  ===================  ====================================
lock, design, size, structure, placement, grid   pass                 pass
equiv, rtl, crossings, routing, lvs              pass                 pass
drc                                              pass                 2 rules of the grid
corners, parasitics, clocks                      pass                 pass
sdc, constrained, exceptions                     pass                 pass
power, ir, goals, record                         pass                 pass
bench, gatesim                                   S1 run fails         pass
coverage, mutants                                not judged (S1)      pass
slack                                            hold -0.5 ps         setup -3.5 ps
electrical                                       pass                 11 ports, scan_mode slew
levels                                           (no hardened block)  partition not passed
===============================================  ===================  ====================================

The static IR drop at the workload's power was 0.40% on both rails of the
partition (limit 0.5%) and 1.68% (VDD) and 1.85% (VSS) at the top (limit
2.5%), against 5.12% and 5.23% on the grid of run 14.

The partition misses hold by 0.5 ps on one channelizer input in
``func_reduced`` at the fast corner:

::

   hold/func_reduced/FF: -0.000501 ns (at least 0), ch_data[342] to
   u_port_input.sample_data[342]$_DFF_P_/D; 1 of 47097 endpoints miss

The flow's routed timing reads this path at least 2.5 ps better, so neither
repair padded it. The top misses setup on the bus inputs:

::

   setup/func_full/SS: -0.003539 ns (at least 0), bus_in[699] to
   u_bus.u_stage_west.q[699]$_DFF_P_/D; 77 of 26189 endpoints miss

The west bus stage is clocked 57 ps after the mean arrival at the fast
corner and 33 ps before it at the slow one, so the hold padding that bus_in
needs at the fast corner costs setup at the slow one. The flow's timing of
the same database read -1.9 ps, and the top that the CI trial built with the
final partition views +12.4 ps.

The top's DRC found two rules broken by the power grid. The M6 pads of the
via stacks from M5 to M8 are 0.756 um tall (10 rows of cuts) and 1.536 um in
the partition grid, against M6's maximum width of 0.64 um (1,152 markers in
the windows checked), and 30 V7 cuts at the partition edges lack their M7
enclosure. The grid of run 14 had the same pads, but no DRC had been run on
it. Eight rows of cuts would keep the pads under the limit.

The top's electrical check found 11 inputs (``ring_in[8]`` to
``ring_in[13]`` and others) that drive several registers with no buffer,
which the top's port buffer rule leaves out, and up to 0.97 ns of slew at
the partitions' ``scan_mode`` pins, because repair in the main mode never
sizes a net that case analysis holds.

4. Own checks
=============

``make checks CHECK_STAGE=final`` on the same databases gave the following
figures.

======================================  ===================================  ======
Check                                   Result                               Status
======================================  ===================================  ======
Port tree skew / insertion (SS)         41.6 / 230.5 ps                      pass
clk_core skew, func modes (SS)          85.7 ps, insertion 453.7 ps          pass
clk_core skew, scan_shift (SS)          123.7 ps, insertion 554.8 ps         fail
Flat timing, setup (SS, func)           -12.7 ps, bus_in to the west stage   fail
Flat timing, hold (FF, scan_shift)      -38.3 ps, scan_out and est_data      fail
Flat timing, hold (SS, scan_shift)      -54.3 ps                             fail
Flat timing, hold (FF, func)            +2.0 ps                              pass
SLVT share                              13.6% partition, 15.7% top           pass
Utilization after scan swap, channels   63.6%, 11.664 um                     pass
Scan shift, all 24 chains               every bit after the chain length     pass
Reset to known, both netlists           no unknown control output            pass
Equivalence of both routed netlists     proved                               pass
Clock-mux bench, routed partition       9 of 9 runs                          pass
======================================  ===================================  ======

The flat checks take each port budget from the mean clock arrival over all
registers of the clock, the partitions' included, while the top's own
timing, and the sign-off command's, can see only the top's registers. In
scan_shift the partitions' registers arrive about 40 ps after the top's
mean at the fast corner, which the top's outputs lose as hold in flat
timing, and at the slow corner the same shift narrows the bus inputs.

5. Not done
===========

The top was not rebuilt from its floorplan on the final partition views
before its whole sign-off run. On the top that the CI trial built from the
same commit, ``signoff run --only slack,clocks,electrical`` passed slack in
every mode and corner and found the same electrical misses. The grid's DRC,
the flat-timing and scan_shift skew misses, the top's port buffers and the
``scan_mode`` slew have no fix in the flow yet.
