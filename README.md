# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Routed top without wires or supply straps, runs top-r18 and top-r19 (the same picture): the four partitions (outlined), the top's macros (grey) and the cell density (blue), with the band along the south edge](runs/ssm_top_final.png)

## Release 1.0

Release 1.0 is commit 96c3a8e, tagged `v1.0`. Both levels give
**SIGNOFF PASS** with the sign-off command on one clean build, but the
design is **not signed off** against two targets of the specification
that the command does not measure and the project's own checks fail:
the top's scan chains (9,089 scan flip-flops in chains of 1,136 and
1,137, against 8,000 in chains of at most 1,000) and the clock skew
across the partition pins at FF (63.7 ps between single flip-flops
against 53.3 ps; 47.7 ps at SS, within it). Both are listed in
`signoff/pending`, after three attempts each. `signoff run --release`
on the same build passes on both levels (28 and 29 passed; see
[runs/tenth_pass.rst](runs/tenth_pass.rst)).

The release comes from one `RECORD=1 make signoff` on a clean clone of
commit 8fde2c6 with an empty build folder (4 hours 2 minutes; runs
part-r14 and top-r18):

- `ssm_part`: **SIGNOFF PASS**, 27 passed: setup +24.6 ps at SS, hold
  +6.1 ps at FF, port skew 46.3 ps, IR drop 0.54%.
- `ssm_top`: in that run **SIGNOFF FAIL** on one item, the pending row
  for the top's port skew, which no longer failed (port skew 36.2 ps
  against 53.3 ps). Commit 5ee9579 took the row out, and commits
  b834f84 and 96c3a8e updated the two own-check rows; no design, flow or
  configuration file changed. The top's sign-off, run again on that
  build on commit 96c3a8e, gave **SIGNOFF PASS** (28 passed): setup +6.6 ps at SS,
  hold +5.4 ps at FF, IR drop 1.55% (VDD) and 1.83% (VSS).
- Own checks: 17 of 20 steps pass, among them flat timing across both levels (hold
  +7.6 ps into the partitions at FF) and the IR sum (2.37% against 3%);
  the top's scan and the cross-level clock report at FF (`func` and
  `mbist`) fail.

## Clean build after release 1.0

One `FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff` on a clean clone of
commit 29b40fb, whose flow, design and sign-off configuration are those
of release 1.0, with an empty build folder on a new build machine (3
hours 44 minutes; runs part-r15 and top-r19, see
[runs/eleventh_pass.rst](runs/eleventh_pass.rst)), gave in the one run:

- `ssm_part`: **SIGNOFF PASS**, 27 passed.
- `ssm_top`: **SIGNOFF PASS**, 28 passed.
- Own checks: 19 of 22 steps pass (the two sign-off runs among them); the
  top's scan and the cross-level clock report at FF (`func` and `mbist`)
  fail, as in release 1.0, and stay in `signoff/pending`.

Every figure of runs part-r14 and top-r18 came out the same:
`runs/signoff.csv` was rewritten with the same content, and the layout
pictures are the same files. The cross-level skew at FF comes from the
clock structure: the band's register tree hangs behind eight regular-Vt
delay buffers that keep 50% of their SS delay at FF, while the
partitions' trunks keep 63 to 65% (`make clock-offsets`). A trial of
trunks of equal length with the band fed through a trunk of the same
buffers (run top-t3, not in the flow,
[runs/trunk_trial.rst](runs/trunk_trial.rst)) met the cross-level skew
at both corners (47.5 ps at SS, 51.5 ps at FF) but missed setup by
21.5 ps at SS on the L2 read response inputs, and had no sign-off. The
trial also found a fault in the flow's ECO: when a partition comes late
at SS, the trunk realignment's root-delay trial stops the stage (an odb
net handled as the trial buffer). No run of the flow has reached that
branch so far; the flow is unchanged and the trial's patch mends it.

Figures in this README come from the runs named in the table.

## Targets and results

