==============================================
Run 40: release 1.3, make signoff from a clone
==============================================

Run 40 is the sign-off run of release 1.3. Commit ``f5da16e`` was cloned
into a fresh folder with an empty build folder beside a copy of the locked
limits, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once,
uninterrupted, from 10:23 to 12:41 UTC. The commit differs from release 1.2
(``0bbf932``) in the partition's supply pins (run 39), the release target
and documents. Commits after it change only records and documents.

1. Steps
========

The steps and their verdicts are those of ``build/signoff-make/steps.txt``:

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,360
signoff_bma_port          PASS      2,167
signoff_bma_top           PASS      4,006
check-clock-tree          PASS      45
check-flat-timing         PASS      100
check-layout              PASS      16
check-scan                PASS      5
check-reset-x             PASS      3
check-equivalence         PASS      53
check-clock-mux           PASS      23
check-clock-mux-timed     PASS      204
handoff                   PASS      290
signoff                   PASS      8,272
========================  ========  ========

The sign-off command gave::

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures recorded in ``runs/signoff.csv`` equal those of run 36, so the
run left no local change. The sign-off runs took 2,167 and 4,006 s at
eight jobs, against 3,009 and 5,804 s at six in run 36.

2. Databases
============

The top's routed database and DEF, the partition's abstract and its three
timing views are identical byte for byte to those of run 36. The
partition's database differs in its supply pins alone, and its GDS and the
top's GDS with it. Each of the 94 reports of the own checks and the
hand-off's comparisons equals that of run 36. In the hand-off views the
GDS and the partition's abstract differ as intended, and the SPEF files
only in their date lines.

3. Figures
==========

The figures that changed from run 36 are given in the following table.
Every other figure of ``report.json`` and of the own checks is the same.

==============================  ================  ================
Figure                          Run 36            Run 40
==============================  ================  ================
bma_port IR drop, VDD           0.17%             0.28%
bma_port IR drop, VSS           0.20%             0.29%
bma_port control mutants        90.0% (18 of 20)  85.0% (17 of 20)
Hand-off abstract supply pins   40 straps a net   840 pieces a net
==============================  ================  ================

The partition's worst cells now lie between crossings
(``clkbuf_leaf_430__023992_``, 1.98 mV, and ``clkbuf_leaf_3__024025_``,
2.05 mV), because its current enters only at the crossing pieces.

The control mutants of both runs are drawn alike up to mutant 101
(``holdoff_done & spacing_done`` held at 1 in ``port_config.sv``), one of
the event spacing changes that the testbench notes describe as unreachable
from the ports. The command's proof of a mutant is limited to 25 s of CPU
time. In run 36 it proved mutant 101 equivalent in 22.0 s, and the command
drew mutant 111 in its place, which the testbench caught. In run 40 the
proof's log ends at frame 137 after 20.5 s without a result, so mutant 101
counts as a survivor. The figure stays above the 70% limit either way, and
the top's draw and verdicts equal those of run 36.
