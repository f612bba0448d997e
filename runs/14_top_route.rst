=========================
Run 14: the top routed
=========================

Run 14 takes the top through the same stages as run 11, placed against the
views of the routed partition. It is the fourth try. The stages from
floorplan to routed timing took about 25 minutes on 4 to 8 threads.

The first tree spread clk_core from 324 to 795 ps, 472 ps of skew, with
199 ps slew on some leaves. The bus stages stand in fences of 32 bits, and a
fence shuts its rows to every cell of no group, so the leaf buffers of the
bus registers stood outside the strips on long wires. The tree stage now
lifts every fence once its cells are placed. The registers then lay within
about 76 ps of each other.

Global routing then failed twice with GRT-0232 at the north end of the east
bus strip:

::

   [WARNING GRT-1285] 2094 nets must cross the edge of the area from
   (487.9, 155.0) to (499.8, 204.6) um ... the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The inverter that drives each ``bus_out`` pin from the east stage was in no
fence group, so it was shut out of the strip and placed in the channel
between ``u_port2`` and ``u_port3``, a median of 52 um and up to 139 um from
its pin. The worst path (``bus_out[942]``) missed by 361 ps, and placement
repair stacked 259 buffers in the corner. The floorplan now puts these
inverters into the east stage's bands. Two further changes cut the load on
the strips: ``repair_design`` no longer runs at global route, where it had
buffered some 27,000 nets for margin alone, and hold repair may use the HB
delay cells, which took the hold cells after the tree from 19,693 to about
10,000.

The channelizer inputs run straight to the partition pins, where the view
asks for hold against registers some 300 ps down the partition's tree. The
top constraints count the minimum input delay from the top's ``clk_pf<p>``
port, so repair would string about 15 buffers on each of 2,052 feedthroughs.
Those paths are left out of the flow's hold repair and stay listed (see the
table below).

The congestion before and after the changes is given in the following table
(global route of the top, M2 to M7, 25% adjustment).

=================================  ==================  ==================
Figure                             Before (3rd try)    Run 14
=================================  ==================  ==================
Tracks over adjusted capacity      4,201               525
Tracks over real capacity          far, GRT-0232       0
Setup WNS before repair (ps)       -358.8              -39.8
Setup WNS after repair (ps)        failed              -35.9
=================================  ==================  ==================

The clk_core tree has 10,169 sinks and 783 buffers. On the extracted layout
the mean late and early arrivals are given in the following table (slow
corner, ps, from the clock port).

=====================================  =====  =====  =====
Sinks                                  Min    Mean   Max
=====================================  =====  =====  =====
Top registers (10,165)                 419.7  435.9  495.7
SRAM clock pins (34)                   463.2  490.1  527.4
Partition ``clk_core`` pins (4)        276.3  283.7  290.2
=====================================  =====  =====  =====

The partition's own clk_core tree adds a mean of 149 ps (run 13), so its
registers sit at about 426 to 440 ps. Across the hierarchy the registers
thus spread over about 76 ps and the latest SRAM pin over 108 ps, against
the specification's 120 ps, and the largest insertion is 527 ps, against
650 ps. These figures rest on the flow's estimate of the partition, not on
flat timing, which was not run.

The routed results are given in the following table (``14_summary_<mode>``,
setup at the slow corner and hold at the fast one).

============  =========  ==========  ========  ============
Mode          Setup WNS  Setup TNS   Hold WNS  Hold TNS
============  =========  ==========  ========  ============
func_full     -8.0       -34.0       -152.8    -301,001.1
func_reduced  -8.0       -34.0       -153.5    -302,118.7
scan_shift    +366.5     0           +1.3      0
============  =========  ==========  ========  ============

Every hold miss lies on a channelizer feedthrough (worst ``ch0_data[365]``
into ``u_port0``, 129.6 ps of hold asked by the view). The setup miss is an
estimate bank read into ``u_streamer.est_data``, where the SRAM clock pin
comes 131 ps after the capturing register and two delay cells of hold repair
add 139 ps. The router finished with 0 rule violations, 0 unrouted nets and
0 antenna violations. The cell area is 115,394 um2 with the macros, 72% of
the core.

A fifth try hung each SRAM clock pin one level above its nearest leaf. It
gave -11.5 ps and -1,051.4 ps of TNS in func_full (``bus_in`` into the west
stage, behind 198 ps of delay cells), so the fourth try was kept.

Not run: flat timing across the hierarchy and IR drop. The tree and global
route came from ``make``, while detailed routing, finish, routed timing and
the GDS were started by hand with the flow's scripts and settings, because
the whole sign-off of the partition was reading its files and a new hook had
changed every stage's stamp.
