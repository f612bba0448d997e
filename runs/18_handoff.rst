=========================================
Run 18: hand-off views of both levels
=========================================

Run 18 is the first ``make handoff``. It built the hand-off views of both
levels from the routed databases of run 16, on commit ``427a3b6``, with two
threads, and took 9.7 minutes. The manifest
(``build/handoff/MANIFEST.txt``) gives each file with its size, its SHA-256
and the commit it was built from. The constraints of both levels load and
time the same slack in a fresh session. The partition abstract matches the
routed layout. The partition's timing views match flat timing at the
partition pins within 2.7 ps in the functional modes, but they are up to
1.8 ps optimistic there and up to 47.9 ps optimistic in scan shift, so the
check of the views fails and stands in the pending list.

1. Files
========

The hand-off contains the files given in the following table, in
``build/handoff/bma_port/`` and ``build/handoff/bma_top/``.

=======  ===================================================  ==============================================
View     bma_port                                             bma_top
=======  ===================================================  ==============================================
GDS      ``bma_port.gds``, the flow's own with fill           ``bma_top.gds``, with the partition GDS under
         and decap cells                                      each of the four instances
LEF      ``bma_port.lef``, pins, M1 to M5 obstructions,       (not built)
         VDD and VSS straps on M5
Liberty  ``bma_port_<mode>_<corner>.lib``, 9 files            (not built)
Netlist  ``bma_port.v`` without taps, fill and decap,         ``bma_top.v`` and ``bma_top_physical.v``, with
         ``bma_port_physical.v`` with them and supplies       the partitions as instances
SPEF     ``bma_port_<corner>.spef``, 3 files                  ``bma_top_<corner>.spef``, 3 files
SDC      ``bma_port_<mode>.sdc`` for func_full and            ``bma_top_<mode>_<corner>.sdc``, 9 files
         func_reduced, ``bma_port_scan_shift_<corner>.sdc``,
         5 files in all
=======  ===================================================  ==============================================

The kit's extraction rules hold one model, so the three SPEF files of a
level are the flow's one extraction and are equal byte for byte. The corner
changes the cell views only, and the wire resistance carries no temperature
dependence. A mode gets one SDC file where the sessions of all three
corners wrote the same constraints. The port budgets refer to the register
nearest the mean clock arrival of its session's corner, and that register
differs by corner for every mode of the top and for the partition's
``scan_shift`` (2,254 lines of the partition file differ, all of them
``-reference_pin`` lines). No hand-off SDC sources a file, names a path or
reads the environment. The committed mode files fail that test on their
``source`` lines.

2. Constraints read back
========================

Each hand-off SDC was written by the timer in a session of one corner from
the committed mode file, and read once in a fresh session of each corner
that it serves, with the routed database and the flow's SPEF. The slack of
the fresh session equals that of the writing session to 0.001 ps in every
mode and corner, and no warning or error was printed while the file was
read. The flow's own routed timing (``14_summary``) loads both corners in
one session and reports setup at SS and hold at FF only. Its figures are
given beside the single-corner ones in the following table (ps).

========  ============  ======  ============  ===========  ===========  ==========
Level     Mode          Corner  Setup (flow)  Setup fresh  Hold (flow)  Hold fresh
========  ============  ======  ============  ===========  ===========  ==========
bma_port  func_full     SS      +13.1         +13.124                   +24.769
bma_port  func_full     TT                    +133.563                  +13.898
bma_port  func_full     FF                    +169.240     +2.0         +2.027
bma_port  func_reduced  SS      +45.2         +45.156                   +24.769
bma_port  func_reduced  TT                    +137.759                  +12.247
bma_port  func_reduced  FF                    +169.240     +2.0         +2.027
bma_port  scan_shift    SS      +141.5        +141.492                  +24.769
bma_port  scan_shift    TT                    +204.942                  +13.957
bma_port  scan_shift    FF                    +243.138     +7.9         +7.882
bma_top   func_full     SS      -1.9          -0.085                    +20.930
bma_top   func_full     TT                    +101.975                  +12.880
bma_top   func_full     FF                    +151.542     +6.0         +5.969
bma_top   func_reduced  SS      -1.9          -0.085                    +20.930
bma_top   func_reduced  TT                    +101.975                  +12.880
bma_top   func_reduced  FF                    +151.542     +6.0         +5.969
bma_top   scan_shift    SS      +322.2        +322.249                  +20.929
bma_top   scan_shift    TT                    +407.206                  +12.880
bma_top   scan_shift    FF                    +410.381     +6.0         +5.969
========  ============  ======  ============  ===========  ===========  ==========

The top's setup at SS reads -0.085 ps with one corner and -1.9 ps in the
flow's two-corner session, whose miss is on bus_in (run 16). With both
corners loaded the budget's reference register is the one nearest the mean
at both corners, and with one corner the nearest at that corner alone, so
the bus budgets count from another register. The sign-off command also
times one corner a session. A hand-off file with its two
``set_timing_derate`` lines removed read +53.956 ps of setup and +24.769 ps
of hold against +13.124 ps and +24.769 ps, and the check failed on it.

