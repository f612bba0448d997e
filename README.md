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
of the settled-word repair (run 58, `make signoff` on a clone of commit
`f411723`): `bma_port` with 27 checks passed and `bma_top` with 29, the
top's levels check against the partition's run on the same GDS. Every own
check and the hand-off pass on the same databases. Since release 1.4 the
RTL of the estimator, the ring node and both configuration receivers has
changed, so that a configuration load reaches the estimator from its next
slot, a ring reset creates no load and loads no default before `ring_alive`
rises, and no load takes a `cfg_data` word whose bits are still changing
(design review cases D11 to D13). The top's input buffers now stand at their
pins (runs 51 to 55). The release bars of the sign-off command have not been
run on this RTL (those of run 56, on the RTL before case D13, had not
finished at `bma_top`), so release 1.4 stays the last released design, and
it holds the faults of cases D11 to D13.

<img src="doc/images/bma_top_overview.png" alt="Placement of bma_top by module" width="600">

Placement of the routed top of run 58, 499.824 x 327.120
um, drawn by `make overview-picture` with the wires left out from the DEF of
run 58. The four partitions sit along the south edge with each port's eight
burst buffers above them, and the two estimate banks stand in the estimator
band. The bus stages (`u_bus`) lie along the west and east edges and in the
channels between the partitions. Cells without a module name, such as repair
buffers, are shaded with the module of their nearest named neighbours.

## Targets and results

The targets are the specification's. Unless a row names another run, the
results come from the sign-off run of the settled-word repair (run 58):
`make signoff` on a clone of commit `f411723` in the build folder of run 57,
which rebuilt the stages whose inputs had changed, run once without a break
in 10,990 s.

| Target | Limit | Result | Run, commit | Status |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS at both | bma_port PASS (27 checks); bma_top PASS (29 checks) | 58, `f411723` | met |
| Clock periods | 709 ps clk_core and clk_pf, 943 ps clk_ph | constraints at these periods | 58, `f411723` | met |
| Setup / hold, bma_port | 0 ps, every mode and corner | +18.7 ps (func_full, SS) / +7.4 ps (every mode, FF) | 58, `f411723` | met |
| Setup / hold, bma_top | 0 ps, every mode and corner | +10.7 ps (func modes, SS) / +7.7 ps (every mode, FF) | 58, `f411723` | met |
| Routed timing of the flow | 0 ps | bma_port +18.5 / +7.4 ps; bma_top +11.3 / +7.7 ps | 58, `f411723` | met |
| Channelizer launch at the top, flat | within 1% of the period of the partition registers' mean | 2.6 ps in the functional modes (limits 7.1 and 9.4 ps), 57.9 ps in scan_shift (limit 80 ps), at SS, TT and FF | 58, `f411723` | met |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels, 0 router violations | 58, `f411723` | met |
| Electrical | Liberty and SDC limits | pass at both levels | 58, `f411723` | met |
| Static IR drop | 0.5% partition, 2.5% top | 0.33% VDD, 0.27% VSS, fed at the top's via stacks; top 1.74% VDD, 1.90% VSS with the partitions' 87.3 mW each | 58, `f411723` | met |
| Port clock trees | 60 ps skew, 380 ps insertion | 46.5 ps, 213.9 ps at SS | 58, `f411723` | met |
| clk_core tree across the hierarchy | 120 ps skew, 650 ps insertion | 61.0 ps, 479.7 ps (func); 74.4 ps, 551.2 ps (scan_shift) at SS | 58, `f411723` | met |
| Flat timing | 0 ps | setup +11.1 ps (func modes, SS), hold +1.4 ps (func modes, FF) | 58, `f411723` | met |
| Partition utilization, outline | 62%, about 1:1.8 | 63.6% after the scan swap, 110.592 x 205.200 um | 58, `f411723` | met |
| Channels between partitions | 12 um at most | 11.664 um | 58, `f411723` | met |
| Die area, outline goal | 22,800 um2 partition, 164,000 um2 top | 22,693 and 163,502 um2 | 58, `f411723` | met |
| SLVT share of cells | 35% at most | 8.4% partition, 9.1% top | 58, `f411723` | met |
| Cells (plan; estimates 68,000 and 35,000) | 83,170 and 40,986; ceilings 136,000 and 70,000 | 83,761 and 41,433 synthesized, 376,477 in all | 58, `f411723` | met |
| Estimator round, estimate latency | 16,384 cycles, 300 cycles | 16,384 cycles, 114 cycles | 58, `f411723` | met |
| Partition testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 8 of 8 runs; 100% / 100%; 86.7% / 90.0% | 58, `f411723` | met |
| Top testbench, coverage, mutants | every run; 90% lines and branches; 85% / 70% | 7 of 7 runs; 99.6% / 99.1%; 93.3% / 80.0% | 58, `f411723` | met |
| Gate simulation | every run on both netlists | pass at both levels | 58, `f411723` | met |
| Scan shift | every chain | all 16 partition and 8 top chains | 58, `f411723` | met |
| Control outputs after reset | none unknown | both netlists pass | 58, `f411723` | met |
| Equivalence of the routed netlists | proved | both levels proved | 58, `f411723` | met |
| Port clock mux, routed netlist | every pair, no short pulse, 8 cycles | pass | 58, `f411723` | met |
| Clock muxes with routed SDF delays | no short phase, switch in 8 cycles, one pulse per edge | 38 of 38 runs pass at SS and FF | 58, `f411723` | met |
| Hand-off views, constraints and abstract | 1 ps of optimism; same slack read back | constraints and abstract pass; partition views 0.3 ps at most; top view 0.08 ps at most | 58, `f411723` | met |
| Top constraint audit | at most half of its time-out | 87.7 of 180 minutes (func_reduced, SS) | 58, `f411723` | met |
| Release bars | SIGNOFF PASS with `--release` at both | not run on this RTL; run 56 (`2cf9dc5`, before case D13) passed at bma_port (28 checks, record 15 of 15) and had not finished at bma_top | 56 | not met |
| CI | every step passes within 180 minutes | a CI trial (fresh clone, empty HOME, THREADS=8) passed 9 of 9 steps on `0011b84`, with the flow in 1,713 s, and built `12_eco.odb` and `13_final.odb` of both levels equal byte for byte to run 58's; the later commits change only documents and records | trial, `0011b84` | met |

