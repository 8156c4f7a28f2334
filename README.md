# Stitchbird-SSM

Stitchbird-SSM is the selective state-space decode engine of an on-device
language-model accelerator. It runs the recurrent layers of hybrid models
at token decode: each pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns 256 gated BF16
outputs. The engine is built in ASAP7 at 937.5 MHz as four hardened
partitions (`ssm_part`, one head each, four state macros each) and a top
(`ssm_top`, five macros), with scan and memory BIST.

![Routed top without wires or supply straps, run top-r30: the four partitions (outlined), the top's macros (grey) and the cell density (blue), with the band along the south edge](runs/ssm_top_final.png)

## Current build

The RTL mends `CMD.flush`: a packet whose first beat is taken after the
command runs after the flush, so resident packets of the held context no
longer postpone it (commit af94810; its test, the bench's `flush_stream`,
fails on the RTL before the mend).

`make` at main builds runs part-r20 and top-r30 (commit 4c6443d,
`FLOW_THREADS=12`, from an empty build folder; see
[runs/nineteenth_pass.rst](runs/nineteenth_pass.rst)). The partition
gives run part-r16's figures. The top's ECO realigns the partitions'
clock trunks at SS and FF together, adds useful skew at the L2 read
response's flip-flops and repairs hold at the top's own reference. It
then holds the input ports' hold at FF to the clock reference of both
levels: the top's registers are clocked 18.5 ps after the mean of both
levels at FF there, so it lowers the minimum input delays by 21.5 ps
(that and a 3 ps guard), and puts low- and regular-Vt hold cells next to
each top register input that an input path leaves short (202 cells at
202 register inputs), stepping back where setup at SS into the pin would
fall under 10 ps. The final stage trims the thresholds of the trunks'
delay buffers against the cross-level skew.

- `ssm_part`: **SIGNOFF PASS**, 28 passed (run part-r20, with
  `--record`, the figures of run part-r16): setup +24.6 ps at SS, hold
  +6.1 ps at FF, port skew 46.3 ps, IR drop 0.54%. Without `--record`,
  the same figures passed 29, `record` among them (run part-r19).
- `ssm_top`: **SIGNOFF PASS**, 29 passed (run top-r30, with `--record`):
  setup +11.2 ps at SS, hold +6.3 ps at FF, port skew 21.6 ps, IR drop
  1.67% (VDD) and 1.83% (VSS). Without `--record`, into its own
  folder, it passed 30, `slack` 63 of 63 and `record` 19 of 19 against
  the figures that the first run wrote.
- Own checks (`OWN_ONLY=1 JOBS=4 bash scripts/signoff.sh`): the timing of
  both levels together meets setup at SS and hold at FF in `func`,
  `shift` and `mbist` (setup +11.2 ps; hold +3.7 ps in `func` and
  `mbist`, +6.3 ps in `shift`), and the cross-level clock report passes
  at both corners in `func` and `mbist`: 43.1 ps between single
  flip-flops at SS and 41.9 ps at FF against 53.3 ps. The top's scan
  fails (9,080 scan flip-flops in chains of 1,135). The IR sum failed in
  that run, which started before the top's sign-off had written its
  report; run again after it, it passes with 2.37% against 3.0%.

The design is therefore **not signed off** against one item in
`signoff/pending` that the sign-off command does not measure: the top's
scan chains.

At two and three lanes the pass interval meets the specification's
limits (`make test-lanes`, 18 of 18 on af94810; see
[runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)).

Patches and scripts that the current layout does not use stay in the
tree and outside `make` and CI: the clock trunk trial patches under
`runs/trials/` apply to commit 29b40fb with `git apply` (the structure of
`band_trunk.patch` is now in the flow), and `flow/route_repair.tcl` runs
by hand on a routed database of release 1.0's flow (commit 96c3a8e).

## Release 1.0

Release 1.0 is commit 96c3a8e, tagged `v1.0`, with the RTL before the
mends above. Both levels gave **SIGNOFF PASS** with the sign-off command
on one clean build (runs part-r14 and top-r18, repeated figure for figure
by runs part-r15 and top-r19 on a new build machine, see
[runs/tenth_pass.rst](runs/tenth_pass.rst) and
[runs/eleventh_pass.rst](runs/eleventh_pass.rst)), but the design was
**not signed off** against two targets of the specification that the
command does not measure and the project's own checks fail: the top's
scan chains and the clock skew across the partition pins at FF. Both
stay in `signoff/pending`.

## Targets and results

Figures name the run that made them: runs are listed in
[runs/README.rst](runs/README.rst), and "bench" is
`signoff run signoff/ssm_top.toml --only lock,design,bench` on the
committed RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | setup at SS and hold at FF met in every mode | partition setup +24.6 ps, hold +6.1 ps; top setup +11.2 ps, hold +6.3 ps (sign-off); flat timing across both levels in `func`, `shift` and `mbist`: setup +11.2 ps at SS, hold +3.7 ps at FF | part-r20, top-r30 |
| pass interval | at `LANES = 1` at most 4,608 cycles, paged or resident; at two and three lanes 3,692 paged, and 2,560 and 1,877 resident | 4,333 cycles paged at `LANES = 1`; 3,361 and 3,355 paged at two and three lanes, 2,111 and 1,589 resident | bench, workload; `make test-lanes` on 6dfb650 |
| lanes | 1 to 3, the count nearest 22,000 cells | 1 (31,124 cells at the first synthesis) | [lane count](runs/lane_count.rst) |
| memory BIST | March C- on 21 macros in under 12,000 cycles, fail bit per macro | 2,627 cycles; a fault in one macro flags that macro only | bench, mbist and mbist_fault |
| broadcast | all partitions in one cycle, at most 4 after issue | 2 cycles, asserted in every bench run | bench |
| partition cells | planned 22,000 (size check 33,000) | 25,484 in sign-off's count | part-r20 |
| top cells | planned 63,000 (size check 94,500) | 60,047 in sign-off's count (65,010 synthesized) | top-r30 |
| die area | partition at most 15,348 um2, top at most 108,231 um2 | 15,347 um2 and 107,319 um2 | part-r20, top-r30 |
| partition flip-flops and chains | 8 chains of at most 1,000 | 5,531 in 8 chains of 691 and 692 | part-r20 |
| top flip-flops and chains | at most 8,000 (`ring_clk` behind a lockup latch on one chain), 8 chains of at most 1,000 | **9,080 scan flip-flops (8,873 on `clk`, 207 on `ring_clk`) in 8 chains of 1,135** | top-r30, `scripts/check_scan.py` |
| SLVT share | at most 25% of cells | 0% in the partition and the top | part-r20, top-r30 |
| testbench | every run passes on the RTL and the netlists | 16 of 16 on the top RTL, 15 of 15 on the partition; gate-level runs of both levels pass (24 of 24 each); at two and three lanes 18 of 18 (`make test-lanes`) | part-r20, top-r30; `make test-lanes` on af94810 |
| coverage | 90% of lines and branches | partition 97.5% and 95.9%, top 98.9% and 97.5% | part-r20, top-r30 |
| mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 16 of 20; top 30 of 30 and 18 of 20; each survivor answered in `doc/checks.rst`, section "Surviving mutants" | part-r20, top-r30 |
| DRC, LVS, equivalence, rtl, routing | sign-off | all pass at both levels | part-r20, top-r30 |
| static IR drop | 1.0% partition plus 2.0% top | partition 0.54% (VDD) and 0.41% (VSS); top 1.67% (VDD) and 1.83% (VSS); sum 2.37% | part-r20, top-r30 |
| port skew at each level | 5% of the period (53.3 ps) at the port flip-flops | partition 46.3 ps, top 21.6 ps at SS (sign-off `clocks`) | part-r20, top-r30 |
| clock skew across levels | 5% of the period (53.3 ps) at the partitions' port flip-flops | 43.1 ps between single flip-flops at SS and 41.9 ps at FF, 6.7 ps between the group means at SS (7.7 ps at FF), in `func` and `mbist` | `scripts/clock_report.tcl` on part-r20, top-r30 |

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
| `make test-lanes` | the testbench at `LANES` = 2 and 3, on cases the reference model writes for that lane count, with assertions: paged and resident sequences, core resets, stalls, mode changes and flushes, and the sustained pass intervals against the limits of each lane count |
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
