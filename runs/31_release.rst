==============================================
Run 31: release 1.1, make signoff from a clone
==============================================

Run 31 is the release run of release 1.1. Commit ``3789537`` was cloned into
a fresh folder with an empty build folder beside a copy of the locked
limits, and ``make signoff THREADS=8 SIGNOFF_JOBS=6`` was started once at
00:04 UTC. While the partition's sign-off run went on, the clone was brought
forward to ``5f75fa8``, which adds the scan clock balance step of run 32
(``flow/bma_top/post_tree.tcl``), the per-level hashing of the hooks in the
Makefile and the top bench's reset fix of run 33. ``make final views gds
THREADS=8`` then rebuilt the top from its tree stage in the same build folder
(the partition's stamps were unchanged, so none of its stages ran again). The
top's sign-off run and every later step ran on that top. The partition's
sign-off run read no file that the change touched.

The CI trial of ``fbb5765``, whose flow, constraints, RTL and benches equal
those of ``5f75fa8``, built both levels from an empty folder at eight
threads. Its top database (``13_final.odb``) and DEF are identical byte for
byte to those of this run, so the top signed off here is the one that
``make`` builds from the committed files.

1. Steps
========

The steps and their verdicts are those of ``build/signoff-make/steps.txt``,
given in the following table. The build step's seconds do not include the
top's rebuild from the tree stage (about 12 minutes, during the partition's
sign-off run).

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,445
signoff_bma_port          PASS      3,140
signoff_bma_top           PASS      6,800
check-clock-tree          PASS      45
check-flat-timing         PASS      82
check-layout              PASS      15
check-scan                PASS      4
check-reset-x             PASS      4
check-equivalence         PASS      48
check-clock-mux           PASS      24
check-clock-mux-timed     PASS      205
handoff                   FAIL      291
release_bars              SKIPPED   0
release                   FAIL      12,103
========================  ========  ========

The verdict lines of the sign-off command were:

::

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hand-off step failed on its comparison of the partition views with flat
timing, and the release bars were therefore skipped:

::

   miss: scan_shift SS: hand-off view 1.3 ps optimistic at u_port0/win_last min
   miss: scan_shift TT: hand-off view 1.2 ps optimistic at u_port2/scan_in max
   miss: scan_shift FF: hand-off view 1.2 ps optimistic at u_port2/win_data min
   FAIL partition views against flat timing, 3 misses, optimism limit 1.0 ps

The flow's own partition views read the same differences to 0.1 ps. The
constraints round trip and the abstract and GDS comparison passed.

2. Figures
==========

The sign-off figures of both levels are given in the following table.

==============================  ==================  ==================
Figure                          bma_port            bma_top
==============================  ==================  ==================
Setup slack, worst              +17.2 ps            +7.2 ps
Hold slack, worst               +2.4 ps             +8.6 ps
Static IR drop                  0.40%               1.69% VDD, 2.35% VSS
Power                           88.4 mW             611.1 mW
Die area                        22,693 um2          163,502 um2
Cell area                       15,448 um2          11,340 um2
Synthesized cells               83,170              40,986
Lines, branches covered         100%, 100%          99.6%, 99.1%
Mutants killed, control         96.7%, 85.0%        93.3%, 85.0%
DRC, router violations          0, 0                0, 0
==============================  ==================  ==================

The own checks on the same databases gave clk_core skew 59.4 ps in the
functional modes and 106.3 ps in scan_shift at SS (limit 120 ps), port tree
skew 39.6 ps and insertion 229.4 ps at SS, flat setup +7.0 ps and hold
+4.1 ps at their worst, SLVT shares of 13.2% and 11.1%, and 63.2%
utilization after the scan swap. The timed clock mux check passed 38 of 38
runs.

3. Not run
==========

The release bars (``signoff run --release``) were not run. The pending list
holds the flow gate's unconstrained endpoints and the hand-off row, none of
them a sign-off item. The partition's drop fed only at the M8 crossings
(run 28) is not part of either sign-off run.
