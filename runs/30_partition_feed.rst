=============================================
Run 30: partition supply fed at the crossings
=============================================

The top feeds each partition's M5 supply straps only where an M8 strap of
the same net crosses them, through one via stack per crossing. The
partition's abstract gives exactly those pieces as its supply pins. The
partition's own sign-off drop analysis, however, feeds every strap over its
whole length, and reads 0.45% against the partition's 0.5% share of the 3%
rail. Run 30 feeds the partition's analysis at the crossing pieces alone,
finds the cause of the excess that shows there, and makes the feed denser in
two steps. The second step brings the partition under its share, at a small
cost in routing resources and top setup slack.

1. Cause
========

With one M8 pair every 20 um over the partition row, the partition's
current runs up to 10 um along the 0.12 um M5 straps (0.463 ohm/sq in the
sign-off resistances) before it reaches a via stack, and up to 5.4 um along
the M1 and M2 rails between straps of one net. A diagnostic run on the
partition of the previous build, with the partition's sign-off
configuration fed at the 240 crossing pieces of each net (the power sources
placed at the piece centres on M5), reported::

   fail drop/VDD: 1.489 % (at most 0.5), 10.4 mV at clkbuf_leaf_14__023992_ (50.274, 33.21)
   fail drop/VSS: 1.6271 % (at most 0.5), 11.4 mV at _095632_ (108.81, 11.34)

The drop along a strap fed at both ends grows with the square of the feed
spacing. If the rails take about what the full-strap analysis reads, the run
along M5 between crossings takes about 1.1% of the 1.5%, and halving the
spacing should leave about a quarter of it, near 0.7% in all. Step 1 below
measured 0.65% and 0.69%, which agrees with that reading.

2. Changes
==========

Two changes were made, in the order below, and each was judged by the same
crossing-fed analysis.

1. The second M8 pairs, which lay halfway between the first from one pitch
   below the partitions' north edge, now run over the whole die
   (``flow/common/plan.tcl``). Both levels read the mesh from the plan, so
   the partition's abstract takes 21 pieces per strap instead of 12, and
   the top's grid meets them with via stacks every 10 um.
2. The partition's M5 straps lie at a pitch of 2.7 um instead of 5.4 um
   (``flow/bma_port/pdn.tcl``), both nets, with the same width, spacing and
   offset. The partition's rails and the top's own M5 straps are unchanged.
   The partition has 40 straps per net and 840 supply pin pieces per net.

The first step was judged on the partition of the previous build, with the
piece centres computed from the new mesh, because the partition's layout
does not depend on the M8 mesh. The second step needs a rebuilt partition,
so both levels were rebuilt from synthesis results with ``make final views
gds`` at 3 threads (the partition in about 13 minutes, the top in about 18).
The comments of ``flow/common/plan.tcl`` were reworded after the build, and
its commands are those that were built. The crossing-fed configurations were
scratch copies of the partition's sign-off configuration and are not kept.

3. Results
==========

The partition's drop, fed at the crossing pieces, is given in the following
table for each step (``signoff run ... --only ir``, one core).

==============================  ============  ============  ========  ========
Feed                            Crossings     Strap pitch   VDD       VSS
==============================  ============  ============  ========  ========
Before, diagnostic run          every 20 um   5.4 um        1.489%    1.627%
Step 1, previous partition      every 10 um   5.4 um        0.652%    0.686%
Steps 1 and 2, rebuilt          every 10 um   2.7 um        0.332%    0.312%
==============================  ============  ============  ========  ========

Step 1 alone cut the drop by more than half, as the square law predicts for
the M5 run, but left the partition 0.19% over its share. The worst cells
of step 1 lie at the partition's east edge (x = 108.6 um), beyond the last
strap of each net. With step 2 the worst cells read::

   drop/VDD pass 0.33214 % (at most 0.5), 2.32 mV at clkbuf_0__024033_ (3.942, 18.63)
   drop/VSS pass 0.312 % (at most 0.5), 2.18 mV at clkbuf_6_40__f__023992_ (60.696, 55.62)

