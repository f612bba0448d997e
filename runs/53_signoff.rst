=================================================
Run 53: sign-off of the configuration-load repair
=================================================

Run 53 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clone of commit
``7f477c6``, in the build folder of run 52. The stages whose inputs changed
were rebuilt: the routed repair of both levels (the partition's came out
equal byte for byte, so its later stages were kept) and the top from its
routed repair to GDS. A CI trial of commit ``61daeb7`` (fresh clone, empty
HOME, THREADS=8), whose flow files equal those of ``7f477c6``, built both
levels from an empty folder into ``12_eco.odb`` and ``13_final.odb`` files
equal to run 53's byte for byte, and passed 9 of 9 steps. Part of the
partition's sign-off ran beside that trial, which made it slower.

1. Steps
========

The steps of the run are given in the following table.

=====================  ========  ========
Step                   Verdict   Seconds
=====================  ========  ========
build                  PASS      562
signoff_bma_port       PASS      2,493
signoff_bma_top        PASS      4,313
check-clock-tree       PASS      53
check-flat-timing      PASS      444
check-layout           PASS      24
check-scan             PASS      4
check-reset-x          PASS      4
check-equivalence      PASS      59
check-clock-mux        PASS      24
check-clock-mux-timed  PASS      246
handoff                FAIL      589
signoff                FAIL      8,815
=====================  ========  ========

.. code-block:: text

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels give SIGNOFF PASS and every own check passes, but the hand-off
step fails, so the run fails and the release bars were not run on it.

The top's constraint audits took 60.8 minutes in func_full, 60.6 in
func_reduced and 55.5 in scan_shift, by the file times of their scripts and
results, while the DRC deck and the mutants ran beside them. The slowest
took 34% of the 180 minutes that patience 3 gives.

2. Figures
==========

The figures that moved from the sign-off run of release 1.4 (run 48) are
given in the following table.

========================================  ===============  ===============
Figure                                    Run 48           Run 53
========================================  ===============  ===============
bma_port setup / hold at sign-off         +33.7 / +5.8     +21.3 / +7.5
bma_port placed cells                     98,251           98,689
bma_port cell area                        15,042 um2       15,160 um2
bma_port power                            87.02 mW         88.69 mW
bma_port IR drop VDD / VSS                0.30% / 0.27%    0.29% / 0.27%
bma_port SLVT share                       10.1%            13.1%
bma_port mutants, all / control           96.7% / 90.0%    93.3% / 90.0%
bma_port synthesized cells                83,253           83,088
bma_top setup / hold at sign-off          +4.4 / +7.5      +2.6 / +3.0
bma_top routed timing of the flow         +3.8 / +7.5      +2.4 / +2.4
bma_top flat timing setup / hold          +3.6 / +4.0      +3.0 / +1.7
bma_top power with the partitions         606.0 mW         612.1 mW
bma_top IR drop VDD / VSS                 1.61% / 1.90%    1.61% / 1.90%
bma_top cell area                         11,646 um2       11,312 um2
bma_top SLVT share                        11.7%            9.1%
bma_top mutants, all / control            93.3% / 85.0%    93.3% / 85.0%
bma_top synthesized cells                 41,121           41,264
clk_core tree, func (SS)                  57.2 / 455.5 ps  55.4 / 457.5 ps
clk_core tree, scan_shift (SS)            80.6 / 552.9 ps  85.2 / 606.6 ps
Port clock tree (SS)                      39.8 / 230.9 ps  39.1 / 232.0 ps
Channelizer offset, scan_shift            55.0 ps          73.3 ps
========================================  ===============  ===============

The top's worst setup is ``bus_in[203]`` into the west bus stage at SS
(+2.6 ps) and its worst hold ``ch0_data[451]`` into ``u_port0`` in
scan_shift at FF (+3.0 ps). The flat timing reads setup +3.0 ps at SS and
hold +1.7 ps at FF in the functional modes. The channelizer launch lies
within 2.6 ps of the flat register mean in the functional modes (limits
7.1 and 9.4 ps) and within 73.3 ps in scan_shift (limit 80 ps).

