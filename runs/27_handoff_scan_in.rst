==============================================================
Run 27: scan_in of the partition views against flat timing
==============================================================

In run 24 the hand-off failed its comparison of the partition views with
flat timing in ``scan_shift``, where the views read 38.9 ps (SS), 29.7 ps
(TT) and 23.9 ps (FF) more setup slack at ``u_port2/scan_in`` than flat
timing. The views are not the cause. The top's scan budgets count from the
register nearest the mean ``clk_scan`` arrival, and the flat session ranked
the partitions' registers too, so the top's ``scan_in`` ports were launched
from a later register in flat timing than on the views. The comparison now
times both sides against the same register and passes in every mode and
corner. The sessions were run on the release databases of run 24 (commit
``5d5e1ce``) with the hand-off views and netlists of that run, two threads.

1. Cause
========

Both timings were reported for the worst path through ``u_port2/scan_in``
at SS, from ``scan_in[46]`` through ``port_buffer36368``, ``rebuffer1267``
and ``rebuffer1268`` to ``u_port2/scan_in[6]``. In flat timing the path goes
on through ``input6557``, ``hold12778`` and ``hold12779`` to the SI pin of
``u_window_fifo.gen_word[0].word_data[326]``, whose clock arrives at
8,469.5 ps through the partition's ``clk_scan`` buffers, the scan leg of the
port clock mux (``u_scan_gate``, ``u_clock_or``) and the word gate. On the
view the path ends at the setup arc of ``scan_in[6]``, -106.0 ps against
the ``clk_scan`` pin. The inner path and the arc agree to 0.9 ps.

The launch differs. The input delay of 4,000 ps is counted from the
reference register of ``at_mean_arrival clk_scan``, which the flat session
chose among every register of the design and the view session among the
top's own::

   flat:   541.844 ^ u_port0/g_subcarrier[4].u_correlator.half_power_delay[1][12]$_DFF_P_/CLK
          4541.844 v input external delay
          3359.521   slack (MET)
   views:  503.763 ^ gen_port[2].u_writer.stage_data[352]$_DFF_P_/CLK
          4503.763 v input external delay
          3398.468   slack (MET)

The 38.1 ps between the two reference registers account for all but 0.9 ps
of the 38.9 ps. At TT and FF the flat slack of the same endpoints moved by
29.0 and 23.1 ps once both sides used one register.

The other suspects were ruled out on the same reports. The flat capture
clock takes the scan leg of the mux, as the view's arc does. Both sides hold
``scan_mode`` and ``scan_en`` at 1, carry the 5% derates and load one corner
a session. Both drive the partition's ``scan_in`` from the same top buffers,
so the view's lack of a driving cell does not enter. The flow's views, which
the top's own flow reads, give the same ``scan_in`` slack as the hand-off
views to 0.01 ps at every corner (3,398.468 ps at SS) and lie within 0.9 ps of flat
timing after the change, so neither set of views carries a fault at this
pin, and the view scripts were left unchanged.

2. Change
=========

The session on the hand-off views now writes the reference register of
each top clock (``references_<mode>_<corner>.tsv`` in the comparison's work
folder). The flat session, which now runs last, replaces each
``at_mean_arrival`` call of the flat constraints with that register and
reads the resolved copy. It stops with an error where the file is missing,
where a register is not found in the flat netlist, or where the constraints
hold no ``at_mean_arrival`` call. Each of the three was run once on a bad
input and ended with exit code 1 and its error line. The recorded register
is found by calling ``at_mean_arrival`` again after the constraints are
read. In a separate session on the hand-off views, each of the 15 budget
references of the three modes and three corners (``clk_core`` and
``clk_ring`` in the functional modes, ``clk_scan`` in ``scan_shift``) was
compared with the register that the constraints themselves chose, and all
15 were the same.

3. Results
==========

The following table gives the views' slack less the flat slack at
``u_port2/scan_in`` in ``scan_shift`` (ps, positive where the views are
optimistic).

======  ===============  ==============  ==============  =============
Corner  Setup, run 24    Setup, run 27   Hold, run 24    Hold, run 27
======  ===============  ==============  ==============  =============
SS      +38.9            +0.9            -29.5           -1.1
TT      +29.7            +0.7            -24.3           -1.0
FF      +23.9            +0.7            -21.2           -0.9
======  ===============  ==============  ==============  =============

The whole comparison was rerun for all three modes at all three corners
(27 sessions, about 30 s for each mode and corner) and ended with::

   PASS partition views against flat timing, 0 misses, optimism limit 1.0 ps

The largest optimism at a clocked pin is 0.9 ps at SS (``u_port2/sched_ready``
hold) and 0.7 ps at TT and FF in ``scan_shift``, and 0.2 ps in the
functional modes, as in run 24.

``make handoff THREADS=2`` was then run as a whole on the same databases
(commit ``767c2c1``, with this record still being edited), with ``-o`` on
the routed databases and flow views so that none of them was remade. It
took 422 s and every report passed, the round trip of both levels, the
comparison and the abstract and GDS check. Its comparison report equals the
one above line for line, and the rebuilt ``scan_shift`` view at SS equals
that of run 24 byte for byte.

The worst flat slack of the comparison moved with the reference register,
as the following table shows (ps). The view figures did not change.

============  ======  =====  ============  ============
Mode          Corner  Check  Flat, run 24  Flat, run 27
============  ======  =====  ============  ============
func_full     SS      setup  -15.0         -9.5
func_reduced  SS      setup  -15.0         -9.5
scan_shift    SS      hold   -11.3         +22.8
scan_shift    TT      hold   -15.5         +12.5
scan_shift    FF      hold   -17.6         +6.0
============  ======  =====  ============  ============

With one reference register on both sides, flat timing equals the views in
these figures. The flat timing check read the run 24 figures of this table.
With the views' register its hold misses in ``scan_shift`` would be gone,
and its setup miss would shrink to the -9.5 ps of the views, so the
difference between that check and the views comes from the choice of
reference register. That check was neither changed nor rerun.

4. Open and not checked
=======================

* The comparison no longer shows where flat timing would take another
  reference register than the views. Which register the top's budgets should
  count from when the partitions are flat is a question for the top's
  constraints, and it stays open under the flat timing check. The top's own
  timing in ``scan_shift`` counts from its own register. Against the flat
  choice its input paths gain 38.1 ps of setup slack at SS (3,359.5 ps
  remain at ``u_port2/scan_in``), and its output paths gain hold slack,
  which is the flat hold miss of -11.3 ps at SS on ``scan_out[5]`` and
  ``bus_out`` listed under the flat timing check.
* The optimism of 0.9 ps at SS leaves 0.1 ps to the limit.
* The flat timing check and the sign-off runs were not rerun.
* In ``scan_shift`` the views are up to 357 ps pessimistic at ``win_alive``,
  and 16 groups of asynchronous pins have a hold check in flat timing only,
  as in run 18. Neither was looked into.
