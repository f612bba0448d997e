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
bus. **The design is not signed off.** Both levels have been built to GDS at
full size and through a whole sign-off run, but no run has given SIGNOFF PASS
at either level, and the misses are listed below and in `signoff/pending`.
Release 1.0 is described in the document Mallard-BMA Release 1.0.

<img src="doc/images/bma_top_overview.png" alt="Placement of bma_top by module" width="600">

Placement of the routed top of run 16 (commit `1a13b92`), 499.824 x 322.800
um, drawn by `make overview-picture` with the wires left out. The four
partitions sit along the south edge with each port's eight burst buffers above
them, and the two estimate banks stand in the estimator band. The bus stages
(`u_bus`) lie along the west and east edges and in the channels between the
partitions. Cells without a module name, such as repair buffers, are shaded
with the module of their nearest named neighbours. The routed top that the
picture was drawn from was written at 06:11 UTC on the day of runs 16 to 20,
before the grid change of run 17, and its routed timing (-1.9 ps setup, +6.0
ps hold) is that of run 16's signed database. The picture therefore shows
run 16's top and not the CI trial of run 20.

## Targets and results

The targets are the specification's. The results of runs 16 to 20 are given
in the table below, each with its run of `runs/` and the commit that it was
made on. The release run of `make signoff` will replace them.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Sign-off of both levels, three modes on one database | SIGNOFF PASS at both levels | neither level passed | 16, `1a13b92` | open |
| Clock periods, clk_core and clk_pf / clk_ph | 709 ps / 943 ps | constraints at these periods | 16, `1a13b92` | met |
| Setup / hold, bma_port, every mode and corner | 0 ps | +16.2 ps / -0.5 ps on `ch_data[342]` (func_reduced, FF) | 16, `1a13b92` | open |
| Setup / hold, bma_top, every mode and corner | 0 ps | -3.5 ps on `bus_in` (func modes, SS) / +6.0 ps | 16, `1a13b92` | open |
| Routed top in CI, the flow's timing | 0 ps | +10.0 / +1.3 ps, worst of the three modes | 20, `b43a929` | met |
| Router DRC violations, unrouted nets, antennas | 0 | 0, 0, 0 at both levels, and on the top of run 17 | 16, `1a13b92`; 17, `e26b03c` | met |
| DRC, LVS and routing, sign-off runs | no marker beyond a stock block's | partition passes; top LVS and routing pass; top DRC breaks M6.W.2 and V7.M7.EN.1 on the grid of run 16 and neither on the grid of run 17 (drc check alone, 330 of 1,650 windows) | 16, `1a13b92`; 17, `e26b03c` | open |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | partition met; top: 11 unbuffered inputs, `scan_mode` slew 0.97 ns against 0.32 ns | 16, `1a13b92` | open |
| Port clock skew / insertion from the mux output | 60 ps / 380 ps | 41.6 / 230.5 ps at SS | 16, `1a13b92` | met |
| clk_core skew / insertion across the hierarchy | 120 ps / 650 ps | 85.7 / 453.7 ps (func), 123.7 / 554.8 ps (scan_shift) at SS | 16, `1a13b92` | open |
| Flat timing, setup at SS | 0 ps | -12.7 ps (`bus_in` to the west stage) | 16, `1a13b92` | open |
| Flat timing, hold | 0 ps | func +2.0 ps; scan_shift -38.3 ps (FF), -54.3 ps (SS) | 16, `1a13b92` | open |
| Static IR drop | 0.5% partition, 2.5% top | 0.40%; top 1.68% VDD, 1.85% VSS (run 16), 1.70%, 1.79% (run 17) | 16, `1a13b92`; 17, `e26b03c` | met |
| Partition utilization, outline | 62%, about 1:1.8 | 63.6% after the scan swap, 110.592 x 200.880 um | 16, `1a13b92` | met |
| Channels between partitions | 12 um or less | 11.664 um | 16, `1a13b92` | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,216 and 161,343 um2 | 16, `1a13b92` | met |
| SLVT share of cells | 35% or less | 13.6% partition, 15.7% top | 16, `1a13b92` | met |
| Partition cells (plan; estimate 68,000) | 82,229; ceiling 136,000 | 82,229 synthesized at CORR_LEN = 6 | 16, `1a13b92` | met |
| Top cells (plan; estimate 35,000) | 40,984; ceiling 70,000 | 40,984 synthesized | 16, `1a13b92` | met |
| Estimator round | 16,384 cycles | 16,384 cycles | 16, `1a13b92` | met |
| Estimate latency from slot start | 300 cycles | 114 cycles | 16, `1a13b92` | met |
| Top testbench, coverage and mutants | every run; 90% lines and branches; 85% / 70% of mutants | pass | 16, `1a13b92` | met |
| Partition testbench | every run passes | 11 of 12 items; cut preambles (review case S1) fail | 16, `1a13b92` | open |
| Scan shift through every chain | every bit | all 16 partition and 8 top chains | 16, `1a13b92` | met |
| Control outputs after reset, four states | none unknown | both netlists pass | 16, `1a13b92` | met |
| Port clock mux on the routed partition netlist | every pair, no short pulse, 8 cycles | 9 of 9 runs | 16, `1a13b92` | met |
| Clock muxes with routed SDF delays | no phase shorter than the source less path asymmetry, switch within 8 cycles, static muxes cut only in reset | 38 of 38 runs; shortest low 308.0 ps (354.5 less 46.5 at the leaf, SS); slowest switch 3.95 ns against 7.54 ns | 19, `32e3992` | met |
| Routed netlists equal to the RTL (own check) | proved | both levels proved | 16, `1a13b92` | met |
| Hand-off constraints read back | same slack in a fresh session | within 0.001 ps in every mode and corner | 18, `427a3b6` | met |
| Hand-off partition views against flat timing | 1 ps of optimism | 1.8 ps (func modes), 47.9 ps (scan_shift) | 18, `427a3b6` | open |
| CI | every step passes, 30 minutes aimed | every step passed in about 28 minutes | 20, `b43a929` | met |

