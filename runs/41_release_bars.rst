===================================
Run 41: release bars of release 1.3
===================================

After the sign-off run of release 1.3 (run 40) had passed, ``make release
SIGNOFF_JOBS=8`` ran in the same clone of ``f5da16e`` on the same
databases, from 13:10 to 14:37 UTC. The target checked that the steps file
of run 40 names the commit and ends in a pass, and that the work tree holds no
local change, and then applied the release bars of the sign-off command to
each level in turn. Its steps file (``build/signoff-release/steps.txt``)
reads as given in the following table.

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
release_bma_port          PASS      2,015
release_bma_top           PASS      3,200
release                   PASS      5,215
========================  ========  ========

The sign-off command gave::

   SIGNOFF PASS bma_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared the level's figures with ``runs/signoff.csv``
and passed every item (15 of 15 at the partition, 17 of 17 at the top).
This is the first time that ``make release`` itself has run to its end.
Release 1.2 met the same bars in two runs by hand (runs 37 and 38).

The partition's control mutants gave 90.0% here, against 85.0% in run 40
on the same databases: the proof of mutant 101 finished within its CPU
limit this time and the command drew another mutant in its place, as in
run 36 (section 3 of run 40).
