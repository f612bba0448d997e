=============================================
Run 48: make signoff of 07d5d99 (release 1.4)
=============================================

Run 48 is the sign-off run of release 1.4. Commit ``07d5d99`` was cloned
into a fresh folder with an empty build folder beside a copy of the locked
limits, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once,
uninterrupted, from 00:32 UTC. The commit holds every change of the
release: the code equals that of ``c2b951f``, which adds the routed
repair's HB1 step of run 47 to the flow of run 46, and the later commits
change only records and documents.

1. Steps
========

The steps and their verdicts are those of ``build/signoff-make/steps.txt``:

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,045
signoff_bma_port          PASS      1,799
signoff_bma_top           PASS      3,350
check-clock-tree          PASS      32
check-flat-timing         PASS      289
check-layout              PASS      13
check-scan                PASS      4
check-reset-x             PASS      3
check-equivalence         PASS      36
check-clock-mux           PASS      14
check-clock-mux-timed     PASS      162
handoff                   PASS      411
signoff                   PASS      7,158
========================  ========  ========

The sign-off command gave::

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off steps wrote their figures to ``runs/signoff.csv`` in the
clone, which is the only local change that the hand-off manifest records
(``+local-changes``).

2. Databases
============

The build gave routed databases, DEF, netlists and partition views
identical byte for byte to those of run 47 at both levels (``13_final.odb``,
``final.def``, ``final.v`` and ``bma_port_SS.lib`` compared by checksum).
The partition's are those of run 46.

3. Figures
==========

The figures of the sign-off run against release 1.3 (run 40) are given in
the following table.

=======================================  ==============  ==============
Figure                                   Run 40          Run 48
=======================================  ==============  ==============
bma_port setup / hold                    +22.3 / +2.6    +33.7 / +5.8
bma_port placed cells                    101,821         98,251
bma_port cell area                       15,425 um2      15,042 um2
bma_port utilization of the rows         70.5%           68.7%
bma_port power                           88.71 mW        87.02 mW
bma_port drop VDD / VSS                  0.28% / 0.29%   0.30% / 0.27%
bma_port mutants (all / control)         96.7% / 85.0%   96.7% / 90.0%
bma_port synthesized cells               83,170          83,253
bma_top setup / hold                     +1.9 / +6.9     +4.4 / +7.5
bma_top drop VDD / VSS                   1.61% / 1.90%   1.61% / 1.90%
bma_top power                            612.3 mW        606.0 mW
bma_top synthesized cells                40,986          41,121
bma_top slowest constraint audit         56.3 min        46.8 min
=======================================  ==============  ==============

The top's constraint audits took 46.8 min (``func_full``), 45.3 min
(``func_reduced``) and 40.9 min (``scan_shift``) at the slow corner, by
the file times of each audit's command file and results; the other
corners share them. The slowest used 26% of the 180-minute time-out that
patience 3 gives.

The top's worst sign-off setup path is ``bus_in[67]`` into
``u_bus.u_stage_west.q[67]`` (+4.4 ps), and its worst output path
``bus_out[180]`` (+43.6 ps). The flow's routed timing read +3.8 ps and
+7.5 ps; the flat timing check read setup +3.6 ps at SS and hold +4.0 ps at
FF in the functional modes, the channelizer launch within 2.6 ps of the
flat register mean in those modes (limits 7.1 and 9.4 ps) and within 55.0
ps in ``scan_shift`` (limit 80 ps). The clock tree check read port tree
skew 39.8 ps and insertion 230.9 ps, and clk_core skew 57.2 ps (func) and
80.6 ps (scan_shift) at SS. The hand-off views read at most 0.5 ps
(partition) and 0.48 ps (top) optimistic against flat timing.

``make contract-figures RUN=48 COMMIT=07d5d99`` wrote the contract tables
from this build; their figures equal those from run 47's databases.

4. Not run here
===============

The release bars follow in run 49 on the same databases. CI passed on this
commit when it landed, in 1,374 s; no separate CI trial was made.
