=========================================
Run 55: sign-off of the ring-reset repair
=========================================

Run 55 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clone of commit
``2cf9dc5``, in the build folder of run 54 (trial d), so the build step
rebuilt nothing but the GDS. A CI trial of the same commit (fresh clone,
empty HOME, THREADS=8) built both levels from an empty folder into
``12_eco.odb`` and ``13_final.odb`` files equal to run 55's byte for byte,
and passed 9 of 9 steps. The partition's sign-off ran beside that trial.

1. Steps
========

The steps of the run are given in the following table.

=====================  ========  ========
Step                   Verdict   Seconds
=====================  ========  ========
build                  PASS      148
signoff_bma_port       PASS      2,508
signoff_bma_top        PASS      4,257
check-clock-tree       PASS      46
check-flat-timing      PASS      400
check-layout           PASS      20
check-scan             PASS      6
check-reset-x          PASS      4
check-equivalence      PASS      57
check-clock-mux        PASS      27
check-clock-mux-timed  PASS      217
handoff                PASS      320
signoff                PASS      8,010
=====================  ========  ========

.. code-block:: text

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS partition views against flat timing, 0 misses, optimism limit 1.0 ps
   PASS top view against flat timing, 0 misses, optimism limit 1.0 ps

The top's constraint audits took 57.2 minutes in func_full, 61.7 in
func_reduced and 52.3 in scan_shift, by the file times of their scripts and
results, while the DRC deck and the mutants ran beside them. The slowest
took 34% of the 180 minutes that patience 3 gives.

2. Figures
==========

The partition's databases are those of run 53, byte for byte, so its
figures are run 53's. The top's figures that moved are given in the
following table.

========================================  ===============  ===============
Figure                                    Run 53           Run 55
========================================  ===============  ===============
bma_top setup / hold at sign-off          +2.6 / +3.0      +3.1 / +7.3
bma_top routed timing of the flow         +2.4 / +2.4      +3.2 / +7.3
bma_top flat timing setup / hold          +3.0 / +1.7      +4.5 / +1.7
bma_top power with the partitions         612.1 mW         612.7 mW
bma_top IR drop VDD / VSS                 1.61% / 1.90%    1.61% / 1.90%
bma_top cell area                         11,312 um2       11,810 um2
bma_top SLVT share                        9.1%             9.1%
bma_top synthesized cells                 41,264           41,004
clk_core tree, func (SS)                  55.4 / 457.5 ps  48.1 / 457.8 ps
clk_core tree, scan_shift (SS)            85.2 / 606.6 ps  61.1 / 552.1 ps
Channelizer offset, scan_shift            73.3 ps          46.2 ps
Top view against flat timing, optimism    1.08 ps          0.04 ps
========================================  ===============  ===============

The top's worst setup is ``sched_valid`` into ``u_router.port_data[241]``
at SS (+3.1 ps), and its worst hold ``u_estimator.u_power.square_high[46]``
into the scan input of ``square_low[51]`` at FF (+7.3 ps). The flat timing
reads setup +4.5 ps at SS and hold +1.7 ps at FF in the functional modes.

3. Output budgets
=================

The pending list's 'tool:' row was tried again on this run. At the
top's worst bus output the sign-off timer 1.6d reads ``bus_out[423]`` at
+121.5 ps in func_full at SS, and the flow's session on the same database,
wires and mode file reads +86.2 ps, 35.2 ps apart, so the row stays.

4. Mutants
==========

The same five mutants survive as in run 53, with the same numbers and
changes. Two of them now have unit tests, which the sign-off command does
not run:

.. code-block:: text

   survivor 1 (all): rtl/port/burst_detector.sv:65: ... metric_candidate[22] stuck at 1
   survivor 13 (all): rtl/top/schedule_router.sv:60: gen_port[0].u_writer.rst_n stuck at 1 ...
   survivor 94 (control): rtl/top/event_counter.sv:26: ... count[12] stuck at 0
   survivor 102 (control): rtl/top/ring_node.sv:82: u_ring.core_written inverted
   survivor 103 (control): rtl/top/config_receiver.sv:42: u_ring.u_core_config.alive_seen stuck at 0

* 94: ``tests/top_unit_tb.sv`` now toggles the no-credit event of port 0
  4,096 times and reads 0x1000 from register 0x14. With bit 12 held at 0
  in a copy of the RTL it reads 0x0000 and fails, and it passes on the RTL.
* 1: at CORR_LEN 6 the metric is at most 1,179,648, below 2^21, and both
  sides of every compare in the span logic carry the added bit, so the
  mutant changes no output. Twelve partition cases and two further ones at
  full scale gave the same windows with the bit held at 1 in every
  detector. The new partition case ``high_metric`` at CORR_LEN 16 puts the
  metric across 2^22 and fails with the bit held in subcarrier 6 (index 65
  for 64), at both rates and three seeds.
* 13: the mutant keeps the router's ``discard`` loading while the core
  reset is asserted. It can differ only at the first reset edge, and is
  read at the second by the discard event source, which is itself in reset
  then. The core reset synchronizer always gives at least two reset edges.
  A simulation of the reset block, the router and the ring node with twelve
  core resets (16 ns and 0.2 ns) around a discard read register 0x1C equal
  with and without the mutant. It differs only with a one-edge reset that
  bypasses the synchronizer, which the design cannot receive.
* 102 and 103 stand as in run 53.

The partition's survivors are run 53's: 1 (caught by the crossings unit
testbench), 9, 101 and 105.
