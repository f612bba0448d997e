==================================================
Run 21: top clock balance, port buffers and slews
==================================================

Run 21 rebuilds the top from its floorplan with ``make final-bma_top
gds-bma_top`` (eight threads), on the synthesized netlist and the partition
views of run 16, and checks it with ``signoff run --only slack,electrical``.
The partition was not rebuilt.

1. Failures before
==================

The whole sign-off run of run 16 failed the top on these lines:

::

   setup/func_full/SS: -0.003539 ns (at least 0), bus_in[699] to
   u_bus.u_stage_west.q[699]$_DFF_P_/D; 77 of 26189 endpoints miss
   electrical: 11 inputs (ring_in[8] to ring_in[13] and others) meet
   registers with no buffer; scan_mode at the partitions' pins 0.97 ns (0.32)

The own checks of run 16 found 123.7 ps of clk_core skew across the
hierarchy in ``scan_shift`` at SS (limit 120 ps), and flat timing missed
setup by 12.7 ps (SS) and hold by 38.3 ps (FF) and 54.3 ps (SS).

2. Diagnosis
============

On the run 16 database the partitions' registers came after the top's mean
register arrival at every corner and mode, by 37 to 47 ps (clk_core) and 49
to 57 ps (clk_scan) at SS. The partition pins were balanced to the fast
view's insertion: at SS the pins were reached at 280 to 290 ps against a
top mean of 391 ps, which leaves the 92 ps that the FF view gives for
clk_core, not the 150 ps of the SS view. The tree builder takes a block's
insertion from the last view read, and the tree stage read the FF views
after the SS ones. The flat checks and the scan_shift skew follow from this
one offset.

The bus stages lay 8 to 10 ps after the mean at both corners, so the bus
input miss was not a corner inversion of its leaves. Its hold chain of three
delay cells took 223 ps at SS, padded against a reference register whose
late arrival lay 55 ps after the west stage's early one at SS.

On the placed database of run 16 ``ring_in[8]`` drove an OR3 and an AO21
with no buffer, although the old rule buffered every input that met a gate,
so that logic reached the pin only after the port buffers were placed, in
the setup repair that follows them. The
scan_mode net kept one BUFx2 for all its loads, because repair leaves a net
that case analysis holds, and ``-case_ports`` covers only the port's own net.

3. Fix
======

* The clock trees are built in their own stage (``10_tree``), in a session
  that holds only the slow views. The repair after the tree stays in
  ``10_cts`` with both corners and every mode.
* Every switching top port gets a buffer, found by a query over all ports
  (3,242 inputs and 1,370 outputs). The buffers are kept from repair and
  join the fence of the register that they serve. Without that, the 1,024
  bus buffers crowded the south-west corner and global routing failed
  (GRT-0116, first try of this run).
* Each repair frees the inputs that case analysis holds in its mode, and the
  repair after the tree runs in all three modes. The static clock mux cells,
  which repair may not buffer into, get their own buffer on scan_mode first.
  Without that, scan_mode still reached the partition pins at 0.88 ns on the
  global-route estimates (second try).
* The routed repair sizes up the driver of each net over 85% of the slew
  limit and puts a repeater halfway to each such load. Two tries show why:
  a whole ``repair_design`` there inserted 2,314 buffers and took setup to
  -225.6 ps, and stronger drivers alone left ``rebuffer617/A`` at 0.350 ns.
* The tree stage and the routed timing report the arrival of each partition
  pin with its view's insertion against the top's mean
  (``10_cts_arrivals.txt``, ``14_arrivals_<mode>.txt``).

4. Results
==========

The figures before and after are given in the following table (ps). The
sign-off lines come from ``signoff run --only slack,electrical`` on the
routed top, and the own checks from ``make check-clock-tree
check-flat-timing CHECK_STAGE=final``. The hold chain and the partition
offsets of run 16 were measured on its routed database and SPEF in a
session of one corner, with the views' insertion at the pin slews.

==============================================  ===============  ===============
Figure                                          Run 16           Run 21
==============================================  ===============  ===============
Sign-off setup WNS, func_full SS                -3.5             +4.6
Sign-off hold WNS, FF                           +6.0             +6.9
Sign-off electrical                             11 ports, slew   pass
bus_in hold chain at SS (worst path)            223              166
clk_core skew across hierarchy, func SS         85.7             66.5
clk_core skew across hierarchy, scan_shift SS   123.7            108.0
Latest insertion, scan_shift SS                 554.8            538.4
Partition registers after top mean, func SS     37 to 47         22 to 25
Partition registers after top mean, scan SS     49 to 57         36 to 37
Flat setup WNS, func SS                         -12.7            -0.9
Flat hold WNS, scan_shift FF                    -38.3            -4.1
Flat hold WNS, scan_shift SS                    -54.3            -2.8
==============================================  ===============  ===============

The worst setup path at sign-off is still a bus input
(``bus_in[491]`` into the west stage, +4.6 ps), and the worst hold path a
scan link inside the west stage (+6.9 ps at FF). The flow's routed timing
read +6.5 ps of setup and +7.2 ps of hold. The router left 0 rule violations
and 0 unrouted nets, and global routing 602 tracks over the 25% margin, none
over the real capacity.

5. Open
=======

At the tree stage the partitions' registers lay within 8 ps of the top's
mean at SS in both modes. Extracted, the top's tree is about 18% faster than
its placement estimate, while the partitions' insertion is fixed by their
views, so the partitions end 22 to 37 ps late at SS. The clock wire values
that the tree is built with should be set from the extraction. Flat timing
therefore still misses by 0.9 ps of setup on ``bus_in[720]`` and by 4.1 ps of
hold on ``bus_out`` and ``scan_out[1]`` in ``scan_shift`` at FF.

Not run on this top: the other sign-off checks (DRC, LVS, IR drop, clocks
and the rest), the scan, reset, equivalence and clock-mux checks. The grid's
DRC findings of run 16 are not addressed here. Changes to the common
scripts (tree stage, freed held inputs, routed slew repair) also apply to the
partition, which was not rebuilt with them.
