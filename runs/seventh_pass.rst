Seventh pass
===========

This pass follows the sixth pass (``sixth_pass.rst``). The specification's
limits changed (the top's planned size is its synthesis at RTL freeze,
63,000 cells, and each level has a die-area goal). The top's RTL was
changed after its freeze to bring its flip-flops toward the scan budget,
the ``ring_clk`` flip-flops now share a chain behind a lockup latch, the
L2 read response enables were restructured, and the partition's clock
tree balances its port flip-flops. Figures are setup slack at SS and hold
slack at FF unless a corner is named.

Top register recovery
---------------------

The inventory by unit (``make inventory``, in the specification's *Top
inventory*) showed where the top's 9,792 flip-flops sit. The plan of the
cut was written for four areas and reviewed before any RTL changed
(design review T1 to T7). The flat synthesis went from 9,792 to 9,081
flip-flops and from 67,582 to 65,552 cells in Yosys's count:

.. list-table::
   :header-rows: 1

   * - area
     - flip-flops saved
     - how
   * - pass register sets
     - 201
     - one set of step and D, the next pass's in the parameter macro
   * - DMA and sequencer
     - 194
     - shared job bases, one page-in beat count, an encoded command pipe
   * - arithmetic pipelines
     - 173
     - top-only compact adder and multiplier copies, logistic table one
       stage later, discretization product in two stages
   * - x/z buffer
     - 137
     - two staging entries instead of three

Three larger front-end cuts (a four-entry SiLU queue, no token stage, x
beats held in the port register) passed the token unit tests but raised
the workload's pass interval to 6,400 cycles: the next header missed the
sequencer's 64-cycle wait after a pass start (design review T8). They did
not land. The bench passes every run on the new RTL (``pass_cycles``
4,333), coverage is 98.8% of lines and 97.5% of branches, and the mutant
check catches 30 of 30 and 18 of 20 (control) after three new numerics
rows killed the new survivors (``doc/checks.rst``, *Surviving
mutants*). The scan target is still missed: 9,075 scan flip-flops
(8,868 on ``clk``) in eight chains of 1,134 and 1,135, against 8,000 and
1,000 (``top-scan`` in ``signoff/pending``).

The L2 read response tag no longer decodes into the enables of the wide
registers. Flip-flops set a cycle ahead name the register that the next
response goes to, so the port's valid is the only late term, while the
tag's generation still gates every control term. On the synthesized
netlist without wires the worst response path into a page-in stage went
from 55.9 ps to 176.9 ps of slack.

Partition clock tree (runs part-r8 to part-r10)
-----------------------------------------------

The cross-level clock report of run top-r11 failed by 37 ps. The
partition's own port flip-flops spread over 67 ps at SS in run part-r7,
more than the 53.3 ps limit alone. The 106 behind clock gates came about
35 ps after the free ones, because a gated branch is one gate deeper and
the tree builder balances the two coarsely.

Run part-r8 gave the early free port flip-flops leaf buffers of their own
after the tree was built (21 buffers). The routed port flip-flops spread
over 40.3 ps (322.4 to 362.7 ps at SS), but sign-off's port check, which
holds every register on a port path within 53.3 ps of the mean arrival of
all registers, failed:

::

   FAIL  clocks       13 of 15 items passed, 561 s
         fail port_skew/func/SS/clk: 0.055532 ns (at most 0.053333), bc_decay_q[10]$_DFF_P_/CLK at 0.3696, mean 0.314; 14 of 311 port registers over

