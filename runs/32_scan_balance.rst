=================================================================
Run 32: scan clock of the top balanced against the partitions
=================================================================

The clock tree check failed on the routed top of the build of commit
``d36b312``, whose layout flow equals that of ``3789537``. In
``scan_shift`` at SS the core tree skew across the hierarchy was 132.1 ps
against the specification's 120 ps (92.0 ps at TT, 70.0 ps at FF), while
the functional modes read 59.3 ps. Run 32 adds a step after the top's
tree that delays clk_scan ahead of the top's core clock mux, and rebuilds
the top from its tree stage on a copy of that build at four threads (about
13 minutes). The partition was not rebuilt.

1. Cause
========

The trees are built in ``func_full``, where ``scan_mode`` holds the core
clock mux (``u_reset.u_core_clock_mux``) on clk_core. The tree builder
then sees clk_scan as a net of six sinks, the four partition pins and the
scan inputs of the core and ring clock muxes, and balances them only among
themselves::

   [INFO CTS-0010]  Clock net "clk_scan" has 6 sinks.
   [INFO CTS-0901]  Latency 132.5 - 387.6 ps, skew 255.2 ps, largest slew at a register 18.6 ps, wire 926 um

The scan input of the core mux hangs on ``clkbuf_leaf_0_clk_scan``, one
buffer below the root, while the partition pins lie five and six buffers
down. In ``scan_shift`` the top's registers take clk_scan through that
input and the whole core tree, and the partition registers take it through
their pin and the partition's own insertion. No step of the flow relates
the two. The flow's arrivals (``14_arrivals_scan_shift.txt``) put the
partitions 55 to 68 ps after the top's mean at SS::

   slow               clk_scan  registers                       488.2  (10610 registers)
   slow               clk_scan  u_port2/clk_scan                555.9  offset   67.7  (pin 241.8, insertion 290.0 to 338.1)

The check found its earliest sink at a top register (464.7 ps) and its
latest at ``u_port2/clk_scan`` (596.8 ps).

2. Change
=========

2.1 Delay before the core clock mux
-----------------------------------

The top's post-tree step (``flow/bma_top/post_tree.tcl``) runs in the
repair stage after the tree, once the constraints and scenes of every mode
are read and before any repair. It measures, at SS in ``scan_shift`` on
the placement estimates, the mean clk_scan arrival of the 10,199 register
and SRAM clock pins behind the core clock mux. For each partition it takes
the clk_scan pin arrival plus the mean of the earliest and latest clock
tree path of the partition's timing view at the pin's slew, as the flow's
arrival report does. It then puts BUFx4_ASAP7_75t_L cells, the tree's
smallest buffer, before the mux's scan input one at a time, until the gap
left is less than half the delay of the last cell. The latest top register
is held under the 650 ps insertion limit. The new nets are clock nets, the
cells are kept from repair, and the figures go to
``10_cts_scan_balance.txt``. No functional clock passes the mux's scan
input, so the functional modes are left as they were.

The cells are the tree's own LVT buffers, so the delay scales with the tree
from corner to corner. The one cell of this run adds 25.2 ps at SS and
15.2 ps at FF (ratio 0.60), and the top's extracted mean register arrival
has a ratio of 0.61 (315.5 ps against 514.5 ps).

The step stops on no core clock mux or more than one, on other than one mux
input reached by clk_scan, on no register behind the mux, on other than
four partitions, on a partition without a pin arrival or a view, and after
12 cells. It was run once on the tree of ``d36b312`` with the partition
views left out of the session, and stopped with::

   post_tree: no clk_scan arrival or view for u_port0 in scan_shift_slow

2.2 Stage stamps
----------------

Every route stage of both levels used to hash the ``hold_scope.tcl`` and
``post_tree.tcl`` of every level, so a hook of the top would have redone
the partition from its tree and then the top from its floorplan. A session
sources only its own level's hooks, and each level now hashes only those.
``make -n`` prints every stage here, because each stamp is rewritten by its
own recipe, so the stamp commands that it printed were run against a copy
of the stamps. With the change only the top's stamps from ``10_tree`` on
changed, and with the Makefile of ``3789537`` none did. The rebuilt
``10_tree.def`` equals that of ``d36b312`` byte for byte.

