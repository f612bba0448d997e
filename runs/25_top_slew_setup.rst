=====================================================
Run 25: top slew and bus input setup against sign-off
=====================================================

Run 25 finds why the routed top of run 24 failed sign-off on three slew
pins that the flow's routed repair never named, and why the flow read
-4.7 ps of setup on ``bus_in[352]`` where the sign-off timing reads
-10.4 ps. Both causes lie in how the flow's timing sessions are set up,
and both are fixed in the routed repair (``flow/common/eco.tcl``) and the
final timing (``flow/common/final_timing.tcl``). The release build of
``5d5e1ce`` was copied, and its top was taken again from ``12_eco`` to the
final timing and the GDS at four threads, with the routed repair and final
timing of ``2a8ff1a`` (3.6 minutes for the layout stages, 1.5 minutes for
the GDS). The partition was not rebuilt. The
rebuilt top was checked with ``signoff run signoff/bma_top.toml -j 4
--only slack,electrical``.

1. Slew on the scan_en tree
===========================

1.1 Cause
---------

The three pins are inputs of repeaters on the ``scan_en`` tree, at the far
end of nets that run the height of the top (about 200 um). The nets and
their drivers are given in the following table.

=================  ========  ===================================  ========
Pin                Net       Driver                               Loads
=================  ========  ===================================  ========
rebuffer37203/A    net37210  rebuffer37210/Y (BUFx2_ASAP7_75t_R)  1
rebuffer63/A       net543    rebuffer543/Y (BUFx2_ASAP7_75t_R)    3
rebuffer854/A      net865    rebuffer865/Y (BUFx3_ASAP7_75t_R)    10
=================  ========  ===================================  ========

``scan_en`` is held by case analysis in every mode (low in the functional
modes, high in shift). The layout tool's timer gives a driver whose input
is held no slew of its own, and the slew at its loads is then that of the
wire alone. OpenROAD, which the sign-off timing runs, propagates the slew
through held cells as through any other. The slews at SS in
``func_full``, on the same database and the same SPEF, are given in the
following table (ps, rise, late).

======================================  ==================  ===============
Session                                 rebuffer37210/Y     rebuffer37203/A
======================================  ==================  ===============
Layout tool, case analysis as in SDC    0.00                261.2
Layout tool, held inputs freed          242.0               387.0
OpenROAD, one corner, sign-off inputs   241.3               386.5
======================================  ==================  ===============

The routed repair read its slew misses with the case analysis in place,
so it found none (``slew_miss_drivers 0`` in the release's
``12_eco.txt``), and the final timing's electrical report was empty for
the same reason. The extraction was not the cause: the flow's
``final.spef`` and the sign-off's ``SS.spef`` differ only in their header.

1.2 Fix
-------

The routed repair now frees every held input while it reads the slew
misses, as design repair before routing already does, and holds it again
afterwards. It keeps its aim of 85% of the kit's 320 ps. On the release's
routed top it found 14 pins on four nets of the ``scan_en`` tree over
272 ps. It made the four drivers two sizes stronger (three BUFx2 to BUFx4,
one BUFx3 to BUFx5) and put one BUFx4 repeater on each net, halfway
between the driver and the centre of the loads that miss, where it had
put one repeater a load before. It then reads the slew again against
320 ps and writes what is left to ``12_eco.txt`` (``slew_over_limit 0`` on
this run). The final timing frees the held inputs for its electrical
report too. Run on the release's routed top, that report now lists the
three pins (387.0, 359.6 and 355.9 ps), and on the rebuilt top it lists
none.

A report line that holds ``VIOLATED`` but does not parse stops the
repair. The parse was tried in ``tclsh`` on two lines of the report and on
a pin name wrapped onto its own line, which stopped it as intended. The
parse was moved into a procedure of its own after the flow run, and the
committed repair script was run once more on the same routed database in
a scratch folder. Its ``12_eco.txt`` came out the same, line for line, and
it again inserted 1,686 hold buffers (1,682 in the release build).

2. Setup on bus_in[352]
=======================

2.1 Cause
---------

The path reports of the flow's final timing and of the sign-off timing
were compared line by line. The input delay (390.0 ps, 55% of 709 ps),
the data path (226.6 ps, two hold cells of 194 ps among it), the capture
clock (359.7 ps), the uncertainty (21.3 ps), the library setup time
(18.4 ps), the derates and the parasitics are the same. Only the launch
clock latency differs, which is the latency of the reference register of
the bus inputs' budget, as given in the following table (ps, SS,
``func_full``).