The late registers were the gated ones. Run part-r9 swapped all 37 clock
gates to low Vt, which moved every gated register, and the mean with them
(port flip-flops 305.3 to 349.9 ps, sign-off's mean 299.6 ps):

::

   FAIL  clocks       13 of 15 items passed, 484 s
         fail port_skew/func/SS/clk: 0.055723 ns (at most 0.053333), pg_out_data[40]$_DFF_P_/CLK at 0.3553, mean 0.2996; 64 of 311 port registers over

Run part-r10 swaps only the five gates whose branches hold port
flip-flops, and buffers only the free port flip-flops more than 30 ps
ahead of the gated ones.
Its routed port flip-flops spread over 39.7 ps (294.9 to 334.6 ps at SS,
against 289.5 to 356.8 ps in run part-r7), and its whole sign-off with
``--record`` passed (16 minutes at 4 jobs):

::

   PASS  clocks       15 of 15 items passed, 838 s
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 1038 s
   SIGNOFF PASS ssm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/clk: 0.046321 ns (at most 0.053333), bc_decay_q[13]$_DFF_P_/CLK at 0.3432, mean 0.2968; 0 of 311 port registers over

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port flip-flops at SS (ps)
     - setup at SS
     - hold at FF
     - sign-off
   * - part-r7
     - none
     - 289.5 to 356.8
     - +18.2
     - +4.8
     - PASS
   * - part-r8
     - free port flip-flops delayed (22 ps threshold)
     - 322.4 to 362.7
     - +14.0
     - +7.4
     - FAIL, port skew 55.5 ps
   * - part-r9
     - every clock gate low Vt, 30 ps threshold
     - 305.3 to 349.9
     - +6.8
     - +6.6
     - FAIL, port skew 55.7 ps
   * - part-r10
     - port clock gates low Vt, 30 ps threshold
     - 294.9 to 334.6
     - +24.6
     - +6.1
     - PASS, port skew 46.3 ps

Setup and hold in this table are sign-off's. The ECO now also holds
extracted slews 5% under the 320 ps limit: it found 11, 5 and 0 pins
within that margin in runs part-r8 to part-r10 and upsized their drivers,
and the final stage's low-Vt swap found nothing left in any of the three.

Top on the new RTL (runs top-r12 and top-r13)
---------------------------------------------

The top was synthesized again (9,081 flip-flops, 7,755 um2), and its
outline follows: a 163.3 um tile and a die of 763.776 x 140.670 um
(107,440 um2, against the goal of 108,231). Run top-r12 used the views of
run part-r8 and reached global route with no overflow (+29.9 ps at SS,
+5.9 ps at FF after repair). It was stopped when the partition changed.

Run top-r13 was built from the floorplan on the views of run part-r9:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - clock tree, after repair
     - +9.7
     - +8.0
     -
   * - global route, after repair
     - +24.1
     - +8.8
     - 0 overflow
   * - detailed route, extracted
     - +15.9
     - -4.0 (-14.0 with the partitions' hold margin)
     - 0 violations
   * - ECO
     - +9.0 after the trunks were realigned
     - -5.4 before repair
     - 81 cells added or changed, 51 pins within 5% of the slew limit
       upsized, 0 violations after the reroute
   * - final
     - +3.4
     - +3.2
     - no driver left for the low-Vt swap

The L2 read response paths that failed run top-r11 by 2.6 ps are no
longer among the worst. The ECO's trunk realignment found the partitions'
port flip-flops 9.4 ps early to 3.5 ps late against the band at SS, and
left them between 5.4 ps early and 12.4 ps late after seven delay
buffers. Its buffer steps on the unrouted new nets measured 31 to 45 ps,
coarser than the tolerance of 6 ps, so the last round stopped with
partition 3 still late.

To save time, the ECO, the final stage and the sign-off of run top-r13
read the views of run part-r10, which differ from those it was placed and
routed against in the five low-Vt clock gates and the partition's
placement near its pins. That was a mistake. The whole sign-off with
``--record`` (14 jobs, 36 minutes) passes setup and hold in every mode
(+3.422 ps and +3.237 ps), clocks, electrical, routing, equivalence and the
gate-level runs, and fails five checks:

::

   FAIL  lvs          6 of 7 items passed, 606 s
         fail shorts: 1 shorts: VDD to VSS to the inside of u_part0 to the inside of u_part1
   FAIL  rtl          4 of 6 items passed, 830 s
         fail registers: 693 of 9146 registers' next states differ from the RTL: u_band_bc.g_stage[1].g_side[0].u_stage.data_out[0], ...
         fail macros: 2 of 1668 macro inputs differ from the RTL: u_part3/rst_n, u_part2/rst_n
   FAIL  drc          3 of 5 items passed, 1093 s
         fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (257.91, 39.64) in ssm_top, (257.91, 39.68) in ssm_top, (560.31, 55.90) in ssm_top and 5 more; stock blocks have none
         fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (259.54, 39.25) in ssm_top, (259.54, 39.23) in ssm_top; stock blocks have none
   FAIL  ir           0 of 2 items passed, 1667 s
         fail drop/VDD: 2.2561 % (at most 2), 15.8 mV at u_token.u_bc.u_bc_ram.u_macro (389.956, 79.536)
         fail drop/VSS: 2.2036 % (at most 2), 15.4 mV at u_token.u_bc.u_bc_ram.u_macro (389.956, 79.536)
   FAIL  macros       22 of 23 items passed, 1668 s
         fail lef/ssm_part: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on M2 and 4 more
   SIGNOFF FAIL ssm_top (not signed off): 24 passed; failed: rtl, macros, ir, drc, lvs

The ``macros`` failure is the view mismatch itself. The DRC markers sit
on M6 at the partitions' south edge, where the top routed against run
part-r9's obstructions, and the short runs inside two partitions; both
are taken to follow from the same mismatch, which a top rebuilt on run
part-r10's views will show. The ``rtl`` failure and the IR drop at the B/C macro in the narrower
tile were not diagnosed. The rtl check's points list names 156 registers whose
next states differ (142 band stage registers, and 14 in the sequencer's
encoded command pipe and the discretization's shortened product stages),
537 registers it could not match (mostly the macro collars' write-data and
address registers) and the reset inputs of partitions 2 and 3. Run
top-r11's check passed; the command pipe, the discretization and the
parameter macro's write path are among what the register recovery
changed.

While the sign-off ran, a ``make pictures`` started the top's flow again
from the floorplan, because its prerequisites are the final databases and
the partition's views had changed. It was stopped in detailed routing.
The sign-off read only the final files, which it left alone, but the
top's stages 2 to 7 in the build folder are now from that stopped run.
The pictures in ``runs/`` were then drawn by ``flow/density_picture.py``
directly.

Own checks (run top-r13)
------------------------

``OWN_ONLY=1 bash scripts/signoff.sh`` ran the own checks on part-r10's
and top-r13's final files and sign-off folders:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, partition and top
     - PASS
   * - scan, partition
     - PASS, 8 chains of 691 and 692
   * - scan, top
     - FAIL, 9,075 scan flip-flops in 8 chains of 1,134 and 1,135 (the
       lockup latch and the ``ring_clk`` chain pass)
   * - scan shift simulation, both levels
     - PASS, the top's 40 chains through the lockup latch
   * - SLVT share, broadcast stages, unknown outputs after reset
     - PASS (0% SLVT, 2 cycles)
   * - IR sum
     - FAIL, the top's 2.26% against 2%; the sum 2.79% against 3% passes
   * - flat timing, ``func``
     - setup +3.4 ps at SS, hold +3.2 ps at FF; hold at SS reads -3.7 ps
       from ``u_dma_rd``'s credit count into partition 2's
       ``pg_in_valid_q``, which the project's rule (hold at FF) does not
       judge and which sign-off's hold at SS through the partition's
       Liberty passed
   * - clock report across levels
     - FAIL at SS: 70.4 ps between single flip-flops against 53.3 ps
       (90.2 ps in run top-r11), group means 26.7 ps apart; PASS at FF
       (52.9 ps)

The skew is now set on the top's side: the band's 571 flip-flops spread
over 51 ps (654.1 to 705.1 ps at SS), and partition 3's port flip-flops
(655.6 to 692.2 ps) came about 12 ps after the others because the ECO's
realignment stopped after four rounds.

Continuous integration
----------------------

``scripts/ci.sh`` now runs the flow step (the partition through scan
stitching and the top's synthesis) in the background beside the bench
steps. On a clean clone with an empty HOME, ``.ci/run`` passed all 9
steps in 14 minutes 39 seconds (commit d9e4d4f). The bench steps are the
longest: the top's bench, coverage and mutants took 466 s and the
partition's 207 s, while the flow took 142 s beside them.

Left open
---------

- Top sign-off: a top rebuilt from the floorplan on run part-r10's views,
  then the rtl check and the IR drop at the B/C macro.
- The top's scan target (T2): 9,075 scan flip-flops in eight chains of
  1,134 and 1,135.
- ``make signoff`` once from a clean build folder with ``RECORD=1``.
- The hand-off views of the top (``make handoff``) have not been built
  from a final top. Those of the partition were built from run part-r10
  (``make -j3 handoff-ssm_part``, 8 minutes): its check found 0 failures,
  every SDC standing alone and the manifest complete.