The other figures of the rebuilt levels are compared with the build before
the change in the following table. The top's drop counts each partition at
87.3 mW at its supply pins (a scratch copy of the top's sign-off
configuration, because this build has no partition sign-off run to take the
power from).

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Partition drop, straps fed whole, VDD/VSS   0.45% (run 24)   0.19/0.21%
Top drop, VDD/VSS                           1.69/2.05%       1.61/1.89%
Top setup slack, sign-off                   +8.2 ps          +4.7 ps
Top hold slack, sign-off                    +7.3 ps          +8.2 ps
Top electrical items passed                 19 of 19         19 of 19
Partition setup/hold, routed flow           +16.8/+2.4 ps    +17.5/+3.0 ps
Top setup/hold, routed flow                 +7.7/+7.3 ps     +7.1/+8.2 ps
Partition M5 routing resource               560,721          506,457
Partition M3 routing resource               791,201          758,395
Partition router violations                 0                0
Partition signal vias                       768,000          769,364
Top M6 routing resource                     2,963,438        2,914,207
Top M7 routing resource                     2,993,184        2,982,844
Top global route overflow, last pass        723              782
Top router violations                       0                0
Top M6 wire length                          561,047 um       562,845 um
Stacks from M5 to M8, whole die             5,009            9,962
Stacks over the partitions                  1,920            6,720
M6 tracks over partitions meeting a stack   8.2%             14.5%
M7 tracks over partitions meeting a stack   4.6%             9.3%
==========================================  ===============  ===============

The before column is the build of the same synthesis results on the previous
flow, with its sign-off timing run (slack and electrical groups) and its
flow reports. The top's drop before comes from the previous flow's top with
the last VSS bump column, also with each partition at 87.3 mW. The
partition's drop with its straps fed whole is that of run 24, on the
partition before it grew to 110.592 by 205.200 um, so it is not a like
comparison. The routing resources are those of global routing after derating
for blockages, in gcell edge tracks. The stack and track figures come from
the supply shapes of the top's ``3_pdn``: a horizontal M6 track (vertical M7
track) counts as met when it passes within 0.048 um of an M6 (M7) supply
shape anywhere over a partition. They were measured with a scratch script on
OpenROAD's database, which is not kept.

The top's worst drop moved from a clock buffer (VSS) and an SRAM (VDD) to
two SRAMs of the buffer band::

   drop/VDD pass 1.6103 % (at most 2.5), 11.3 mV at gen_port[2].gen_buffer[0].u_buffer.u_ram (268.856, 235.44)
   drop/VSS pass 1.8916 % (at most 2.5), 13.2 mV at gen_port[2].gen_buffer[6].u_buffer.u_ram (322.424, 258.816)

4. Cost
=======

The partition loses 9.7% of its M5 routing resource and 4.1% of its M3, and
its first global routes overflowed on 1,529 gcell edges against 956. The
final routes were clean (0 violations, 0 unrouted nets, 0 antenna
violations), and the partition's routed setup slack rose slightly (+16.8 to
+17.5 ps). The partition's utilization is unchanged (66% placed).

Over the partition row the top's bus runs on M6. Every M8 band over a
partition now carries a row of via stacks, so the share of M6 tracks over a
partition that meet a stack rose from 8.2% to 14.5%, and that of M7 tracks
from 4.6% to 9.3%. The stacks that the halved strap pitch adds stand in the
same bands, so the M6 figure comes from the first step, while the M7 figure
comes from the second, whose straps stand at new x positions. The two steps
were not measured apart. The top lost 1.7% of its M6 routing resource over
the whole die. Its router finished with 0 violations and its routed repair
closed every mode. Sign-off setup slack fell from +8.2 ps to +4.7 ps, on the
same kind of path as before (``bus_in`` into the west bus stage,
``bus_in[191]`` now against ``bus_in[823]``). Whether the smaller margin
comes from the stacks or from the different placement of a rebuilt top was
not separated.

5. Not checked
==============

The full sign-off was not run at either level. The partition's DRC group
(``signoff run signoff/bma_port.toml --only drc``) passed on the 51 of 252
windows that it draws, so the doubled M2 to M5 stacks were seen only there.
The top's DRC was not run, so the new stacks over the partitions were not
checked against the kit's deck (run 17 found the stack rules M6.W.2 and
V7.M7.EN.1 only in a whole sign-off run). LVS was not run at either level.
The partition's and the top's grid checks in ``3_pdn`` passed, including the
check that every partition supply pin lies under an M8 strap of its net. The
partition's power for the top drop was taken as 87.3 mW from the earlier
partition sign-off and was not measured on this build. The partition's
timing views were regenerated but its own sign-off timing was not run, and
neither was the flat timing check. The crossing-fed analysis holds each
piece centre at the ideal supply, so it leaves out the via stacks and the
top's mesh, which the top's drop analysis counts.
