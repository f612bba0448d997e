==========================================
Run 47: routed repair trades HB1 for BUFx2
==========================================

The top of run 46 (commit ``3e8a26f``) came out of its routed repair with
a setup miss of -10.0 ps at the slow corner in the flow's own timing, on bus outputs of the east
bus stage. The worst, ``bus_out[138]``, ran through five HB1 delay cells
that repair before routing had put in for hold, and read 86.1 ps of hold
slack at the fast corner on the routed wires (the setup line at the slow
corner, then the end of the hold path at the fast one)::

   bus_out[138] (output)                 716.8  726.8  -10.0 (VIOLATED)
            86.1   slack (MET)

The routed repair already trades hold padding for setup, one size down from
HB4 to HB1, as long as every path through the cell keeps 10 ps of hold in
every mode at both corners (run 34). HB1 had no smaller size, so these
paths kept their padding. The step now goes on from HB1 to a plain BUFx2
of the same threshold voltage under the same checks.

1. Run
======

The routed databases of run 46 (``12_detail_route`` onwards) were copied
into the engineering tree, and ``make final views gds`` redid the routed
repair, the final stage and the GDS, at THREADS=6 and again at THREADS=8.
Both gave the same top DEF. The partition's routed repair, which met setup
with +33.7 ps, made no trade, and its database and views came out as in run
46.

==================================  ==============  ==============
Top, routed repair                  Run 46          Run 47
==================================  ==============  ==============
Setup WNS before the trade          -18.8 ps        -18.8 ps
Setup WNS after                     -10.0 ps        +3.8 ps
Hold WNS after (every mode)         +7.5 ps         +7.5 ps
HB1 cells taken to BUFx2            none            250
==================================  ==============  ==============

The flow gate passed (36 passed, 6 open, 0 failed). ``signoff run --only
slack,electrical`` on the top passed both, with setup +4.4 ps and hold +7.5
ps. The clock tree, scan and flat timing checks passed on these databases:
flat setup +3.6 ps at SS and hold +4.0 ps at FF in the functional modes,
clk_core skew 57.2 ps (func) and 80.6 ps (scan_shift) at SS, and the top's
channelizer launch within 2.6 ps of the flat register mean in the
functional modes and 55.0 ps in ``scan_shift`` (limits 7.1, 9.4 and 80 ps).

2. Not checked here
===================

The hand-off (``make handoff``) passed on these databases, with the top's
views at most 0.5 ps optimistic against flat timing, and the contract tables
of the port budgets and integration notes were generated from them (``make
contract-figures RUN=47 COMMIT=83c16c3``, with the partition's sign-off
report of run 46, whose partition database this run kept). The whole
sign-off run, the release bars and the layout, reset, equivalence and
clock-mux checks were not run on these databases.

3. Outcome
==========

Run 46 passed the sign-off command at both levels without this step, with
+3.8 ps of top setup, but its flat timing check read the same bus outputs
at -10.2 ps and failed, as the flow did. The step is therefore kept in the
flow. The sign-off run of the commit that holds it has not been made.
