=====================================================
Run 26: pulse count of the timed port clock mux at SS
=====================================================

In run 24 ``check-clock-mux-timed`` failed on the release build (commit
``5d5e1ce``). At SS all 16 runs of the partition's port clock mux ended in
``BENCH FAIL``, each on the same message, while every FF run and both
corners of the three static muxes passed. No pulse width or switch time was
over its limit. Run 26 reads the waveforms of one failing window, finds the
fault in the testbench's count window, corrects the count and runs the check
again on the release build's routed databases.

1. Failure
==========

The count check follows each switch and each port reset once the new source
has passed its first pulse. It opens the window at a fall of that source and
closes it at the twelfth fall after, and every rise of the source in the
window must give one pulse at the mux output. The release runs reported the
following lines, 586 times over the 16 SS runs and 36 times in seed 1 from
all ones (the log prints the first 20).

::

    ERROR at 186986.063 ps: 11 clk_pf edges gave 12 pulses at the mux output
    ERROR at 371066.678 ps: 11 clk_pf edges gave 12 pulses at the mux output
    pulses checked 1951 at the mux output, 1951 at the leaf, errors 36
    BENCH FAIL

A copy of the bench with no print limit gave the same message for all 586
errors, and for every window on clk_pf at SS. No window on clk_ph or
clk_scan failed, and no pulse at either point failed the edge matching.

2. Waveforms
============

Seed 1 from all ones was run again at SS on copies of the release run's cone,
cell models and SDF, with a waveform dump of the cone and the bench's two
read times printed. The window after the switch from clk_scan to clk_pf near
160 ns is given in the following table. The other clock of the switch is
clk_scan. The clk_ph enable stayed low from 126.3 ps on, and its gate output
did not change in this window.

===========  ================================  ================================================
Time (ps)    Signal                            Event
===========  ================================  ================================================
160,465.9    ``scan_mode``                     falls, clk_pf selected
175,614.9    clk_scan                          falls, end of its last pulse
175,765.8    mux output                        falls, last clk_scan pulse ends
175,773.6    clk_scan enable (``_024071_``)    falls
177,058.4    clk_pf enable (``_024070_``)      rises, 131.7 ps after a clk_pf fall
177,058.4    clk_pf gate latch                 opens while clk_pf is low
177,281.2    clk_pf                            rises
177,353.1    clk_pf gate output                rises
177,376.0    mux output                        rises, first clk_pf pulse (94.8 ps path)
178,344.7    clk_pf                            falls, the window opens
178,699.2    clk_pf                            rises
178,719.7    bench                             reads both counts (fall + 373.0 + 2 ps)
178,794.0    mux output                        rises, pulse of the rise at 178,699.2
179,185.1    mux output                        falls, this pulse is counted
186,852.7    clk_pf                            twelfth fall, the window closes
186,984.1    mux output                        falls, last pulse of the window
186,986.1    bench                             reads both counts, 11 rises and 12 pulses
===========  ================================  ================================================

Between the two falls that bound the window clk_pf rose 12 times and the mux
output rose 12 times, each rise 94.8 ps and each fall 131.4 ps after its
source edge, as the SDF gives. The enables changed only with the clock gates
closed, no pulse was cut and none was added. The extra pulse is therefore not
real.

3. Cause
========

The bench read the source count and the pulse count at the same time, one
path fall delay after the opening fall. It took the longer of the mux output
and the leaf fall delays. At SS the leaf fall delay of clk_pf is 373.0 ps,
which exceeds the 354.5 ps low phase, so the next rise (20.5 ps before the
read) was counted before the window while its pulse fell inside it. The
mux output delays (131.4 ps at SS, 76.3 ps at FF) and the other sources'
leaf delays stay below their low phases, which is why only clk_pf at SS
failed. The release partition has eight tree buffers between the mux and the
leaf register, one more than the build of run 19, which passed.

4. Fix
======

The count now refers every pulse to its own source edge. The source count is
read at the two falls that bound the window, and the pulse count one mux
output fall delay (plus 2 ps) after each of them. A pulse is then counted
exactly when its source rise lies between the two falls, whatever the leaf
delay. This holds while the mux output fall delay is shorter than one source
period. The criterion itself, one pulse for every rise, is unchanged.

5. Results
==========

The whole check was run again by ``make check-clock-mux-timed
CHECK_STAGE=final CHECK_THREADS=3`` on the release build's databases
(extraction, SDF and all simulations, in 3 min 29 s). The SDF of the
partition was the same as in run 24, and every pulse width, switch time and
restart time equals that of run 24, since the fix moves no stimulus. The
results are given in the following table.

=====================================  ==========================  ==========================
Figure                                 Run 24 (release bench)      Run 26 (corrected count)
=====================================  ==========================  ==========================
port mux runs at SS                    0 of 16 pass, 586 errors    16 of 16 pass, 0 errors
port mux runs at FF                    16 of 16 pass               16 of 16 pass
static mux runs, SS and FF             6 of 6 pass                 6 of 6 pass
pulses checked at SS, mux output       30,864                      30,864
timing checks at SS                    not judged (bench failed)   10 to 18 a run, all listed
shortest clk_pf low at the leaf, SS    299.3 ps                    299.3 ps (354.5 less 55.2)
slowest clk_pf to clk_ph switch, SS    3.95 ns                     3.95 ns (limit 7.54 ns)
slowest clk_ph to clk_pf switch, SS    3.84 ns                     3.84 ns (limit 7.54 ns)
check verdict                          FAIL                        PASS
=====================================  ==========================  ==========================

The check's bad input of run 19 was repeated with the corrected bench: a copy
of the release partition netlist with the clk_pf clock gate
(``u_port_clock_mux.u_pf_gate.u_icg``) written as an AND2x2 cell, with the
gate's delays. All 32 port runs failed, on 190 high pulses at the mux output
and 190 at the leaf that did not end with their source's next fall, the
shortest 29.6 ps. The clk_core mux of the partition passed at both corners.

6. Weaknesses and what was not checked
======================================

The count check was not seen to fail on a netlist that drops or adds a whole
pulse in steady state, because the AND gate fails through cut pulses. An
added pulse also fails the edge matching, but a dropped pulse is caught by
the count alone. The waveforms of one seed and one window were read. The
leaf pulses are only compared with the mux output pulses in total at the end
of each run. The weaknesses listed in run 19 stand. The table of runs in
``runs/signoff.csv`` and the record of run 24 were not changed.