Figures name the run that made them: runs are listed in
[runs/README.rst](runs/README.rst), and "bench" is
`signoff run signoff/ssm_top.toml --only lock,design,bench` on the
committed RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | setup at SS and hold at FF met in every mode | partition setup +24.6 ps, hold +6.1 ps; top setup +6.6 ps, hold +5.4 ps (sign-off); flat timing across both levels: hold +7.6 ps into the partitions | part-r15, top-r19 |
| pass interval with paging | at most 4,096/LANES + 512 = 4,608 cycles | 4,333 cycles | bench, workload |
| lanes | 1 to 3, the count nearest 22,000 cells | 1 (31,124 cells at the first synthesis) | [lane count](runs/lane_count.rst) |
| memory BIST | March C- on 21 macros in under 12,000 cycles, fail bit per macro | 2,627 cycles; a fault in one macro flags that macro only | bench, mbist and mbist_fault |
| broadcast | all partitions in one cycle, at most 4 after issue | 2 cycles, asserted in every bench run | bench |
| partition cells | planned 22,000 (size check 33,000) | 25,484 in sign-off's count | part-r15 |
| top cells | planned 63,000 (size check 94,500) | 60,987 in sign-off's count (65,604 synthesized) | top-r19 |
| die area | partition at most 15,348 um2, top at most 108,231 um2 | 15,347 um2 and 107,501 um2 | part-r15, top-r19 |
| partition flip-flops and chains | 8 chains of at most 1,000 | 5,531 in 8 chains of 691 and 692 | part-r15 |
| top flip-flops and chains | at most 8,000 (`ring_clk` behind a lockup latch on one chain), 8 chains of at most 1,000 | **9,089 scan flip-flops (8,882 on `clk`, 207 on `ring_clk`) in 8 chains of 1,136 and 1,137** | top-r19, `scripts/check_scan.py` |
| SLVT share | at most 25% of cells | 0% in the partition and the top | part-r15, top-r19 |
| testbench | every run passes on the RTL and the netlists | 16 of 16 on the top RTL, 15 of 15 on the partition; gate-level runs of both levels pass (24 of 24 each) | part-r15, top-r19 |
| coverage | 90% of lines and branches | partition 97.5% and 95.9%, top 98.8% and 97.5% | part-r15, top-r19 |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 16 of 20; top 30 of 30 and 18 of 20; each survivor answered in `doc/checks.rst`, section "Surviving mutants" | part-r15, top-r19 |
| DRC, LVS, equivalence, rtl, routing | sign-off | all pass at both levels | part-r15, top-r19 |
| static IR drop | 1.0% partition plus 2.0% top | partition 0.54% (VDD) and 0.42% (VSS); top 1.55% (VDD) and 1.83% (VSS); sum 2.37% | part-r15, top-r19 |
| port skew at each level | 5% of the period (53.3 ps) at the port flip-flops | partition 46.3 ps, top 36.2 ps at SS (sign-off `clocks`) | part-r15, top-r19 |
| clock skew across levels | 5% of the period (53.3 ps) at the partitions' port flip-flops | **63.7 ps between single flip-flops at FF** (47.7 ps at SS), 41.7 ps between the group means at FF (17.4 ps at SS) | `scripts/clock_report.tcl` on part-r15, top-r19 |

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
| `make inventory` | flip-flops and cells per unit of the top (`doc/top_inventory.rst` is its output at RTL freeze) |
| `make pictures` | the final placement of both levels without wires or supply straps, after building both levels if needed |
| `RECORD=1 make signoff`, `OWN_ONLY=1 bash scripts/signoff.sh` | sign-off with `--record`; the own checks alone on sign-off folders already written |
| `flow/route_repair.tcl` | a repair stage for a routed database, run by hand with `openroad` (`LEVEL`, `FLOW_START`; `REPAIR_STAGE`, `REPAIR_REPORT`, `REPAIR_OUT`, optional `REPAIR_SWAPS` and `REPAIR_RESIZE`): applies a swap list, resizes named cells and reroutes the nets that the router left in violation; not part of `make`, and it did not clear run top-r14's short (`runs/eighth_pass.rst`) |
| `make clock-trunks`, `make clock-offsets` | after `make signoff`: cell and wire delay along the top's clock trunks (`scripts/clock_trunk_report.tcl`), and each partition's port flip-flops against the band's mean with the register tree's feed (`scripts/clock_offsets.tcl`; `OFFSETS_ODB` and an empty `OFFSETS_SPEF_DIR` read another top database on the global route's estimate), at SS and FF, one corner a session |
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
| `scripts/` | the floorplan, scan, utilization, SLVT and broadcast checks, the scan shift simulation, flat timing, the clock skew report across levels and the clock trunk and offset reports, the IR sum, the top's supply bump sources, and the CI and sign-off steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, arithmetic, design review and the integration guide |
| `runs/` | run records, report excerpts, layout pictures and the recorded sign-off figures (`runs/signoff.csv`) |
