===========================================================
Run 22: both levels rebuilt on the step detection RTL
===========================================================

Run 22 builds both levels from an empty build folder at commit ``fc5b9b1``,
which is the merge of the top clock work of run 21 and of the step detection
RTL (merge ``569f298``) with a hook for the tree stage that no level used
yet. The command was ``make final-bma_port views gds-bma_port`` (three
threads) and then ``make final-bma_top gds-bma_top`` (four threads). Each
level took about 14 minutes. Run 22a is that build. Run 22b rebuilds the top
from its tree stage, with the tree estimates set from the extraction rules
by a hook that was not kept. Run 22b was not taken into the release build
(section 3).

1. Build and sign-off lines
===========================

The partition synthesized to 83,170 cells (82,229 in run 16, before the
floor register and the wider configuration), and the top to 40,986. Both
levels routed with 0 router violations and 0 antenna violations. The flow's
routed timing of the partition read +11.3 ps of setup and +3.1 ps of hold.

``signoff run --only slack,electrical`` gave these lines on the partition
(``closure_port_22``)::

   PASS  electrical   19 of 19 items passed, 858 s
   FAIL  slack        62 of 64 items passed, 862 s
         fail hold/func_full/FF: -0.00219 ns (at least 0), ch_data[12] to
         u_port_input.sample_data[12]$_DFF_P_/D; 33 of 47769 endpoints miss,
         by 0.03418 ns in all
         fail pending/hold/func_reduced/FF: nothing fails under the pending
         row bma_port:slack:hold/func_reduced/FF: remove the row

The channelizer hold miss has moved from ``func_reduced`` (-0.5 ps in run 16)
to ``func_full`` and grown to -2.2 ps over 33 endpoints. The partition's
routed hold repair is being reworked separately, so it was not touched here.

On the top both runs pass slack and electrical. Run 22a
(``closure_top_22``) gave setup +7.8 ps and hold +7.5 ps, and run 22b
(``closure_top_22b``) gave::

   PASS  electrical   19 of 19 items passed, 464 s
   PASS  slack        63 of 63 items passed, 465 s
   figures: period_ns=0.709 setup_slack_ns=0.001879 hold_slack_ns=0.006741

2. Clock wires of the top's tree
================================

In run 22a the extracted top tree was again faster than the placement
estimate that it was balanced on (the top's mean register arrival fell from
454.9 ps at the tree stage to 409.0 ps extracted at SS), while the
partitions' insertion is fixed by their views. Their registers therefore
ended up to 14.5 ps (func_full) and 28.5 ps (scan_shift) after the top's
mean at SS, and flat hold in ``scan_shift`` missed on the top's outputs.

``make wire-fit`` compares the placement estimates of every clock net of the
routed top with its extracted wires. Trunks extracted at 0.984 of the
estimated resistance and 0.881 of the capacitance, and the 602 leaf nets at
0.775 and 1.048. The leaf values became ``set_wire_rc -clock -resistance
1.4955e-02 -capacitance 1.7978e-01`` in ``flow/bma_top/tree_wires.tcl``. The
fit was tried first on the routed top of run 21 and gave 0.780 and 1.043.
Given to the tree stage, those values left its database the same byte for
byte, because the layout tool's tree builder takes no value from
``set_wire_rc -clock``. Its own forecast from the rules of the final
extraction changed the tree (latency at the builder 236 to 413 ps against
306 to 481 ps), so the top's hook now names those rules for the tree stage
alone. The fit script was run once on a net list with an unparsed line and
once on a layer that the kit's values lack, and failed both times.

3. Results
==========

The figures of run 22a and run 22b are given in the following table (ps,
slow corner unless stated). Offsets are those of the partitions' registers
against the top's mean register arrival on extracted wires
(``14_arrivals_<mode>.txt``). The own checks come from ``make
check-clock-tree check-flat-timing CHECK_STAGE=final`` on each layout.

==============================================  ===============  ===============
Figure                                          Run 22a          Run 22b
==============================================  ===============  ===============
Sign-off setup WNS, top                         +7.8             +1.9
Sign-off hold WNS, top                          +7.5             +6.7
Sign-off electrical, top                        pass             pass
Flow's routed setup WNS, top                    +6.4             -4.5
Partition registers after top mean, func SS     -0.3 to +14.5    -5.3 to +2.4
Partition registers after top mean, func FF     -9.8 to +1.8     -17.2 to -9.7
Partition registers after top mean, scan SS     +24.7 to +28.5   -5.3 to +2.3
Partition registers after top mean, scan FF     +18.2 to +19.9   -4.6 to +0.2
clk_core skew across hierarchy, func            59.1             40.1
clk_core skew across hierarchy, scan_shift      90.0             60.3
Latest insertion, scan_shift                    545.1            529.5
Flat setup WNS, func_full                       -9.0             -9.0
Flat setup WNS, func_reduced                    +5.4             -1.4
Flat hold WNS, scan_shift SS                    -0.2             +21.5
Flat hold WNS, scan_shift FF                    -9.6             +4.1
Top standard-cell area (um2)                    11,711           12,030
==============================================  ===============  ===============

Run 22b moves the partitions to within 6 ps of the top's mean at the slow
corner in every mode, and every flat hold check passes. At the fast corner
the functional partitions lie 10 to 17 ps early, which flat hold still meets
by 3.0 ps. It was not taken into the release build (commit ``5d5e1ce``),
because the top's sign-off setup margin fell from 7.8 to 1.9 ps and the
flow's routed timing read -4.5 ps on ``bus_in[1023]``, which the CI flow gate
fails. Its hook and the top's wire values were therefore not committed. Only
``make wire-fit`` and the finding on the tree builder were.

The flat setup miss of -9.0 ps is inside a partition
(``u_port0/g_subcarrier[9].u_correlator.product_high[2][2]`` to
``square_pair[1][21]``) in both runs, where the partition's own sign-off run
reads +16.7 ps of setup, so the top's tree does not cause it. The new
-1.4 ps on ``bus_in[1023]`` into the west bus stage, which the flow also
reads (-4.5 ps), is one endpoint at the die corner, and the sign-off run
meets it by 1.9 ps.

4. Open
=======

* Flat setup of -9.0 ps on the correlator path inside ``u_port0``, which was
  not analysed further, and the flat hold miss of run 22a in
  ``scan_shift``, which run 22b clears at the cost of top setup margin.
* The partition's hold at the channelizer inputs (-2.2 ps at FF in
  ``func_full``) was mended in run 23. The estimator model's fault with the
  new pulse and the partition bench's 8-bit ``cfg_data`` were mended before
  the release build.
* The bench, gate simulation and every other sign-off check were not run on
  this build, nor DRC, LVS and IR drop.
* Whether the fitted values alone would balance the tree was not tried,
  because the layout tool's builder does not take them.
