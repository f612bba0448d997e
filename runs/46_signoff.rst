===========================================
Run 46: make signoff of 3e8a26f, flat setup
===========================================

Run 46 is the first sign-off run of the changes toward release 1.4 to pass the sign-off command at both levels. Commit
``3e8a26f`` was cloned into a fresh folder with an empty build folder beside
a copy of the locked limits, and ``make signoff THREADS=8 SIGNOFF_JOBS=8``
ran once, uninterrupted, from 22:06 UTC. The commit differs from that of run
45 in the top's ``scan_shift`` constraints, which count the channelizer
inputs from the top's own clk_scan registers again, and in the hand-off's
boundary session. Later commits change only records, documents, the
contract table generator and the pending list.

1. Steps
========

The steps and their verdicts are those of ``build/signoff-make/steps.txt``:

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,008
signoff_bma_port          PASS      1,781
signoff_bma_top           PASS      3,056
check-clock-tree          PASS      31
check-flat-timing         FAIL      278
check-layout              PASS      15
check-scan                PASS      4
check-reset-x             PASS      4
check-equivalence         PASS      38
check-clock-mux           PASS      14
check-clock-mux-timed     PASS      155
handoff                   PASS      380
signoff                   FAIL      6,764
========================  ========  ========

The run failed on the flat timing check alone::

   SS  FAIL setup WNS func_full                          -10.2  floor     0.0  TNS -32.5 ps
   SS  FAIL setup WNS func_reduced                       -10.2  floor     0.0  TNS -32.5 ps

The sign-off command gave::

   SIGNOFF PASS bma_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Figures
==========

The build reproduced the partition of run 45 byte for byte. The figures of
the sign-off run against release 1.3 (run 40) are given in the following
table.

=======================================  ==============  ==============
Figure                                   Run 40          Run 46
=======================================  ==============  ==============
bma_port setup / hold                    +22.3 / +2.6    +33.7 / +5.8
bma_port placed cells                    101,821         98,251
bma_port cell area                       15,425 um2      15,042 um2
bma_port utilization                     70.5%           68.7%
bma_port power                           88.71 mW        87.02 mW
bma_port drop VDD / VSS                  0.28% / 0.29%   0.30% / 0.27%
bma_port mutants (all / control)         96.7% / 85.0%   96.7% / 90.0%
bma_top setup / hold                     +1.9 / +6.9     +3.8 / +7.5
bma_top power                            612.3 mW        606.0 mW
bma_top slowest constraint audit         56.3 min        43.7 min
=======================================  ==============  ==============

Over the four partitions the change saves 14,280 placed cells, 1,532 um2
of cells and 6.8 mW. The top's constraint audits took 43.0 min
(``func_full``), 43.7 min (``func_reduced``) and 38.9 min (``scan_shift``)
at the slow corner, which the other corners share, so the slowest used 24%
of the 180-minute time-out that patience 3 gives.

The flow's own routed timing of the top read -10.0 ps setup at bus outputs
of the east bus stage, behind hold padding::

   eco: func_full     after  setup_wns_ps    -10.0  hold_wns_ps      7.5

The sign-off timing of the same database read +3.8 ps worst, on
``bus_in[67]``, and passed every mode and corner. The flat timing check,
which takes its reference registers from a session of the top on the
partition views, read the bus outputs at -10.2 ps like the flow. The cause
of the difference from the sign-off timing was not examined in this run;
run 50 found it in the timers' reading of the output budget's reference
pin. Run 47 takes
the padding cells of such paths on to BUFx2 in the routed repair, which
clears the flow's and the flat check's miss, and that step is now in the
flow.

3. Not run
==========

The release bars (``make release``) were not run, and the sign-off run of
the commit that holds the routed repair's new step has not been made.
