=====================================
Run 12: CI in a fresh clone
=====================================

Run 12 is ``bash .ci/run`` on commit ``d44f06c`` in a fresh clone with an
empty home folder and ``THREADS=4``, while other runs shared the machine. It
is the first CI run whose flow goes through detailed routing at both levels.
Every step passed.

The steps and their times are given in the following table.

==================  ======  =========================================================
Step                Time    Verdict
==================  ======  =========================================================
bma_port function   33 s    PARTIAL: design pass; bench and mutants open (listed)
bma_top function    780 s   PARTIAL: design and bench pass; mutants open (listed)
flow                1017 s  synthesis to detailed routing, floorplan check 0 failed
bma_port early      155 s   PARTIAL: placement, constrained, exceptions, sdc pass
bma_top early       195 s   PARTIAL: placement, constrained, exceptions, sdc pass
==================  ======  =========================================================

The lock check printed N/A in this clone only, because the clone has no
locked limits beside it. The placed and routed figures of the fresh build
are given in the following table, in ps at the slow corner with 5% OCV.

========  =====================  ============  ============  ==========
Level     Stage                  func_full     func_reduced  scan_shift
========  =====================  ============  ============  ==========
bma_port  placed setup WNS       +26.8         +101.6        +146.5
bma_top   placed setup WNS       +43.0         +43.0         +430.1
bma_port  routed setup / hold    +43.8 / -11.7
========  =====================  ============  ============  ==========

Both levels routed with no router DRC violation, no unrouted net, no wiring
fault and no antenna violation (``reports/12_detail_route.txt``). The
synthesized partition has 82,336 cells (11,906 um2) and the top 41,022.

The routed hold miss of the partition is the flow's own timing report of
the main mode; the multi-mode repair of run 11 met hold in every mode on
the same stages. In the run table the partition's row gives its routed figures and the
top's row its placed setup slack, because the CI flow does not time the
routed top. Power, IR drop and the whole sign-off run were not part of this
run.
