=============================================
Run 15: channelizer hold inside the partition
=============================================

Run 15 rebuilds the partition from synthesis after two faults that the
whole sign-off run of the partition (run 13) and the routed top (run 14)
had shown. Its figures come from the flow's routed timing
(``reports/14_summary_<mode>.txt``) of commit ``68d393b``.

1. Cause
========

The top times the channelizer inputs from its own ``clk_pf<p>`` port,
because no top register sees them, while the partition views asked for hold
against port registers that sit about 200 ps (fast corner) to 340 ps (slow
corner) down the partition tree. The partition had counted the same inputs
from the mean register arrival, so neither level closed that hold. The
routed top missed it by 152.8 ps on all 2,052 feedthroughs:

::

   hold/func_full/FF: -0.15281 ns (at least 0), ch0_data[365] to u_port0/ch_data[365];
   2052 of 26040 endpoints miss

Run 13 also found 26 partition inputs (``cfg_data``, ``ring_alive``,
``win_grant`` and others) that met logic with no buffer between.

2. Fix
======

The partition now counts the channelizer delays from the port clock edge at
its pin, at most 48% of the period after it and at least 8 ps before it, as
derived in the port budgets document. A chain of delay cells behind each
input buffer takes the hold, and every partition input drives one buffer at
its pin. The chain must meet hold at the fast corner and setup at the slow
one together, so its cells must slow down between the corners by no more
than about 2.5 times. The attempts are given in the following table (slack
in ps, routed, flow's timing, func_full).

======  ==========================================  ==========  =============  ===========
Try     Chain and budget                            Setup WNS   Channel setup  Channel hold
======  ==========================================  ==========  =============  ===========
a       6 HB4 RVT, 55% / -2%                        -232.2      -232.2         +4.8
b       8 HB4 SLVT, 50% / -14.2 ps                  -50.9       -50.9          +5.8
c       8 HB4 SLVT, 48% / -8 ps                     -20.8       -20.8          +34.7 (a)
d       as c, hold scope in repair_hold only        -24.5       -24.5          +7.4
e       7 HB4 SLVT                                  -23.2       -23.2          +7.9
f       8 HB4 SLVT, hold scope before setup repair  +6.0        +6.0           +20.0
g       7 HB4 and 1 HB2 SLVT                        +12.1       +15.4          +9.6
======  ==========================================  ==========  =============  ===========

(a) on paths that hold repair had left alone.

The RVT delay cell of try a slows down 2.6 times from the fast to the slow
corner, and a chain long enough for hold took 670 ps at the slow corner. The
SLVT cell slows down 2.4 times, and the clock tree 1.7 times. In tries c to
e hold repair padded the chains with RVT delay cells, because placement
estimates read them about 30 ps short at the fast corner. The hold scope of
try d was read only by ``repair_hold``, while setup repair, which runs first
and pads hold on its own, still saw the channel paths. From try f on the
main mode reads the scope before setup repair too. Try g is the one kept.

3. Results
==========

The routed partition of try g is given in the following table (ps).

============  =========  =========  ========
Mode          Setup WNS  Setup TNS  Hold WNS
============  =========  =========  ========
func_full     +12.1      0          +6.0
func_reduced  +42.7      0          +6.0
scan_shift    +112.8     0          +7.3
============  =========  =========  ========

The chains add 4,103 SLVT delay cells and the input buffers 594 cells. Cell
area rose from 14,724 um2 (run 13) to 15,056 um2, 70% of the core. The
worst path of func_full is now inside a correlator
(``g_subcarrier[15].u_correlator.power_new[13]``).

Not checked here: the top on the new views (the top is rebuilt next) and
the sign-off run of this layout.
