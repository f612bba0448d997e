# Mallard-BMA

Mallard-BMA is the upstream burst-mode acquisition block of a coherent PON
line-terminal DSP, built on ASAP7 for 1.41 GHz. It takes the four port
channelizer streams, captures a 128-sample window of every scheduled burst,
and estimates the frequency offset and a 2x2 polarization matrix for each of
the 64 subcarriers. The estimates leave as a 256-bit stream to the equalizer
loader. The block has two levels: the partition `bma_port`, hardened once and
placed four times, and the top `bma_top` with 34 SRAMs.

The design is not signed off yet. What is still open is listed in
`signoff/pending`.

![Placement of bma_top](doc/images/bma_top_placement.png)

## Targets and results

The targets are the specification's. Results are filled in from the sign-off
runs recorded in `runs/`.

| Target                         | Limit                 | Result        |
|--------------------------------|-----------------------|---------------|
| clk_core, clk_pf period        | 709 ps                | not yet run   |
| clk_ph period                  | 943 ps                | not yet run   |
| Setup slack, every mode        | 0 ps or more          | not yet run   |
| Hold slack, every mode         | 0 ps or more          | not yet run   |
| Partition cells                | 68,000 planned        | not yet run   |
| Top cells                      | 35,000 planned        | not yet run   |
| Estimator round                | 16,384 cycles or less | not yet run   |
| Estimate latency               | 300 cycles or less    | not yet run   |
| Static IR drop, partition      | 0.5% of the supply    | not yet run   |
| Static IR drop, top            | 2.5% of the supply    | not yet run   |

## Documents

The specification, the interface, the port budgets and the design review are
in `doc/`. The constraints of each level and mode are in `constraints/`, and
the sign-off configuration of each level is in `signoff/`.

## Tools

The flow needs the sign-off command `signoff`, OpenROAD, Yosys and Verilator
on the path, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each one runs are described in `tools/README.rst`.

## Tests

All tests run with

    bash .ci/run

which runs the sign-off command's function checks at both levels, the flow at
full size as far as it reaches with its floorplan and scan checks, and an early
sign-off run on each placed level. It prints one line for each step and ends
with the count of passed and failed steps.
