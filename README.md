# Mallard-BMA

Mallard-BMA is the upstream burst-mode acquisition block of a coherent PON
line-terminal DSP, on ASAP7 at 1.41 GHz. It takes the four port channelizer
streams (512 bits per port clock: 16 subcarriers of dual-polarization 8-bit
I/Q), finds each upstream burst with per-subcarrier preamble correlators,
captures a 128-sample window from the MAC's burst schedule, and estimates the
frequency offset and a 2x2 polarization matrix by normalized LMS for each of
the 64 subcarriers. The estimates leave as a 256-bit valid/ready stream to the
equalizer loader. The partition `bma_port` is hardened once and placed four
times, and the top `bma_top` holds 32 burst buffers, two estimate banks, the
shared estimator, the configuration ring node and the 1,024-bit pass-through
bus. **The design is not signed off.** Release 1.0 was made by one
`make signoff` from a clean checkout of commit `5d5e1ce` with an empty build
folder (run 24). The partition `bma_port` gives SIGNOFF PASS in all three
modes. The top `bma_top` fails the sign-off command on three items: setup
-10.4 ps on `bus_in` into the west bus stage, a static IR drop of 13.97%
(VDD) and 7.50% (VSS) against 2.5% once the partitions' power is counted, and
three pins over the slew limit. Every miss is listed below and in
`signoff/pending` with its figure. Release 1.0 is described in the document
Mallard-BMA Release 1.0.

<img src="doc/images/bma_top_overview.png" alt="Placement of bma_top by module" width="600">

Placement of the routed top of the release build (run 24), 499.824 x 322.800
um, drawn by `make overview-picture` with the wires left out. The four
partitions sit along the south edge with each port's eight burst buffers above
them, and the two estimate banks stand in the estimator band. The bus stages
(`u_bus`) lie along the west and east edges and in the channels between the
partitions. Cells without a module name, such as repair buffers, are shaded
with the module of their nearest named neighbours.

## Targets and results

The targets are the specification's. Unless a row names another run, the
results come from the release run (run 24, commit `5d5e1ce`): the flow's
routed timing, the sign-off command on each level and the own checks of
`make signoff` on the same databases.

RESULTS_TABLE

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count, 373,704 cells for the block against an estimate of
307,000.

## Open items

Every item below stands in `signoff/pending` with its figure.

OPEN_ITEMS

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` wrappers, `port/` partition, `top/` top and estimator |
| `macros/` | behavioural models of the two SRAMs, for simulation only |
| `model/` | bit-exact Python reference model and the bench case generator |
| `tb/`, `tests/` | top and partition testbenches, unit benches, clock-mux bench, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `checks/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration by level, the specification's locked limits, `pending` |
| `doc/` | specification, interface, design review, floorplan, budgets, integration notes and release notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the sign-off command `signoff` on the path, with OpenROAD,
Yosys, KLayout and Verilator, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The GDS merge and the overview picture run in
the Python of `$PYTHON_EXE`, which has KLayout's module. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each one runs are listed
in `tools/README.rst`.

## Building and testing

`make gds` builds both levels from the committed files to GDS: synthesis,
floorplan, power grid, scan, placement, clock trees, routing, routed repair
and GDS. `make handoff` writes the hand-off views, `make checks` runs the own
checks, and `make overview-picture` draws the picture above from the routed
top's DEF.

`make signoff` is the release run. It builds both levels to GDS, runs the
sign-off command whole on the partition and then on the top, runs every own
check on the final databases and then `make handoff`. When every step has
passed it applies the release bars of the sign-off command to both levels.
Each step runs whatever the earlier ones gave, and its verdict and time in
seconds go to `build/signoff-make/steps.txt`. The run passes only with
SIGNOFF PASS at both levels and a pass of every other step. The test command,
which CI runs, is

    bash .ci/run

It runs the function checks of the sign-off command at both levels (lock,
design, bench, coverage and mutants), the flow at full size through detailed
routing and routed timing with the floorplan and scan check, the flow gate
(`checks/flow_gate.py`: unconstrained endpoints, constraints that match
nothing, macros, supplies, unrouted nets, router DRC and negative slack that
`signoff/pending` does not list, where the floorplan check also takes its
listed misses), the equivalence proof of each level's
routed netlist, and an early sign-off run on each placed level, then prints
one line per step and a count of passed and failed steps.
