# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Placed partition](runs/ssm_part_place.png)

The design is **not signed off**. It has passed the trial-netlist stage:
the RTL, its reference model and testbench, the constraints and the flow
through placement at both levels. Clock trees, routing, GDS and the whole
sign-off run come next.

## Targets and results

FIGURES_TABLE

## Using the repository

You need the tools installed on the project's build machine: `signoff`
(the project's sign-off command, which judges every check), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3
with NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the continuous-integration test: installs what is missing and runs `make ci` |
| `make ci` | model tests, the case check, the testbench and mutants of both levels through `signoff`, the flow through global placement of the partition, and `signoff run --early` on both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make test-unit` | the unit testbenches of each block |
| `make flow-place` | synthesis, floorplan, power grid, scan flops and placement of both levels |

`make ci` ends with a line `N passed, N failed`, one count for each step.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the four macro types |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, model tests and unit testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Yosys and OpenROAD flow, one script per stage |
| `scripts/` | the floorplan check and the CI steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, arithmetic and design review |
| `runs/` | run records, report excerpts and layout pictures |
