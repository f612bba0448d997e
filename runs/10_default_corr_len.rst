======================================
Run 10: the partition at CORR_LEN = 16
======================================

Run 10 is ``make ci-flow`` in a copy of the work tree without the CORR_LEN
setting on the command line, so that the partition takes the RTL default of
16. Synthesis gave 112,831 cells, and global placement stopped:

::

   [INFO GPL-0019] Utilization:                   460.004 %
   [ERROR GPL-0301] Utilization 460.004 % exceeds 100% in region top-level.

The outline is sized for CORR_LEN = 6. At 16 the guides fill to 70% and the
rest of the logic finds no room outside them. The flow, and CI with it, needs
the RTL default set to 6.
