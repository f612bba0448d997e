======================================================
Run 23: partition hold on the sign-off's parasitics
======================================================

Run 23 finds why the routed repair of run 16 left a 0.5 ps hold miss for
the sign-off timing, makes the flow's routed stages extract their wires as
the sign-off does, and writes the partition views with the sign-off derates.
The cause was found on the routed partition of run 16. The partition was
then rebuilt with ``make final-bma_port views gds-bma_port`` (three threads,
17.4 minutes) on commit ``2932a48``, which holds the step detection RTL, and
checked with ``signoff run signoff/bma_port.toml --only slack,electrical``
(four jobs). A comment change in the extraction script (``97b4c1a``) redid
the stages from the clock tree on (four threads, 11.4 minutes), and the
final DEF, netlist, views and GDS came out the same byte for byte. The top
was not rebuilt.

1. Failure before
=================

The whole sign-off run of run 16 failed the partition on one line:

::

   hold/func_reduced/FF: -0.000501 ns (at least 0), ch_data[342] to
   u_port_input.sample_data[342]$_DFF_P_/D; 1 of 47097 endpoints miss

The flow's routed repair keeps 3 ps of hold, and on the flow's parasitics
the path has +3.37 ps, so it was never padded.

2. Cause
========

The path was timed at FF in ``func_reduced``, in one OpenROAD session a
SPEF, on four sets of parasitics of the run 16 layout. The sign-off
extraction sets a resistance on every cut layer before it extracts (17.2
ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9),
the kit's values. The figures are given in the following table (ps).

====================================  ============  =============  =========
Parasitics                            Data at D     Clock at CLK   Hold
====================================  ============  =============  =========
Flow's ``final.spef`` (layout tool)   207.47        200.30         +3.37
OpenROAD, no cut resistance           206.55        195.73         +7.06
OpenROAD, the kit's cut resistance    206.85        203.52         -0.50
Sign-off's ``FF.spef``                206.85        203.52         -0.50
====================================  ============  =============  =========

OpenROAD's extraction with the cut resistances gives the sign-off's SPEF
line for line, apart from its date. The cut resistance slows the port clock
tree by 7.8 ps at this register, spread over its eleven stages, and the
data path by 0.3 ps, while the launch at the input port has no tree. The
capture side of the sign-off report reads:

::

   0.94    6.32   33.18   49.65 ^ u_port_clock_mux.u_ph_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
          19.74    1.73  203.52 ^ u_port_input.sample_data[342]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -0.50   slack (VIOLATED)

