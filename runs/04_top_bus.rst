=============================
Run 04: top bus and long hops
=============================

The first top placement (04a) missed clk_core by 726.6 ps. The worst paths
were the bus hops of about 240 um between register stages, which the
timing-driven placement had buffered with strings of HB1xp67 delay cells
and weak buffers, and the output inverters of the east stage, which sat up
to 110 um from their flops.

::

   Startpoint: u_bus.u_stage_middle.q[319]$_DFF_P_
   Endpoint:   u_bus.u_stage_east.q[319]$_DFF_P_
    217.0  273.3 ^ rebuffer5504/Y (HB1xp67_ASAP7_75t_R)
    280.6  553.9 ^ rebuffer5505/Y (HB1xp67_ASAP7_75t_SL)
    239.7  793.6 ^ max_length63481/Y (BUFx2_ASAP7_75t_R)
   -726.6   slack (VIOLATED)

Four changes followed, one run each:

1. Repair may not use the HB cells or the ``xp`` cells (04b).
2. The bus pins were packed at the south end of the row by the pin placer.
   They are now placed one every third M6 track over the whole height of
   the partition row, and each bus stage is fenced in 32 bands of 32 bits
   facing the pins of those bits (04c). Before, the east stage flops stood
   a median 36.5 um and up to 98.7 um from their pins in y.
3. The top estimates signal wires with the values of M6 and M7, on which
   its long nets run (04c).
4. Setup repair runs after the scan stitch and before the final legal
   placement, so that it sees the chain loads on the flop outputs (04d).

The slack after each step is given in the following table, in ps.

=====  ==============  ===================  ==============  ================================
Run    clk_core WNS    Worst clk_core end   func_full TNS   Change
=====  ==============  ===================  ==============  ================================
04a    -726.6          bus east stage       -151,833.1      none
04b    -440.3          bus_out pins         -95,776.8       HB and xp cells barred
04c    -219.3          bus middle stage     -100,685.7      pins spread, banded fences
04d    -136.4          estimator lane       -35,273.2       setup repair after stitch
=====  ==============  ===================  ==============  ================================

After 04d no bus path is among the worst. The remaining clk_core misses are
in the estimator, which synthesis already missed by 162 ps. The worst path
of the mode, at -456.3 ps, is the clk_core to clk_ring crossing into
``u_reset.gen_port[*].u_port_alive_ring``, which the top constraints do not
yet bound.

The timing-driven placement still adds about 31,000 buffers at the top
(2,674 um2, +59% of the cell area in its first repair), mostly on the bus,
the window writer data and the estimator reads. This is left open.
