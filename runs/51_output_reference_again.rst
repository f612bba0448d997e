======================================================================
Run 51: release 1.4 rebuilt, and the output budget reading tried again
======================================================================

The machine was replaced before this run, with version 1.6d of the sign-off
command. ``make signoff THREADS=8 SIGNOFF_JOBS=6`` was started on a clean
clone of commit ``1d50b63`` (release 1.4 and its records) with an empty build
folder, and stopped once its build step had passed (1,385 s), since the
configuration-load repair of run 52 changes the RTL of both levels. The
sign-off command's slack check was then run alone on the rebuilt top
(``signoff run signoff/bma_top.toml --only slack``, three jobs, 503 s).

1. Rebuild
==========

The flow's routed timing equals that of run 48, as given in the following
table (ps, worst over the three modes).

==========  ==============  ==============
Level       Run 48          Run 51
==========  ==============  ==============
bma_port    +33.3 / +5.9    +33.3 / +5.9
bma_top     +3.8 / +7.5     +3.8 / +7.5
==========  ==============  ==============

The sign-off command's slack check passed 63 of 63 items on the top, with
setup +4.391 ps (``bus_in[67]`` into the west bus stage) and hold +7.466 ps,
the figures of run 48.

2. Output budgets
=================

The pending list's 'tool:' row on the sign-off timer's reading of output
budgets (run 50) was tried again with version 1.6d. At the three worst
outputs of the flow's routed timing at the slow corner in func_full, the
two readings are given in the following table (ps).

============  ===================  ====================
Output        Layout tool (flow)   Sign-off timer 1.6d
============  ===================  ====================
bus_out[180]  +3.79                +43.64
bus_out[157]  +4.02                +43.86
bus_out[152]  +4.28                +44.12
============  ===================  ====================

The readings still differ by about 40 ps, as in run 50, so the row stays.
The flow's routed timing and the flat timing check still stand in for the
sign-off figures at these outputs.

3. Timing views
===============

The sign-off command's notes now ask that each timing view of a block be
written in a session of its own corner. The partition's views
(``flow/bma_port/views.tcl``) and the hand-off views (``flow/handoff/``)
already read one corner's libraries per session, so nothing was changed.
