# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Placed partition](runs/ssm_part_place.png)

The design is **not signed off**. It is at the trial-netlist stage: the
RTL, its reference model and testbench, the constraints and the flow
through placement. The partition is placed and meets the clock. The top
is placed globally but misses the clock by 382 ps, and it is over its
size and flip-flop budgets (see the table). Clock trees, routing, GDS and
the whole sign-off run come next.

## Targets and results

Figures name the run that made them: runs are listed in
[runs/README.rst](runs/README.rst), and "bench" is
`signoff run signoff/ssm_top.toml --only lock,design,bench` on the
committed RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, trial placement | 937.5 MHz, worst setup slack at least -53 ps (5%) at SS, 5% OCV, 32 ps uncertainty | partition +59.7 ps; **top -382.4 ps at global placement, repair unfinished** | part-l1, top-l1 |
| pass interval with paging | at most 4,096/LANES + 512 = 4,608 cycles | 4,312 cycles | bench, workload |
| lanes | 1 to 3, the count nearest 22,000 cells | 1 (31,124 cells at the first synthesis) | [lane count](runs/lane_count.rst) |
| memory BIST | March C- on 21 macros in under 12,000 cycles, fail bit per macro | 2,627 cycles; a fault in one macro flags that macro only | bench, mbist and mbist_fault |
| broadcast | all partitions in one cycle, at most 4 after issue | 2 cycles, asserted in every bench run | bench |
| partition utilization | 52% of the core less the macros | 44.3% placed, before the clock tree | part-l1 |
| channels | at most 12 um | 5.2 um | top-l1 floorplan |
| SLVT share | at most 25% of cells | 0% measured in the partition; the top has no SLVT by the flow's setting (LVT and RVT only) | part-l1 |
| partition cells | estimate 22,000 (size check 66,000) | 25,326 synthesized | part-l1 |
| top cells | estimate 16,000 (size check 48,000) | **68,038 synthesized, over the size check** | top-l1 |
| partition flip-flops | at most 8,000 (8 chains of 1,000) | 5,532 | part-l1 |
| top flip-flops | at most 7,000 on `clk` and 1,000 on `ring_clk` | **10,871 in all, over the budget** | top-l1 |
| testbench | every run passes on the RTL | 12 of 12 | bench |
| mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30 and 20 of 20; partition 27 of 30 and 14 of 20 | CI, clean clone |
| scan | 8 chains a level, at most 1,000 flip-flops each | not stitched yet | none |
| static IR drop | 1.0% partition plus 2.0% top | not run yet | none |
| hold at FF, routing, DRC, LVS | sign-off | not run yet | none |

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