CORR_LEN is 6, because every accepted value gave more partition cells than
the requirements' estimate of 68,000 and 6 gave the fewest (Mallard-BMA
Specification, section Correlation length). The planned size is therefore
the synthesized count of run 24, 373,666 cells for the block against an
estimate of 307,000. Synthesis reads the mode constraints, so the
channelizer budgets of release 1.4 moved the count to 374,133 (run 48), and
the configuration-load repair to 373,616 (run 53), the ring-reset repair
to 373,356 (run 55) and the settled-word repair to 376,477 (run 58).

## Changes since release 1.4

The changes since release 1.4 are given in the following table, with the
runs that made and measured them. The figures that moved stand in the
records of runs 53 to 58.

| Change | Reason and effect | Runs |
|---|---|---|
| The estimator takes mu0 and lambda_shift from the core copy in the first cycle of each slot and holds them for the slot (`rtl/top/estimator.sv`) | the copy could load in any cycle, while one training step reads both over several cycles, so a write of 0x08 or 0x09 that reached the copy inside the training of a served slot gave an estimate word that no single setting gives (design review case D11); a load that falls in a slot now takes effect from the next slot | 52, 53 |
| The ring node clears the load toggles in ring reset only once `ring_alive` has been low for a clk_ring cycle (`rtl/top/ring_node.sv`) | the toggles changed in the same cycle as `ring_alive`, so a receiver that saw the toggle first loaded the defaults at the start of a ring reset; the two crossings are bounded to 1,350 ps against the 10 ns between the changes | 52, 53 |
| A partition load that waits for a window's trailer is dropped when `ring_alive` falls (`rtl/port/port_config.sv`) | a waiting load completed during a ring reset loaded the defaults before `ring_alive` rose | 52, 53 |
| Unit testbenches `tests/config_slot_tb.sv` and `tests/config_ring_reset_tb.sv` | four configuration changes inside training, compared word by word with the model at each slot's setting, and ring resets with `ring_alive` one receiver cycle after the toggle at four ports and the core copy; both failed on the RTL of release 1.4 and pass now | 52 |
| The routed repair takes the logic cells of a register path that still misses setup after the hold trade one threshold faster, while every path through a cell keeps 10 ps of hold | the layout of the new RTL missed setup by 5.8 ps on `u_estimator.u_packer.word_peak[4]`, a path without hold padding; two swaps mended it without new placement or routing | 52, 53 |
| The flow gate's wildcard matches within one part of a name, and its pending rows name the endpoints of their reasons | a row such as `u_port*/*` excused every partition pin at the top; a pin such as `u_port1/win_grant` without a timed path now fails the gate | 52, 53 |
| In a ring reset the ring node keeps `cfg_data`, its copies of mu0 and lambda_shift and the load toggles until `ring_alive` has been low for a clk_ring cycle (`rtl/top/ring_node.sv`) | the node put the defaults on `cfg_data` and dropped `ring_alive` at one edge, so a partition whose waiting load's trailer was written in the two or three port cycles before it saw `ring_alive` low loaded the defaults, which held through the reset (design review case D12) | 54, 55 |
| Unit testbenches `tests/config_trailer_reset_tb.sv` and `tests/config_trailer_partition_tb.sv` | the ring reset's first edge swept port cycle by port cycle across a waiting load's trailer, at four receivers and the core copy (2,250 points) and in the whole partition at CORR_LEN 18 in both rates (240 points); with the ring node before the repair 348 and 44 points failed, and none fails now | 54 |
| Every top input buffer without a fence, and every buffer whose fence lies far from its pin, is placed at its pin and held there; the channelizer buffers stay where they are inserted, within 3.3 um of their pins | the top's timing view lumps the wire from an input pin to its buffer into the pin capacitance, and read hold 1.08 ps kinder than flat timing at `scan_in[0]` (buffer 126 um away in the west bus band, run 53) and 1.20 ps at `ring_in[15]` (29 um, run 54); now at most 0.04 ps | 54, 55 |
| Every configuration receiver passes `cfg_data` through a two-stage synchronizer per bit and takes a word only when four successive samples agree (`rtl/lib/sync_word.sv`, used by `rtl/port/port_config.sv` and `rtl/top/config_receiver.sv`) | a partition took a load that waited for a trailer, and its load after a reset, from the live `cfg_data`, and the core copy its load after a core reset, so a second write whose bits arrived around that edge was taken with some bits old and some new (floor 0x40 to 0x80 read as 0x00), and a window opened before the write's own `cfg_load` change ran with it and flagged nothing (design review case D13); the four samples span 2,127 ps at 1.41 GHz, longer than the 1,350 ps any bit may take | 57, 58 |
| Unit testbenches `tests/config_data_skew_tb.sv` and `tests/config_data_skew_partition_tb.sv` | the bits of one change delivered up to 1,350 ps apart, the first swept in sixths of a cycle from ten cycles before a waiting load's trailer or the load after a reset to one after, at four receivers and the core copy (5,360 points), and in the whole partition at CORR_LEN 18 in both rates (38 points each); on the RTL before the repair 696 of 5,360 unit points failed, and 6 of 38 (full rate) and 4 of 38 (reduced rate) partition points, and none fails now | 57 |
| The partition's hold repair after the tree takes the channelizer inputs as arriving 20 ps early in scan_shift (`flow/bma_port/post_tree.tcl`) | in scan_shift the top counts these inputs from its own registers' mean arrival, which the new top tree placed 41 ps ahead of the partition's registers at FF, and the first layout missed hold at the top by 1.0 ps on them; the partition's own figure rose from 14.7 to 32.6 ps | 57 |
| Ten passages of the specification corrected | they were false or left the reader to guess (threshold reset value, router rate, which slot a load reaches, the rest-low rule, step spacing, the range of inc, sched_ready after reset, round start, the core copy in ring reset, late-entry counting) | none |

