===================================================================
Run 57: layout of the settled-word repair and channelizer hold
===================================================================

Commit ``f12a918`` changed the configuration receivers for review case D13.
A partition took its waiting load at a window's trailer, and its load after
a reset, from the live ``cfg_data``, and the core copy did the same after a
core reset. A second write whose bits arrived around that edge was taken
with some bits old and some new. Each receiver now passes ``cfg_data``
through a two-stage synchronizer per bit and takes a word only when four
successive samples agree (``rtl/lib/sync_word.sv``). Both levels changed,
so both were laid out again from synthesis.

Run 57 is two layouts in one build folder, a copy of run 55's, each made by
``make final THREADS=8`` and the hand-off comparison of the top view
(``build/handoff/work/top_boundary.txt``), so that only the stages whose
inputs changed were redone. The first took about half an hour for both
levels.

1. Synthesis
============

The synthesized counts, by the flow's own count, are given in the following
table.

=========  ======================  ======================
Level      Run 55 (``2cf9dc5``)    Run 57 (``f12a918``)
=========  ======================  ======================
bma_port   83,088 cells            83,761 cells
bma_top    41,004 cells            41,433 cells
=========  ======================  ======================

The partition gained 16 synchronizer pairs (non-scan flops, 84 in all now),
three history words, the settled word and its compare, and the top the same
for its 11-bit core copy. The rest of the change is synthesis moving with a
changed netlist.

2. Trials
=========

The two layouts are given in the following table. Timing is the flow's
routed timing, worst over the three modes, in ps.

=====  ===========  ===============  ===============  ==============================
Trial  Commit       bma_port         bma_top          Top view, largest optimism
=====  ===========  ===============  ===============  ==============================
a      ``f12a918``  +17.5 / +6.7     +10.2 / -1.0     not compared
b      ``c7cd3ad``  +18.5 / +7.4     +11.3 / +7.7     0.08 ps, ch0_data, scan_shift FF
=====  ===========  ===============  ===============  ==============================

Trial a missed hold in scan_shift at the top on channelizer inputs of port
0 (worst -1.0 ps, total -57.7 ps). The worst path runs from ``ch0_data[239]`` through
its port buffer to ``u_port0/ch_data[239]``:

.. code-block:: text

                                 run 55 (ch0_data[473])   trial a (ch0_data[239])
   launch, top registers' mean   290.89                   280.49
   port buffer                    14.35                    14.22
   partition pin clk_scan        130.25                   136.28
   view hold time                151.78                   152.06
   slack, FF                     +15.89                    -1.04

In scan_shift the top counts these inputs from the mean clock arrival of its
own registers, as the sign-off command does, and that mean came 10.4 ps
earlier while the partition's clk_scan pin was reached 6.0 ps later. The
partition's registers were then 41 ps behind the top's reference at FF,
against 31 ps in run 55. The top keeps the channelizer nets from repair,
because hold on them is closed inside the partition, and the partition held
these inputs at 14.7 ps of hold slack against its own registers' mean
(18.2 ps in run 55).

Trial b has the partition's hold repair after the tree take the channelizer
inputs as arriving 20 ps early in scan_shift (``flow/bma_port/post_tree.tcl``).
The later stages read the mode file as it stands, so the padding stays and
the partition is still judged on its own budget. The partition's
channelizer hold in scan_shift rose to 32.6 ps at the least, its routed
cell area from 15,160 to 15,299 um2, and the inputs' setup in scan_shift
kept over 3,000 ps. The top's stages were redone from the floorplan, because
the partition's timing views changed.

3. Result
=========

Trial b meets the flow's routed timing at both levels. The top view is at
most 0.08 ps optimistic in every mode and corner (limit 1 ps). The scan
stitch moved every chain head at both levels, so the pending list was
renewed from trial b's ``6_scan_chains.tsv`` (``f411723``), and the flow gate
then passed on its build (36 passed, 6 open, 0 failed). The four-state
check of the control outputs after reset passed on trial a's synthesized
netlists at both levels and both rates, so the settled word, which has no
reset, is known when each domain leaves reset. The sign-off command's
crossing check passed on trial a's partition (12 of 12 items, cfg_data now a
synchroniser) and its equivalence check proved it (5 of 5 items), in a
``--only`` run that is not a sign-off. No ECO or metal patch was made, so none stays in the tree. Run 58 signs
off trial b.
