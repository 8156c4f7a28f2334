# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Routed partition](runs/ssm_part_route.png)

The design is **not signed off**. The partition is routed to GDS and has
a whole sign-off run, which fails on hold at its scan inputs, setup at
eight broadcast inputs and an unbuffered scan enable (see the pending list
in `signoff/pending`). The top is placed within the trial target and has
its clock tree, but no routed layout yet, and it is over its size and
flip-flop budgets, so its scan chains exceed 1,000 flip-flops.

## Targets and results

Figures name the run that made them: runs are listed in
[runs/README.rst](runs/README.rst), and "bench" is
`signoff run signoff/ssm_top.toml --only lock,design,bench` on the
committed RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, trial placement | 937.5 MHz, worst setup slack at least -53 ps (5%) at SS, 5% OCV, 32 ps uncertainty | partition +89.7 ps, top -12.0 ps | part-l3, top-l3 |
| core clock, routed | setup at SS and hold at FF met in every mode | **partition setup -10.1 ps, hold -22.0 ps at FF (sign-off)**; top not routed | part-r1 |
| pass interval with paging | at most 4,096/LANES + 512 = 4,608 cycles | 4,312 cycles | bench, workload |
| lanes | 1 to 3, the count nearest 22,000 cells | 1 (31,124 cells at the first synthesis) | [lane count](runs/lane_count.rst) |
| memory BIST | March C- on 21 macros in under 12,000 cycles, fail bit per macro | 2,627 cycles; a fault in one macro flags that macro only | bench, mbist and mbist_fault |
| broadcast | all partitions in one cycle, at most 4 after issue | 2 cycles, asserted in every bench run and found on the synthesized netlists | bench, `scripts/check_broadcast.py` |
| partition utilization | 52% of the core less the macros | 50.1% routed | part-r1 |
| channels | at most 12 um | 5.2 um | top-l3 floorplan |
| SLVT share | at most 25% of cells | 0% in the partition; the top uses LVT and RVT only by the flow's setting | part-r1 |
| partition cells | estimate 22,000 (size check 66,000) | 26,882 synthesized | part-l3 |
| top cells | estimate 16,000 (size check 48,000) | **72,852 synthesized, over the size check** | top-l3 |
| partition flip-flops and chains | 8 chains of at most 1,000 | 5,531 in 8 chains of 691 and 692 | part-l3 |
| top flip-flops and chains | at most 7,000 on `clk` and 1,000 on `ring_clk`, 8 chains of at most 1,000 | **11,008 on `clk` in 7 chains of 1,572 and 1,573**, 211 on `ring_clk` | top-l3 |
| scan shift | every chain shifts, and leaving scan changes no register | passes at both levels | `scripts/scan_shift_sim.py` on part-l3, top-l2 |
| testbench | every run passes on the RTL | 12 of 12 | bench |
| coverage | 90% of lines and branches | partition 98.1% and 96.6%, top 98.9% and 97.8% | CI |
| mutants | 26 of 30, 14 of 20 in control logic | top 29 of 30 and 19 of 20; partition 28 of 30 and 15 of 20 | CI |
| DRC, LVS, equivalence | sign-off | partition DRC, LVS, equivalence and routing pass; top not run | part-r1 |
| static IR drop | 1.0% partition plus 2.0% top | partition 0.39% (VDD) and 0.43% (VSS); not summed, since the top has no layout | part-r1 |

## Using the repository

You need the tools installed on the project's build machine: `signoff`
(the project's sign-off command, which judges every check), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3
with NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the continuous-integration test: installs what is missing and runs `make ci` |
| `make ci` | model tests, the case check, the testbench, coverage and mutants of both levels through `signoff`, the flow through scan stitching of the partition with the floorplan, scan and broadcast checks, the partition's scan shift simulation, the unknown-output check, and `signoff run --early` on both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make test-unit` | the unit testbenches of each block |
| `make flow-place` | synthesis, floorplan, power grid, scan flops and placement of both levels |
| `make flow-final` | both levels through scan stitching, clock tree, routing and GDS, with the partition's routed views |
| `make signoff` | `flow-final`, then `signoff run` on both levels and the own checks of `doc/checks.rst` (`scripts/signoff.sh`) |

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
| `scripts/` | the floorplan, scan, utilization, SLVT and broadcast checks, the scan shift simulation, flat timing, the IR sum, and the CI and sign-off steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, arithmetic and design review |
| `runs/` | run records, report excerpts and layout pictures |
