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
bus. Both levels give **SIGNOFF PASS** in all three modes in the sign-off run
of release 1.4 (run 48, `make signoff` on a clean clone of commit `07d5d99`
with an empty build folder): `bma_port` with 27 checks passed and `bma_top`
with 29, the top's levels check against the partition's run on the same GDS.
Every own check and the hand-off pass on the same databases, and the run
passes. The release bars of the sign-off command (`make release`, run 49)
then passed at both levels on the same databases. Release 1.4 is described
in the document Mallard-BMA Release 1.4, and it is the released design. It
changes constraints, layout, hand-off views and documents from release 1.3
(runs 40 and 41); the RTL and the testbenches are unchanged.

<img src="doc/images/bma_top_overview.png" alt="Placement of bma_top by module" width="600">

Placement of the routed top of the release build, 499.824 x 327.120
um, drawn by `make overview-picture` with the wires left out from the DEF of
run 48. The four partitions sit along the south edge with each port's eight
burst buffers above them, and the two estimate banks stand in the estimator
band. The bus stages (`u_bus`) lie along the west and east edges and in the
channels between the partitions. Cells without a module name, such as repair
buffers, are shaded with the module of their nearest named neighbours.

## Targets and results

The targets are the specification's. Unless a row names another run, the
results come from the sign-off run of release 1.4 (run 48): `make signoff`
on a clean clone of commit `07d5d99` with an empty build folder, run once
without a break in 7,158 s. Its databases equal those of run 47 byte for
byte.

| Target | Limit | Result | Run, commit | Status |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS at both | bma_port PASS (27 checks); bma_top PASS (29 checks) | 48, `07d5d99` | met |
| Clock periods | 709 ps clk_core and clk_pf, 943 ps clk_ph | constraints at these periods | 48, `07d5d99` | met |
| Setup / hold, bma_port | 0 ps, every mode and corner | +33.7 ps (func_full, SS) / +5.8 ps (func_full, FF) | 48, `07d5d99` | met |
| Setup / hold, bma_top | 0 ps, every mode and corner | +4.4 ps (func modes, SS) / +7.5 ps (FF) | 48, `07d5d99` | met |
| Routed timing of the flow | 0 ps | bma_port +33.3 / +5.9 ps; bma_top +3.8 / +7.5 ps | 48, `07d5d99` | met |
| Channelizer launch at the top, flat | within 1% of the period of the partition registers' mean | 2.6 ps in the functional modes (limits 7.1 and 9.4 ps), 55.0 ps in scan_shift (limit 80 ps), at SS, TT and FF | 48, `07d5d99` | met |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels, 0 router violations | 48, `07d5d99` | met |
| Electrical | Liberty and SDC limits | pass at both levels | 48, `07d5d99` | met |
| Static IR drop | 0.5% partition, 2.5% top | 0.30% VDD, 0.27% VSS, fed at the top's via stacks; top 1.61% VDD, 1.90% VSS with the partitions' 87.0 mW each | 48, `07d5d99` | met |
| Port clock trees | 60 ps skew, 380 ps insertion | 39.8 ps, 230.9 ps at SS | 48, `07d5d99` | met |
| clk_core tree across the hierarchy | 120 ps skew, 650 ps insertion | 57.2 ps, 455.5 ps (func); 80.6 ps, 552.9 ps (scan_shift) at SS | 48, `07d5d99` | met |
| Flat timing | 0 ps | setup +3.6 ps (func modes, SS), hold +4.0 ps (func modes, FF) | 48, `07d5d99` | met |
| Partition utilization, outline | 62%, about 1:1.8 | 63.2% after the scan swap, 110.592 x 205.200 um | 48, `07d5d99` | met |
| Channels between partitions | 12 um at most | 11.664 um | 48, `07d5d99` | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,693 and 163,502 um2 | 48, `07d5d99` | met |
| SLVT share of cells | 35% at most | 10.1% partition, 11.7% top | 48, `07d5d99` | met |
| Cells (plan; estimates 68,000 and 35,000) | 83,170 and 40,986; ceilings 136,000 and 70,000 | 83,253 and 41,121 synthesized, 374,133 in all | 48, `07d5d99` | met |
| Estimator round, estimate latency | 16,384 cycles, 300 cycles | 16,384 cycles, 114 cycles | 48, `07d5d99` | met |
| Partition testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 8 of 8 runs; 100% / 100%; 96.7% / 90.0% | 48, `07d5d99` | met |
| Top testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 7 of 7 runs; 99.6% / 99.1%; 93.3% / 85.0% | 48, `07d5d99` | met |
| Gate simulation | every run on both netlists | pass at both levels | 48, `07d5d99` | met |
| Scan shift | every chain | all 16 partition and 8 top chains | 48, `07d5d99` | met |
| Control outputs after reset | none unknown | both netlists pass | 48, `07d5d99` | met |
| Equivalence of the routed netlists | proved | both levels proved | 48, `07d5d99` | met |
| Port clock mux, routed netlist | every pair, no short pulse, 8 cycles | pass | 48, `07d5d99` | met |
| Clock muxes with routed SDF delays | no short phase, switch in 8 cycles, one pulse per edge | 38 of 38 runs pass at SS and FF | 48, `07d5d99` | met |
| Hand-off views, constraints and abstract | 1 ps of optimism; same slack read back | all reports pass; partition views 0.5 ps, top views 0.48 ps at most (func modes, SS) | 48, `07d5d99` | met |
| Top constraint audit | at most half of its time-out | 46.8 of 180 minutes (func_full, SS) | 48, `07d5d99` | met |
| Release bars | SIGNOFF PASS with `--release` at both | bma_port PASS (28 checks, record 15 of 15); bma_top PASS (30 checks, record 17 of 17) | 49, `07d5d99` | met |
| CI | every step passes within 180 minutes | passed in 1,374 s when the commit landed; a CI trial of the release documents (fresh clone, empty HOME) passed 9 of 9 steps in about 22 minutes | CI, `07d5d99`; trial, `1806bd5` | met |

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count of run 24, 373,666 cells for the block against an
estimate of 307,000. Synthesis reads the mode constraints, so the
channelizer budgets of release 1.4 moved the count to 374,133 (run 48).