============================  ============  =============  ==============
Line                          Flow, run 24  Flow, run 25   Sign-off
============================  ============  =============  ==============
Launch latency (reference)    417.1         422.4          422.7
Input external delay          390.0         390.0          390.0
Data arrival                  1033.7        1039.0         1039.3
Data required                 1029.0        1029.0         1028.9
Slack                         -4.7          -10.0          -10.4
============================  ============  =============  ==============

The budget takes the register whose clock arrival lies nearest the mean
of the tree, and picks it at the time the mode file is read. The flow's
final timing read the mode file before the extracted wires, so the
register was picked on clock arrivals without wire parasitics. The pick
was a RAM clock pin (``gen_port[0].gen_buffer[2].u_buffer.u_ram/clk``),
5.6 ps earlier on the routed wires than the sign-off's
``u_estimator.u_autocorrelation.square_high[46]$_DFF_P_/CLK``. The
sign-off timing reads its SPEF first. Read in that order in a scratch
session of the layout tool on the release's database, the flow's pick
became ``u_estimator.u_autocorrelation.term_power[25]$_DFF_P_/CLK`` and
setup -10.0 ps. The routed repair read its constraints before its wires
too, and saw -4.7 ps.

2.2 Fix
-------

The final timing reads its SPEF and the routed repair its extracted wires
before the mode constraints. Both now read -10.0 ps on this path. The hold
the routed repair reads before padding is unchanged (-1.9 ps at FF).

2.3 What still differs
----------------------

The remaining 0.4 ps comes from the pick among registers that lie within
a fraction of a ps of the mean. The flow's sessions carry the slow and
the fast corner at once, and the layout tool's port budget procedure
ranks a register by its worst distance from the mean over both, while the
sign-off timing runs one corner a session. The layout tool's procedure
also keeps the RAM clock pins among the registers, which the sign-off's
leaves out. In a scratch session with the slow corner alone the flow
picked ``gen_port[3].u_writer.stage_data[170]$_DFF_P_/CLK`` at 421.9 ps
and read -9.5 ps, which is further from the sign-off than the two-corner
pick. Matching the sign-off to the last 0.4 ps would need the reference
register chosen as the sign-off chooses it, corner by corner, and was not
tried.

The setup miss itself is not closed by this run. The flow now reports it
at its sign-off size, so the repair before routing and the hold padding
of the bus inputs can be judged on the same figure.

3. Results
==========

The flow's routed timing and the sign-off lines before and after are
given in the following table (ps at SS, slew in ns).

==========================================  ===================  ===================
Figure                                      Run 24               Run 25
==========================================  ===================  ===================
Flow setup, func_full / func_reduced        -4.7 / -4.7          -10.0 / -10.0
Flow setup TNS, func_full                   -164.2               -1,701.5
Flow hold, every mode                       +6.0                 +6.0
Routed repair, slew pins named              0                    14 (4 nets)
Sign-off setup, func_full / func_reduced    -10.4 / -10.4        -10.3 / -10.3
Sign-off setup endpoints missed             418                  415
Sign-off hold, FF / SS                      +6.0 / +22.8         +6.0 / +22.8
Sign-off slew, worst pin                    0.387 (3 pins)       0.262 (0 pins)
==========================================  ===================  ===================

The sign-off run (``/var/cache/mallard/out/s5slew_1``, 395 s for each
group) passed every slew and capacitance item, and its electrical group
failed only on the pending row of the old slew miss, which this run
removes from the pending list:

::

   slew/func_full/SS: 0 pins over; worst rebuffer942/A 0.2623 ns (at most 0.32)
   fail pending/slew/*: nothing fails under the pending row bma_top:electrical:slew/*: remove the row
   fail setup/func_full/SS: -0.01032 ns (at least 0), bus_in[352] to
   u_bus.u_stage_west.q[352]$_DFF_P_/D; 415 of 26285 endpoints miss, by 1.811 ns in all

The setup miss stays open under its pending row, whose text still gives
the flow's old figure of -4.7 ps.

4. Not checked
==============

The partition's final timing reads its constraints in the new order as
well, and was not run again. The summary of the final stage
(``13_final.txt``) still reads the constraints before the wires. No other
sign-off group than slack and electrical was run on the rebuilt top, so
its DRC, LVS and IR drop after the four repeaters are unchecked.
