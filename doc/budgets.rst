.. ============================================================================
.. budgets.rst : port budgets and timing constraints of Mallard-BMA
.. ============================================================================

=========================================
Mallard-BMA Port Budgets and Constraints
=========================================

.. sectnum::
   :depth: 2

Design
======

Mallard-BMA is constrained at two levels, ``bma_port`` and ``bma_top``, in
three modes that close on one routed database: ``func_full``,
``func_reduced`` and ``scan_shift``. Each level has one SDC file for each mode
in ``constraints/LEVEL/``. Every mode file reads ``common.sdc`` of its level,
which holds the clocks and the crossing bounds, and adds the mode's case
analysis, the derates, the port environment and the port delays. The partition
has a fourth file, ``views.sdc``, from which its timing views for the top are
written. Times are in ps and capacitances in fF.

The top's port budgets are the specification's. The partition's port budgets
are derived from them in section 3, and are held by the partition's sign-off
configuration. Port delays count from the mean clock arrival at the
registers that the port reaches, which the sign-off helper ``at_mean_arrival``
supplies once the clock tree is built. For the channelizer inputs these are
the partition's port registers, at both levels in the functional modes
(section 3.2). Before the tree
all delays count from the clock edge at the port.

Clocks and modes
================

Clocks
------

Every clock is created on its own port with a 50% duty cycle. All clocks are
asynchronous to each other. The clocks are listed in the following table.

================  ========  =============  ============  ====================
Clock             Period    Setup margin   Hold margin   Level
================  ========  =============  ============  ====================
clk_core          709       21.3           8             both
clk_pf, clk_pfp   709       21.3           8             partition, top
clk_ph, clk_php   943       28.3           8             partition, top
clk_ring          10,000    300            8             top
clk_scan          8,000     240            8             both
================  ========  =============  ============  ====================

Timing is derated by 5% early and late on cells and nets in every mode. The
two SRAM views are typical only, so they are derated by 10%.

Port domain clock
-----------------

The port domain of each partition is clocked by ``port_clock_mux``, an OR of
three latch-based clock gates, one for each source. The gate enables come from
flops, so case analysis on ``scan_mode`` or ``rate_sel`` cannot stop a source
at its gate. Each mode therefore disables the clock arc (CLK to GCLK) of the
two gates that it does not use, and the port domain is timed on exactly one
clock. The enable synchronizers of all three sources stay clocked in every
mode, so the handshake between the sources is bounded in every mode.

The clock domains of each mode are given in the following table.

=============  ==========  ==========  ============  ==========  ===========
Mode           scan_mode   scan_en     Port domain   Core        Ring (top)
=============  ==========  ==========  ============  ==========  ===========
func_full      0           0           clk_pf        clk_core    clk_ring
func_reduced   0           0           clk_ph        clk_core    clk_ring
scan_shift     1           1           clk_scan      clk_scan    clk_scan
=============  ==========  ==========  ============  ==========  ===========

The static 2:1 clock muxes of the partition core domain and of the top core
and ring domains select by ``scan_mode``, so case analysis on that port is
enough there.

Timing views
------------

The partition's timing views serve the top in all three modes. They are
written from ``views.sdc``, with all four clocks running and no case analysis
on either mux. The three port clocks are physically exclusive behind the port
clock mux, and clk_core and clk_scan behind the core clock mux. The file sets
no driving cell, because one on a clock port would be counted into every
arc. It sets the derates of the mode files, which the timing model takes
into its setup and hold arcs only, while the top's own derates reach its
clock-to-output arcs, so no arc is derated twice. Each view is written in
a session that holds only its own corner.

At the top, each mode disables the arcs of the partition clock pins that the
mode does not use, as listed in the following table.

=============  ======================================
Mode           Partition clock pins disabled
=============  ======================================
func_full      clk_ph, clk_scan
func_reduced   clk_pf, clk_scan
scan_shift     clk_pf, clk_ph, clk_core
=============  ======================================

Partition clock pins
--------------------