## Changes from release 1.3

The changes of release 1.4 from release 1.3 are given in the following
table, with the runs that made and measured them. The figures that moved
stand in Mallard-BMA Release 1.4, section Changes from release 1.3.

| Change | Reason and effect | Runs |
|---|---|---|
| Channelizer inputs count from the mean clock arrival at the partition's port registers: the partition takes 52% and 0 against `at_mean_arrival` of its port clock, and the top 45% and 0 against a virtual clock per stream in the functional modes, whose latency is the top's clock arrival at the partition pin plus the partition's recorded insertion | release 1.3 counted them from the clock edge at the partition pin, which timed the partition about 275 ps too kindly on setup and held the data about 300 ps with delay chains | 44, 48 |
| Delay chains and their hold exclusion removed; ordinary hold repair closes these inputs; port buffers and the top's channelizer nets kept from repair | one partition: 98,251 placed cells against 101,821, 15,042 against 15,425 um2 of cells, 68.7% against 70.5% utilization, 87.02 against 88.71 mW, setup +33.7 and hold +5.8 ps against +22.3 and +2.6 ps (run 48 against run 40); the top's sign-off setup +4.4 ps and hold +7.5 ps against +1.9 and +6.9 ps | 44, 48 |
| In scan_shift the top keeps the sign-off command's reference at its own clk_scan registers | the command counts there from the top's clk_scan registers, 5 to 18 ps ahead of the partitions', and failed the virtual clocks | 45, 46 |
| The flat timing check counts the channelizer inputs from the flat register arrival, fails beyond 1% of the period, and runs at TT too | stands in for the sign-off command, which cannot place the top's reference inside a partition view; it failed as required on the constraints of release 1.3 | 44, 48 |
| The top's abstract and nine timing views are built by `make handoff` and compared with flat timing at its ports | the block is delivered as bma_top; the views read at most 0.48 ps optimistic (limit 1 ps) with the clock ports driven ideally on both sides | 43, 48 |
| Hand-off sessions read the wires before the constraints | the published top constraints had launched the channelizer streams up to 30 ps early in scan_shift | 44 |
| The routed repair takes an HB1 delay cell on a path that misses setup on to a BUFx2 | run 46's top missed setup by 10.2 ps in the flat timing check at bus outputs behind five HB1 cells with 86 ps of hold to spare; with the step the flat check reads +3.6 ps | 46, 47, 48 |
| The top's sign-off configuration gives patience 3 | the constraint audit traces each of 3,242 inputs over all endpoints on one thread, took up to 56.3 minutes in run 40 and ran out of the 60-minute time-out on a slower machine; 46.8 minutes at most in run 48 | 42, 48 |
| Integration notes give the scan check's shift sequence, and the contract figures are generated from the release build (`make contract-figures`) | the notes entered scan shift with the resets asserted, and several figures came from runs 16 to 24 | 48 |

