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
routed timing, the sign-off command on each level, the own checks and the
hand-off run of `make signoff` on the same databases, which took 3 h 25 min
in all.

| Target | Limit | Result | Run, commit | Status |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS at both | bma_port PASS; bma_top FAIL (electrical, IR drop) with setup open | 24, `5d5e1ce` | open |
| Clock periods | 709 ps clk_core and clk_pf, 943 ps clk_ph | constraints at these periods | 24, `5d5e1ce` | met |
| Setup / hold, bma_port | 0 ps, every mode and corner | +16.2 ps (func_full, SS) / +2.2 ps (func_full, FF) | 24, `5d5e1ce` | met |
| Setup / hold, bma_top | 0 ps, every mode and corner | -10.4 ps on bus_in into the west bus stage (func modes, SS), 418 endpoints / +6.0 ps | 24, `5d5e1ce` | open |
| Routed timing of the flow | 0 ps | bma_port +16.0 / +2.3 ps; bma_top -4.7 / +6.0 ps | 24, `5d5e1ce` | open |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels (the DRC deck on 51 of 252 partition windows and 330 of 1,650 top windows) | 24, `5d5e1ce` | met |
| Electrical | Liberty and SDC limits | bma_port pass; bma_top 3 pins over the slew limit, up to 0.387 ns against 0.32 ns | 24, `5d5e1ce` | open |
| Static IR drop | 0.5% partition, 2.5% top | 0.45%; top 13.97% VDD, 7.50% VSS with the partitions' 87.3 mW each | 24, `5d5e1ce` | open |
| Port clock trees | 60 ps skew, 380 ps insertion | 36.8 ps, 234.2 ps at SS | 24, `5d5e1ce` | met |
| clk_core tree across the hierarchy | 120 ps skew, 650 ps insertion | 55.8 ps, 430.0 ps (func); 109.1 ps, 558.1 ps (scan_shift) at SS | 24, `5d5e1ce` | met |
| Flat timing, setup | 0 ps | -15.0 ps, bus_in into the west stage (SS) | 24, `5d5e1ce` | open |
| Flat timing, hold | 0 ps | func met; scan_shift -17.6 ps (FF), -11.3 ps (SS) on scan_out and bus_out | 24, `5d5e1ce` | open |
| Partition utilization, outline | 62%, about 1:1.8 | 64.6% after the scan swap, 110.592 x 200.880 um | 24, `5d5e1ce` | open |
| Channels between partitions | 12 um at most | 11.664 um | 24, `5d5e1ce` | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,216 and 161,343 um2 | 24, `5d5e1ce` | met |
| SLVT share of cells | 35% at most | 11.9% partition, 10.7% top | 24, `5d5e1ce` | met |
| Cells (plan; estimates 68,000 and 35,000) | 83,170 and 40,986; ceilings 136,000 and 70,000 | 83,170 and 40,986 synthesized, 373,666 in all | 24, `5d5e1ce` | met |
| Estimator round, estimate latency | 16,384 cycles, 300 cycles | 16,384 cycles, 114 cycles | 24, `5d5e1ce` | met |
| Partition testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 8 of 8 runs; 100% / 100%; 96.7% / 85.0% | 24, `5d5e1ce` | met |
| Top testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 6 of 6 runs; 99.1% / 98.6%; 93.3% / 85.0% | 24, `5d5e1ce` | met |
| Gate simulation | every run on both netlists | pass at both levels | 24, `5d5e1ce` | met |
| Scan shift | every chain | all 16 partition and 8 top chains | 24, `5d5e1ce` | met |
| Control outputs after reset | none unknown | both netlists pass | 24, `5d5e1ce` | met |
| Equivalence of the routed netlists | proved | both levels proved | 24, `5d5e1ce` | met |
| Port clock mux, routed netlist | every pair, no short pulse, 8 cycles | pass | 24, `5d5e1ce` | met |
| Clock muxes with routed SDF delays | no short phase, switch in 8 cycles, one pulse per edge | FF and three muxes pass; port mux at SS 16 of 17 runs count an extra pulse | 24, `5d5e1ce` | open |
| Hand-off constraints and abstract | same slack read back; abstract equal to the layout | pass at both levels | 24, `5d5e1ce` | met |
| Hand-off views against flat timing | 1 ps of optimism | 0.2 ps (func modes); 38.9 ps at scan_in (scan_shift) | 24, `5d5e1ce` | open |
| CI | every step passes within 180 minutes | 9 of 9 steps in about 33 minutes (fresh clone, empty HOME) | 24, `e4d668d` | met |

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count, 373,666 cells for the block against an estimate of
307,000.

## Open items

Every item below stands in `signoff/pending` with its figure.

* Top setup: -10.4 ps on `bus_in` into the west bus stage at the slow corner (-15.0 ps in flat timing). The hold padding that `bus_in` needs at the fast corner costs setup at the slow corner, and the partitions' registers, which lie 18 to 25 ps after the top's own at SS, raise the mean arrival that the budget counts from. Three tries are recorded (runs 16, 21 and 22b).
* Top IR drop: 13.97% (VDD) and 7.50% (VSS) against 2.5%. The release run is the first top run in which each partition's 87.3 mW enters the analysis, and the partitions' supply pins and the top's via stacks to them cannot carry it. No fix has been tried yet.
* Top slew: three pins up to 0.387 ns against 0.32 ns at the slow corner.
* Partition utilization: 64.6% after the scan swap against 62% +/- 2, because the outline was kept when the RTL freeze moved to the step detection. A taller outline inside the 22,800 um2 goal needs a rebuild of both levels.
* Flat hold in scan_shift: -17.6 ps at FF on the top's outputs, because the partitions' registers arrive 29 to 49 ps after the top's own in that mode.
* Timed clock mux: at the slow corner 16 of 17 runs of the port clock mux count one output pulse more than clk_pf edges in a switch window. The cause is not yet found.
* Hand-off views: 38.9 ps of optimism at `scan_in` in scan_shift.
* Detection: a noise sample over the floor two or three samples before a burst sets the flag at a wrong index (design review case V2), and two mutants of the core copy of the step and forgetting registers (0x08, 0x09) survive the bench, which writes those registers only in slots that read no buffer.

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
routing and routed timing with the floorplan and scan check (which also
takes the misses that `signoff/pending` lists under `floorplan/`), the flow gate
(`checks/flow_gate.py`: unconstrained endpoints, constraints that match
nothing, macros, supplies, unrouted nets, router DRC and negative slack that
`signoff/pending` does not list), the equivalence proof of each level's
routed netlist, and an early sign-off run on each placed level, then prints
one line per step and a count of passed and failed steps.
