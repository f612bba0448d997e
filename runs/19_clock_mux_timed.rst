==========================================================
Run 19: clock muxes of the routed netlists with SDF delays
==========================================================

The port clock mux had passed every run on RTL and on the synthesized and
routed partition netlists, but those netlist runs have no delays. Run 19
simulates the port clock mux and the three static clk_scan muxes of the
routed databases that make had built from main before this run
(``13_final.odb`` and ``final.def`` of both levels) with delays written as
SDF at SS and FF, by ``make check-clock-mux-timed CHECK_STAGE=final
CHECK_THREADS=2``.

1. Method
=========

1.1 Parasitics and SDF
----------------------

The layout tool's own extraction ignores cut resistances set on the
technology: its SPEF with the sign-off values set was the same as the flow's
``final.spef``. The sign-off extraction is therefore run again by the open
timer on each level's ``final.def``, with the same cut resistances (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) and the kit's
extraction rules. On the partition this SPEF was the same, line for line
apart from its date, as the one of the partition's last sign-off run. The
layout tool then reads its own database with that SPEF and writes SDF at SS
and FF, with the driving cells and loads of the ``func_full`` constraints but
without its case analysis, so that every source is timed. The SS runs take
the late values of the SDF and the FF runs the early ones.

1.2 What was extracted
----------------------

Each mux is taken from the flat netlist by its instance name, with every
buffer and tie cell between it and the level's ports, the chain of tree
buffers from its output to one leaf register, and that register with its
data and scan pins tied low. The leaf is the register of the same clock
polarity that lies deepest behind buffers alone. Cell delays come from the
SDF of the whole level, so they include the loads, slews and wires that the
extracted netlist leaves out. The cones are given in the following table.

=====================  ========================  ===============================  =====================
Mux                    Cells                     Leaf register                    Tree buffers to leaf
=====================  ========================  ===============================  =====================
partition port mux     22 mux, 10 input buffers  ``g_subcarrier[0]`` correlator   7
                       and tie cells             flop (SDFHx1)
partition clk_core     2 mux, 10 input buffers   ``u_partition_reset`` alive      3
                                                 synchronizer (DFFASRHQNx1)
top clk_core           2 mux, 4 input buffers    ``gen_port[0].u_writer.alive``   9
                                                 (SDFHx1)
top clk_ring           2 mux, 11 input buffers   ``u_reset`` ring alive flop      4
                                                 (SDFHx1)
=====================  ========================  ===============================  =====================

Not extracted: the other branches of each tree, the other loads of the
cone's nets (their effect is only in the SDF delays), the partition's port
and core reset synchronizers, and every register that the enables or the
select feed besides the mux itself. Crosstalk is not in the SDF. Only
unconditional arcs and timing checks are annotated. The clock gate's
conditional fall arc differs from the unconditional one by 0.35 ps at SS.

1.3 Cell models and checks
--------------------------

The cell models are written from the kit's Liberty by
``tests/asap7_timed_cells.py``, with each cell's function, its storage
(flip-flop or clock-gate latch) and a specify block of its paths and timing
checks. Storage starts unknown, at one or at random. The simulator reports
timing check violations without changing any state, and each violation
must fall into one of the classes below or the run fails.

======================================  =====  =======================================================
Class                                   Count  Reason
======================================  =====  =======================================================
before the first reset acts             160    power-up from ones or random, until the reset reaches
                                               the gates
request at a first stage                68     the first synchronizer stage samples an asynchronous
                                               request
reset release at an enable flop         44     ``rst_port_n`` is released at any time
reset assertion at a gate enable        28     the clear reaches a gate enable inside its setup window
reset assertion at a second stage       14     the first stage's preset reaches the second stage while
                                               it is being cleared
======================================  =====  =======================================================

No violation was seen at a clock gate outside a reset assertion, at the
second stage in operation, or on a pulse width anywhere in the cones.

The port bench derives the path delay of each source to the mux output pin
and to the leaf clock pin from the SDF, and each output edge must follow a
source edge by exactly that delay (within 1 ps). A high pulse must end at
the next fall of its own source. The rise and fall asymmetry of each path
is stated by the run as an allowance: every high phase grows (the fall
delays are longer), and every low phase shrinks, by 35.6 to 37.2 ps at the
mux output and 46.1 to 47.7 ps at the leaf at SS, and by 15.7 to 22.2 ps at
FF.

2. Results
==========

All 38 runs passed: the port mux at SS and FF from all ones and from random,
eight seeds each, and each static mux at SS and FF. The shortest pulses over
all switches of each ordered pair are given in the following table, in ps,
with the source phase in brackets. A high pulse belongs to the source that
makes it, and a low pulse to the source whose rise ends it.

