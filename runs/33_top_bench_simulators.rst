==================================================
Run 33: top testbench in two simulators
==================================================

The top testbench failed in two ways outside the sign-off command. The run
``transfer`` failed in the four-state simulator with a ring reset check, and
all seven runs could fail from random register values in Verilator with the
core reset checks at 1,064 ps or with wrong estimate words. Both are faults of
the bench and not of the design. The RTL was not changed. The bench was run
on commit ``b57fb66`` and on its fix, built by hand in Verilator 5.046
(``--binary --timing --assert --x-initial unique``) and in the four-state
simulator, at one or two threads. Both faults were traced with a copy of the
bench that printed the signals named below, kept outside the repository.

1. Ring reset race
==================

In ``transfer`` the all-resets step is followed by a counter read over the
ring and by the start in scan mode, which drops every reset at once. The
read's last frame is driven by ``ring_in <= #(DRIVE_DELAY) 16'h0000`` in a
task. The four-state simulator follows the standard, so the task returns at
the clk_ring rising edge and the resets fall in the same time step
(14,788,300 ps with bench seed 1). The ring node clears ``ring_out``
synchronously from the ring reset synchronizer, which asserts
asynchronously. In that time step the node's register was evaluated before
the clear reached it and took the frame on ``ring_in``, while the bench's
check saw ``rst_ring_n`` already low and counted the edge as the first of
the reset. The bench then read the value produced by that edge at the next
edge and failed. The design cleared ``ring_out`` at the edge after.

::

   14783300  clk_ring 0  rst_ring_n 1  ring_in 2707  node ring_out 0000
   14788300  clk_ring 1  rst_ring_n 0  rst_n_ring 0  node ring_out 2707
   14793300  clk_ring 0  bench samples ring_out 2707
   14798300  ERROR ring_out is 2707 during a ring reset
   14798300  clk_ring 1  rst_ring_n 0  node ring_out 0000

Verilator runs a delayed nonblocking drive inside a task as a blocking one
and warns about it (INITIALDLY), so its task returns 50 ps after the edge and
the resets fall then. It passed for that reason only. The bench seeds 1 to 5
all failed in the four-state simulator at 14,788,300 or 14,798,300 ps, so
the coincidence follows from the order of the run and not from a random
draw.

The Mallard-BMA Interface Specification (Resets) gives ``ring_out`` as zero
while the ring reset is asserted, and the Mallard-BMA Specification (Resets)
has every control register cleared synchronously from the synchronizer
output. An edge that the reset falls on can give either result, so the bench
was wrong to count it. The core reset check of ``sched_ready`` and
``est_valid`` had the same form. It was not seen to fail, and was fixed in
the same way.

