====
Runs
====

Each run below was made with the Makefile of its time, at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derates, on the mode constraints of
``constraints/``. Up to run 10, clocks were ideal, CORR_LEN = 6 was passed
to the partition's synthesis on the make command line while the RTL default
was still 16, and the overflow is the final density overflow of global
placement. Runs 11 and 12 go through the clock tree and detailed routing,
and their DRC count is the router's.

1. Run table
============

The runs are listed in the following table. Slack is in ps, worst over the
three modes, and area is the placed standard-cell area in um2 (synthesis
area for runs 01 and 02). Each record is a file of this folder.

===  ========  =============  ======  ==========  ========  ========  ===  ======  =======================
Run  Level     Stage reached  WNS     TNS         Hold WNS  Overflow  DRC  Area    Record
===  ========  =============  ======  ==========  ========  ========  ===  ======  =======================
01   bma_port  synthesis      -152.1  -182,956.0                           22,382  01_corr_len.rst
02   bma_port  synthesis                                                   11,565  01_corr_len.rst
03   bma_port  placement      +46.4   0           -9.7                n/a  13,677  03_partition_guides.rst
04a  bma_top   placement      -726.6  -151,833.1  -7.3                n/a          04_top_bus.rst
04d  bma_top   placement      -456.3  -35,273.2   -7.3                n/a          04_top_bus.rst
05   bma_port  placement      +21.4   0           -9.4      0.097     n/a  13,885  03_partition_guides.rst
06   bma_top   placement      -454.6  -8,343.4    -7.3      0.088     n/a  10,381  06_first_full_flow.rst
07   both      check                                                               07_floorplan_check.rst
08   bma_top   placement      -453.7  -3,476.6    -7.9      0.089     n/a  10,266
09   bma_port  placement      +37.3   0           -9.4      0.097     n/a  13,902  09_fresh_checkout.rst
09   bma_top   placement      -454.1  -14,763.7   -7.9      0.089     n/a  10,137  09_fresh_checkout.rst
10   bma_port  placement      failed                                               10_default_corr_len.rst
11   bma_port  routing        +15.8   0           +5.5      0         0    14,810  11_partition_route.rst
12   bma_port  routing        +43.8   0           -11.7               0            12_ci_trial.rst
12   bma_top   routing        +43.0   0                               0            12_ci_trial.rst
13   bma_port  sign-off       +21.1               +5.4                0    14,724  13_partition_signoff.rst
14   bma_top   routing        -8.0    -34.0       -152.8    0         0            14_top_route.rst
15   bma_port  routing        +12.1   0           +6.0                0    15,056  15_channelizer_hold.rst
16   bma_port  sign-off       +16.2               -0.5      0         0    15,207  16_full_pass.rst
16   bma_top   sign-off       -3.5    -117.0      +6.0      0         0    11,296  16_full_pass.rst
17   bma_top   drc, ir        +10.0   0           +1.3      0         0            17_top_grid.rst
18   both      hand-off                                                            18_handoff.rst
19   both      check                                                               19_clock_mux_timed.rst
20   bma_top   routing        +10.0   0           +1.3                0
21   bma_top   slack, elec.   +4.6    0           +6.9      0         0    11,729  21_top_clocks.rst
22   bma_port  slack, elec.   +16.7               -2.2                0    15,439  22_closure_build.rst
22a  bma_top   slack, elec.   +7.8    0           +7.5                0    11,711  22_closure_build.rst
22b  bma_top   slack, elec.   +1.9    0           +6.7                0    12,030  22_closure_build.rst
23   bma_port  slack, elec.   +16.2   0           +2.2                0    15,495  23_partition_hold.rst
24   bma_port  sign-off       +16.2   0           +2.2      0         0    15,409  24_release.rst
24   bma_top   sign-off       -10.4   -1,838.0    +6.0      0         0            24_release.rst
25   bma_top   slack, elec.   -10.3   -1,811.0    +6.0                0            25_top_slew_setup.rst
26   bma_port  check                                                               26_clock_mux_count.rst
27   both      hand-off                                                            27_handoff_scan_in.rst
28a  bma_port  routing        +16.8   0           +2.4                0    15,533  28_supply_pins.rst
28a  bma_top   slack, ir      -0.8    -1.2        +6.8                0            28_supply_pins.rst
28b  bma_port  routing        +16.8   0           +2.4                0    15,535  28_supply_pins.rst
28b  bma_top   slack, elec.   +8.2    0           +7.3                0            28_supply_pins.rst
29   both      check                                                               29_flat_reference.rst
30   bma_port  routing, ir    +17.5   0           +3.0                0            30_partition_feed.rst
30   bma_top   slack, elec.   +4.7    0           +8.2                0            30_partition_feed.rst
31   bma_port  sign-off       +17.2   0           +2.4      0         0    15,448  31_release.rst
31   bma_top   sign-off       +7.2    0           +8.6      0         0            31_release.rst
32   bma_top   slack, elec.   +7.2    0           +8.6                0    11,841  32_scan_balance.rst
33   bma_top   bench                                                               33_top_bench_simulators.rst
34   bma_port  hand-off       +22.2   0           +2.6                0    15,513  34_clock_root_trade.rst
34   bma_top   hand-off, drc  +1.8    0           +6.9                0            34_clock_root_trade.rst
35   bma_port  release bars   +17.2   0           +2.4      0         0    15,448  35_partition_release_bars.rst
36   bma_port  sign-off       +22.3   0           +2.6      0         0    15,425  36_release.rst
36   bma_top   sign-off       +1.9    0           +6.9      0         0            36_release.rst
37   bma_port  release bars   +22.3   0           +2.6      0         0    15,425  37_partition_release_bars.rst
38   bma_top   release bars   +1.9    0           +6.9      0         0            38_top_release_bars.rst
39   bma_port  finish, part.  +22.2   0           +2.6                0    15,425  39_partition_supply_pins.rst
40   bma_port  sign-off       +22.3   0           +2.6      0         0    15,425  40_release.rst
40   bma_top   sign-off       +1.9    0           +6.9      0         0            40_release.rst
41   bma_port  release bars   +22.3   0           +2.6      0         0    15,425  41_release_bars.rst
41   bma_top   release bars   +1.9    0           +6.9      0         0            41_release_bars.rst
42   bma_top   sdc audit                                                           42_audit_time.rst
43   bma_top   hand-off                                                            43_top_views.rst
44   bma_port  slack, elec.   +33.7   0           +5.8                0            44_channelizer_reference.rst
44   bma_top   slack, elec.   +3.0    0           +7.3                0            44_channelizer_reference.rst
45   bma_port  sign-off       +33.7   0           +5.8      0         0    15,042  45_signoff_scan_shift.rst
45   bma_top   sign-off       +3.0    0           +7.3      0         0            45_signoff_scan_shift.rst
46   bma_port  sign-off       +33.7   0           +5.8      0         0    15,042  46_signoff.rst
46   bma_top   sign-off       +3.8    0           +7.5      0         0            46_signoff.rst
47   bma_top   routing        +3.8    0           +7.5                0            47_hb1_trade.rst
48   bma_port  sign-off       +33.7   0           +5.8      0         0    15,042  48_signoff.rst
48   bma_top   sign-off       +4.4    0           +7.5      0         0            48_signoff.rst
49   bma_port  release bars   +33.7   0           +5.8      0         0    15,042  49_release_bars.rst
49   bma_top   release bars   +4.4    0           +7.5      0         0            49_release_bars.rst
50   bma_top   timing                                                              50_output_reference.rst
51   bma_top   timing         +4.4    0           +7.5                               51_output_reference_again.rst
52   bma_port  routing        +21.3   0           +7.5                0    15,248  52_config_loads_layout.rst
52   bma_top   routing        -5.8    -5.8        +2.4                0            52_config_loads_layout.rst
53   bma_port  sign-off       +21.3   0           +7.5      0         0    15,160  53_signoff.rst
53   bma_top   sign-off       +2.6    0           +3.0      0         0            53_signoff.rst
54a  bma_top   routing        +2.9    0           +6.8                0            54_ring_reset_layout.rst
54b  bma_top   routing        +1.1    0           +7.8                0            54_ring_reset_layout.rst
54c  bma_top   routing        +8.2    0           +6.0                0            54_ring_reset_layout.rst
54d  bma_top   routing        +3.2    0           +7.3                0            54_ring_reset_layout.rst
55   bma_port  sign-off       +21.3   0           +7.5      0         0    15,160  55_signoff.rst
55   bma_top   sign-off       +3.1    0           +7.3      0         0            55_signoff.rst
56   bma_port  release bars   +21.3   0           +7.5      0         0    15,160  56_release_bars.rst
56   bma_top   release bars                                                        56_release_bars.rst
57a  bma_port  routing        +17.5   0           +6.7                0            57_settled_word_layout.rst
57a  bma_top   routing        +10.2   0           -1.0                0            57_settled_word_layout.rst
57b  bma_port  routing        +18.5   0           +7.4                0    15,299  57_settled_word_layout.rst
57b  bma_top   routing        +11.3   0           +7.7                0            57_settled_word_layout.rst
58   bma_port  sign-off       +18.7   0           +7.4      0         0    15,211  58_signoff.rst
58   bma_top   sign-off       +10.7   0           +7.7      0         0            58_signoff.rst
===  ========  =============  ======  ==========  ========  ========  ===  ======  =======================

