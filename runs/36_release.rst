==============================================
Run 36: release 1.2, make signoff from a clone
==============================================

Run 36 is the sign-off run of release 1.2. Commit ``0bbf932`` was cloned
into a fresh folder with an empty build folder beside a copy of the locked
limits, and ``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran once, uninterrupted,
from 05:01 to 07:58 UTC. The commit holds the partition feed of run 30, the
partition clock root and the routed setup trade of run 34, and the split of
the release bars into ``make release``. Commits after it change only
records, documents, ``runs/signoff.csv`` and the overview picture, except
``1591f83``, which lets ``make release`` accept the record that a sign-off
run writes into the work tree and touches no step of ``make signoff``.

Both databases equal byte for byte those of run 34, which were built at
the same thread count from copies of the run 31 synthesis results, so the
flow gives the same layout from an empty folder and from reused stages. The
CI trial of the same commit (fresh clone, empty HOME, eight threads) passed
9 of 9 steps in about 31 minutes.

1. Steps
========

The steps and their verdicts are those of ``build/signoff-make/steps.txt``:

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,214
signoff_bma_port          PASS      3,009
signoff_bma_top           PASS      5,804
check-clock-tree          PASS      31
check-flat-timing         PASS      75
check-layout              PASS      14
check-scan                PASS      4
check-reset-x             PASS      3
check-equivalence         PASS      37
check-clock-mux           PASS      16
check-clock-mux-timed     PASS      161
handoff                   PASS      248
signoff                   PASS      10,616
========================  ========  ========

The sign-off command gave::

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that records; the figures went
to ``runs/signoff.csv``. The top's levels check passed against the
partition's run in the same build folder.

2. Figures
==========

The main figures of the sign-off runs (``report.json`` of each level) and
of the own checks, against run 31, are given in the following table.

=====================================  ================  ================
Figure                                 Run 31            Run 36
=====================================  ================  ================
bma_port setup / hold slack            +17.2 / +2.4 ps   +22.3 / +2.6 ps
bma_top setup / hold slack             +7.2 / +8.6 ps    +1.9 / +6.9 ps
bma_port IR drop, VDD / VSS            0.40%             0.17% / 0.20%
bma_top IR drop, VDD / VSS             1.69% / 2.35%     1.61% / 1.90%
bma_port power                         88.4 mW           88.7 mW
bma_top power                          611 mW            612 mW
bma_port cell area                     15,448 um2        15,425 um2
bma_port lines / branches              100% / 100%       100% / 100%
bma_port mutants, all / control        96.7% / 85.0%     96.7% / 90.0%
bma_top lines / branches               99.6% / 99.1%     99.6% / 99.1%
bma_top mutants, all / control         93.3% / 85.0%     93.3% / 85.0%
Port tree skew / insertion, SS         39.6 / 229.4 ps   42.6 / 225.8 ps
clk_core skew across levels, SS, func  59.4 ps           63.9 ps
clk_core skew across levels, SS, scan  106.3 ps          82.1 ps
clk_core insertion, SS, func / scan    456.4 / 596.6 ps  445.8 / 545.3 ps
Flat setup / hold                      +7.0 / +4.1 ps    +1.8 / +1.4 ps
Hand-off views, worst optimism         1.3 ps            0.3 ps
SLVT share, partition / top            13.2% / 11.1%     13.2% / 11.1%
Clock-mux runs with routed delays      38 of 38          38 of 38
=====================================  ================  ================

The partition's drop is that of its own analysis, which feeds its straps
over their length. Fed only at the crossing pieces, run 30 measured 0.33%
and 0.31% on the same grid. The top's drop counts each partition at its
own sign-off power. The worst top cells are an SRAM of the buffer band
(VDD, 11.3 mV at ``gen_port[2].gen_buffer[0].u_buffer.u_ram``) and a clock
leaf buffer between the buffer bands (VSS, 13.3 mV at
``clkbuf_leaf_382__015161_``).

The scan_shift skew across the hierarchy fell from 106.3 to 82.1 ps at SS
because the partition's clk_scan root now stands at its pin: the 34.5 um
wire before the root was the slowest part of the partition's clk_scan
insertion, and the top's balance step reads the partition view's
insertion, so the partitions now arrive nearer the top's own registers.
The run measured this and did not separate it from the rebuilt top.

The top's setup margin fell from +7.2 to +1.9 ps. Its worst path is inside
the estimator (``u_estimator.u_power.energy_share[12]``), which holds no
delay cell, and the bus inputs that the routed trade of run 34 repaired
stand above it. The flat hold margin of the functional modes fell from
+4.1 to +1.4 ps at FF.

3. Release bars
===============

``make release`` was not run on this build. The bars are a second whole
run of each level, about as long as the sign-off runs above (3,009 s and
5,804 s), and the time left after the sign-off run allowed only the
partition's. The partition's bars were applied on the same databases after
the run (``signoff run signoff/bma_port.toml --release``, run 37), and
gave SIGNOFF PASS with 28 checks in 1,788 s.
