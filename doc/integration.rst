.. ============================================================================
.. integration.rst : chip integration notes for Mallard-BMA
.. ============================================================================

=============================
Mallard-BMA Integration Notes
=============================

.. sectnum::

Block in the chip
=================

Mallard-BMA is placed between the four port channelizers and the equalizer
loader of the line-terminal DSP. It takes the channelizer streams on its south
edge, the MAC schedule, the estimate stream, the configuration ring and the
core clock on its north edge, and passes the transmit framer's 1,024-bit bus
from its west edge to its east edge in three clk_core cycles. The ports and
protocols are given in the Mallard-BMA Interface Specification, and the design
in the Mallard-BMA Specification.

Clocks
======

The chip supplies the clocks given in the following table. All of them are
asynchronous to each other, and no timing path between them is constrained.

============  =====================  =========  ================================
Clock         Source                 Frequency  Condition
============  =====================  =========  ================================
clk_core      chip PLL               1.41 GHz   runs whenever the block is used
clk_pfp       port p PLL             1.41 GHz   at most 1% faster than clk_core
clk_php       port p PLL, second     1.06 GHz   used when rate_sel[p] is 1
              output
clk_ring      ring master            100 MHz    runs whenever the ring is used
clk_scan      tester                 125 MHz    shift only, rests low otherwise
============  =====================  =========  ================================

The 1% limit on clk_pfp is the margin of the window FIFO, which has no
back-pressure and is sized for it. A port clock that is not selected may be
stopped. A clock that is not running must rest low, because a clock gate of
the port clock mux whose source stands still high keeps its power-up state.
After ``rate_sel`` or ``scan_mode`` changes, the old source must run for four
of its own cycles.

Resets and modes
================

The resets are active low and asynchronous. Their minimum lengths are given
in the Resets section of the Mallard-BMA Specification. The chip sequences
them as follows.

* At power-up every reset is asserted for at least its minimum length while
  clk_core, clk_ring and the selected port clocks run. The resets may be
  released in any order.
* ``scan_mode`` changes only while every reset is asserted. To enter scan
  shift, assert every reset, set ``scan_mode``, and then drive ``scan_en``.
  To leave it, lower ``scan_en`` and ``scan_mode`` with every reset still
  asserted, and then release the resets.
* ``rate_sel[p]`` changes only while ``rst_portp_n`` is asserted.
* A port whose channelizer stream or port clock stops must be held in reset
  until it runs again. Its schedule entries are then discarded and counted,
  and the schedule stream goes on for the other ports. A port that is out of
  reset but sends no valid samples holds its entries and, once it holds six,
  stalls the schedule stream for every port.

After the core reset is released, ``sched_ready`` rises once every port is
running or held in its own reset. The first estimate words leave after the
first round of the estimator.

Schedule
========

The MAC sends schedule entries in order of opening time across all ports,
because the schedule stream is served in order and an entry for a port
without room holds back the entries behind it. The lead time that keeps an
entry from being late, the placement of the start value before the preamble,
and the late and no-credit rules are given in the Capture section of the
Mallard-BMA Interface Specification.

The equalizer loader must accept the 64 words of a round within the next
round. If it holds ``est_ready`` low for longer, the estimator waits
and windows that arrive in the meantime are dropped and counted.

Port budgets
============

The input and output delays at the block ports, and the budgets of the
partition ports, are given in the Mallard-BMA Port Budgets and Constraints. Every budget is
taken relative to the clock at the boundary registers, and the chip clock
trees must deliver clk_core and the port clocks with the insertion that those
budgets assume.

Power
=====

The SRAM power is taken as 2.5 mW per 128x64 buffer and 5 mW per 64x256
bank, which gives 80 mW for the 32 buffers and 10 mW for the two banks. The
buffers put about 3.9 W/mm² into the buffer band. The share of the static
IR-drop limit at each level is given in the Power grid section of the
Mallard-BMA Specification. The chip feeds the top through bumps on the M9 straps at a pitch of 40 um or less
over the buffer band and the partition row. The logic power is measured with
the activity of the sustained workload run of the top-level testbench, and no
such run has been made yet.

Hand-off views
==============

The views handed to the chip are listed in the following table. The Makefile
builds them from the routed database of each level.

==============  ====================================  =========================
View            bma_port                              bma_top
==============  ====================================  =========================
GDS             merged into the top                   merged, with partitions
LEF             abstract with M5 pins and straps      abstract for the chip
Liberty         slow and fast corner, all three port  slow and fast corner
                clocks running
Netlist         routed, with scan chains              routed, with scan chains
SPEF            slow and fast corner                  slow and fast corner
SDC             func_full, func_reduced, scan_shift   func_full, func_reduced,
                                                      scan_shift
Port budgets    partition ports                       block ports
==============  ====================================  =========================

The partition timing views are written one corner at a time with clk_pf,
clk_ph and clk_scan running and no case analysis on the port clock mux, so one
view serves every mode of the top.

Hand-off build
==============

``make handoff`` writes the hand-off of both levels into ``build/handoff/``
from the routed databases. The files are given in the following table.

===========  ============================================  ==========================================
View         bma_port                                      bma_top
===========  ============================================  ==========================================
GDS          ``bma_port.gds``, with fill and decap cells   ``bma_top.gds``, with the partition GDS
                                                           under each instance
LEF          ``bma_port.lef``, pins, obstructions on M1
             to M5, VDD and VSS on M5
Liberty      ``bma_port_<mode>_<corner>.lib``
Netlist      ``bma_port.v``, ``bma_port_physical.v``       ``bma_top.v``, ``bma_top_physical.v``
SPEF         ``bma_port_<corner>.spef``                    ``bma_top_<corner>.spef``
SDC          ``bma_port_<mode>.sdc``, or one file per      ``bma_top_<mode>_<corner>.sdc``
             corner where the corners differ
===========  ============================================  ==========================================

The corners are SS, TT and FF, and the modes func_full, func_reduced and
scan_shift. The ``_physical`` netlists also hold the tap, fill and decap
cells and the supply connections. The SPEF files of one level are equal,
because the kit has one set of extraction rules. Each SDC file is the
timer's own record of the mode's constraints at the routed database, so it
sources no file, and its port budgets name the register nearest the mean
clock arrival at that corner. ``MANIFEST.txt`` lists every file with its
size, checksum and the commit it was built from. The partition's timing
views were checked against flat timing at the partition pins. Their known
optimism is given in the pending list.

Scan
====

The block has 72 scan chains, shifted on clk_scan with ``scan_en`` high. Bits
``[7:0]`` of ``scan_in`` and ``scan_out`` are the eight top chains, and bits
``[8+16p+15:8+16p]`` the 16 chains of partition p. The reset synchronizers and
the enable stages of the port clock muxes are not on the chains.
