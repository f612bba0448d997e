===========================================
Run 42: time of the top's constraint audit
===========================================

The sign-off command checks the constraints of each mode in one timer
session, the audit, which serves its clocks, sdc, constrained and
exceptions checks. At the top it runs once a mode at SS, on one thread. In
run 40 the three audits took 53.6, 56.3 and 48.0 minutes by their file
times (command file written at the start, facts at the end), against a
time-out of 60 minutes. On a machine 10 to 25% slower all three ran past it,
and those four checks failed at the top. Run 42 finds where the audit spends
its time and whether the top's constraints decide it. It reads the
databases, SPEF and constraints of run 40 (commit ``f5da16e``) and changes
no file of the project.

1. Method
=========

The audit script of each mode at SS was copied from the run 40 build into a
scratch folder and run alone, with the command line of the sign-off command
(openroad, one thread). Timers were added around each phase and around each
port trace of the census. The facts that the copies wrote equal those of
run 40 line for line in all three modes. Short runs of the same copy then
replaced the census by probes, which timed single traces of eleven inputs,
the same traces limited to their own endpoints, a trace with no start
filter, and the timer's tag and path counts. Each probe ran once with the
top's constraints and once with a changed copy of them.

2. Phases
=========

The phases of the func_full audit are given in the following table, in
seconds (run 42, on an otherwise idle machine).

==========================================  ========  ========
Phase                                       Seconds   Share
==========================================  ========  ========
Libraries, database and SPEF                23.7      1.0%
Constraints sourced                         27.6      1.1%
SPEF read again                             15.3      0.6%
Worst slack, data pins, write_sdc, checks   15.1      0.6%
Census with the exceptions held back        948.2     38.3%
Delay limits replayed, coverage             7.2       0.3%
Census with every exception                 1,431.6   57.8%
Port registers                              8.3       0.3%
Total                                       2,477.0
==========================================  ========  ========

The census traces each of the 4,612 top ports that is not a clock, once in
each of its two passes, with one ``find_timing_paths`` call a port. The
3,242 input traces take 2,245 s of the 2,380 s, and the 1,370 output traces
take 0.5 s in all.

3. Cost of one trace
====================

The mean time of a port trace in func_full is given in the following table
by port group, in ms (run 42).

============================  =====  ===============  ===============
Ports                         Count  Exceptions held  Every exception
============================  =====  ===============  ===============
``ch0_data`` to ``ch3_data``  2,048  279.1            419.5
``bus_in``                    1,024  264.6            412.5
``sched_data``                64     255.4            391.0
``ring_in``                   16     256.9            417.2
``scan_in``                   72     266.2            413.9
Resets and ``rate_sel``       10     255.5            408.3
``scan_mode``                 1      3,529.5          5,042.5
Every output                  1,370  0.1              0.2
============================  =====  ===============  ===============

An input costs the same whether its delay counts from a plain clock
(``ch<p>_data``), from a reference pin (``bus_in``, ``sched_data``) or not
at all (resets, ``scan_in``). The probe of ``bus_in[5]`` shows where the
time goes. Limited to its one endpoint (``from_to_ms``), the same trace
takes 4.6 ms. The sweep lines trace the first 1,000 and 10,000 endpoints and
then all of them, with no start filter::

   probe before port bus_in[5] from_ms 259.612 again_ms 262.994 max_only_ms 178.567 from_to_ms 4.568 ends 1
   probe before sweep endpoints 1000 to_ms 8.295
   probe before sweep endpoints 10000 to_ms 154.198
   probe before sweep endpoints all to_ms 540.185

The time follows the number of endpoints searched and not the port. A trace
with ``-from`` and no ``-to`` searches all 27,752 endpoints of the design for
the few paths that start at the port, so each input trace costs a fixed
sweep of the whole design. The sweep shares out over threads (108 ms a
trace at three threads), but the command starts the audit on one.

4. Constraint variants
======================

Each variant below changes one group of lines in a copy of the func_full
constraints. Its probe gives the mean of ten input traces in ms, with the
exceptions held back and with every exception, and the timer's tag and path
counts with them held back (run 42). Repeated probes of the unchanged
constraints spread by about 5%.

===========================================  ========  =========  ======  =========
Constraints                                  Held      Every      Tags    Paths
===========================================  ========  =========  ======  =========
As released                                  260.4     378.1      55,228  3,426,617
Plain ``-clock``, no reference pins          248.5     380.2      55,228  3,426,617
No ``set_driving_cell`` or ``set_load``      253.4     366.7      55,228  3,318,235
No input or output delays                    245.7     356.0      42,568  3,426,617
No ``clk_ph`` clocks                         271.8     393.2      55,200  3,428,977
No exceptions                                268.4     267.6      55,228  3,426,617
Port exceptions only                         262.3     270.5      55,228  3,426,617
Pin and cell exceptions only                 257.6     400.1      55,228  3,426,617
``set_max_delay`` only                       246.9     304.6      55,228  3,426,617
Hold false paths with ``-to`` only           252.7     348.9      55,228  3,426,617
===========================================  ========  =========  ======  =========

Neither the reference pins, the drives and loads, the port delays nor the
number of clocks moves the cost outside that spread. The exceptions on the
partition pins and synchronizers add about 120 ms to each trace of the
second pass, and the port exceptions (resets, ``rate_sel``, ``scan_in``,
``scan_out``) about 8 ms. In scan_shift, where no functional clock launches
and the hold false paths from those clocks match nothing, the whole audit
gives 304 ms a trace in the second pass against 279 ms in the first.

The write_sdc output holds one line for each bit and each of ``-min`` and
``-max`` (6,316 input delays), although the mode files set each bus in one
command. The timer already merges the 13 ``set_false_path`` commands into 5
exceptions, and the audit groups no ports in a whole run, so the source form
of the commands does not change the number of traces.

5. Cause and outcome
====================

The audit's time follows the number of input ports times the endpoints of
the design, and neither is set by the constraints. The one part that the
constraints control is the share of the crossing exceptions, and each of
them bounds a crossing whose reason the constraints give. The cheapest form
measured, with the hold false paths as ``-to`` only, saves about 30 ms a
trace (1.6 minutes an audit). It is not equivalent in scan_shift, where it
would drop the hold checks that clk_scan keeps on those pins, and it would
not bring the audit under the time-out. No constraint was changed.

The time-out is therefore set by the top's ``patience``. The audit times are
given in the following table, in minutes. Run 40 ran with eight jobs beside
the other checks. Run 42 ran the copies on an otherwise idle machine, beside
at most three other sessions of its own.

============  ======  ======  =====================
Mode          Run 40  Run 42  Run 40, 25% slower
============  ======  ======  =====================
func_full     53.6    41.3    67.0
func_reduced  56.3    40.0    70.4
scan_shift    48.0    35.7    60.0
============  ======  ======  =====================

The slowest audit must take at most half of its time-out on a machine 25%
slower, so the time-out must be at least 2 x 70.4 = 140.8 minutes, and
``patience`` at least 2.35. With ``patience = 2.5`` the time-out is 150
minutes and the slowest audit of run 40 would take 47% of it at 25% slower.
The command's configuration check accepts both 2.5 and 3. The setting is
not changed by this run.

6. Not checked
==============

No sign-off run was made, because no constraint changed. The audits at
``patience = 2.5`` were not run. The 25% figure scales the file times of run
40 and was not measured on a slower machine. The probes took ten or eleven
traces a variant, and only the unchanged constraints were traced whole. The
hold false paths as ``-to`` only were probed in func_full alone. The
three-thread figure comes from one probe outside the command, which starts
the audit on one thread.