Run 20 is the CI trial of the grid of run 17 (commit ``b43a929``, a fresh
clone with THREADS = 8): the flow's routed timing of the top with 0 router
violations, and every CI step passed in about 28 minutes. It has no record of
its own.

Run 22 rebuilds both levels on the step detection RTL, and run 22b rebuilds
its top from the tree stage with the tree's estimates forecast from the
extraction rules, which was not kept. Their slack is that of the sign-off run.

Run 24 is the release run of commit ``5d5e1ce``. Its slack is that of the
sign-off runs, except the top's hold, which is the flow's routed timing.

Run 25 reruns the top of run 24 from its routed repair with the slew and
reading-order fixes. Runs 26, 27 and 29 rerun own checks on the databases of
run 24. Run 33 runs the top testbench on the RTL alone. Run 34 rebuilds both levels
with the partition feed of run 30, the partition's clk_scan root at its pin
and the setup trade of the routed repair; its slack is the flow's routed
timing, and its top passed the sign-off command's DRC group. Run 35 applies
the release bars to the partition of run 31, and run 36 is the sign-off run
of release 1.2 from a clean clone, whose slack is that of the sign-off runs.
Run 37 applies the release bars to the partition of run 36. Run 28a rebuilds both levels with the grown partition and its supply
pin pieces, and run 28b rebuilds them again with the changes of run 25. The
partition slack of runs 28a and 28b is the flow's routed timing. Run 30 is
an attempt on the partition's supply feed that is not in the flow. Run 31
is the release run of release 1.1, with the top rebuilt from its tree stage
on ``5f75fa8`` during the run, and its slack is that of the sign-off runs.
Run 38 applies the release bars to the top of run 36. Run 39 rebuilds the
partition of run 36 from its routed repair with its supply pins at the
top's via stacks and runs some checks of the sign-off command on it; its
slack is the flow's routed timing. Run 40 is the sign-off run of release
1.3 from a clean clone, whose slack is that of the sign-off runs. The CI
trial of ``d210412``, whose code equals that of run 40, passed 9 of 9
steps in about 29 minutes from a fresh clone with an empty HOME. Run 41
is ``make release`` on the databases of run 40. Run 43 is ``make handoff``
with the top's abstract and timing views on the databases of run 40.

