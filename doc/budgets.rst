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
configuration. All port delays count from the mean clock arrival at the
registers, which the sign-off helper ``at_mean_arrival`` supplies once the
clock tree is built. Before the tree they count from the clock edge at the
port.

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
no driving cell and no derate, because the top applies its own and a driving
cell on a clock port would be counted into every arc. Each view is written in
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

The insertion and the resulting register arrival of each partition clock pin
are given in the following table for the routed top of run 17, with
extracted wires, in ps from the top's clock port. The top mean is that of
the top's registers, from which the port budgets count. ``func_reduced``
gives the same figures as ``func_full``.

==========  ======  ================  =====  ==============  ==========  ========  ======
Mode        Corner  Pin               Pin    Insertion       Registers   Top mean  Offset
==========  ======  ================  =====  ==============  ==========  ========  ======
func_full   SS      u_port0/clk_core  244.9  139.3 to 159.3  394.2       370.7     +23.5
func_full   SS      u_port1/clk_core  243.7  138.9 to 159.0  392.7       370.7     +22.0
func_full   SS      u_port2/clk_core  247.3  137.8 to 157.9  395.1       370.7     +24.4
func_full   SS      u_port3/clk_core  247.3  138.3 to 158.4  395.7       370.7     +25.0
func_full   FF      u_port0/clk_core  142.9  85.3 to 97.9    234.5       232.0     +2.6
func_full   FF      u_port1/clk_core  142.1  85.1 to 97.7    233.5       232.0     +1.5
func_full   FF      u_port2/clk_core  145.8  84.5 to 97.1    236.6       232.0     +4.6
func_full   FF      u_port3/clk_core  145.9  84.8 to 97.4    237.0       232.0     +5.0
scan_shift  SS      u_port0/clk_scan  184.3  287.6 to 339.1  497.7       460.9     +36.7
scan_shift  SS      u_port1/clk_scan  183.5  287.7 to 339.1  496.9       460.9     +36.0
scan_shift  SS      u_port2/clk_scan  184.6  287.5 to 339.0  497.8       460.9     +36.9
scan_shift  SS      u_port3/clk_scan  184.7  287.7 to 339.2  498.2       460.9     +37.3
scan_shift  FF      u_port0/clk_scan  110.0  174.5 to 210.5  302.5       284.7     +17.8
scan_shift  FF      u_port1/clk_scan  109.3  174.5 to 210.6  301.8       284.7     +17.1
scan_shift  FF      u_port2/clk_scan  113.5  174.5 to 210.5  306.0       284.7     +21.2
scan_shift  FF      u_port3/clk_scan  113.7  174.6 to 210.6  306.3       284.7     +21.5
==========  ======  ================  =====  ==============  ==========  ========  ======

On the placement estimates of the tree stage the partitions lay within 8 ps
of the top's mean at the slow corner in both modes. The extracted top tree
is about 18% faster than those estimates, while the insertion inside the
partition is fixed by its view, so the partitions end 22 to 37 ps late at
the slow corner. The tree stage and the routed timing report these figures
for every build (``10_cts_arrivals.txt`` and ``14_arrivals_<mode>.txt``).

Port budgets
============

Top
---

The top's port budgets are the specification's, as a share of the period of
the clock that the delay names. The values of each mode are given in the
following table. The minimum delay of every clocked port is 0.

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
bounded to 4,000 ps with no hold check (section 4).

Partition
---------

Every partition port is driven by a register or read by a register or a
synchronizer, so each synchronous boundary path runs from a register at one
level to a register at the other. Its period is split between the two levels,
and the partition's port delay is the share that the top keeps. The split of
each path is given in the following table, as a share of the period of the
delay's clock.

=================================  =========  ========  =========  =========
Partition ports                    Outside    Top       Partition  Delay
=================================  =========  ========  =========  =========
ch_data, ch_valid (in)             45%        3%        52%        48%
sched_data, sched_valid (in)       none       40%       60%        40%
win_data, win_valid, win_first,    none       60%       40%        60%
win_last, win_alive, sched_ready
(out)
scan_in (in, scan_shift)           50%        10%       40%        60%
scan_out (out, scan_shift)         50%        10%       40%        60%
=================================  =========  ========  =========  =========

