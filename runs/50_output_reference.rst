===================================================================
Run 50: output budgets against a reference pin in the two timers
===================================================================

In run 46 the flow's routed timing and the flat timing check read setup
at ``bus_out[138]`` of the top at -10.0 and -10.2 ps at the slow corner,
while the sign-off command passed the top with a worst setup slack of
+3.8 ps elsewhere. Runs 46 and 47 left the cause of that difference
unexamined. Run 50 times the one path in both timers on the same files:
the routed top of run 46 (commit ``3e8a26f``, before the routed repair's
HB1 step), its extracted wires, and the func_full constraints. It changes
no file of the project.

1. Method
=========

Two sessions were run at the slow corner alone:

* the sign-off timer (``openroad``, one thread) with the libraries, the
  layout, the SPEF and the helper that the sign-off command's own timing
  script of func_full at SS in run 46 names, and the project's
  ``constraints/bma_top/func_full.sdc``;
* the layout tool (three threads) with the kit's slow views, the flow's
  routed top ``13_final.odb`` and its ``final.spef``, and the same
  constraints, read after the wires as the flow's final timing reads them.

Each session printed the register that ``at_mean_arrival clk_core``
picks, the clock arrivals of that register and of the launching register,
and the setup and hold path to ``bus_out[138]`` with the clock paths
expanded.

2. Results
==========

Both sessions pick the same reference register,
``u_estimator.u_step_sample.lane_sample[17]``, whose clock arrives at
396.6 ps early and 458.9 ps late (mean of all clk_core registers 427.8 ps).
The two timers differ only in which of those arrivals they take at the
reference pin, as given in the following table (ps, slow corner).

================================  ====================  ====================
bus_out[138], func_full, SS       Sign-off timer        Layout tool
================================  ====================  ====================
Launch clock (east bus stage)     455.2 (late)          455.1 (late)
Reference clock, setup check      458.9 (late)          396.7 (early)
Reconvergence credit, setup       0.0                   +22.1
Setup slack                       +29.8                 -10.2
Reference clock, hold check       396.6 (early)         458.9 (late)
Reconvergence credit, hold        0.0                   -22.1
Hold slack                        +220.4                +180.3
================================  ====================  ====================

For an output budget counted from a reference pin, the layout tool times
the external capture with the reference register's early arrival in the
setup check and its late arrival in the hold check, and credits the clock
path that the launching and the reference register share, as it does for
a register inside the block. The sign-off timer takes the late arrival in
the setup check and the early one in the hold check, without the credit.
On this path its reading is 40.0 ps kinder on setup and 40.1 ps kinder on
hold. The budget counts from the mean arrival, which lies between the two:
the sign-off reading is 31.1 ps kinder than the mean on setup, and the
flow's 9.0 ps stricter.

Input budgets are not affected in the same way: the worst input path of
run 46, into ``u_bus.u_stage_west.q[67]``, reads +3.74 ps in the flow and
+3.8 ps in the sign-off timing.

The same two sessions on the partition of run 48 (commit ``07d5d99``),
at ``win_data[139]`` in func_full at SS, gave setup +92.9 ps in the
sign-off timer and +79.9 ps in the layout tool, and hold +135.2 and
+122.2 ps: 13.0 ps kinder in both checks. There the sign-off timer's
reference register (``u_schedule_fifo.storage[3][10]``) differs from the
layout tool's (``u_window_fifo.read_data[291]``); the sign-off timer gave
no reconvergence credit, and the layout tool 14.6 ps.

3. Outcome
===========

The difference between the flow and the sign-off timing at the top's bus
outputs comes from the sign-off timer's reading of the reference pin, not
from the wires, the reference register or the constraints. The flow's
routed timing (and with it the flow gate) and the flat timing check hold
the outputs to the stricter reading, and both pass on main's flow (run
47). The sign-off command's setup and hold figures at outputs budgeted
from a reference pin are therefore optimistic by up to the reference
register's early-to-late spread less the shared clock path, about 40 ps at
the top's slow corner; the flow's routed timing and the flat timing
check stand in for them. The pending list holds this as a row whose reason
starts with 'tool:', under a key of the project's own
(``signoff-timer/bma_*/output_reference``), because the command's own
checks pass on either reading and a row under one of its keys must cover
a failure.
