==================================================================
Run 54: layout of the ring-reset repair and port buffers at pins
==================================================================

Commit ``b817681`` changed the ring node for review case D12. In a ring
reset the node now keeps ``cfg_data``, its copies of mu0 and lambda_shift
and the load toggles until ``ring_alive`` has been low for a clk_ring cycle.
The same layout had to mend the hand-off miss of run 53, where the top's
timing view read the hold of ``scan_in[0]`` 1.08 ps kinder than flat timing
(limit 1 ps). Run 54 is four layouts in one build folder, a copy of run
53's, each made by ``make final THREADS=8`` and the hand-off comparison of
the top view (``build/handoff/work/top_boundary.txt``), so that only the
stages whose inputs changed were redone.

1. Synthesis
============

The partition RTL changed only in a comment of the same line count, so the
partition's synthesis ran again and gave the same netlist, and none of its
later stages was redone. The top's synthesis gave 41,042 cells against
41,302 in run 53, by the flow's own count.

2. Trials
=========

The four layouts are given in the following table. Timing is the flow's
routed timing of the top, worst over the three modes, and the view column
gives the largest optimism of the top view against flat timing.

=====  ===========  ===============  ===================================  ==========================
Trial  Commit       Setup / hold ps  Top view, largest optimism           Port buffers
=====  ===========  ===============  ===================================  ==========================
a      ``89fb64f``  +2.9 / +6.8      0.48 ps, scan_in, scan_shift SS      scan_in[0] 17 um from pin
b      ``8450b23``  +1.1 / +7.8      0.31 ps, scan_in, scan_shift SS      scan_in[0] at its pin
c      ``f9981cb``  +8.2 / +6.0      1.20 ps, ring_in[15], FF (miss)      scan_out[7] at its pin
d      ``2cf9dc5``  +3.2 / +7.3      0.04 ps, sched_valid, SS             167 inputs at their pins
=====  ===========  ===============  ===================================  ==========================

Trial a lets a port buffer join its register's fence only where the fence
lies within 20 um of the pin, and otherwise places it at the pin. The
buffers of ``scan_in[0]`` and ``scan_out[7]`` were the two refused, but
legal placement moved the first 17 um down the west edge and put the second
back into the east bus band, 236 um from its pin, as in run 53. Trial b
holds such a buffer where the first legal placement puts it. The partition
was redone from its detailed placement because the step's script changed,
and its databases came out equal byte for byte to run 53's. A trial of the
placement step alone showed why ``scan_out[7]`` still moved: a buffer
inserted on an output comes in the fence group of its driver
(``bus_east_992``). Trial c takes it out of the group first, and it was
legalized 0.1 um from where it was placed.

Trial c then missed at another input. The buffer of ``ring_in[15]`` stood
29.4 um from its pin, and the view read its hold at FF 1.20 ps kinder than
flat timing (view -49.83 ps, flat -51.04 ps). The inputs on the north edge
had their buffers 5 to 32 um from their pins (ring_in 19.0 um on average,
scan_in 10.2, sched_data 4.6), while the bus and channelizer buffers stood
within 4.7 and 3.3 um. Trial d places every input buffer without a fence at
its pin, except the channelizer buffers, and holds all 167 placed buffers
from the first legal placement on. Legal placement moved none of them more
than 1.4 um.

3. Result
=========

Trial d's top view is at most 0.04 ps optimistic in every mode and corner,
and at most 2.14 ps pessimistic (``scan_out``, scan_shift SS). The flow gate
passed on its build (36 passed, 6 open, 0 failed). The scan stitch runs
before the port buffers, so the chain heads in the pending list, renewed
from trial a's ``6_scan_chains.tsv``, hold for all four trials. The worst
setup path of trial b, ``sched_valid`` into ``u_router.port_data[218]``
at +1.1 ps, moved with each placement, so the margin of trial d is no more
settled than before. Run 55 signs off trial d.
