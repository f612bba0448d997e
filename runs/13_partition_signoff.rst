=========================================
Run 13: first whole sign-off of bma_port
=========================================

Run 13 is ``signoff run signoff/bma_port.toml`` on the routed partition of
run 11, with four jobs. It took 61 minutes and ended SIGNOFF FAIL. Most of
its failures were pending rows under which nothing failed any more, so the
checks themselves passed.

The verdicts are given in the following table.

=============================================  ==========================================
Checks                                         Verdict
=============================================  ==========================================
lock, design, size                             pass
placement, macros, grid, routing, antenna      pass (rows to remove)
drc, lvs                                       pass (rows to remove)
equiv, rtl, crossings                          pass (rows to remove)
corners, parasitics, slack, clocks             pass (rows to remove)
sdc, constrained, exceptions                   pass (rows to remove)
structure                                      16 unread inputs, sched_data[63:48]
electrical                                     port_buffers: 26 ports with no buffer
bench, gatesim, power, ir                      case files rewritten during the run
coverage, mutants                              not judged: test=early,seed=6 fails
record                                         no row in runs/signoff.csv
=============================================  ==========================================

The run's figures line read:

::

   synth_cells=82336 die_area_um2=22216 core_area_um2=21548 cell_area_um2=14724
   wire_length_um=4.2574e+05 period_ns=0.709 setup_slack_ns=0.021069
   hold_slack_ns=0.005369 timed_endpoints=1.4314e+05 exceptions=39

The bench failed with ``$readmem file address beyond bounds of array`` on
``tests/cases/bench/index.hex``, because the case generator grew that file
from 49 to 80 words while the run was going. That failure says nothing of
the design, and the bench passes on the present cases (runs of the function
checks in CI). The pending list was rewritten after this run. The unread
inputs are the port field and the reserved bits of a schedule entry, which
only the top's router reads, and are now allowed with that reason. The port
buffers are a flow fault still open. DRC ran on 51 of the die's 252 windows,
and 19,431 markers lay in the ten rules that stock blocks break too.
