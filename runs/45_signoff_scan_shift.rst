==================================================
Run 45: make signoff of d531c42, top sdc in shift
==================================================

Run 45 was the first ``make signoff THREADS=8 SIGNOFF_JOBS=8`` of the
channelizer reference of run 44, on a clean clone of commit ``d531c42`` with
an empty build folder, from 20:25 UTC. It was stopped after the top's
sign-off, which failed one item, and was not run to its end.

1. Steps
========

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
build                     PASS      1,097
signoff_bma_port          PASS      1,589
signoff_bma_top           FAIL      3,084
check-clock-tree          PASS      32
========================  ========  ========

The build reproduced the databases of run 44 (build 3) byte for byte in
their DEF files. The partition gave SIGNOFF PASS with 27 checks. The top
failed one item of 39 in its sdc check::

   FAIL  sdc          38 of 39 items passed, 3074 s
         fail input_delay/scan_shift: ch0_data[0], ch0_data[100], ch0_data[101] and 510 more:
         [0.005025, 3.605] ns against the mean clock arrival at SS (min at most 0, max at least 3.6)

2. Cause
========

In ``scan_shift`` clk_scan clocks the top's own registers as well as the
partitions'. The sign-off command then counts the channelizer delays from
the mean arrival of clk_scan at the top's registers, not from the bare
edge, and the virtual clocks of run 44 launched the streams at the
partitions' mean arrival, 5.0 to 18.0 ps later at the slow corner
(``ch1_data`` at 0.01801 ns). In the functional modes clk_pfp and clk_php
reach no top register, so the command reads those delays as written and
passed them.

The top's ``scan_shift`` constraints count the channelizer inputs from
``at_mean_arrival clk_scan`` again, the reference of release 1.3, and the
flat timing check still holds that launch within 1% of the clk_scan period
of the partitions' registers (28 to 31 ps at FF in run 44). The change is
in commit ``3e8a26f``, whose sign-off run is run 46.

3. Other figures
================

The top's sign-off slack of this run was +3.0 ps setup and +7.3 ps hold,
its power 605.8 mW. Its three constraint audits took 44.4 min
(``func_full``), 44.0 min (``func_reduced``) and 38.1 min (``scan_shift``)
at the slow corner, which the other corners share, against 53.6, 56.3 and
48.0 min in run 40, so the slowest used 25% of the 180-minute time-out.
