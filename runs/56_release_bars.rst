======================================================
Run 56: release bars of the ring-reset repair, started
======================================================

After the sign-off run of the ring-reset repair (run 55) had passed, ``make
release SIGNOFF_JOBS=8`` was started at 22:43 UTC in the same clone of
``2cf9dc5`` on the same databases. The target accepted the steps file of run
55 (its own steps file names the commit ``2cf9dc5-dirty``, because the
sign-off steps had written their figures to ``runs/signoff.csv``) and
applied the release bars of the sign-off command to each level in turn.

========================  ========  ========
Step                      Verdict   Seconds
========================  ========  ========
release_bma_port          PASS      2,791
release_bma_top           running
========================  ========  ========

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bma_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's record check compared its figures with ``runs/signoff.csv``
of run 55 and passed every item. The top's bars had run 54 minutes at
00:25 UTC, with its gate simulation, IR drop and routing checks passed and
its constraint audits, DRC and mutants still running, when this record was
written. Their result is not known, so release 1.4 stays the last released
design.
