=================================================================
Run 52: layout of the configuration-load repair, and a setup miss
=================================================================

Commit ``07a1aee`` changed the RTL for review case D11. The estimator takes
mu0 and lambda_shift in the first cycle of each slot, the ring node clears
the load toggles one clk_ring cycle after ring_alive falls, and a partition
load that waits for a trailer is dropped when ring_alive falls. Run 52 is
``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
``3291b5d`` with an empty build folder. It was stopped after its build step
(1,460 s), because the routed top missed setup.

A first start of the same run with THREADS=6 was stopped at the top's global
route. Its partition databases, from synthesis to ``13_final.odb``, equal
run 52's byte for byte, so the partition's flow does not depend on the
thread count between 6 and 8.

1. Synthesis
============

The synthesized counts are given in the following table.

=========  ======================  ===========================
Level      Run 48 (``07d5d99``)    Run 52 (``3291b5d``)
=========  ======================  ===========================
bma_port   83,253 cells            83,088 cells
bma_top    41,121 cells            41,264 cells, 10,587 flops
=========  ======================  ===========================

2. Routed timing
================

The flow's routed timing (ps, worst over the three modes) is given in the
following table.

=========  ===============  ===============
Level      Run 48           Run 52
=========  ===============  ===============
bma_port   +33.3 / +5.9     +21.3 / +7.5
bma_top    +3.8 / +7.5      -5.8 / +2.4
=========  ===============  ===============

The top's miss is one register path in both functional modes:

.. code-block:: text

   u_estimator.u_sequencer.slot[4]$_SDFFE_PP0P_/CLK   463.1 (clock arrival)
   ...  _059366_/Y (NAND4xp25_ASAP7_75t_R)           983.0
   ...  _059368_/Y (OAI22xp33_ASAP7_75t_L)          1097.9
   u_estimator.u_packer.word_peak[4]$_DFFE_PP_/D    1098.0 arrival
   clock arrival 387.2, reconvergence +35.1, setup -17.8
                                                      -5.8 slack (VIOLATED)

The slot counter selects the port's trailer for the peak field, so its
bits drive a large buffer tree, and the packer's register is clocked 76 ps
before the counter. The path has no hold padding, so the routed repair's
trade of delay cells for setup left it as it was.

3. Fix
======

The routed repair now takes the logic cells of a register path that still
misses setup after the trade one threshold faster (R to L to SL), one cell
at a time from the endpoint back, while every path through the cell keeps
10 ps of hold. A swap keeps footprint and pins, so it needs no placement or
routing. On run 52's top it swapped two cells of the path above
(``_059368_`` L to SL and ``_059366_`` R to L) and no step was taken back.
The routed top then read setup +2.4 ps (``bus_in[203]`` into the west bus
stage, unchanged by the swap) and hold +6.2 ps in the functional modes and
+2.4 ps in scan_shift. The partition misses nothing, so its routed repair
is unchanged byte for byte. Run 53 signs off the result.
