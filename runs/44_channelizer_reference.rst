====================================================
Run 44: channelizer inputs from the port registers
====================================================

Up to release 1.3 the channelizer inputs counted from the port clock edge at
the partition pin (48% and -8 ps) and at the block port (45% and 0), while
every other budget counts from the mean clock arrival at the registers. The
port registers clock about 293 ps after the partition pin at the slow
corner, so the partition was timed about 275 ps too kindly on setup, and
each input carried a chain of eight SLVT delay cells for hold. Run 44 built
both levels three times in the engineering tree (``make final views gds
THREADS=8``) with the inputs counted from the port registers' mean arrival,
and checked the last build with partial sign-off runs and the flat timing
check.

1. Change
=========

* The partition counts ``ch_data`` and ``ch_valid`` from ``at_mean_arrival``
  of clk_pf or clk_ph, at most 52% (the top's 45% and a 7% share for its
  port buffer and wire) and at least 0. Its sign-off configuration holds
  them to ``input_pct = [0.0, 52.0]``.
* The delay chains (``post_tree.tcl``) and the hold exclusion of these
  inputs (``hold_scope.tcl``) are removed, so the flow's ordinary hold
  repair closes them. Every partition port buffer is kept from repair.
* The partition's view step records, for each corner, the insertion from
  each clock pin to the mean, earliest and latest of its registers
  (``port_registers_<corner>.tsv``).
* The top gives each partition's stream a virtual clock whose latency is the
  top's own clock arrival at the partition pin, measured in the session,
  plus the recorded insertion, and keeps 45% and 0 against it. Its
  channelizer nets are kept from repair.
* The flat timing check counts these inputs from the flat mean arrival at
  the partition's registers and fails where the top's launch lies more than
  1% of the period from it. It now runs at TT as well.

2. Builds
=========

Three builds were needed. Each fault was read from the logs and the paths
before the next build.

=====  ===========================================================  ==========================
Build  Fault                                                        Fix
=====  ===========================================================  ==========================
1      setup repair at placement took out the port buffer of        port buffers kept from
       ``ch_valid`` (electrical check: "1 ports meet logic with     repair; slow arrival on
       no buffer or pad"); the top's routed repair padded 3,729     both sides
       endpoints, because its two-corner sessions launched these
       streams at the fast arrival in the slow scene's hold check
2      the top's global-route hold repair added one hold cell to    channelizer nets of the
       406 of the 2,052 channelizer nets, which the timer read      top kept from repair
       with about 90 ps of hold slack at the slow corner (its
       own reading of the virtual clocks)
3      none
=====  ===========================================================  ==========================

In the flow's two-corner sessions one latency cannot follow both scenes.
The slow scene's arrival is taken for both sides, so the slow corner is
timed exactly and the fast corner's hold on these inputs is left to the
sign-off timing, which runs one corner a session.

3. Results of build 3
=====================

The partition's figures against release 1.3 (run 40) are given in the
following table. Cells exclude fill, tap and decap cells.

===============================  ==============  ==============
Figure (partition, flow)         Run 40          Run 44
===============================  ==============  ==============
Standard cells                   101,821         98,251
HB delay cells                   11,772          8,106
Cell area                        15,513 um2      15,130 um2
Routed setup / hold, func_full   +22.2 / +2.6    +33.3 / +5.9
===============================  ==============  ==============

``signoff run --only slack,electrical,sdc`` on the partition passed all
three (setup +33.7 ps, hold +5.8 ps, 32 of 32 sdc items). On the top,
``--only slack,electrical`` passed with setup +3.0 ps and hold +7.3 ps,
and ``--early`` on its placement passed sdc, constrained and exceptions
(39, 26 and 3 items). The flow's routed top read +4.7 ps and +7.3 ps.

The flat timing check passed in every mode at SS, TT and FF. The top's
launch lay 1.3 to 2.6 ps before the flat register mean in the functional
modes (limit 7.1 ps at clk_pf, 9.4 ps at clk_ph) and 1.6 to 3.1 ps in
``scan_shift`` (limit 80 ps), for example::

   SS  PASS channelizer ch0 early offset     2.6  limit     7.1  top launch 319.7 to 638.8 ps, registers 322.4 ps (23213)
   FF  PASS hold WNS func_full               4.0  floor     0.0  TNS 0.0 ps

4. Bad input
============

The flat timing check was run on a copy of the tree whose top constraints
were those of release 1.3, with the channelizer inputs at the bare port
clock, over the same databases. It failed in both functional modes at every
corner, as required::

   SS  FAIL channelizer ch0 early offset   322.4  limit     7.1  top launch 0.0 to 319.0 ps, registers 322.4 ps (23213)
   FF  FAIL channelizer ch0 early offset   199.6  limit     7.1  top launch 0.0 to 319.0 ps, registers 199.6 ps (23213)

In ``scan_shift`` the old constraints counted from the top's own clk_scan
registers, which the scan balance step keeps within 28 to 31 ps of the
partitions' at FF, so the old copy passed there against its limit of 80 ps.

5. Not checked here
===================

The whole sign-off runs, the other own checks and the hand-off were not run
on these databases. They are run 45, on the commit that followed.