## Open items

`signoff/pending` lists the flow gate's unconstrained endpoints, each with
its reason, and one row whose reason starts with 'tool:', on the sign-off
timer's reading of output budgets (first item below), added after the
release run from the findings of run 50. None of the items is
a miss of the sign-off command on release 1.4.

* Output budgets in the sign-off timing: at an output whose budget counts from a reference register, the sign-off timer takes that register's late clock arrival in the setup check and its early one in the hold check, without credit for the shared clock path; the flow's layout tool takes the early and the late one with the credit. On the top's bus outputs the two readings were 40 ps apart (run 50). The flow's routed timing, which the flow gate holds to 0 ps, and the flat timing check read the stricter way and pass (+3.8 and +3.6 ps, run 48); they stand in for the sign-off command's figures at these outputs. `signoff/pending` holds this as a 'tool:' row under a key of the project's own, which the sign-off command does not judge; the design passes the command's slack check on either reading.
* Channelizer reference at the top: in the functional modes the sign-off command cannot place the top's reference inside a partition view, so it reads the top's channelizer delays as written against their virtual clocks, and its check of 45% and 0 there cannot fail. The flat timing check stands in (Mallard-BMA Port Budgets and Constraints, channelizer inputs). The latency of each virtual clock is measured when the constraints are read, so a session must read its wires first. In the flow's two-corner sessions the slow corner's latency serves both sides, so the fast corner's hold on these inputs is judged by the sign-off timing and the flat check alone.
* Top constraint audit: the sign-off command traces each of the top's 3,242 inputs over all endpoints on one thread, which the project's constraints do not shorten (run 42). The top's configuration gives it a patience of 3, and its slowest audit took 46.8 minutes in run 48.
* Thin margins: the top's sign-off setup slack is +4.4 ps (a bus input into the west bus stage) and the flat setup slack +3.6 ps (bus outputs of the east bus stage). The bus inputs' hold padding is still chosen on global-route estimates; the routed repair trades its excess for setup (runs 34 and 47).
* Bump array: the top's IR result assumes a last VSS bump column at x = 485.08 um, which the chip's bump map must provide (2.67% VSS at the east bus stage without it, run 28).
* Scan clock balance: the step of run 32 measures on placement estimates, and no bench shifts the partition and top chains together. With the partition's clk_scan root at its pin, the clk_core skew across the hierarchy in scan_shift is 80.6 ps at SS (limit 120 ps, run 48).
* Detection: a noise sample over the floor two or three samples before a burst sets the flag at a wrong index (design review case V2). Two mutants of the core copy of the step and forgetting registers (0x08, 0x09) survive the bench, because the specification does not say which estimate a write during a served slot reaches. Neither is part of release 1.4.
* Partition mutant figure: the control mutants gave 85.0% in run 40 and 90.0% in runs 36, 41, 46 and 48 on the same RTL and testbench. The sign-off command's proof of mutant 101 (an event spacing change that the ports cannot see) is limited to 25 s of CPU time; it succeeded in 22.0 s in run 36 and ran out of time in run 40, so the change counted as a survivor there.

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

`make contract-figures RUN=<run>` writes the tables of the port budgets and
integration notes that come from a finished build (clock pins, clock trees,
scan chains and sequence, channelizer paths and register insertion) into
`doc/generated/`, each naming its run, and fails on a missing or unreadable
figure.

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