3. Partition views against flat timing
======================================

The top was timed in every mode and corner three ways: flat, with the
hand-off partition netlist and SPEF under each instance and the project's
flat constraints, and twice on views, reading the top's DEF through the
hand-off abstract with either the hand-off timing view of the mode or the
flow's view of the corner, which the top's own flow reads. The worst slack
through each group of partition pins (``ch_data``, ``win_data`` and so on,
each side) was compared between the views and the flat netlist. The pins of
asynchronous crossings (``win_grant``, ``cfg_*``, ``ring_alive``,
``stat_event``, the resets and ``rate_sel``, and the scan ports in the
functional modes) are listed apart, because each level bounds its own share
of their ``set_max_delay`` and the view carries no arc for the partition's
share. The largest differences at the clocked pins are given in the
following table (ps, views less flat, positive where the views are
optimistic).

============  ======  ===================  ==================  ===================
Mode          Corner  Hand-off optimism    Hand-off pessimism  Flow view optimism
============  ======  ===================  ==================  ===================
func_full     SS      +1.7 ch_valid hold   -2.7 ch_valid       +41.8 ch_data setup
func_full     TT      +1.8 ch_valid hold   -2.6 ch_valid       +29.7 ch_data setup
func_full     FF      +1.8 ch_valid hold   -2.6 ch_valid       +23.6 ch_valid hold
func_reduced  SS      +1.7 ch_valid hold   -2.7 ch_valid       +41.9 ch_data setup
func_reduced  TT      +1.8 ch_valid hold   -2.6 ch_valid       +29.8 ch_data setup
func_reduced  FF      +1.8 ch_valid hold   -2.6 ch_valid       +23.7 ch_valid hold
scan_shift    SS      +47.9 scan_in setup  -347.0 win_alive    +90.3 ch_data setup
scan_shift    TT      +35.2 scan_in setup  -260.9 win_alive    +65.3 ch_data setup
scan_shift    FF      +29.0 scan_in setup  -211.5 win_alive    +52.5 ch_data setup
============  ======  ===================  ==================  ===================

The check allows 1 ps of optimism and fails. The whole design's worst slack
is given in the following table (ps).

============  ======  ===========  ==========  ==========  =========
Mode          Corner  Setup views  Setup flat  Hold views  Hold flat
============  ======  ===========  ==========  ==========  =========
func_full     SS      -1.5         -12.7       +20.9       +20.9
func_full     FF      +152.6       +146.8      +6.0        +2.0
func_reduced  SS      -1.5         -12.7       +20.9       +20.9
func_reduced  FF      +152.6       +146.8      +6.0        +2.0
scan_shift    SS      +322.2       +113.4      +16.0       -54.3
scan_shift    FF      +400.5       +232.7      +3.3        -38.3
============  ======  ===========  ==========  ==========  =========

The flat figures equal those of the project's flat timing check in run 16,
which reads the flow's own export, so the hand-off netlists and SPEF give
the same flat design. The flat misses are listed in the pending file since
run 16.

The flow's views are written from the partition's common constraints, which
carry no OCV derates, and the top's derates reach the clock-to-output arcs
of a view but not its setup and hold arcs. The input checks of those views
are therefore 20 to 42 ps optimistic in the functional modes. The hand-off
views are written from each mode file, derates included, and at the
functional pins they differ from flat by 2.7 ps at most. The top's flow
still reads the flow's views. Those views are optimistic, so the top's
timing of the channelizer and schedule inputs should move to per-mode views
with derates. That change is left to the top's flow.

In ``scan_shift`` the hand-off views are still 29 to 48 ps optimistic in
setup and 25 to 39 ps pessimistic in hold at ``scan_in`` and ``ch_data``.
The cause was not found in this run. In the same mode 16 groups of asynchronous pins
(``cfg_data``, ``cfg_load``, ``ring_alive`` and ``win_grant`` of each
partition) have a hold check in flat timing and none on the views, because
the partition's own constraints drop hold from those ports in every mode.
Their flat hold slack is +5.967 ps at the least.

4. Abstract and GDS
===================

The hand-off abstract is equal to the flow's. It has the partition's die
(110.592 by 200.880 um) and all 1,152 pins of the routed DEF with the same
direction, use and shapes, VDD and VSS among them with 20 M5 straps each,
and an obstruction over the whole outline on M1 to M5. The top GDS places
the partition's cell four times, with all 980,141 instances of the
partition's own GDS. An abstract with the ``cfg_load`` pin removed failed
the check.

5. Not checked
==============

The following were not run on the hand-off.

* LVS and DRC of either GDS. The flow's ``make lvs`` fails as installed,
  and the sign-off command's checks of run 16 cover the same layouts.
* Equivalence or simulation of the hand-off netlists. They are written
  from the same databases as the flow's ``final.v``, and the flat timing
  above links them.
* The power and leakage tables of the timing views, and their use by any
  timer other than the project's.
* The hand-off SDC files on any database other than the one that wrote
  them.
