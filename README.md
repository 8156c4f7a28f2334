# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Routed partition, run part-r7](runs/ssm_part_route.png)

The design is **not signed off**. The partition passes its whole sign-off
(`SIGNOFF PASS`, run part-r7, rebuilt from a clean build folder with the
same figures: setup +18.2 ps at SS, hold +4.8 ps at FF, no DRC, LVS or
slew miss). The top is routed to GDS with the partition's layout merged in
(run top-r11), against the partition's routed abstract, with a clock trunk
to each partition balanced against the partition's port flip-flops, a
keep-out beside the partitions' side edges that let it route with no
violation, and an ECO on its extracted layout. Its whole sign-off run is
recorded (`SIGNOFF FAIL`, 27 passed, DRC and routing among them) and
fails on setup: -2.6 ps at SS on an L2 read response input
(7 endpoints), which the ECO's reroute left; a what-if low-Vt swap of the
6 regular-Vt cells on those paths, which needs no routing, gave +8.2 ps
and is not yet in the flow. It also misses the size limit (62,664 cells
against 48,000, in `signoff/pending`). See
[runs/sixth_pass.rst](runs/sixth_pass.rst) for the checks that pass. Flat
timing across both levels meets setup and hold in every mode, and the
skew between single flip-flops on either side of the partitions' pins is
over its limit (see the table).

The top is over its size and flip-flop budgets, so its scan chains exceed
1,000 flip-flops (design review R13).

Both levels' RTL is frozen (see [runs/README.rst](runs/README.rst)), the
partition's as of run part-r2 and the top's as of run top-r9, with the
outline in `doc/specification.rst`. The top is frozen over its flip-flop
budget and size limit, because no further cut was found that keeps the
plan, the frozen partition and the clock.

![Routed top, run top-r11](runs/ssm_top_route.png)

## Targets and results

Figures name the run that made them: runs are listed in
[runs/README.rst](runs/README.rst), and "bench" is
`signoff run signoff/ssm_top.toml --only lock,design,bench` on the
committed RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, placement | 937.5 MHz, worst setup slack at least -53 ps (5%) at SS, 5% OCV, 32 ps uncertainty | partition +36.9 ps, top +20.8 ps | part-r3, top-r9 |
| core clock, routed | setup at SS and hold at FF met in every mode | partition setup +18.2 ps, hold +4.8 ps at FF (sign-off); **top setup -2.6 ps at SS in `func` and `mbist`** on 7 L2 read response endpoints (sign-off, through the partition's Liberty), hold met; flat across both levels setup +20.5 ps at SS and hold +3.5 ps at FF (its port budgets count from both levels' mean clock arrival) | part-r7, top-r11, `scripts/flat_timing.tcl` |
| pass interval with paging | at most 4,096/LANES + 512 = 4,608 cycles | 4,329 cycles | bench, workload |
| lanes | 1 to 3, the count nearest 22,000 cells | 1 (31,124 cells at the first synthesis) | [lane count](runs/lane_count.rst) |
| memory BIST | March C- on 21 macros in under 12,000 cycles, fail bit per macro | 2,627 cycles; a fault in one macro flags that macro only | bench, mbist and mbist_fault |
| broadcast | all partitions in one cycle, at most 4 after issue | 2 cycles, asserted in every bench run and found on the partition's routed netlist inside the top's routed netlist | bench, `scripts/check_broadcast.py` on part-r7, top-r11 |
| partition utilization | 52% of the core less the macros | 49.9% routed | part-r7 |
| channels | at most 12 um | 5.2 um between partitions, 2.0 um between the top's macros | top-r9 |
| SLVT share | at most 25% of cells | 0% in the partition and the top (routed) | part-r7, top-r11 |
| partition cells | estimate 22,000 (size check 66,000) | 26,637 synthesized | part-r7 |
| top cells | estimate 16,000 (size check 48,000) | **67,573 synthesized (62,664 in sign-off's count), over the size check** | top-r9 |
| partition flip-flops and chains | 8 chains of at most 1,000 | 5,531 in 8 chains of 691 and 692 | part-r7 |
| top flip-flops and chains | at most 8,000 (`ring_clk` behind a lockup latch on one chain), 8 chains of at most 1,000 | **9,579 on `clk` in 7 chains of 1,368 and 1,369** (9,583 at the first synthesis), 207 on `ring_clk`, 6 reset synchronizer stages off the chains | top-r9 |
| scan shift | every chain shifts, and leaving scan changes no register | passes at both levels | `scripts/scan_shift_sim.py` on part-r7, top-r11 |
| testbench | every run passes on the RTL and the netlists | 16 of 16 on the top RTL; gate-level runs of both levels pass from random and all-ones starts | bench, part-r7, top-r9 |
| coverage | 90% of lines and branches | partition 98.2% and 96.7%, top 98.9% and 97.7% | part-r7, CI |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 19 of 20; partition 28 of 30 and 16 of 20; each survivor answered in *Own checks*, section "Surviving mutants" | top-r9, part-r7 |
| DRC, LVS, equivalence | sign-off | partition DRC, LVS, equivalence, rtl comparison, crossings and routing pass (part-r7); the top's DRC, LVS, equivalence, rtl comparison, crossings and routing check pass (top-r11, no routing violation) | part-r7, top-r11 |
| static IR drop | 1.0% partition plus 2.0% top | partition 0.39% (VDD and VSS); top 1.72% (VDD) and 1.86% (VSS) | part-r7, top-r9 |
| clock skew across levels | 5% of the period (53.3 ps) at the partitions' port flip-flops | **90.2 ps between single flip-flops at SS** (61.8 at FF), 30.3 ps between the group means | `scripts/clock_report.tcl` on part-r7, top-r11 |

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
| `make handoff` | every view of both levels for chip integration in `build/handoff/`, from the final databases, with its check and manifest (see `doc/integration.rst`) |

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
| `scripts/` | the floorplan, scan, utilization, SLVT and broadcast checks, the scan shift simulation, flat timing, the clock skew report across levels, the IR sum, the top's supply bump sources, and the CI and sign-off steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, arithmetic, design review and the integration guide |
| `runs/` | run records, report excerpts, layout pictures and the recorded sign-off figures (`runs/signoff.csv`) |
