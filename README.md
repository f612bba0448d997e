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

**The design is not signed off.** Both levels are built from the committed
files to GDS at full size, and the sign-off command has run whole on each
level (runs/16_full_pass.rst). Each run ends with a few misses, every one of
them listed in `signoff/pending` with its figure: the partition's bench run
of cut preambles (review case S1) and what it blocks, a hold miss of 0.5 ps
on one channelizer input, and at the top a setup miss of 3.5 ps on the bus
inputs, 11 unbuffered inputs, the slew of the `scan_mode` net and two DRC
rules broken by the power grid's via stacks, which the grid of run 17 mends
(runs/17_top_grid.rst). The project's flat timing and the clk_core skew in scan_shift also miss. The
cause of the cut-preamble miss is the detector's rule, which takes the largest
energy-normalized metric over the window and so finds payload peaks at
CORR_LEN = 6. Its replacement, which locates each burst by the step in sample
power above a floor register, has been measured on the reference model and
reviewed against the requirements, and the review found cases that the rule
must answer before its RTL is written, so the RTL is not changed yet. The RTL
is frozen at commit `4dea6f2` (Mallard-BMA Specification, section Test and
scan). The measured die outlines are 110.592 x 200.880 um for `bma_port` and
499.824 x 322.800 um for `bma_top`.

## Targets and results

The targets are the specification's. The results come from run 16
(runs/16_full_pass.rst): the flow's routed timing, the whole sign-off run of
each level, `make checks` on the same databases, and the CI trial of commit
`1a13b92`.

| Target | Limit | Result | Status |
|---|---|---|---|
| Clock period, clk_core, clk_pf / clk_ph | 709 ps / 943 ps | constraints at these periods | met |
| Setup / hold, bma_port, sign-off run, every mode and corner | 0 ps | setup met; hold -0.5 ps on `ch_data[342]` (func_reduced, fast corner) | open |
| Setup / hold, bma_top, sign-off run, every mode and corner | 0 ps | setup -3.5 ps on `bus_in` (func modes, slow corner); hold met | open |
| Setup / hold, bma_top built by the CI trial, flow's timing and `signoff --only slack` | 0 ps | +12.4 / +8.0 ps (flow), slack passes | met |
| DRC, LVS, routing and antennas, sign-off runs | no marker | partition passes; top LVS and routing pass, DRC finds M6 width and V7 enclosure on the grid's via stacks (run 16); the routed top of run 17 has no marker beyond the stock rules (drc check alone, 330 of 1,650 windows) and no such stack in a count over all 4,768 | top DRC met in run 17, not in a whole run |
| Router DRC violations, unrouted nets, antennas | 0 | 0, 0, 0 at both levels | met |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | partition met; top: 11 unbuffered inputs, `scan_mode` slew 0.97 ns | open |
| Port clock skew / insertion from the mux output | 60 ps / 380 ps | 41.6 / 230.5 ps at SS | met |
| clk_core skew / insertion across the hierarchy | 120 ps / 650 ps | 85.7 / 453.7 ps (func), 123.7 / 554.8 ps (scan_shift) at SS | scan_shift skew open |
| Flat timing across the hierarchy, setup at SS | 0 ps | -12.7 ps (bus_in to the west stage) | open |
| Flat timing, hold | 0 ps | func +2.0 ps; scan_shift -38.3 ps (FF), -54.3 ps (SS) on outputs | open |
| Static IR drop, sign-off runs | 0.5% partition, 2.5% top | 0.40%; 1.68% VDD, 1.85% VSS | met |
| Partition utilization, outline | 62%, about 1:1.8 | 63.6% after scan swap, 110.6 x 200.9 um | met |
| Channels between partitions | 12 um or less | 11.664 um | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,216 and 161,343 um2 | met |
| SLVT share of cells | 35% or less | 13.6% partition, 15.7% top | met |
| Partition cells, planned size (estimate 68,000) | 82,229; ceiling 136,000 | 82,229 synthesized at CORR_LEN = 6 | met |
| Top cells, planned size (estimate 35,000) | 40,984; ceiling 70,000 | 40,984 synthesized | met |
| Estimator round | 16,384 cycles | 16,384 cycles | met |
| Estimate latency from slot start | 300 cycles | 114 cycles | met |
| Top testbench, coverage and mutants | every run; 90% lines and branches; 85% / 70% of mutants | pass (sign-off run) | met |
| Partition testbench | every run passes | 11 of 12 items; cut preambles (review case S1) fail | open |
| Scan shift through every chain | every bit | all 16 partition and 8 top chains | met |
| Port clock mux on the routed partition netlist | every pair, no short pulse, 8 cycles | 9 of 9 runs | met |
| Clock muxes with routed SDF delays (run 19) | no phase shorter than the source less path asymmetry, switch within 8 cycles, static muxes cut only in reset | 38 of 38 runs; shortest low 308.0 ps for clk_pf (354.5 less 46.5 at the leaf, SS); slowest switch 3.95 ns against 7.54 ns | met |
| Routed netlists equal to the RTL (own check) | proved | both levels proved | met |

CORR_LEN is 6, the value whose synthesized partition comes nearest the
requirements' estimate of 68,000 cells. The planned size is therefore the
synthesized count, 369,900 cells for the block against an estimate of
307,000, and the Mallard-BMA Specification (section Correlation length) shows
where the partition's cells go. At that length the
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