The channelizer input has no register at the top, only an input buffer in
the south port strip and a few microns of wire to the partition pin, while
the port clock reaches that pin through the top's clock root buffer. The
buffer and wire less the root buffer take under 10 ps at the slow corner, so
3% (21.3 ps at clk_pf) is ample. That leaves 52% of the port period (368.7 ps
at clk_pf, 490.4 ps at clk_ph) for the partition's input buffer, its hold
delay chain, the wire to the input flops at the south edge of the partition,
their setup time and the setup margin.

Because no top register sees these inputs, the top times them from its own
port clock pin, and only the top's clock root buffer lies between that pin
and the partition's. The partition therefore counts the channelizer delays
from the port clock edge at its own pin, not from the mean arrival at its
registers. The maximum is 48% of the period after that edge, which is the
top's 45% and its wire less the root buffer, and the minimum is 8 ps before
it, the root buffer at the fast corner. The port registers are about 200 ps
down the tree at the fast corner and 340 ps at the slow one, so the partition
closes that hold itself, with a chain of seven delay cells behind each input
buffer and what hold repair adds. The chains must meet hold at the fast
corner and setup at the slow one together. The SLVT delay cell was chosen
because its delay changes least between the corners, about 2.4 times against
1.7 times for the clock tree. Measured from the mean register arrival, as the
sign-off command counts port budgets, the maximum is 48% of the period less
the insertion delay, about 5% at the slow corner, and the partition's
sign-off configuration holds it to at least 3%. In scan_shift the delays
count from the mean arrival as elsewhere.

The schedule entries leave a router register in the staging band directly
above the partition, so the top needs only its clock-to-output time and about
14 um of wire, and 40% (283.6 ps) covers both. The partition keeps 60% for the
write side of the schedule FIFO.

The window words, win_alive and sched_ready leave partition registers at the
north edge. The partition needs only its clock-to-output time and the wire to
the pin within 40% (283.6 ps), and the top keeps 60% (425.4 ps) for the wire
to the window writer registers, their setup time and the 120 ps of clk_core
skew that the specification allows across the hierarchy.

The scan ports sit on the north edge of the top, about 120 um from the
partition pins, and 10% of the clk_scan period (800 ps) covers that wire.

Each partition input is driven by a BUFx4_ASAP7_75t_R and each output drives
4 fF, as at the top.

Asynchronous boundaries
-----------------------

The ports that cross between unrelated clocks have no budget as a share of a
period. Each has a maximum delay without clock latency at each level, and the
two levels add up as given in the following table.

====================================  =========  =========  =========  =========
Path                                  Partition  Top        Sum        Limit
====================================  =========  =========  =========  =========
win_grant, top register to sync       350        350        700        709
cfg_data, cfg_load, ring_alive        350        1,000      1,350      10,000
stat_event, register to ring sync     350        2,000      2,350      10,000
rst_port_n, rst_core_n, rate_sel      350        1,000      1,350      none
====================================  =========  =========  =========  =========

The grant toggle is the tightest, because it is bounded to one clk_core
period. The stat_event bound at the top runs from the partition clock pin, so
it also covers the partition's clock insertion delay of up to 380 ps. A
stat_event toggle is held for at least 32 port cycles (22.7 ns at clk_pf), so
the 10 ns clk_ring samples every level.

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
cfg_data                            ring to port     350        cfg_load
stat_event                          port to ring     350        toggle
rst_port_n, rst_core_n, rate_sel    asynchronous     350        synchronizer
==================================  ===============  =========  ==============

The crossings of the top are listed in the following table.

==================================  ===============  =========  ==============
Crossing                            Clocks           Bound      Qualifier
==================================  ===============  =========  ==============
Grant toggle to each partition      core to port     350        synchronizer
Configuration to each partition     ring to port     1,000      cfg_load
Core configuration copy             ring to core     709        load toggle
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
