====================================================
Run 37: release bars on the partition of release 1.2
====================================================

After the sign-off run of release 1.2 (run 36) had passed, the release bars
were applied to its partition, on the same databases and with the figures
that run had just recorded in ``runs/signoff.csv`` (the clone of
``0bbf932``)::

   signoff run signoff/bma_port.toml -j 8 --release --out build/signoff-release/bma_port

The run gave ``SIGNOFF PASS bma_port: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults`` in 1,788 s. Its record check
compared 15 figures with ``runs/signoff.csv`` and passed all of them.

This is the partition's half of ``make release``, run by hand because the
time left did not allow the top's half, a second whole run of about 97
minutes. The top's release bars were not run, so ``make release`` has not
been run on release 1.2.