===================  ======  ===================  ===================  ===================  ===================
Pair                 Corner  High at mux output   High at leaf         Low at mux output    Low at leaf
===================  ======  ===================  ===================  ===================  ===================
clk_pf to clk_ph     SS      390.4 (354.5)        401.0 (354.5)        434.3 (471.5)        423.8 (471.5)
clk_pf to clk_scan   SS      4,035.6 (4,000)      4,046.1 (4,000)      318.6 (354.5)        308.0 (354.5)
clk_ph to clk_pf     SS      390.4 (354.5)        401.0 (354.5)        434.3 (471.5)        423.8 (471.5)
clk_ph to clk_scan   SS      4,035.6 (4,000)      4,046.1 (4,000)      434.3 (471.5)        423.8 (471.5)
clk_scan to clk_pf   SS      4,035.6 (4,000)      4,046.1 (4,000)      318.6 (354.5)        308.0 (354.5)
clk_scan to clk_ph   SS      4,035.6 (4,000)      4,046.1 (4,000)      434.3 (471.5)        423.8 (471.5)
clk_pf to clk_ph     FF      371.5 (354.5)        375.8 (354.5)        453.6 (471.5)        449.3 (471.5)
clk_pf to clk_scan   FF      4,015.7 (4,000)      4,020.0 (4,000)      337.5 (354.5)        333.2 (354.5)
clk_ph to clk_pf     FF      371.5 (354.5)        375.8 (354.5)        453.6 (471.5)        449.3 (471.5)
clk_ph to clk_scan   FF      4,015.7 (4,000)      4,020.0 (4,000)      453.6 (471.5)        449.3 (471.5)
clk_scan to clk_pf   FF      4,015.7 (4,000)      4,020.0 (4,000)      337.5 (354.5)        333.2 (354.5)
clk_scan to clk_ph   FF      4,015.7 (4,000)      4,020.0 (4,000)      453.6 (471.5)        449.3 (471.5)
===================  ======  ===================  ===================  ===================  ===================

Every shortest pulse equals its source phase with the path's own asymmetry,
so no switch cut a pulse. The slowest switches, from the select change to the
first pulse of the new source at the mux output, are given in the following
table, in ns, against eight cycles of the slower source.

===================  ======  ======  =====
Pair                 SS      FF      Limit
===================  ======  ======  =====
clk_pf to clk_ph     3.95    3.77    7.54
clk_ph to clk_pf     3.83    3.67    7.54
clk_pf to clk_scan   21.81   21.76   64.0
clk_ph to clk_scan   21.76   21.71   64.0
clk_scan to clk_pf   17.83   17.80   64.0
clk_scan to clk_ph   18.39   18.21   64.0
===================  ======  ======  =====

Every run asserted ``rst_port_n`` six times in a high phase and six times in
a low phase of each source. The slowest restarts after the release were
1.87, 2.45 and 20.08 ns at SS for clk_pf, clk_ph and clk_scan, within four
cycles of each.

The static muxes were each run with twelve changes of ``scan_mode``, every
one inside a reset window of the specification's minimum length (16 ns for
clk_core and 40 ns for clk_ring), half of them inside a high phase of the
clock in use. A bench assertion fails any change while the resets are
released, and any pulse that is not a whole pulse of the selected source
unless it lies wholly inside the reset window of the change. The shortest
cut pulses, all inside reset, and the whole pulses are given in the
following table, in ps at the mux output.

===================  ======  ===================  ===================  =======================
Mux                  Corner  Cut pulses in reset  Whole functional     Whole clk_scan high
                                                  high and low
===================  ======  ===================  ===================  =======================
partition clk_core   SS      10, shortest 98.0    362.5 and 346.5      4,032.0
partition clk_core   FF      12, shortest 138.3   356.6 and 352.4      4,009.3
top clk_core         SS      11, shortest 128.7   361.4 and 347.6      4,007.3
top clk_core         FF      9, shortest 158.9    356.3 and 352.0      4,007.4
top clk_ring         SS      9, shortest 176.9    5,008.0 and 4,992.0  4,032.1
top clk_ring         FF      9, shortest 253.6    5,002.1 and 4,997.9  4,011.2
===================  ======  ===================  ===================  =======================

3. Failures on bad inputs
=========================

A copy of the partition's routed netlist with the clk_pf clock gate
(``u_port_clock_mux.u_pf_gate.u_icg``) written as an AND2x2 cell, with the
gate's delays taken for the AND gate, failed all 32 port runs: 194 high
pulses were cut at the mux output, the shortest 31.1 ps, each by a reset
asserted in a clk_pf high phase. The copy was then deleted. A static run with
one ``scan_mode`` change while the resets were released
(``+unsafe_select``, partition clk_core at SS) failed the assertion and cut a
clk_scan pulse to 3,750.9 ps outside reset. A run given an SDF that was
missing failed too: the simulator only warned, and every output edge came
early.

4. Weaknesses and what was not checked
======================================

A port reset asserted in a low phase can clear a gate enable inside the
gate's setup window before the next rising edge (28 times over the runs,
short by up to 21 ps of a 22 to 43 ps limit). The simulation passes either a
whole pulse or none, but silicon could leave a runt pulse there. It reaches
only port-domain registers that are reset again before the clock restarts,
since the port reset synchronizer holds for eight cycles after the mux
output starts. The runs do not show that argument. The partition's reset
synchronizers were not simulated.

The runs are on the routed databases named above. The partition will be built
again with a changed detector, and the check finds the muxes and leaves by
name and structure, so it runs on that database unchanged. Only one leaf
register of each tree is simulated. Metastability of the synchronizers is
not modelled beyond the reported violations.
