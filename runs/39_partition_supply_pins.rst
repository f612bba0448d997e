===========================================
Run 39: partition supply pins at the stacks
===========================================

The top joins each of the partition's M5 supply straps only where an M8
strap of the same net crosses it. Up to run 38 only the partition's
abstract said so: its supply pins were the 840 pieces of each net under
those crossings, while the partition's layout kept the whole straps as
pins. The partition's sign-off analysis feeds a block over its pins, so it
fed the straps over their whole length and read 0.17% (VDD) and 0.20%
(VSS) in run 36, a part of the drop that neither level then counted.

1. Change
=========

The finish stage of ``bma_port`` now replaces the strap pins by the pieces
(``flow/bma_port/supply_pins.tcl``, sourced by the common finish stage
when a level has it), before the DEF and the database are written. The
view stage writes the abstract from that database and no longer edits the
pins. The finish stage stops if a net has fewer pieces than straps.

The change also mends the hand-off abstract. ``make handoff`` writes it
from the routed database, so in run 36 its VDD and VSS pins were the 40
whole straps of each net (``build/handoff/bma_port/bma_port.lef``), while
the release notes of release 1.2 give the pieces, as the flow's own
abstract has them. From this change on both abstracts carry the pieces.

2. Check on the release 1.2 partition
=====================================

The partition of run 36 was rebuilt from its routed repair (``12_eco``) in
a work tree of the change, at four threads. The finish stage reported::

   supply pins: VDD 40 straps, 840 pieces
   supply pins: VSS 40 straps, 840 pieces

The abstract and the three timing views came out identical byte for byte
to those of run 36, and the extracted SPEF differs only in its date line,
so the top's stages are unchanged. The sign-off command was then run on the
rebuilt partition with ``--only grid,placement,routing,drc,lvs`` and, on a
DEF with the same pins, with ``--only ir``. The results are given in the
following table.

==================  =========================  =========================
Check               Run 36 (strap pins)        Run 39 (piece pins)
==================  =========================  =========================
ir, VDD / VSS       0.17% / 0.20%              0.28% / 0.29%
grid                7 of 7                     7 of 7
placement           4 of 4                     4 of 4
routing             6 of 6                     6 of 6
lvs                 7 of 7                     7 of 7
drc                 3 of 3                     3 of 3
==================  =========================  =========================

The drop fed at the pieces is under the partition's 0.5% share of the
specification's 3% rail limit, and with the top's 1.61% and 1.90% of run 36
the two levels add to 1.89% and 2.19%. Run 30 read 0.33% and 0.31% on an
earlier build of the same grid. These were partial runs on one level and
not a sign-off. The whole sign-off of the change is run 40.
