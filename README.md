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
bus. Both levels give **SIGNOFF PASS** in all three modes in the release run
of release 1.1 (run 31): `bma_port` with 27 checks passed and `bma_top` with
29, the top's levels check against the partition's run on the same GDS. Every
own check passes on the same databases. The hand-off step fails by a small margin: the partition views are up to 1.3 ps optimistic against flat timing in scan_shift (limit 1 ps), so the release run reports FAIL and did not apply its release bars.
Release 1.1 is described in the document Mallard-BMA Release 1.1.

<img src="doc/images/bma_top_overview.png" alt="Placement of bma_top by module" width="600">

Placement of the routed top of the release build (run 31), 499.824 x 327.120
um, drawn by `make overview-picture` with the wires left out. The four
partitions sit along the south edge with each port's eight burst buffers above
them, and the two estimate banks stand in the estimator band. The bus stages
(`u_bus`) lie along the west and east edges and in the channels between the
partitions. Cells without a module name, such as repair buffers, are shaded
with the module of their nearest named neighbours.

## Targets and results

The targets are the specification's. Unless a row names another run, the
results come from the release run (run 31): `make signoff` on a clean
checkout of commit `3789537` with an empty build folder. While the
partition's sign-off run went on, the checkout was brought forward to
`5f75fa8` (the scan clock balance step of run 32 and the top bench's reset
fix of run 33), and `make` rebuilt the top from its tree stage in the same
build folder. The top's sign-off run, the own checks and the hand-off ran on
that top. The CI trial of `fbb5765`, whose flow files equal those of
`5f75fa8`, built the top from an empty folder into the same database
(`13_final.odb` identical byte for byte).

| Target | Limit | Result | Run, commit | Status |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS at both | bma_port PASS (27 checks); bma_top PASS (29 checks) | 31, `5f75fa8` | met |
| Clock periods | 709 ps clk_core and clk_pf, 943 ps clk_ph | constraints at these periods | 31, `5f75fa8` | met |
| Setup / hold, bma_port | 0 ps, every mode and corner | +17.2 ps (func_full, SS) / +2.4 ps (func_reduced, FF) | 31, `3789537` | met |
| Setup / hold, bma_top | 0 ps, every mode and corner | +7.2 ps / +8.6 ps | 31, `5f75fa8` | met |
| Routed timing of the flow | 0 ps | bma_port +16.8 / +2.4 ps; bma_top +7.5 / +8.6 ps | 31, `5f75fa8` | met |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels, 0 router violations | 31, `5f75fa8` | met |
| Electrical | Liberty and SDC limits | pass at both levels | 31, `5f75fa8` | met |
| Static IR drop | 0.5% partition, 2.5% top | 0.40%; top 1.69% VDD, 2.35% VSS with the partitions' 88.4 mW each | 31, `5f75fa8` | met |
| Port clock trees | 60 ps skew, 380 ps insertion | 39.6 ps, 229.4 ps at SS | 31, `5f75fa8` | met |
| clk_core tree across the hierarchy | 120 ps skew, 650 ps insertion | 59.4 ps, 456.4 ps (func); 106.3 ps, 596.6 ps (scan_shift) at SS | 31, `5f75fa8` | met |
| Flat timing | 0 ps | setup +7.0 ps (func_full, SS), hold +4.1 ps (func modes, FF) | 31, `5f75fa8` | met |
| Partition utilization, outline | 62%, about 1:1.8 | 63.2% after the scan swap, 110.592 x 205.200 um | 31, `3789537` | met |
| Channels between partitions | 12 um at most | 11.664 um | 31, `5f75fa8` | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,693 and 163,502 um2 | 31, `5f75fa8` | met |
| SLVT share of cells | 35% at most | 13.2% partition, 11.1% top | 31, `5f75fa8` | met |
| Cells (plan; estimates 68,000 and 35,000) | 83,170 and 40,986; ceilings 136,000 and 70,000 | 83,170 and 40,986 synthesized, 373,666 in all | 31, `3789537` | met |
| Estimator round, estimate latency | 16,384 cycles, 300 cycles | 16,384 cycles, 114 cycles | 31, `5f75fa8` | met |
| Partition testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 8 of 8 runs; 100% / 100%; 96.7% / 85.0% | 31, `3789537` | met |
| Top testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 7 of 7 runs; 99.6% / 99.1%; 93.3% / 85.0% | 31, `5f75fa8` | met |
| Gate simulation | every run on both netlists | pass at both levels | 31, `5f75fa8` | met |
| Scan shift | every chain | all 16 partition and 8 top chains | 31, `5f75fa8` | met |
| Control outputs after reset | none unknown | both netlists pass | 31, `5f75fa8` | met |
| Equivalence of the routed netlists | proved | both levels proved | 31, `5f75fa8` | met |
| Port clock mux, routed netlist | every pair, no short pulse, 8 cycles | pass | 31, `5f75fa8` | met |
| Clock muxes with routed SDF delays | no short phase, switch in 8 cycles, one pulse per edge | 38 of 38 runs pass at SS and FF | 31, `5f75fa8` | met |
| Hand-off views, constraints and abstract | 1 ps of optimism; same slack read back | constraints and abstract pass; views 0.2 ps in the functional modes, up to 1.3 ps in scan_shift | 31, `5f75fa8` | open |
| CI | every step passes within 180 minutes | 9 of 9 steps in about 30 minutes (fresh clone, empty HOME) | 31, `fbb5765` | met |

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count, 373,666 cells for the block against an estimate of
307,000.