3. Results
==========

On the estimates the step found the partitions 29.2 to 32.3 ps after the
top's mean (30.7 ps on average), put in one cell, and left them 4.0 to
7.1 ps after it. The check now reads::

   bma_top SS scan_shift  PASS core tree skew            106.3  limit   120.0  10165 registers, 34 SRAMs, 4 partitions
   bma_top SS scan_shift  PASS core tree insertion       596.6  limit   650.0  latest u_port2/clk_scan

The sign-off run (``signoff run signoff/bma_top.toml --only
slack,electrical -j 3``) gave::

   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        63 of 63 items passed, 471 s
   figures: period_ns=0.709 setup_slack_ns=0.007191 hold_slack_ns=0.008622

The figures before and after are given in the following table (ps). The
clock tree and flat timing figures come from ``make check-clock-tree
check-flat-timing CHECK_STAGE=final CHECK_THREADS=3``, the offsets from
the flow's ``14_arrivals_<mode>.txt``, and the sign-off figures of
``d36b312`` from its own ``--only slack,electrical`` run. ``func_reduced``
reads as ``func_full`` in the clock tree check. The area is the design area
less the 105,443 um2 of the SRAMs and partitions.

==================================================  ====================  ====================
Figure                                              d36b312               Run 32
==================================================  ====================  ====================
Cells before the core mux's scan input              0                     1
Top mean register arrival, scan_shift SS            488.2                 514.5
Partition registers after top mean, scan_shift SS   +55.1 to +67.7        +29.6 to +41.1
Partition registers after top mean, scan_shift FF   +32.9 to +35.4        +16.9 to +19.2
Partition registers after top mean, func_full SS    +10.5 to +23.6        +10.9 to +22.4
Partition registers after top mean, func_full FF    -4.0 to +7.4          -4.2 to +5.7
Core tree skew, func_full SS / TT / FF              59.3 / 37.7 / 31.7    59.4 / 38.1 / 33.0
Core tree skew, scan_shift SS / TT / FF             132.1 / 92.0 / 70.0   106.3 / 71.5 / 53.8
Latest insertion, scan_shift SS                     596.8                 596.6
Flat hold WNS, scan_shift SS / FF                   +24.4 / +4.0          +24.4 / +4.8
Flat setup WNS, func_full / func_reduced SS         +7.0 / +8.6           +7.0 / +7.7
Flat setup WNS, scan_shift SS                       +92.8                 +97.3
Flow's routed setup / hold WNS                      +7.7 / +7.3           +7.5 / +8.6
Sign-off setup / hold WNS                           +8.2 / +7.3           +7.2 / +8.6
Sign-off electrical                                 pass                  pass
Top cells, fill left out                            86,700                85,651
Top standard-cell area (um2)                        11,880                11,841
==================================================  ====================  ====================

The worst sign-off setup path is still a bus input into the west bus stage
(``bus_in[1017]``, where it was ``bus_in[823]``), and the worst hold is at FF on
the scan input of ``gen_port[3].u_writer.trailer[73]``. The ring registers,
whose mux was not changed, moved from 32.8 ps after the top's mean at SS to
9.6 ps after it. The CI flow gate on this build gave 36 passed, 6 open (all
listed as pending) and 0 failed.

4. Open
=======

* The partitions still land 30 to 41 ps after the top's registers at SS in
  ``scan_shift`` (17 to 19 ps at FF). The step balances on placement
  estimates, which overstate the top's tree more than the partitions'
  branch. From the tree stage to extraction the top's mean fell by 56.3 ps
  (570.8 to 514.5 ps) and the partition pins by 23 to 31 ps. This is the
  bias that run 22 describes. The check also counts only the partition's
  core registers (331.6 to 352.7 ps behind the pin at SS), while the view
  spans all its clk_scan registers (288.4 to 338.1 ps). The check passes
  with 13.7 ps to spare at SS.
* Only the slack and electrical groups of sign-off were run. The clocks
  group, with its port register skew, and the layout, DRC and LVS groups
  were not. The scan shift simulation, the equivalence check and the other
  checks of the project were not run on the rebuilt top.
* The step's stop rule and cell choice were tried on this placement alone.
