===================================
Run 49: release bars of release 1.4
===================================

After the sign-off run of release 1.4 (run 48) had passed, ``make release
SIGNOFF_JOBS=8`` ran in the same clone of ``07d5d99`` on the same
databases, from 02:32 to 04:00 UTC. The target checked that the steps file
of run 48 names the commit and ends in a pass, and that the work tree holds
no local change but the figures that the sign-off steps wrote to
``runs/signoff.csv`` (its steps file names the commit ``07d5d99-dirty`` for
that reason), and then applied the release bars of the sign-off command to
each level in turn. Its steps file (``build/signoff-release/steps.txt``)
reads as given in the following table.

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
release_bma_port          PASS      1,929
release_bma_top           PASS      3,297
release                   PASS      5,226
========================  ========  ========

The sign-off command gave::

   SIGNOFF PASS bma_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared the level's figures with ``runs/signoff.csv``
of run 48 and passed every item (15 of 15 at the partition, 17 of 17 at
the top). With run 48, both halves of the release bars of release 1.4
passed on one set of databases. The pending list of this commit held only
the flow gate's rows; the 'tool:' row of run 50 was added after it.