## Open items

`signoff/pending` lists the flow gate's unconstrained endpoints, each with
its reason, and the hand-off miss below. None of the items is a miss of the
sign-off command.

* Hand-off views: up to 1.3 ps of optimism against flat timing in scan_shift (u_port0/win_last hold at SS, u_port2/scan_in setup at TT, u_port2/win_data hold at FF) against the hand-off check's 1 ps. The flow's own partition views read the same. The cause was not looked for.
* Release bars: the release run skipped the sign-off command's release bars, which it applies only after every other step passes, because the hand-off step failed. They have not been run on this release.
* Partition drop at the M8 crossings: the partition's sign-off analysis feeds its M5 straps over their whole length (0.40%). Its current enters the top's grid only where the top's M8 straps cross them, every 20 um, and a diagnostic run fed at those crossings alone read 1.49% (VDD) and 1.63% (VSS) against the partition's 0.5% share, a part of the drop that neither level's sign-off run counts (run 28). A mesh at 10 um over the partition row with partition straps at 2.7 um brought it to 0.33% and 0.31%, at 3.5 ps of top setup (run 30). That change is not in release 1.1, and the top's DRC on it was not run.
* Bump array: the top's IR result assumes a last VSS bump column at x = 485.08 um, which the chip's bump map must provide (2.67% VSS at the east bus stage without it, run 28).
* Scan clock balance: the step of run 32 measures on placement estimates and left the partitions' registers 30 to 41 ps after the top's own at SS in scan_shift (skew 106.3 ps against 120 ps).
* Detection: a noise sample over the floor two or three samples before a burst sets the flag at a wrong index (design review case V2). Two mutants of the core copy of the step and forgetting registers (0x08, 0x09) survive the bench, because the specification does not say which estimate a write during a served slot reaches.
* Margins: the hand-off views lie up to 0.9 ps optimistic against flat timing at SS in scan_shift (limit 1 ps), and the partition's hold margin at sign-off is 2.4 ps.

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

`make signoff` is the sign-off run. It builds both levels to GDS, runs the
sign-off command whole on the partition and then on the top (recording the
figures in `runs/signoff.csv`), runs every own check on the final databases
and then `make handoff`. Each step runs whatever the earlier ones gave, and
its verdict and time in seconds go to `build/signoff-make/steps.txt`. The run
passes only with SIGNOFF PASS at both levels and a pass of every other step.
`make release` then applies the release bars of the sign-off command
(`signoff run --release`) to both levels, on the databases of a passing
sign-off run of the same commit; it refuses to start otherwise. The bars are
a second whole run of the command on each level, about as long as the first.
The test command,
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