## Open items

`signoff/pending` lists the flow gate's unconstrained endpoints, each by
name with its reason, and one row whose reason starts with 'tool:', on the
sign-off timer's reading of output budgets (first item below). None of the
items is a miss of the sign-off command in run 58.

* Release bars: the bars of the sign-off command have not been run on the RTL of case D13. Those of run 56, on the RTL before it, passed at the partition (28 checks, record 15 of 15) and had not finished at the top. `make release` must run on the databases of run 58, or of a later passing `make signoff`, before release 1.5 can be issued.
* Output budgets in the sign-off timing: at an output whose budget counts from a reference register, the sign-off timer takes that register's late clock arrival in the setup check and its early one in the hold check, without credit for the shared clock path; the flow's layout tool takes the early and the late one with the credit. On the top's bus outputs the two readings were 40 ps apart (run 50), and version 1.6d of the sign-off command still reads them 39.8 ps kinder (run 51) at `bus_out[423]` 35.2 ps kinder (+121.5 against +86.2 ps, run 55), and at `bus_out[696]` 37.2 ps kinder (+119.6 against +82.4 ps, run 58). The flow's routed timing, which the flow gate holds to 0 ps, and the flat timing check read the stricter way and pass (+11.3 and +11.1 ps, run 58); they stand in for the sign-off command's figures at these outputs. `signoff/pending` holds this as a 'tool:' row under a key of the project's own, which the sign-off command does not judge.
* Channelizer reference at the top: in the functional modes the sign-off command cannot place the top's reference inside a partition view, so it reads the top's channelizer delays as written against their virtual clocks, and its check of 45% and 0 there cannot fail. The flat timing check stands in (Mallard-BMA Port Budgets and Constraints, channelizer inputs). The latency of each virtual clock is measured when the constraints are read, so a session must read its wires first. In the flow's two-corner sessions the slow corner's latency serves both sides, so the fast corner's hold on these inputs is judged by the sign-off timing and the flat check alone. In scan_shift the top counts these inputs from its own registers' mean arrival, 57.9 ps ahead of the partitions' registers at SS in run 58 (limit 80 ps), and keeps their nets from repair. The partition's hold repair therefore takes them as arriving 20 ps early in scan_shift, a margin set from one layout (run 57), where the top read 1.0 ps less than zero without it.
* Top constraint audit: the sign-off command traces each of the top's 3,242 inputs over all endpoints on one thread, which the project's constraints do not shorten (run 42). The top's configuration gives it a patience of 3, and its slowest audit took 87.7 minutes in run 58 (61.7 in run 55), with the DRC deck, the mutants and unit simulations running beside it, 49% of its time-out.
* Thin margins: the top's sign-off setup slack is +10.7 ps (`bus_in[734]` into the west bus stage) and its hold slack +7.7 ps; the flat timing reads +11.1 ps setup and +1.4 ps hold (at FF in the functional modes). The worst setup path moved with each placement of runs 54 and 57. The bus inputs' hold padding is still chosen on global-route estimates; the routed repair trades its excess for setup and swaps the threshold of logic cells on a register path that still misses (runs 34, 47 and 52).
* Bump array: the top's IR result assumes a last VSS bump column at x = 485.08 um, which the chip's bump map must provide (2.67% VSS at the east bus stage without it, run 28).
* Scan clock balance: the step of run 32 measures on placement estimates, and no bench shifts the partition and top chains together. With the partition's clk_scan root at its pin, the clk_core tree across the hierarchy in scan_shift has 74.4 ps of skew and 551.2 ps of insertion at SS (limits 120 and 650 ps, run 58).
* Chain heads in the pending list: the scan stitch picks each chain's head by placement, so the flow gate's rows for the 16 partition and 8 top chain heads name the flops of run 57 at both levels. A change that moves the placement makes the gate fail on the old rows until they are renewed from `6_scan_chains.tsv`.
* Mutants: six mutants survive the top bench in run 58, the five of runs 53 and 55 and a new one, 109 (`settled` of port 0's settled word stuck at 1, so the word follows the synchronizers without the four-sample check). Mutant 109 is caught by the unit testbench `tests/config_data_skew_tb.sv` (696 of 5,360 points fail with the check held at 1 in every settled word). Mutant 94 (bit 12 of port 0's no-credit counter stuck at 0) is caught by `tests/top_unit_tb.sv`, which counts 4,096 events, and mutant 103 (the core copy's `alive_seen` stuck at 0) by `tests/config_ring_reset_tb.sv`; the sign-off command runs only the locked benches, so it still counts all three. Mutant 1 (bit 22 of `metric_candidate` stuck at 1 in one detector) changes no output at CORR_LEN 6, where the metric stays below 2^21 and both sides of every compare carry the same added bit; the partition case `high_metric` at CORR_LEN 16 catches the same fault. Mutant 13 (the router's `discard` not cleared by the core reset) differs only at the second reset edge, where its only reader, the ring node's discard event source, is itself in reset, and the core reset synchronizer always gives at least two reset edges; a simulation of twelve resets around a discard read register 0x1C equal with and without it (run 55). Mutant 102 (`core_written` inverted) changes the core load toggle in every ring cycle, so the copy reloads the same value, and no testbench can see it without wire delays. The partition bench leaves six survivors in run 58. Survivor 1 (the waiting load's `load_waiting | load_now` inverted) fails all 9 crossings unit runs, survivor 9 (bit 7 of the settled word stuck at 1 while it holds) fails 1,025 of 5,360 points of `tests/config_data_skew_tb.sv`, and survivor 12 (bit 1 of `cfg_data` stuck at 0 at its synchronizer) fails the crossings runs and that bench, each with the mutant applied to a copy of the RTL. Survivors 10 (the core reset synchronizer's clear stuck at 1) and 101 and 105 (event spacing) are caught by no testbench. The sign-off command's proof of mutant 101 is limited to 25 s of CPU time, so the partition's control figure has read 85.0% or 90.0% on the same RTL and testbench (runs 40 to 58). The partition's figure of all mutants fell from 93.3% to 86.7% (limit 85%) and the top's control figure from 85.0% to 80.0% (limit 70%) with the new survivors. The event counters' bits 13 to 15 and their wrap at 2^16 are exercised by no testbench.
* Detection: a noise sample over the floor two or three samples before a burst sets the flag at a wrong index (design review case V2).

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
design, bench, coverage and mutants), the unit testbenches (`make units`),
the flow at full size through detailed
routing and routed timing with the floorplan and scan check (which also
takes the misses that `signoff/pending` lists under `floorplan/`), the flow gate
(`checks/flow_gate.py`: unconstrained endpoints, constraints that match
nothing, macros, supplies, unrouted nets, router DRC and negative slack that
`signoff/pending` does not list, where a `*` of a row matches within one
part of a name only), the equivalence proof of each level's
routed netlist, and an early sign-off run on each placed level, then prints
one line per step and a count of passed and failed steps.
