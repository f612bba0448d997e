=====================================================
Run 29: budget reference of the flat timing check
=====================================================

In run 24 the flat timing check failed on the release build, with setup at
-15.0 ps at SS in the functional modes (``bus_in[352]`` into the west bus
stage) and hold at -11.3 ps (SS) and -17.6 ps (FF) in ``scan_shift`` on
``scan_out[5]`` and ``bus_out``. Run 27 showed that flat timing took the
reference register of the top's port budgets from another set of registers
than the top's own timing. The check now uses the top's register, and its
hold misses are gone. The setup miss remains at -9.5 ps, which is the top's
own miss on the same path.

1. Cause
========

The top's port budgets count from the mean clock arrival at the top's
registers (Mallard-BMA Port Budgets and Constraints, sections 2 and 4).
The constraints find the register nearest that mean with ``at_mean_arrival``
while they are read. In the flat session that call ranked every register
of the design, the partitions' included, and those arrive 18 to 25 ps
(functional modes) and 39 to 49 ps (``scan_shift``) after the top's own at
SS. The top's sessions and the sign-off run read the partitions as timing
views, so they rank the top's registers alone. The run 24 report of
``scan_shift`` at SS shows the flat choice::

   541.9 ^ u_port0/g_subcarrier[4].u_correlator.half_power_delay[1][12]$_DFF_P_/CLK
     0.0  541.9   output external delay
   -11.3   slack (VIOLATED)

2. Change
=========

Before each flat session the check now runs a session of the top with the
partitions' timing views of the corner, the top's parasitics read before
the constraints, and the tree marked as built. It writes the register that
``at_mean_arrival`` gives for each top clock to
``references_<corner>_<mode>.tsv`` in the check's folder. The flat session
replaces each ``at_mean_arrival`` call of the flat constraints with that
register and reads the resolved copy (``<corner>_<mode>.sdc``). The paths,
modes, corners and floors of the check are unchanged, and the flat
constraints of each mode are equal byte for byte to those of run 24.

The recorded registers are given in the following table. They equal those
that the hand-off comparison of run 27 recorded on the hand-off views in
all six cases.

============  ======  ==================================================================
Mode          Corner  Reference registers
============  ======  ==================================================================
func_full     SS      ``gen_port[3].u_writer.stage_data[170]`` (clk_core),
                      ``u_ring.gen_port[2].gen_kind[0].u_counter.count[0]`` (clk_ring)
func_full     FF      ``gen_port[2].u_writer.stage_data[132]`` (clk_core),
                      ``u_ring.gen_port[0].gen_kind[2].u_counter.count[12]`` (clk_ring)
func_reduced  SS, FF  as func_full
scan_shift    SS      ``gen_port[2].u_writer.stage_data[352]`` (clk_scan)
scan_shift    FF      ``u_bus.u_stage_middle.q[342]`` (clk_scan)
============  ======  ==================================================================

The record is taken by calling ``at_mean_arrival`` again after the
constraints are read. In separate sessions of the same setup, the register
held in the constraints' own reference variables was printed for func_full
and scan_shift at SS and FF and was the recorded one in all six. This was
not repeated for func_reduced.

Three bad inputs were given to the flat session of ``scan_shift`` at SS,
and each ended with exit code 1 and its error line: a missing record, a
record naming ``stage_data[999]`` instead of ``stage_data[352]``, and a
record without ``clk_scan``. The reference session with a missing partition
view also ended with exit code 1 and wrote no record.

3. Results
==========

``make check-flat-timing`` was run at three threads with the scripts of commit
``23b473b`` (its comment above the make target was added after the run)
on the release build's databases and the check's netlist and parasitics
exports of run 24, which were not made again. It took 85 s and ended with::

   SS  FAIL setup WNS func_full                           -9.5  floor     0.0  TNS -1508.8 ps
   SS  FAIL setup WNS func_reduced                        -9.5  floor     0.0  TNS -1505.3 ps
   FAILED: flat_timing_SS_func_full flat_timing_SS_func_reduced

The worst slack of each mode and corner is given in the following table (ps).

============  ======  =============  =============  ============  ============
Mode          Corner  Setup, run 24  Setup, run 29  Hold, run 24  Hold, run 29
============  ======  =============  =============  ============  ============
func_full     SS      -15.0          -9.5           +19.7         +19.7
func_full     FF      +151.4         +153.4         +2.1          +2.1
func_reduced  SS      -15.0          -9.5           +19.7         +19.7
func_reduced  FF      +151.4         +153.4         +2.1          +2.1
scan_shift    SS      +101.7         +101.7         -11.3         +22.8
scan_shift    FF      +224.3         +224.3         -17.6         +6.0
============  ======  =============  =============  ============  ============

The setup TNS at SS fell from -3,873.8 to -1,508.8 ps (func_full) and from
-3,870.3 to -1,505.3 ps (func_reduced). The worst hold in ``scan_shift`` is
now on scan paths inside the top (``u_estimator`` SI pins), and no port is
among the ten worst hold endpoints of ``clk_scan``.

4. Open and not checked
=======================

* The remaining setup miss is ``bus_in[352]`` into
  ``u_bus.u_stage_west.q[352]`` at SS in both functional modes. The input
  delay counts from the reference clk_core register at 421.9 ps, the west
  stage is clocked at 359.7 ps, and the path carries two hold cells of
  194 ps for the fast corner. It is the top's own
  miss, which the sign-off run read as -10.4 ps in run 24, and it stays
  listed for the check.
* The check now depends on the partition's timing views of each corner,
  as the top's own sessions do. A fault in those views that moves the
  top's reference register would reach the flat check too.
* The pending list of the integration notes still gives the flat figures of
  run 24. The sign-off runs were not rerun.
