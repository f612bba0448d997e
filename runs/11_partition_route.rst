=================================
Run 11: the partition routed
=================================

Run 11 takes the placed partition of run 09 through the new stages: clock
tree and post-tree repair (``10_cts``), global route with repair
(``11_global_route``), detailed route (``12_detail_route``), fill cells and
extraction (``13_final``), routed timing of every mode (``14_timing``), the
views for the top and the GDS. The partition stages from synthesis to GDS
took about 5 minutes on 8 threads.

Three tries decided the clock tree and the repair.

The first tree was built from the clock ports. The tree builder took the
enable synchronizers of the port clock mux for sinks of clk_pf, ahead of the
mux, and balanced them to the register latency. Their clock gate samples the
enable on the raw source, so the enable path failed:

::

   u_port_clock_mux.u_enable_pf_sync.gen_bit[0].u_hold/CLK   369.9 source latency
   u_port_clock_mux.u_pf_gate.u_icg/CLK                        68.3 target latency
   WNS -74.1 ps at u_port_clock_mux.u_pf_gate.u_icg/ENA

A second try built the tree only on the mux outputs and the gated nets
behind them. Gated branches were then not balanced against the rest, the
registers of clk_pf lay 440 ps apart, and hold repair added 18,088 buffers.
The tree is now built from the ports again, with every load of a clock port
other than a clock gate, a clock mux cell or a block taken off before the
tree and put back on the clock gate's net afterwards (three pins here).

Post-tree repair first read the main mode alone, and the routed scan shift
mode then missed hold at ``scan_in`` by 42.6 ps. Repair now reads all three
modes at both corners. A first version read each further mode's constraints
before its scenes stood, so the port budgets found no reference register and
repair padded phantom misses of up to 275 ps with delay cells on the
channelizer inputs, which cost 2.1 ps of setup. With the scenes made first,
every mode meets.

The tree of the final run is given in the following table (tree builder's
report, slow corner, placement estimates).

==========  =====  ===========  =============  ==========  =========
Clock net   Sinks  Buffers      Latency (ps)   Skew (ps)   Slew (ps)
==========  =====  ===========  =============  ==========  =========
clk_pf      22877  1,439        313.7 - 331.4  17.7        37.6
clk_core    809    53           159.9 - 163.3  3.4         32.9
==========  =====  ===========  =============  ==========  =========

The latency counts from the clock port. On the extracted layout the port
clock reaches the mux output at 78 to 93 ps and the registers at a mean of
294 ps (slow corner), so the insertion from the mux output is about 210 ps,
against the specification's 380 ps. The port registers lie within 30 ps of
each other in late arrival.

The routed results are given in the following table (``14_summary_<mode>``,
setup at the slow corner and hold at the fast one, extracted wires).

============  =========  =========  ========  ========
Mode          Setup WNS  Setup TNS  Hold WNS  Hold TNS
============  =========  =========  ========  ========
func_full     +15.8      0          +5.5      0
func_reduced  +63.4      0          +5.5      0
scan_shift    +140.2     0          +5.5      0
============  =========  =========  ========  ========

Global routing left no overflow (tightest cell 88% of capacity). The router
finished with 0 rule violations, 0 unrouted nets and 0 antenna violations.
Hold repair added 6,640 cells after the tree and 1,518 at global route, most
of them delay cells on scan links. The cell area is 14,810 um2, 69% of the
core.

Not run here: the sign-off command (run 13), IR drop and the TT corner
outside the views.