The top's clk_core tree reaches the top registers, the SRAM clock pins and
the four partition clock pins. Each partition pin counts as a sink whose
registers lie one partition insertion behind it, and that insertion depends
on the mode. In the functional modes the partition's core registers are
reached from its ``clk_core`` pin through its static core clock mux. In
``scan_shift`` every partition register is reached from its ``clk_scan`` pin,
the port domain through the port clock mux and the core domain through the
static mux. The insertion is the positive-unate clock tree path of the
partition's view at the slew of the pin, and the top balances the pin
arrival plus the mean of its earliest and latest value against the mean
arrival of the top's registers. The tree is built in a session that holds
only the slow views, because the tree builder takes a block's insertion from
the last view read of it.

.. include:: generated/partition_pin_arrivals.rst

The tree stage balances the partition pins on placement estimates.
Extraction changes the top's tree delays, while the insertion inside each
partition is fixed by its view, so the offsets after extraction differ from
those that the tree stage aimed at. The second table compares the two. The
tree stage and the routed timing report these figures for
every build (``10_cts_arrivals.txt`` and ``14_arrivals_<mode>.txt``). A tree
built on estimates forecast from the extraction rules balanced them more
closely, but was not kept (run 22 of the run records).

The tree builder works in the main mode, where the top's core clock mux
passes clk_core, so it balances the partitions' ``clk_scan`` pins only among
themselves and never against the top's registers behind the mux. After the
tree, the top's post-tree step measures the partitions' register arrival in
``scan_shift`` against the top's mean at the slow corner, on the same
estimates, and puts the tree's own LVT buffers before the scan input of the
core clock mux until the two meet. No functional clock passes that input.
The cells it placed and the delay they add are given after the tables above.
What is left in ``scan_shift`` is the estimate bias described above.

Partition port budgets
======================

Budgets by port
---------------