The partition of run 16 was built by make on `9e7fe45` and signed off in a
clone of `1a13b92`. The top of run 16 was routed by make on `1a13b92`, and its
stages from the routed repair to GDS were run by hand with the flow's scripts,
against partition views from before the partition's routed hold repair. Run
17 ran only the drc and ir checks of the sign-off command on its top, and run
20 is a CI trial, which stops at the flow's routed timing.

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count, 369,900 cells for the block against an estimate of
307,000.

## Open items

Every item below stands in `signoff/pending` with its figure, unless it is
marked as not run.

* The partition's run of cut preambles (review case S1) fails on RTL and on
  both netlists, so the partition's coverage and mutants are not judged. At
  CORR_LEN = 6 the detector's rule, which takes the largest energy-normalized
  metric over the window, finds payload peaks. Its replacement locates each
  burst by the step in sample power above a floor register. It has been
  measured on the reference model and reviewed, and its RTL is not written
  yet. The RTL is frozen at commit `4dea6f2` (Mallard-BMA Specification,
  section Test and scan).
* The partition misses hold by 0.5 ps on one channelizer input.
* The top's west bus stage misses setup on `bus_in` in its own timing and in
  flat timing, because the hold padding that the bus needs at the fast corner
  costs setup at the slow corner.
* Eleven top inputs drive several registers with no buffer, and the
  `scan_mode` net to the partitions is over the slew limit.
* In scan_shift the clk_core skew across the hierarchy and the flat hold of
  the top's outputs miss, because the partitions' registers are clocked about
  40 ps after the top's own.
* The partition's hand-off timing views are optimistic against flat timing at
  its pins, most of all in scan_shift.
* Not run: a whole sign-off run on the grid of run 17, and LVS, DRC or
  equivalence of the hand-off GDS and netlists. `make signoff` in its present
  form has been checked only by a dry run and by a run on an empty build
  folder.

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
`signoff/pending` does not list), the equivalence proof of each level's
routed netlist, and an early sign-off run on each placed level, then prints
one line per step and a count of passed and failed steps.
