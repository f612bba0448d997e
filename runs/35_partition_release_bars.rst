==================================================
Run 35: release bars on the partition of run 31
==================================================

The release run of release 1.1 (run 31) skipped the sign-off command's
release bars, because its hand-off step failed, so no release bar had ever
been applied to this design. Run 35 applies them to the partition alone, on
the databases of run 31 (the clone of that run, commit ``5f75fa8`` with the
recorded ``runs/signoff.csv``), to learn what they cost and whether the
partition meets them::

   signoff run signoff/bma_port.toml -j 6 --release --out build/signoff-release-probe/bma_port

1. Result
=========

The run gave ``SIGNOFF PASS bma_port: 28 passed`` in 2,969 s, against
3,140 s for the plain run of run 31 at the same job count. It made every
check of the plain run and the record check, which compared 15 figures
with ``runs/signoff.csv`` and passed all of them. The longest checks were
the same as in the plain run (``sdc``, ``clocks``, ``constrained`` and
``exceptions``, ending at 2,958 s).

The command refuses ``--release`` together with ``--record`` (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``). A release therefore needs a plain run that records its
figures and then a second whole run with the bars. That is why the release
bars became a target of their own (``make release``) after the sign-off
run, rather than a last step of it.

2. Not run
==========

The top's release bars were not run. The hand-off pending row that stood
at the time was a row of the project's own, which the sign-off command
does not read.