Run 01 is the synthesis estimate of the RTL of its time. The placement
logs of runs 03 and 04 were overwritten by later runs, so their overflow
and the area of run 04 were not kept. In runs 04d, 06, 08 and 09 the worst path
is the clk_core to clk_ring crossing into the port-alive synchronizers,
which the top constraints do not bound yet. The worst clk_core path of run
06 misses by 59.0 ps in the estimator. Run 08 repeats run 06 after a
clean-up of the Makefile, on the RTL of 22:40 UTC. The partition netlist and
placement came out the same, and the top (40,046 synthesized cells) misses
clk_core by 71.0 ps in the estimator lane. Run 09 is the flow as it stands
now, repeated in a fresh copy of the work tree with the same figures.

2. Slack by mode
================

The placed slack of run 09 by mode is given in the following table, in ps
(``reports/8_summary_<mode>.txt`` of each level).

========  ============  =========  =========  ========  =========
Level     Mode          Setup WNS  Setup TNS  Hold WNS  Hold TNS
========  ============  =========  =========  ========  =========
bma_port  func_full     +37.3      0          -7.4      -3,044.7
bma_port  func_reduced  +102.5     0          -7.4      -3,044.7
bma_port  scan_shift    +150.8     0          -9.4      -3,127.1
bma_top   func_full     -454.1     -14,763.7  -7.3      -15,813.8
bma_top   func_reduced  -454.1     -14,763.7  -7.3      -15,813.8
bma_top   scan_shift    +175.6     0          -7.9      -15,821.7
========  ============  =========  =========  ========  =========

Hold is not repaired before the clock tree, so its misses are expected at
this stage.