The partition ``bma_port`` is timed against the budgets below in each mode,
and the top must deliver and accept its signals within them. Every delay
counts from the mean arrival of its clock at the partition's registers, the
reference that the sign-off command uses for port budgets. Every partition output is driven by a
register and every input goes to a register or a synchronizer, so each
synchronous path across the boundary runs from a register at one level to a
register at the other. The budgets of the functional modes are given in the
following table (ps, and as a share of the period of the delay's clock).

+-------------------------+-----+--------------+-----------------+---------------+------------------+
| Ports                   | Dir | Clock        | Maximum         | Minimum       | Reference        |
+=========================+=====+==============+=================+===============+==================+
| ch_data, ch_valid       | in  | clk_pf       | 368.7 (52%)     | 0             | mean arrival     |
| (func_full)             |     |              |                 |               |                  |
+-------------------------+-----+--------------+-----------------+---------------+------------------+
| ch_data, ch_valid       | in  | clk_ph       | 490.4 (52%)     | 0             | mean arrival     |
| (func_reduced)          |     |              |                 |               |                  |
+-------------------------+-----+--------------+-----------------+---------------+------------------+
| sched_data, sched_valid | in  | clk_core     | 283.6 (40%)     | 0             | mean arrival     |
+-------------------------+-----+--------------+-----------------+---------------+------------------+
| sched_ready, win_data,  | out | clk_core     | 425.4 (60%)     | 0             | mean arrival     |
| win_valid, win_first,   |     |              |                 |               |                  |
| win_last, win_alive     |     |              |                 |               |                  |
+-------------------------+-----+--------------+-----------------+---------------+------------------+

In ``scan_shift`` every register runs on clk_scan (8,000 ps), and every
budget counts from the mean arrival of clk_scan, as given in the following
table.

=============================  ===  ================  =======
Ports                          Dir  Maximum           Minimum
=============================  ===  ================  =======
ch_data, ch_valid              in   4,400 (55%)       0
sched_data, sched_valid        in   3,200 (40%)       0
scan_in                        in   4,800 (60%)       0
sched_ready, win_*, scan_out   out  4,800 (60%)       0
=============================  ===  ================  =======

The other ports carry no clocked budget. ``scan_mode`` and ``scan_en`` are
held by case analysis in each mode. ``win_grant``, ``cfg_load``,
``ring_alive``, ``cfg_data``, ``stat_event``, ``rst_port_n``, ``rst_core_n``
and ``rate_sel`` are bounded to 350 ps without clock latency and have no hold
check (section 3.4). In the functional modes ``scan_in`` and ``scan_out`` are
bounded to 4,000 ps without a hold check, because a stitched chain still
joins them to functional flops while ``scan_en`` is low.

Every input, the clock inputs included, is driven by a BUFx4_ASAP7_75t_R
in the mode files, and every output drives 4 fF. The timing views are written
without the driving cell (section 2.3). The transition limit at every pin is
the library's 320 ps, which the partition views carry on each input pin
(306 to 320 ps). Every input of the routed partition meets one BUFx2
buffer at its pin, so the top drives a single small load.

Channelizer inputs
------------------

No top register sees the channelizer stream. It passes a port buffer in the
south port strip and a few microns of wire to the partition pin. The chip
launches it against the mean clock arrival at the partition's port
registers, the reference of every other port budget, so the partition counts
``ch_data`` and ``ch_valid`` from that arrival too. In both functional modes
the data may settle up to 52% of the period after it (368.7 ps at clk_pf,
490.4 ps at clk_ph) and may change from the arrival itself (a minimum delay
of 0). The partition's sign-off configuration holds these delays to at least
52% and at most 0.

The partition closes hold on these inputs by the flow's ordinary hold repair
against the minimum of 0, and carries no delay chain of its own. Up to
release 1.3 the inputs counted from the clock edge at the partition pin,
about 300 ps ahead of the registers, and each input passed a chain of eight
SLVT delay cells, 16,412 cells, 1,615 um2 and about 6.5 mW in the four
partitions. The cost of the change is given in run 44 of the run records.

At the top, in the functional modes, the reference lies inside the
partition's timing view, where the sign-off helper does not reach. The
top's constraints give each partition's stream a virtual clock of its port
clock's period (``clk_pfp_registers`` and ``clk_php_registers``) whose
latency is that arrival, taken midway between early and late: the top's own clock arrival at
the partition pin, measured in the session, plus the partition's insertion
from the pin to the mean of its registers, which the partition's view step
records for each corner (``port_registers_<corner>.tsv``). The block's
budget of 45% and 0 counts from that clock (section 4). The insertion from
the block's clock ports to the port registers of the current layout is
given in the integration notes (Mallard-BMA Integration Notes, section 7).

Because the virtual clock has no register of its own, the sign-off command
reads the top's channelizer delays as written, and its check of 45% and 0
at the top cannot fail. In ``scan_shift`` clk_scan also clocks the top's own
registers, and the sign-off command counts the channelizer delays from
their mean arrival, which lay 5 to 18 ps ahead of the partitions' registers
at the slow corner in run 45. It failed the virtual clocks there, so the
top keeps the command's reference in that mode. The flat timing check stands in. In every mode and
at every corner it counts these inputs from the mean arrival at the
partition's registers in flat timing, and fails a build in which the top's
launch of a stream lies more than 1% of the period from that arrival, early
or late. It failed as required on a copy of the top's constraints with the
earlier reference at the bare port clock (run 44 of the run records).

Derivation from the top budgets
-------------------------------

The partition budgets are derived from the top's port budgets, which are the
specification's, and from the top's own wires. Each boundary path shares its
period between the two levels, and the partition's port delay is the share
that the top keeps. The split of each path is given in the following table,
as a share of the period of the delay's clock.

=================================  =========  ========  =========  =========
Partition ports                    Outside    Top       Partition  Delay
=================================  =========  ========  =========  =========
ch_data, ch_valid (in)             45%        7%        48%        52%
sched_data, sched_valid (in)       none       40%       60%        40%
win_data, win_valid, win_first,    none       60%       40%        60%
win_last, win_alive, sched_ready
(out)
scan_in (in, scan_shift)           50%        10%       40%        60%
scan_out (out, scan_shift)         50%        10%       40%        60%
=================================  =========  ========  =========  =========

The channelizer keeps the specification's 45% at the block port, counted
from the same register arrival, and the top adds its port buffer and wire to
the data. Its share is 7% (49.6 ps at clk_pf, 66.0 ps at clk_ph), against
about 35 ps at the slow corner on the released layout (Mallard-BMA
Integration Notes, section 3). The top's wire only delays the data, so the
partition's minimum stays at 0 and the top's fast-corner data delay (about
14.5 ps) is margin. That leaves 48% of the port period (340.3 ps at clk_pf,
452.6 ps at clk_ph) for the partition's input buffer, the wire to the input
flops at the south edge, their setup time and the setup margin.

The schedule entries leave a router register in the staging band directly
above the partition, so the top needs only its clock-to-output time and about
14 um of wire, and 40% (283.6 ps) covers both. The partition keeps 60% for
the write side of the schedule FIFO.

The window words, win_alive and sched_ready leave partition registers at the
north edge. The partition needs only its clock-to-output time and the wire to
the pin within 40% (283.6 ps), and the top keeps 60% (425.4 ps) for the wire
to the window writer registers, their setup time and the 120 ps of clk_core
skew that the specification allows across the hierarchy.

The scan ports sit on the north edge of the top, about 120 um from the
partition pins, and 10% of the clk_scan period (800 ps) covers that wire.

Asynchronous boundaries
-----------------------

The ports that cross between unrelated clocks have no budget as a share of a
period. Each has a maximum delay without clock latency at each level, and the
two levels add up as given in the following table.

====================================  =========  =========  =========  =========
Path                                  Partition  Top        Sum        Limit
====================================  =========  =========  =========  =========
win_grant, top register to sync       350        350        700        709
cfg_data                              350        1,000      1,350      2,127
cfg_load, ring_alive                  350        1,000      1,350      10,000
stat_event, register to ring sync     350        2,000      2,350      10,000
rst_port_n, rst_core_n, rate_sel      350        1,000      1,350      none
====================================  =========  =========  =========  =========

The grant toggle is the tightest, because it is bounded to one clk_core
period. The limit of ``cfg_data`` is the span of the four samples that each
receiver compares before it takes a word, three periods of the fastest port
clock. The stat_event bound at the top runs from the partition clock pin, so
it also covers the partition's clock insertion delay (section 3.5). A
stat_event toggle is held for at least 32 port cycles (22.7 ns at clk_pf), so
the 10 ns clk_ring samples every level.

Clock pins
----------

The top balances its trees against the arrivals behind each partition clock
pin, which the partition's timing views carry. The clock tree check measures
those arrivals on the routed partition of every sign-off build, one session
for each corner and mode.

.. include:: generated/partition_clock_trees.rst

The clock tree check fails a build whose port tree exceeds the
specification's 60 ps of skew or 380 ps of insertion from the mux output in
any mode or at any corner. In ``scan_shift`` clk_scan reaches the core tree
later than clk_core does in the functional modes, because it passes the
clock input buffer and the static core clock mux from the north edge.

.. include:: generated/core_tree_hierarchy.rst

The same check fails a build in which this tree exceeds 120 ps of skew or
650 ps of insertion in any mode or at any corner, ``scan_shift`` included.

Top port budgets
================

The top's port budgets are the specification's, as a share of the period of
the clock that the delay names. The values of each mode are given in the
following table. The minimum delay of every clocked port is 0. Every delay
counts from the mean register arrival of its clock, the channelizer delays
of the functional modes from that at the port registers of their partition
(section 3.2).

=====================================  ======  ==========  ============  ==========
Ports                                  Share   func_full   func_reduced  scan_shift
=====================================  ======  ==========  ============  ==========
chp_data, chp_valid (in)               45%     319.1       424.4         3,600
sched_data, sched_valid, est_ready     40%     283.6       283.6         3,200
sched_ready, est_data, est_valid       40%     283.6       283.6         3,200
ring_in, ring_out                      50%     5,000       5,000         4,000
bus_in, bus_out                        55%     390.0       390.0         4,400
scan_in, scan_out                      50%     bounded     bounded       4,000
=====================================  ======  ==========  ============  ==========

Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives 4 fF.
The scan ports carry data only in ``scan_shift``. In the functional modes a
stitched chain still joins them to functional flops, so those paths are
bounded to 4,000 ps with no hold check (section 5).

The sign-off timer and the layout tool read an output budget that counts
from a reference register in two ways. The sign-off timer takes that
register's late clock arrival in the setup check and its early one in the
hold check, with no credit for the clock path that the reference shares
with the launching register. The layout tool takes the early arrival for
setup and the late one for hold, with that credit, as for a register
inside the block. At the top's bus outputs the sign-off reading was 40 ps
kinder in both checks (run 50 of the run records). The flow's routed
timing, which the flow gate holds to 0 ps, and the flat timing check read
the outputs the stricter way.

Exceptions
==========

Every exception in the SDC files has its reason in a comment right above it.
They are summarised in the following tables.

Crossings
---------

Each path into the first stage of a synchronizer is bounded without clock
latency, and its hold check is dropped, because the second stage resolves the
first. The paths that carry held data across a boundary are bounded in the
same way. No crossing has a full false path, and no two functional clocks are
put into asynchronous clock groups. The crossings of the partition are listed
in the following table.

==================================  ===============  =========  ==============
Crossing                            Clocks           Bound      Qualifier
==================================  ===============  =========  ==============
Port clock mux enables              each source      709        handshake
Window FIFO write pointer           port to core     709        Gray code
Window FIFO words                   port to core     709        write pointer
Schedule FIFO pointers              both ways        709        Gray code
Schedule FIFO head entry            core to port     709        write pointer
Reset state (alive flags)           both ways        709        synchronizer
win_grant, cfg_load, ring_alive     into port        350        synchronizer
cfg_data                            ring to port     350        synchronizer
stat_event                          port to ring     350        toggle
rst_port_n, rst_core_n, rate_sel    asynchronous     350        synchronizer
==================================  ===============  =========  ==============

The crossings of the top are listed in the following table.

==================================  ===============  =========  ==============
Crossing                            Clocks           Bound      Qualifier
==================================  ===============  =========  ==============
Grant toggle to each partition      core to port     350        synchronizer
Configuration to each partition     ring to port     1,000      synchronizer
Core configuration copy             ring to core     709        synchronizer
Partition event toggles             port to ring     2,000      synchronizer
Partition alive levels              core to ring     2,000      synchronizer
Router discard toggle               core to ring     709        synchronizer
Statistics snapshot handshake       both ways        709        synchronizer
Statistics snapshot value           core to ring     709        request toggle
Resets and rate_sel                 asynchronous     1,000      synchronizer
==================================  ===============  =========  ==============

In ``scan_shift`` both sides of every crossing run on clk_scan. The bounds
still apply there, and the exceptions that name a functional clock match no
path in that mode.

Mode settings
-------------

The settings that select a mode are listed in the following table.

======================================  ============================================
Setting                                 Reason
======================================  ============================================
Case analysis on scan_mode and scan_en  static in each mode, and they select the
                                        static clock muxes and the scan path
Case analysis on rate_sel (top,         the partition muxes ignore it while
scan_shift only)                        scan_mode is high
Disabled CLK to GCLK arcs of the        the gate enables come from flops, so only
unused port clock gates (partition)     this leaves one clock on the port domain
Disabled arcs from unused partition     the views carry arcs of every clock that
clock pins (top)                        the partition muxes can pass
Bounds on scan ports in functional      a stitched chain joins them to functional
modes                                   flops while scan_en is low
Exclusive clock groups (views only)     one source is live behind each clock mux
======================================  ============================================

Checks
======

The constraints are checked by the sign-off command in every mode and at every
corner, in an early run on the synthesized netlist or the placed layout of each
level and in the full run on the routed layout. What each run found is kept in
``runs/``.
