============================================
Run 43: abstract and timing views of the top
============================================

The chip integrates ``bma_top``, but up to run 41 ``make handoff`` wrote an
abstract and timing views only for the partition. The view rule now serves
both levels (``flow/handoff.mk``, ``flow/handoff/model.tcl``), and the top's
views are compared with flat timing at the top's ports
(``flow/handoff/wrapper.tcl``, ``flow/handoff/top_boundary.py``).

1. Build
========

``make handoff HANDOFF_THREADS=4`` ran at ``b7b32a6`` on the routed
databases of run 40 (release 1.3), with the routed files, GDS, DEF and the
partition's flow views given to make as old files, so that no layout stage
ran. The whole hand-off took 461 s and 2.1 GB, of which the nine sessions of
the top's views took about 60 s and the comparison about 100 s. Every report
ended in a pass::

   PASS bma_port constraints round trip, 0 misses, tolerance 0.01 ps
   PASS bma_top constraints round trip, 0 misses, tolerance 0.01 ps
   PASS partition views against flat timing, 0 misses, optimism limit 1.0 ps
   PASS top view against flat timing, 0 misses, optimism limit 1.0 ps
   PASS partition abstract and GDS against the layout, 0 misses

Each top view is written in a session of one corner from the top's mode file
without its driving cells, over the partition's flow view of that corner
(``bma_port_<corner>.lib``). That is the view that the top's sign-off
configuration reads for each partition instance, so the delivered view
times the block as it was signed off. The mode file's disabled arcs at the
partition instances leave each view with the clocks of its mode only (in
func_full, the channelizer inputs of port p check against clk_pf<p> alone).

The abstract is 499.824 by 327.12 um with 4,625 pins, the same count as the
top's DEF. VDD and VSS are given as the 51 M9 straps of each net that the
top's grid draws as its supply pins, and every layer from M1 to M9 is
blocked over the die.

2. Views against flat timing
============================

For each mode and corner the top is timed twice. Flat timing links the
hand-off netlists of both levels and reads the top's parasitics and the
partition's under each instance, with the flat constraints of the mode.
Timing on the view links a wrapper whose only cell is the top's view. The
view has no register inside, so on both sides the port budgets count from
the clock edge at the port. The view session reads the port and clock lines
(clocks, uncertainty, derates, delays, driving cells, loads, case analysis
and port bounds) of the constraints that the flat session timed. The
results are given in the following table, as the worst slack of the clocked
port groups and the largest difference (view less flat) over those groups.

============  ======  =========  =========  =========  =========  =========  ================
Mode          Corner  Setup,     Setup,     Hold,      Hold,      Optimism   At
                      view       flat       view       flat
============  ======  =========  =========  =========  =========  =========  ================
func_full     SS      -355.1     -353.3     -324.6     -323.5     0.84       bus_out min
func_full     TT      -174.9     -173.1     -246.8     -245.7     0.87       bus_out min
func_full     FF      -73.9      -72.5      -212.4     -211.3     0.81       sched_valid max
func_reduced  SS      -355.1     -353.3     -324.6     -323.5     0.84       bus_out min
func_reduced  TT      -174.9     -173.1     -246.8     -245.7     0.87       bus_out min
func_reduced  FF      -73.9      -72.5      -212.4     -211.3     0.81       sched_valid max
scan_shift    SS      2,619.4    2,622.0    -411.6     -410.4     0.99       ch0_valid max
scan_shift    TT      2,821.0    2,822.9    -313.0     -311.9     0.93       ch0_valid max
scan_shift    FF      2,934.6    2,936.6    -265.7     -264.4     0.97       scan_in max
============  ======  =========  =========  =========  =========  =========  ================

Slack is in ps. The negative figures are not misses. The top's own port
budgets count from the mean register arrival, about 650 ps after the
clk_core edge, and here they count from the edge itself. Only the
difference is judged, and the largest pessimism was 4.15 ps (scan_out max,
scan_shift SS). No clocked group was timed on one side only.

The optimism is close to the 1 ps limit, and its cause was found in a trial
on scan_shift SS. The mode's driving cell drives the view's clock pin as a
lumped capacitance (8.8 fF on clk_core), but in flat timing it drives the
extracted net, so the clock arrives about 1 ps later on the view. With the
driving cells left out on both sides the largest optimism at that corner was
0.08 ps. The check keeps the driving cells, because they are part of the
mode's port constraints.

3. Bad-input trial
==================

The func_full SS view was written again from a copy of the top's mode file
whose late cell derate was 1.00 instead of 1.05, put in place of the good
view, and the comparison rule was run. Make stopped with an error::

   miss: func_full SS: view 16.43 ps optimistic at est_ready min
   FAIL top view against flat timing, 1 misses, optimism limit 1.0 ps
   make: *** [flow/handoff.mk:219: build/handoff/work/top_boundary.txt] Error 1

A missing slack file and a truncated line in one also gave FAIL, and a port
budget counted from an inner pin or an unknown command in the timed
constraints stopped the port filter. The good views were then rebuilt by the
whole hand-off run of section 1.

4. Not checked
==============

The resets, rate_sel and, in the functional modes, the scan ports are
bounded by set_max_delay, which a timing view does not keep. Their groups
are listed in the report but not held to the limit. The view read them up
to 448 ps more optimistic than flat timing (rst_core_n, scan_shift SS), so
the chip must time those bounds from the top's published constraints.
The top's abstract is not compared with its layout or GDS by a script, as
the partition's is, beyond the pin count above. The views were built from
the constraints of ``a1578c0``. The channelizer input budgets that are
being changed will change the flat session's port lines, and the filter
stops where a budget names an inner pin.
