# Mallard-BMA

Mallard-BMA is the upstream burst-mode acquisition block of a coherent PON
line-terminal DSP, on ASAP7 at 1.41 GHz. It takes the four port channelizer
streams (512 bits per port clock: 16 subcarriers of dual-polarization 8-bit
I/Q), finds each upstream burst with per-subcarrier preamble correlators,
captures a 128-sample window from the MAC's burst schedule, and estimates the
frequency offset and a 2x2 polarization matrix by normalized LMS for each of
the 64 subcarriers. The estimates leave as a 256-bit valid/ready stream to the
equalizer loader. The partition `bma_port` is hardened once and placed four
times; the top `bma_top` holds 32 burst buffers, two estimate banks, the
shared estimator, the configuration ring node and the 1,024-bit pass-through
bus.

<img src="doc/images/bma_top_routed.png" alt="Routed bma_top" width="480">

The routed top (499.8 x 322.8 um): the four partitions along the south edge,
each port's eight burst buffers above it, and the two estimate banks in the
estimator band.

**The design is not signed off.** Both levels reach detailed routing with no
router DRC violation. The first whole `signoff run` of the partition passed
its layout, timing, DRC, LVS and equivalence checks, but not yet its bench,
electrical and workload checks, and the top has had no whole run. The open
items stand in `signoff/pending` with their figures. The RTL is not frozen.

## Targets and results

The targets are the specification's. Each result names the run that made
it: the CI trial is `bash .ci/run` on commit `d44f06c` in a fresh clone
(runs/12_ci_trial.rst), the partition's whole sign-off run is that of
01:03 UTC on the same layout (runs/13_partition_signoff.rst), the checks are `make checks` on the routed databases
of 01:13 UTC (checks/README.rst), and the bench figures come from the
workload run of the top testbench on commit `b239d11`.

| Target | Limit | Result | Status |
|---|---|---|---|
| Clock period, clk_core, clk_pf / clk_ph | 709 ps / 943 ps | constraints at these periods | met |
| Placed setup WNS, slow corner, bma_port (func_full, func_reduced, scan_shift) | 0 ps | +26.8, +101.6, +146.5 ps (CI trial) | met |
| Placed setup WNS, slow corner, bma_top | 0 ps | +43.0, +43.0, +430.1 ps (CI trial) | met |
| Routed setup / hold, bma_port, whole sign-off run, every mode and corner | 0 ps | +21.1 / +5.4 ps (runs/13_partition_signoff.rst) | met |
| Routed setup / hold, bma_top, flow's timing of func_full | 0 ps | -8.0 / -152.8 ps (runs/14_top_route.rst) | open |
| DRC, LVS, antennas, routing of the routed partition, sign-off run | no marker | pass (runs/13_partition_signoff.rst) | met |
| Router DRC violations, unrouted nets, antennas | 0 | 0, 0, 0 at both levels (CI trial) | met |
| Flat timing across the hierarchy, slow corner setup | 0 ps | -8.0 ps (estimate bank to est_data) | open |
| Flat timing, hold at the fast corner | 0 ps | -12.1 ps (scan_shift, bus_out) | open |
| Port clock skew / insertion from the mux output | 60 ps / 380 ps | 40.1 / 225.9 ps at SS, both rates | met |
| clk_core skew / insertion across the hierarchy | 120 ps / 650 ps | 127.4 / 536.7 ps at SS | skew open |
| Partition utilization, outline | 62%, about 1:1.8 | 63.7%, 110.6 x 200.9 um | met |
| Channels between partitions | 12 um or less | 11.664 um | met |
| SLVT share of cells | 35% or less | 6.9% partition, 9.9% top | met |
| Partition cells (planned 68,000) | 136,000 ceiling | 82,336 synthesized at CORR_LEN = 6 | over plan |
| Top cells (planned 35,000) | 70,000 ceiling | 41,022 synthesized | over plan |
| Estimator round | 16,384 cycles | 16,384 cycles | met |
| Estimate latency from slot start | 300 cycles | 114 cycles | met |
| Static IR drop | 0.5% partition, 2.5% top | not yet measured | open |
| Top testbench coverage | 90% lines and branches | 99.3% lines, 98.8% branches | met |
| Top mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | met |
| Partition testbench | every run passes | 5 of 6 runs; cut preambles (review case S1) fail | open |
| Routed netlists equal to the RTL (own check) | proved | both levels proved | met |

CORR_LEN is 6, the value whose synthesized partition comes nearest the
planned 68,000 cells (doc/floorplan.rst, section 1.1). At that length the
detection flag is weak: the partition chapter of the specification gives
the measured detection figures, and review case S1 stays open.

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
| `doc/` | specification, interface, design review, floorplan, budgets and integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the sign-off command `signoff` on the path, with OpenROAD,
Yosys, KLayout and Verilator, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each one runs are listed
in `tools/README.rst`.

## Building and testing

`make` builds both levels from the committed files: synthesis, floorplan,
power grid, scan, placement, clock trees, routing and GDS. `make checks` runs
the own checks and `make signoff` runs the sign-off command at both levels
and then those checks. The test command, which CI runs, is

    bash .ci/run

It runs the function checks of the sign-off command at both levels (lock,
design, bench, coverage and mutants), the flow at full size through detailed
routing and routed timing with the floorplan and scan check, the flow gate
(`checks/flow_gate.py`: unconstrained endpoints, constraints that match
nothing, macros, supplies, unrouted nets, router DRC and negative slack that
`signoff/pending` does not list), the equivalence proof of each level's
routed netlist, and an early sign-off run on each placed level, then prints
one line per step and a count of passed and failed steps.
