==============================================
Run 38: release bars on the top of release 1.2
==============================================

After the partition's release bars (run 37), the top's were applied to the
databases of the sign-off run of release 1.2 (run 36), in the same clone of
``0bbf932`` and with the figures that run had recorded in
``runs/signoff.csv``::

   signoff run signoff/bma_top.toml -j 8 --release --out build/signoff-release/bma_top

The run took 3,730 s of wall time (at most 14.6 GB resident) and gave::

   SIGNOFF PASS bma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check passed 17 of 17 items: each of the top's 15 figures in
``runs/signoff.csv`` agreed with the run, and no figure was missing from
either side. Its levels check passed against the partition's run in
the same build folder. The main figures equal those of run 36, as given in
the following table.

=====================  ==================  ==================
Figure                 Run 36              Run 38
=====================  ==================  ==================
Checks passed          29                  30 (with record)
Setup / hold slack     +1.9 / +6.9 ps      +1.9 / +6.9 ps
Power                  612.3 mW            612.3 mW
Timed endpoints        83,027              83,027
Synthesized cells      40,986              40,986
=====================  ==================  ==================

With runs 37 and 38 both halves of ``make release`` have passed on the
databases of run 36. They were run one after the other by hand, with the
command above for each level, and not as ``make release``, because the
clone's ``Makefile`` predates ``1591f83``, which lets ``make release``
accept the recorded ``runs/signoff.csv`` as the only local change.
