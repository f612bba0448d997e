=========================================
Run 03 and 05: partition data-flow guides
=========================================

Run 03 placed the partition in its outline of 110.592 by 200.880 um with
pin-driven global placement alone. Timing met, but the placement did not
follow the data flow: the input flops sat in the middle of the partition,
the window FIFO too, and the correlators were scattered without order.

===================  ===============  ===============
Group                Run 03 centre    Run 05 centre
===================  ===============  ===============
u_port_input         x 56.3, y 76.3   x 54.0, y 4.3
u_window_fifo        x 57.0, y 121.1  x 55.4, y 183.7
correlator 0         x 12.9, y 50.3   x 3.8, y 76.4
correlator 4         x 17.5, y 181.9  x 30.2, y 85.2
correlator 15        x 92.6, y 145.5  x 105.0, y 66.2
===================  ===============  ===============

Fences for the input band, the subcarrier strips and the north band failed
at once, because the placer closes a fence to every cell outside its group,
and the unnamed arithmetic between the registers had no room left:

::

   [ERROR GPL-0301] Utilization 491.088 % exceeds 100% in region top-level.

The fix makes those fences guides. Each unnamed cell joins the guide of most
of its neighbours, a few rounds deep, until the guide is 70% full. A first
global placement by wire length runs with the guides, which are then
removed, and the timing-driven placement goes on incrementally from there.
Only the clock mux box at the centre stays a fence.

The placed slack before and after is given in the following table, in ps.

=============  ===========  ===========
Mode           Run 03 WNS   Run 05 WNS
=============  ===========  ===========
func_full      +46.4        +21.4
func_reduced   +90.6        +97.6
scan_shift     +189.2       +141.4
Hold           -9.7         -9.4
Hold TNS       -545.6       -3,018.2
=============  ===========  ===========

The guided placement costs 25 ps of func_full slack and meets every mode.
The hold misses grow with the shorter wires of the ordered placement. They
are left to hold repair after the clock tree, which has not been run.
