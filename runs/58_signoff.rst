============================================
Run 58: sign-off of the settled-word repair
============================================

Run 58 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clone of commit
``f411723``, in the build folder of run 57 (trial b), so the build step
rebuilt nothing but the GDS. Every step passed in 10,990 s, against 8,010 s
for run 55, mostly in the top's sign-off (6,024 against 4,257 s). Unit
simulations for the mutant probes below and a CI trial ran beside parts of
it. The CI trial, of commit ``0011b84`` (the same design files with the
widened skew bench), in a fresh clone with an empty HOME and THREADS=8,
passed 9 of 9 steps with the flow in 1,713 s. It built ``12_eco.odb`` and
``13_final.odb`` of both levels equal to run 58's byte for byte.

1. Steps
========

The steps of the run are given in the following table.

=====================  ========  ========
Step                   Verdict   Seconds
=====================  ========  ========
build                  PASS      296
signoff_bma_port       PASS      3,217
signoff_bma_top        PASS      6,024
check-clock-tree       PASS      58
check-flat-timing      PASS      538
check-layout           PASS      26
check-scan             PASS      6
check-reset-x          PASS      5
check-equivalence      PASS      68
check-clock-mux        PASS      26
check-clock-mux-timed  PASS      276
handoff                PASS      450
signoff                PASS      10,990
=====================  ========  ========

.. code-block:: text

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS partition abstract and GDS against the layout, 0 misses
   PASS partition views against flat timing, 0 misses, optimism limit 1.0 ps
   PASS top view against flat timing, 0 misses, optimism limit 1.0 ps

The top's constraint audits took 80.5 minutes in func_full, 87.7 in
func_reduced and 73.7 in scan_shift, by the file times of their scripts and
results, against 57.2, 61.7 and 52.3 minutes in run 55. The DRC deck and
the mutants ran beside them as before, and so did unit simulations of up to
seven threads, which run 55 did not have. The slowest took 49% of the 180
minutes that patience 3 gives. The partition views were at most 0.3 ps and
the top view at most 0.08 ps more optimistic than flat timing.

2. Figures
==========

The figures that moved are given in the following table.

========================================  ===============  ===============
Figure                                    Run 55           Run 58
========================================  ===============  ===============
bma_port setup / hold at sign-off         +21.3 / +7.5     +18.7 / +7.4
bma_port synthesized cells                83,088           83,761
bma_port cell area                        15,160 um2       15,211 um2
bma_port power                            88.7 mW          87.3 mW
bma_port IR drop VDD / VSS                0.29% / 0.27%    0.33% / 0.27%
bma_port SLVT share                       13.1%            8.4%
bma_port mutants, all / control           93.3% / 90.0%    86.7% / 90.0%
bma_top setup / hold at sign-off          +3.1 / +7.3      +10.7 / +7.7
bma_top routed timing of the flow         +3.2 / +7.3      +11.3 / +7.7
bma_top flat timing setup / hold          +4.5 / +1.7      +11.1 / +1.4
bma_top synthesized cells                 41,004           41,433
bma_top cell area                         11,810 um2       11,234 um2
bma_top power with the partitions         612.7 mW         607.1 mW
bma_top IR drop VDD / VSS                 1.61% / 1.90%    1.74% / 1.90%
bma_top mutants, all / control            93.3% / 85.0%    93.3% / 80.0%
Port clock tree skew / insertion (SS)     39.1 / 232.0 ps  46.5 / 213.9 ps
clk_core tree, func (SS)                  48.1 / 457.8 ps  61.0 / 479.7 ps
clk_core tree, scan_shift (SS)            61.1 / 552.1 ps  74.4 / 551.2 ps
Channelizer offset, scan_shift            46.2 ps          57.9 ps
========================================  ===============  ===============

The top's worst setup is ``bus_in[734]`` into ``u_bus.u_stage_west.q[734]``
at SS (+10.7 ps), and its worst hold is +7.7 ps at FF in every mode. The
partition's worst setup is a correlator path in subcarrier 9 (+18.7 ps),
and its hold +7.4 ps at FF. The flat timing reads setup +11.1 ps at SS and
hold +1.4 ps at FF in the functional modes. Both levels' crossing checks
name ``cfg_data`` and the core copy's inputs as synchronizers now, and pass.

3. Output budgets
=================

The pending list's 'tool:' row was tried again on this run. At the top's
worst bus output the sign-off timer 1.6d reads ``bus_out[696]`` at +119.6
ps in func_full at SS, and the flow's session on the same database, wires
and mode file reads +82.4 ps, 37.2 ps apart, so the row stays.

4. Mutants
==========

The partition's draw changed with its netlist. Its survivors are given
below, with the unit testbench that catches each where one does. Each was
applied to a copy of the RTL and the named benches were run on it.

.. code-block:: text

   survivor 1 (all): rtl/port/port_config.sv:80: 'load_waiting | load_now' inverted
   survivor 9 (all): rtl/lib/sync_word.sv:46: u_port_config.u_data_sync.q[7] stuck at 1 in 'q <= synced;'
   survivor 10 (all): rtl/lib/reset_sync.sv:28: u_partition_reset.u_core_reset.clear_n stuck at 1
   survivor 12 (all): rtl/lib/sync_2ff.sv:19: u_port_config.u_data_sync.u_sync.d[1] stuck at 0
   survivor 101 (control): rtl/port/port_config.sv:117: 'holdoff_done & spacing_done' stuck at 1
   survivor 105 (control): rtl/port/port_config.sv:133: u_port_config.gen_event[0].spacing_count[1] inverted

* 1: all 9 crossings unit runs fail (run 55's survivor 1, moved by nine
  lines).
* 9: the settled word's bit 7 goes to 1 while its samples disagree. The
  skewed cfg_data bench of run 57 swept the first changed bit only from
  14/6 of a cycle before the load edge, so no load fell while the word was
  held, and it passed. Its sweep now starts ten cycles before the load edge
  (5,360 points), and 1,025 points fail with the mutant (996 with bit 0).
* 12: all 9 crossings runs and the skewed cfg_data bench fail.
* 10, 101 and 105 are run 55's 9, 101 and 105, caught by no testbench.

The top's survivors are run 55's five (1, 13, 94, 102 and 103) and a new
one:

.. code-block:: text

   survivor 109 (control): rtl/lib/sync_word.sv:46: u_port0.u_port_config.u_data_sync.settled stuck at 1

With ``settled`` held at 1 in every settled word the skewed cfg_data bench
fails at 696 of 5,360 points, the number at which the receivers before the
repair fail. The sign-off command runs only the locked benches, so it
still counts every survivor above.