3. Mutants
==========

The top's survivors are the five given below. Mutant 103 is caught by the
unit testbench ``tests/config_ring_reset_tb.sv`` (all three of its runs
fail on it), which the sign-off command does not run. Mutant 102 makes the
core load toggle change in every ring cycle without a write, so the core
copy reloads the same ring register. No testbench catches it, because in
simulation without wire delays it changes no output.

.. code-block:: text

   survivor 1 (all): rtl/port/burst_detector.sv:65: ... metric_candidate[22] stuck at 1
   survivor 13 (all): rtl/top/schedule_router.sv:60: gen_port[0].u_writer.rst_n stuck at 1 ...
   survivor 94 (control): rtl/top/event_counter.sv:26: ... count[12] stuck at 0
   survivor 102 (control): rtl/top/ring_node.sv:82: u_ring.core_written inverted
   survivor 103 (control): rtl/top/config_receiver.sv:42: u_ring.u_core_config.alive_seen stuck at 0

The partition's draw changed with its RTL. Its new survivor 1
(``port_config.sv:71``, ``load_waiting | load_now`` inverted) lets a
threshold or floor write held by a window apply only when the rest of the
window has one parity. The crossings unit testbench now writes during
windows that end 0 to 5, 130 and 131 cycles after the load, and all nine
of its runs fail on that mutant and pass on the RTL. Survivor 9
(``reset_sync.sv:28``, the core reset synchronizer's clear stuck at 1) and
the two event-spacing survivors 101 and 105 are not caught by any testbench.

4. Hand-off
===========

The hand-off compares the top's timing view of each mode and corner with
flat timing at the top's clocked ports. Its summary, in ps of slack from the
clock edge at the port, is given below for scan_shift.

.. code-block:: text

   Mode         Corner  Setup view     flat Hold view     flat  Optimism  at
   scan_shift   SS          2581.5   2582.6    -450.5   -450.5      0.53  ring_in min
   scan_shift   TT          2788.2   2789.0    -347.6   -347.6      1.08  scan_in min
   scan_shift   FF          2906.3   2906.7    -290.9   -290.9      0.94  scan_in min
   miss: scan_shift TT: view 1.08 ps optimistic at scan_in min
   FAIL top view against flat timing, 1 misses, optimism limit 1.0 ps

The functional modes read 0.53 ps at most, and the partition's views 0.4 ps
at most at the partition pins. The path was timed again in both sessions at
TT. It runs from ``scan_in[0]`` through a buffer that the design repair added
on the long wire from the pin (``max_length40806``), the port buffer and
three HB1 cells to the head of top chain 0,
``u_bus.u_stage_west.q[1023]``, so no partition view takes part.

==============================  ========  ========
scan_in[0] hold, scan_shift TT  Flat      View
==============================  ========  ========
Arrival at the pin              4.91      5.61
Slew at the pin                 17.39     16.09
Slack                           -309.23   -308.15
==============================  ========  ========

The pin lies at the die's north-west corner (1.07, 327.08 um), while its
port buffer was placed at (1.19, 201.42 um), 126 um away, and the design
repair put the BUFx2 halfway along the wire. The view lumps that wire into a
pin capacitance of 4.64 fF, so the
driving cell of the mode file reads 0.70 ps slower than on the wire itself,
whose resistance shields part of that load. The view's hold table gives the
other 0.39 ps. The miss stands among the open items. Placing the scan_in port buffers at
their pins, as the port buffer step intends, should remove the wire from the
view's reading, and needs a new layout and sign-off run. In
run 48 the head of chain 0 was ``u_bus.u_stage_west.q[1021]``, and the top's
views read 0.48 ps at most.
