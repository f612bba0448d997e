====================================
Run 17: via stacks of the top's grid
====================================

Run 17 mends the two DRC rules that the whole sign-off run of run 16 found
broken by the top's power grid. The top's grid was built by ``make
floorplan-bma_top`` (stage ``3_pdn``) on the flow of run 16 and again after
the change, against the same partition views. The supply wiring built from
the flow of run 16 is the same, line for line, as that of the last routed
top.

1. Failing lines
================

The sign-off run of run 16 checked 330 of the die's 1,650 windows and
reported:

::

   rule/M6.W.2: 1152 of 'Max. vertical width of M6 : 640nm' at
   (283.39, 215.08) in bma_top, (288.79, 215.08) in bma_top, ...
   rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two
   opposite sides : 11nm' at (258.34, 185.86) in bma_top,
   (136.08, 195.86) in bma_top, (361.13, 107.50) in bma_top and 27 more

The two rules of the kit's KLayout deck are M6.W.2 (a shape of M6 taller
than 0.640 um) and V7.M7.EN.1 (a V7 cut with less than 0.011 um of M7 beyond
it on both sides of either axis).

2. Diagnosis
============

Every M5 to M8 stack is a V5 array with its own M6 pad, and separate V6 and
V7 arrays. With the 0.078 um cut pitch, n rows make an M6 pad of
0.078 (n - 1) + 0.054 um. The top and SRAM stacks were held to 10 rows
(0.756 um) and the partition stacks had no limit, so they took 20 rows
(1.536 um). Any limit above 8 rows breaks M6.W.2.

The V7 markers were first read as lying at the partition edges, but they lie
over the partitions, each at one end of a partition stack, at x from 14.0 to
483.4 um. The grid tool sizes the V6 and V7 arrays of a stack
apart. The M7 of a V6 array must enclose its cuts by 0.011 um at the ends,
while the M7 of a V7 array needs no enclosure, so over a full 1.6 um M8
strap the partition stacks took 20 rows of V6 and 21 of V7. The outer V7
cuts then stand 0.028 um beyond the M7 of the V6 array, on M7 that ends flush
with them. The same happens where the partition's M5 straps end 0.503 um
inside the first VSS strap of M8 (y = 5.38 to 5.88 um), with 6 rows of V6
and 7 of V7 in 80 stacks.

The deck's own coding of V7.M7.EN.1 (the enclosure with two connected sides
allowed, less that with one side allowed) flags such a cut only in a clipped
window. Run on the whole die, flat as the sign-off command runs it, the
deck found none, while on window 281 of run 16 it found the two of that
window. The V7 count below is therefore made from the database and the
rule's own figures, and covers every stack of the grid.

3. Fix
======

``flow/bma_top/pdn.tcl`` holds every M5 to M8 connect (top, SRAM and
partition grids) to 8 rows, which gives a 0.600 um pad and the same number
of V6 and V7 rows wherever the crossing is 0.600 um or taller. The partition
stacks are cut at 0.080 um, so that the 0.503 um crossings at the straps'
south ends take 6 rows of both V6 and V7. Their full stacks then have a
0.614 um pad.

A first attempt moved the M8 pairs up by 1.2 um, so that no M8 strap crossed
a partition strap end. It cleared the partition stacks, but the SRAM grid's
straps then ended inside M8 straps, and 120 new stacks of 0.20 and 0.28 um
took one V7 row too many (480 cuts). It was dropped.

4. Counts
=========

The stacks were counted by walking every via of the supply nets in the DEF
of ``3_pdn`` (OpenROAD's odb, grouping the vias of one place into a stack),
and the kit's deck was run on the whole die from the GDS of that DEF, with
only its V5, M6, V6, M7 and V7 rules, flat. Neither script is kept in the
repository, because both restate rules that the sign-off command checks.
The results are given in the following table.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Stacks from M5 to M8                   4,768       4,768
V5 cuts (V6 cuts alike)                84,957      54,821
V7 cuts                                86,717      54,821
Tallest M6 pad                         1.536 um    0.614 um
M6 pads over 0.640 um                  4,488       0
V7 cuts short of M7 enclosure          3,520       0
Stacks with such a cut                 1,760       0
Deck, whole die: M6.W.2                4,488       0
Deck, whole die: V7.M7.EN.1            0           0
Deck, whole die: V5.M6.AUX.2           73          53
Deck, whole die: V6.M7.AUX.2           10,900      8,720
Deck, whole die: V7.M8.AUX.2           105         77
=====================================  ==========  ==========

The AUX.2 rules are among those that stock blocks break, which the sign-off
command does not judge. No other rule of the five layers has a marker
before or after. The grid check of ``3_pdn`` finds every shape of VDD and
VSS connected.

5. Routed layout
================

The top was then built from the floorplan to GDS by ``make gds-bma_top`` on
three threads, against the same partition views, in about 13 minutes. The
router left 0 DRC violations, 0 unrouted nets and 0 antenna violations, and
the routed repair (``reports/12_eco.txt``) ended at +10.0 ps of setup and
+1.3 ps of hold in every mode. ``signoff run signoff/bma_top.toml -j 3
--only drc,ir`` then ran on that layout:

::

   FAIL  drc          3 of 5 items passed, 4010 s
           fail pending/rule/M6.W.2: nothing fails under the pending row
           bma_top:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending
           row bma_top:drc:rule/V7.M7.EN.1: remove the row
   PASS  ir           2 of 2 items passed, 832 s

The deck ran on 330 of the 1,650 windows and found no marker beyond the
rules that stock blocks break, so both rows leave the pending list. On the
whole routed die the five-layer deck found no M6.W.2 or V7.M7.EN.1 marker,
and the count of section 4 on ``final.def`` gave the same stacks and cuts as
on ``3_pdn``. The static IR drop is given in the following table.

=====  ===========================  ===============================  =====
Rail   Run 16                       Run 17                           Limit
=====  ===========================  ===============================  =====
VDD    1.68%, at a clock buffer     1.70%, at a burst buffer         2.5%
       (65.2, 237.3)                (268.9, 254.9)
VSS    1.85%, at a clock buffer     1.79%, at a burst buffer         2.5%
       (492.5, 154.4)               (322.4, 230.7)
=====  ===========================  ===============================  =====

The cell power of the two runs' workloads differs by under 1% (166.4 mW
against 166.3 mW of internal, switching and leakage power). The kit gives
11.8 ohm for a V5 cut and 8.2 ohm for a V6 or V7 cut, so a stack of n cuts
on each layer has 28.2/n ohm, and the stacks in the cell area and over the
SRAMs went from 2.82 to 3.53 ohm and those over the partitions from 1.40 to
3.53 ohm. The most loaded stack of run 16 carried about 2.4 mA, so the
stacks alone could add about 1.7 mV (0.25 percentage points). The drop moved
by +0.02 and -0.06 points. The two layouts were placed and routed apart and
their worst nodes lie in other places, so that change is not the stacks'
alone.

6. Not done
===========

Only the drc and ir checks of the sign-off command were run on the new
layout. Its routed timing by mode (``14_timing``) and the other checks were
not run, and the layout is not a sign-off database. The five-layer deck and
the stack count are one-off runs outside the repository.