Both checks now count an edge only when the reset fell strictly before it.
They judge this from the times of the reset changes, which are the same in
either order of evaluation, and not from the level. The ring frames are now
driven with a blocking delay (``ring_in = #(DRIVE_DELAY) ...``), so the
four-state simulator follows the timeline that Verilator and sign-off have
used. To see the check alone, a copy of the fixed bench with the old
nonblocking drives was run in the four-state simulator. Its resets still
fell on the edge (14,788,301 ps), and ``transfer`` passed with the bench
seeds 1 to 5.

2. Start-up from random values
==============================

The bench drove every reset low at time 0. Where the random start value of
a reset was already low, that made no edge. The synchronizer cells model
their asynchronous clear as an edge event, so it never acted, and the
synchronizers kept their random states. The core synchronizer was then
cleared through its clock at the first clk_core edge (355 ps), but the
schedule router and the estimate streamer took their non-reset branch at
that same edge, and the bench sampled ``sched_ready`` or ``est_valid`` high
at 709 ps. Verilator seed 1, run ``settings``::

       0  rst_core_n 0  rst_n_core 1  sched_ready 0  est_valid 1
     355  clk_core 1    rst_n_core 0  sched_ready 1  est_valid 1
    1064  ERROR sched_ready is not low during a core reset
    1064  ERROR est_valid is not low during a core reset

A port reset stops the port clock, so the port synchronizers were not
cleared at all until the release. With seed 2, port 2 started with
``rst_n_port`` high and stayed out of reset through the whole start-up
reset, and port 1 had six of its ten stages released, so it left reset three
port cycles after the release instead of ten. Its sample count then started
early, and every subcarrier of its first window was flagged one sample late::

   11698146 ERROR window 0 (dataset 0) subcarrier 0: flag 1 at 72 breaks rule 1, end 71

The Mallard-BMA Specification (Resets) has the synchronizers assert
asynchronously, so a reset that is low from power-up holds them cleared
before any edge. The failures came from the start values of the bench's own
reset signals, and the bench was wrong. The resets are now driven high at
time 0 and low 1 ps later, before the clocks start, as the partition bench
does. Every process of the bench starts 1 ps later. From zero start values
the printed logs of all seven runs in Verilator are the same as before.

3. Bad inputs
=============

The fixed checks were run in the four-state simulator on copies of the RTL
with one fault each. The results are given in the following table.

=========================================  ========  ======  ===========================================
Fault                                      Run       Errors  First error
=========================================  ========  ======  ===========================================
``ring_out`` reset to 0x0001               resets    8       18,301 ps ring_out is 0001 during a ring reset
``ring_out`` reset to 0x0001               transfer  12      18,301 ps, as above
``ring_out`` keeps its value in reset      resets    5       18,301 ps ring_out is xxxx during a ring reset
``ring_out`` keeps its value in reset      transfer  12      18,301 ps, as above
``est_valid`` reset to 1                   resets    30      1,065 ps est_valid is not low during a core reset
``est_valid`` reset to 1                   transfer  30      1,065 ps, as above
``sched_ready`` keeps its value in reset   resets    30      1,065 ps sched_ready is not low during a core reset
``sched_ready`` keeps its value in reset   transfer  30      1,065 ps, as above
=========================================  ========  ======  ===========================================

The unfixed bench is itself the bad input for the start-up. It fails from
random values as the next section shows, and the fixed bench passes with the
same seeds.

4. Results
==========

The runs before and after the fix are given in the following table. A
Verilator seed is that of ``+verilator+rand+reset+2``. The bench seed is 1
unless stated.

=================  ===============================  ===============================  ==================
Simulator          Start                            Before                           After
=================  ===============================  ===============================  ==================
four-state         unknown (X)                      ``transfer`` fails, others pass  all 7 pass
four-state         unknown (X), bench seeds 2 to 5  ``transfer`` fails               ``transfer`` passes
Verilator          zero                             all 7 pass                       all 7 pass
Verilator          random, seeds 1, 3, 4            all 7 fail at 1,064 ps           all 7 pass
Verilator          random, seed 2                   5 of 7 fail, ``transfer`` and    all 7 pass
                                                    ``detection`` pass
Verilator          random, seeds 5, 6               ``settings``, ``detection``      as before
                                                    pass (others not run)
Verilator          all ones                         not run                          all 7 pass
four-state         all ones                         not run                          all 7 pass
=================  ===============================  ===============================  ==================

With seed 2 the failures before the fix were late flags in the first
window (``workload``, ``resets``, ``settings``), wrong estimate words
(``schedule``) and a fresh word with an unknown tag (``credit``), all from
the port synchronizers. In this build ``detection`` also failed with seed 1,
and ``settings`` with seed 2, where the bench's own notes had recorded only
seeds 3 and 4 and seeds 1, 3 and 4.

The sign-off command with ``--only design,bench`` passed on the fixed bench
(20 of 20 bench items, 137 s, ``bench_round_cycles`` 16,384 and
``bench_estimate_latency_cycles`` 114, as before). The two core-copy mutants
of the bench's notes (``core_written`` inverted, and ``alive_seen`` of the
core copy's receiver held at 0) were put into copies of the RTL and all
seven runs were repeated in the four-state simulator. Every run passed, so
both still survive.

5. Not run
==========

The sign-off groups coverage, mutants and gatesim were not run on the fixed
bench. From zero start values its runs do what they did before, so their
results are expected to hold, but that was not checked. The four-state
simulator's own random start did not show the start-up fault on the old
bench, so its passes on the new bench with seeds 1 to 4 (``settings`` and
``detection``) add little. The partition bench was not changed or run.