and on the flow's SPEF the gate's output is at 46.03 ps and the clock pin
at 200.30 ps. The flow's sessions hold the same cut resistances, because
the kit's ``setRC.tcl`` sets them in every stage, and the layout tool's
extraction does read them: with every cut at 0 it warns that the LEF gives
no resistance for V1 to V9 and guesses them, and at 500 ohm it builds
1,658,763 pieces of metal against 882,434. It builds another RC network
from the same values, however (719,137 resistors and 71.86 pF against
636,559 and 65.20 pF in OpenROAD's SPEF), and that network puts the capture
clock 3.2 ps earlier and the data 0.6 ps later than the sign-off does. The
layout tool therefore does not drop the cut resistances, and the 3.9 ps lie
in the network that its extraction builds.

3. Fix
======

* ``flow/common/extract.tcl`` extracts a DEF in OpenROAD, with the cut
  resistances taken from the kit's ``setRC.tcl`` and the kit's extraction
  rules, as the sign-off does. The routed repair (``12_eco``) and the final
  stage write a DEF, run it, and read its SPEF into every scene. The
  stage stops if OpenROAD fails or writes no SPEF. The procedure stopped a
  scratch session once each way, with the extractor set to ``false`` and to
  ``true``.
* The routed repair keeps its 3 ps of hold in the partition. What still
  differs from the sign-off timing is derived in Floorplan and physical
  plan, section 8.1.
* ``constraints/bma_port/views.sdc`` carries the mode files' derates, so
  the partition views that the top reads carry them in their setup and hold
  arcs (section 5).

The new repair was first run alone on the routed database of run 16 (its
``12_detail_route``). It read hold in ``func_reduced`` at -0.4 ps and left
+1.3 ps, at a correlator register that it could not pad (RSZ-0064). On the
top's routed DEF of run 16 the extraction took 50 s and 0.5 GB on one
thread.

4. Rebuilt partition
====================

The routed repair of the rebuilt partition read the following slack before
and after its repair (ps, hold at the worse of the two corners,
``reports/12_eco.txt``):

::

   func_full     before setup_wns_ps     16.0  hold_wns_ps     -2.2
   func_reduced  before setup_wns_ps     53.5  hold_wns_ps      2.0
   scan_shift    before setup_wns_ps    157.2  hold_wns_ps      5.4
   func_full     after  setup_wns_ps     16.0  hold_wns_ps      2.3
   func_reduced  after  setup_wns_ps     29.6  hold_wns_ps      6.6
   scan_shift    after  setup_wns_ps    157.2  hold_wns_ps      7.2

Before the repair 202 endpoints lay under the margin, the worst at
``u_port_input.sample_data[12]`` behind ``ch_data[12]`` (-2.2 ps). The
repair inserted 934 hold buffers and reached 3.016 ps on its estimate of
the new wires. The incremental route
left 0 router violations and 0 unrouted nets. Cell area is 15,495 um2 (72%
of the core).

The flow's routed timing (``reports/14_timing.txt``) and the sign-off slack
of the rebuilt partition are given in the following table (ps, setup at SS
and hold at FF, outputs included).

============  ===========  ===============  ==========  ==============
Mode          Setup flow   Setup sign-off   Hold flow   Hold sign-off
============  ===========  ===============  ==========  ==============
func_full     +16.0        +16.2            +2.3        +2.2
func_reduced  +29.6        +30.8            +6.6        +6.6
scan_shift    +157.2       +157.2           +7.2        +7.2
============  ===========  ===============  ==========  ==============

The sign-off run passed 63 of the 64 items of slack and all 19 of
electrical. Its worst lines were:

::

   setup/func_full/SS: 0.016216 ns (at least 0), ch_data[457] to u_port_input.sample_data[457]$_DFF_P_/D
   hold/func_full/FF: 0.002226 ns (at least 0), ch_data[460] to u_port_input.sample_data[460]$_DFF_P_/D
   hold/func_reduced/FF: 0.006563 ns (at least 0), ch_data[460] to u_port_input.sample_data[460]$_DFF_P_/D
   fail pending/hold/func_reduced/FF: nothing fails under the pending row bma_port:slack:hold/func_reduced/FF: remove the row

The one failure is the pending row of run 16's miss, which is removed. The
final SPEF of the flow equals the sign-off's ``FF.spef`` line for line. The
partition against run 16 is given in the following table. The two carry
different RTL (the step detection came in between), so the table compares
the flows' outcomes, not one layout.

========================================  ===============  ===============
Figure                                    Run 16           Run 23
========================================  ===============  ===============
Sign-off hold, worst (ps)                 -0.5             +2.2
Sign-off hold, func_reduced FF (ps)       -0.5             +6.6
Sign-off setup, worst (ps)                +16.2            +16.2
Flow's routed hold, worst (ps)            +2.0             +2.3
Hold buffers of the routed repair         571              934
Cell area in the flow (um2)               15,292           15,495
========================================  ===============  ===============

5. Partition views
==================

The views of the run 16 partition were written again with the derates,
one corner a session, and the top of run 16 was timed on them against the
flat timing of the hand-off run (run 18), with the hand-off's own
comparison (``flow/handoff/boundary.tcl`` and ``boundary.py``). A control
run on the old views gave the same pins and slack as the hand-off run. The
largest optimism at the clocked partition pins is given in the following
table (ps, views less flat, positive where the views are optimistic).

============  ======  =======================  =======================  ====================
Mode          Corner  Flow views before        Flow views with derates  Hand-off views
============  ======  =======================  =======================  ====================
func_full     SS      +41.8 ch_data setup      +1.7 ch_valid hold       +1.7 ch_valid hold
func_full     TT      +29.7 ch_data setup      +1.8 ch_valid hold       +1.8 ch_valid hold
func_full     FF      +23.6 ch_valid hold      +1.8 ch_valid hold       +1.8 ch_valid hold
func_reduced  SS      +41.9 ch_data setup      +1.7 ch_valid hold       +1.7 ch_valid hold
func_reduced  TT      +29.8 ch_data setup      +1.9 ch_valid hold       +1.8 ch_valid hold
func_reduced  FF      +23.7 ch_valid hold      +1.8 ch_valid hold       +1.8 ch_valid hold
scan_shift    SS      +90.3 ch_data setup      +47.9 scan_in setup      +47.9 scan_in setup
scan_shift    TT      +65.3 ch_data setup      +35.2 scan_in setup      +35.2 scan_in setup
scan_shift    FF      +52.5 ch_data setup      +29.0 scan_in setup      +29.0 scan_in setup
============  ======  =======================  =======================  ====================

At SS in ``func_full`` the largest pessimism moved from -1.9 ps
(``win_valid`` setup) to -2.7 ps (``ch_valid`` setup). The clock-to-output arcs of the views are the same
with and without the derates (``win_valid`` at SS, 241.7 ps at the smallest
load), so the top's own derates do not count twice at the partition
outputs. The whole design's worst slack on the views is unchanged (setup
-1.5 ps at SS and hold +6.0 ps at FF in the functional modes), because
neither lies at a partition pin. The top's worst setup slack into
``ch_data`` at SS in ``func_full`` falls from +61.3 ps on the old views to
+19.5 ps on the new ones, where flat timing gives +19.5 ps.

6. Open and not checked
=======================

* The views stay 1.7 to 1.9 ps optimistic at ``ch_valid`` hold in the
  functional modes and 29 to 48 ps at ``scan_in`` setup in ``scan_shift``,
  as the hand-off views of run 18 are. The hand-off check allows 1 ps and
  still fails. The cause of the ``scan_shift`` optimism was not looked for.
* The top was not rebuilt on the new views or with the new extraction, so
  its routed repair and its sign-off slack on them are not known.
* The views were compared on the layouts of run 16, not on the rebuilt
  partition, because no top has been built against it.
* Only slack and electrical were run on the rebuilt partition. Its other
  sign-off checks, the project's own checks and CI were not run here.
